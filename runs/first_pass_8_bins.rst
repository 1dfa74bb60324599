First full pass at eight bins
=============================

The first pass from a clean build to GDS at ``NUM_BINS = 8``, with the sign-off run and
the project's own checks on its result. Synthesis, floorplan and placement ran from the
flow of commit 77ed20d; the clock tree, routing and finishing stages ran on that
placement; the sign-off configuration and constraints were those of commit e2b4331 (the
crossing entries and the ring chain's scan ports on ``ring_clk``). Every stage ran on 8
threads.

Cells and area
--------------

From the flow's own reports (``flow::report_cell_kinds``):

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis (scan flops in)
     - detailed placement
     - after hold repair
   * - logic
     - 32,398
     - 32,398
     - 32,419
   * - inverters
     - 4,876
     - 4,876
     - 5,059
   * - buffers
     - 3,397
     - 1,727
     - 11,381
   * - flops
     - 6,109
     - 6,109
     - 6,109
   * - clock gates
     - 21
     - 21
     - 21
   * - ties
     - 1
     - 128
     - 128
   * - taps
     - 0
     - 3,523
     - 3,523
   * - all cells (with 6 SRAMs)
     - 46,808
     - 48,788
     - 58,646

The floorplan came out at 53.0% utilization, with a core of 197.75 by 141.21 um and a die
of 202.068 by 145.530 um. The placement holds 48,788 cells, which is the nearest of the
three bin counts to the planned 48,000 (the ten-bin trial is in ``trial_10_bins.rst``).
Hold repair at the fast corner added about 9,600 buffers, most of the growth after
placement.

Timing through the flow
-----------------------

Setup at SS, worst and total negative slack per clock, from ``flow::report_clock_slack``:

.. code-block:: text

   after detailed placement
   clk_core           28.3          0.0       8632
   clk_q             338.8          0.0       2557
   clk_s              26.5          0.0       7653
   ring_clk          408.4          0.0       1115
   after the clock tree and setup repair
   clk_core            0.3          0.0       8632
   clk_q             201.9          0.0       2557
   clk_s               4.5          0.0       7653
   ring_clk          -36.9        -36.9       1115
   after global routing
   clk_core            0.2          0.0       8632
   clk_q             214.6          0.0       2557
   clk_s               3.2          0.0       7653
   ring_clk          -40.7        -40.7       1115

The ``ring_clk`` miss was ``scan_in[7]`` into the scan input of the ring reset
synchronizer, with the port timed on ``clk_core``. Chain 7 holds only ring flops, so its
ports are now timed on ``ring_clk`` (commit e2b4331).

Global routing ended with no overflow (M2 26.5%, M3 20.7%, M4 10.3% used). Detailed
routing took 23.7 minutes and ended with an empty violation report and no antenna
violation.

Sign-off
--------

``signoff run signoff/kamet_ddc.toml`` on the final database, 21 minutes on 8 jobs:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 180 s
           fail hold/shift/SS: -0.19881 ns (at least 0), u_ring_node.xfer_address[10]$_DFFE_PP_/QN to u_config.access_address[10]$_DFFE_PP_/D; 750 of 12958 endpoints miss, by 50.31 ns in all
           fail hold/shift/TT: -0.1601 ns (at least 0), ...; 839 of 12958 endpoints miss
           fail hold/shift/FF: -0.14281 ns (at least 0), ...; 847 of 12958 endpoints miss
   FAIL  clocks       17 of 19 items passed, 476 s
           fail slew/func/TT: 64.351 ps (at most 60), u_packer.staging[67]$_DFFE_PP_/CLK; 1 of 6109 pins over
           fail slew/shift/TT: 64.351 ps (at most 60), u_packer.staging[67]$_DFFE_PP_/CLK; 1 of 6109 pins over
   ERROR record       0 of 1 items passed, 0 s
   figures: ... die_area_um2=29407 core_area_um2=27924 cell_area_um2=7167.8 wire_length_um=2.3612e+05 power_mw=22.161 period_ns=0.9412 setup_slack_ns=0.005917 hold_slack_ns=-0.19881 ...
   SIGNOFF FAIL kamet_ddc (not signed off): 26 passed; failed: slack, clocks, record

Every other check passed, among them ``func`` setup and hold at SS, TT and FF (worst
setup +5.9 ps at SS, worst hold +0.8 ps at FF), DRC, LVS, crossings, equivalence,
gate-level simulation, coverage and mutants. The record check had no committed row yet.

The shift hold misses are the transfer paths from the ring node into the core. In
``func`` the two clocks are unrelated and these paths are not timed. In ``shift`` both
bypass muxes select ``scan_clk``, and the ring flops were then clocked at 210 ps against
470 ps for the core flops they feed. The clock tree had been balanced only within
``clk_core``.

Project checks
--------------

``make checks`` on the same run:

.. code-block:: text

   FAIL insertion delay of branch root reaches 399.4 ps, limit 350
   FAIL insertion delay of branch core_datapath reaches 382.9 ps, limit 350
   FAIL insertion delay of branch sample_datapath reaches 450.8 ps, limit 420
   FAIL insertion delay of branch quarter reaches 430.9 ps, limit 420
   FAIL skew of clk_s is 127.0 ps, limit 80
   clock_tree SS func: FAIL (5 findings)
   FAIL skew of clk_s is 103.5 ps, limit 80
   clock_tree FF func: FAIL (1 findings)
   idle_power: idle standard-cell power 89.3% of full load, limit 15%: FAIL
   vt_share: SLVT 10.6% of cells, limit 32%: PASS
   scan_shift: PASS, 2915 bits through 8 chains
   reset_x: PASS, m_axis_tvalid, m_axis_tuser and ring_out_valid are known after the minimum reset

The idle figure compared the whole of each bench run. The ``workload`` run spends most of
its time loading coefficients over the ring with the block idle, so its activity was far
from full load (the core datapath clock toggled at 16% of the core rate). The bench now
prints the window of full load and of idle, and the power check reads only that window.

Cause of the clock-tree misses
------------------------------

The tree builder treated every clock gate as a sink with a tree of its own below it, so
the root gates got a tree level above them and the sample datapath branch a second tree
out to its enable gates. It then padded every other branch to that deepest stack with
45 delay buffers, 130 to 230 ps of each branch's insertion. A register of the core
datapath at 418 ps broke down as 55 ps from the pin to the bypass mux, 34 ps in the mux,
55 ps in two tree levels, 130 ps in six delay buffers, 19 ps in the root gate and 155 ps
in five levels below it.

The next pass gathers the root gates, the enable gates of synthesis and one buffer for
the registers on each gated net at one tap in the mouth of the trunk channel, gives
every net out of the tap a tree of its own, and pads the shallow trees at the tap to the
slowest, the ring trees included.
