Full run of 0f6f6a3: clean checkout to sign-off
===============================================

``make signoff SIGNOFF_CORES=8 FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 0f6f6a3 with an empty build folder: synthesis to GDS, the whole
sign-off and the project's own checks, as one command. It took 1 h 39 min wall clock and
9.5 GB at most, and ended with exit status 2 (sign-off FAIL, own check ``clock-tree``
failed). The run's figures are in ``runs/signoff.csv``.

Changes since the tap-tree run (``tap_tree.rst``): the configuration registers are
clock-gated (54 enable gates, 21 before); placement keeps the clock tap free; far clock
pins and the SRAM clock pins get buffers of their own; hold is repaired in shift as well
as in func; the core stands inside the frozen die.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 45,149 cells; area-derived outline 201.10 x 144.72 um, built at the frozen
       202.068 x 145.530 um (52.5% starting utilization)
   * - placement
     - setup WNS +39.0 ps ``clk_core``, +19.9 ps ``clk_s`` at SS
   * - tree
     - 105 far clock pins behind 25 buffers; SRAM clock pins 4 to 11 ps before their
       target; every branch 278 to 372 ps at SS (placement parasitics)
   * - hold repair at FF
     - 10,245 buffers in func, 440 in shift; 60,359 cells
   * - global route
     - 0 overflow; setup WNS +1.4 ps ``clk_core``, +8.3 ps ``clk_s``
   * - detailed route
     - 28.9 min; 0 violations, 0 antenna violations

Sign-off
--------

``SIGNOFF FAIL kamet_ddc (not signed off): 25 passed; failed: slack, clocks, electrical,
record``. ``slack``, ``clocks`` and ``record`` failed only on pending rows under which
nothing failed any more (the rows were then removed). The tool's lines:

.. code-block:: text

   pass  setup/func/SS    0.022261 ns, u_config.access_address[1]$_DFFE_PP_/QN to _82299_/ENA
   pass  setup/func/TT    0.28673 ns
   pass  setup/func/FF    0.33568 ns
   pass  hold/func/SS     0.018541 ns
   pass  hold/func/TT     0.014091 ns
   pass  hold/func/FF     0.008774 ns, g_lane[0].u_bank.sample_odd[14]$_SDFF_PN0_/QN to g_lane[0].u_mac.sample[14]$_DFF_P_/D
   pass  hold/shift/SS    0.018541 ns
   pass  hold/shift/TT    0.014091 ns
   pass  hold/shift/FF    0.005134 ns, u_ring_node.xfer_data[4]$_SDFFE_PP0P_/QN to u_config.bin_start[196]$_DFFE_PP_/D
   pass  slew/func/TT     41.26 ps (at most 60), u_clocking.divider_count[1]$_SDFF_PP0_/CLK; 0 of 6109 pins over
   fail  slew/func/SS     15 pins over; worst g_lane[0].u_bank.window_odd[165]$_DFFE_PP_/SE 0.3311 ns (at most 0.32)
   fail  slew/func/TT     12 pins over; worst ... 0.325 ns (at most 0.32)
   fail  slew/func/FF     23 pins over; worst ... 0.336 ns (at most 0.32)
   pass  drop/VDD         0.38286 % (at most 2)
   pass  drop/VSS         0.40843 % (at most 2)
   pass  total            42.35 mW on the run test=workload, mode func, corner TT
   pass  lines            99.609 % (at least 90)
   pass  branches         98.673 % (at least 90)
   pass  all              96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass  control          100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   pass  rules            0 violations
   figures: synth_cells=45149 die_area_um2=29407 core_area_um2=27924 cell_area_um2=7275.7
            wire_length_um=2.3714e+05 power_mw=42.349 setup_slack_ns=0.022261 hold_slack_ns=0.005134

The slew misses (the same in shift) are scan-enable pins on one net of 75 loads, driven
by a placement repair buffer (``place4870``, BUFx10): repair worked to the full 320 ps
limit on estimated parasitics, and the routed net came out 3 to 5% over. The next commit
sets ``SLEW_MARGIN = 15``.

Own checks
----------

.. code-block:: text

   clock_tree SS func: insertion max 345.0 (root), 321.3 (core datapath) against 350;
                       369.6 (sample datapath), 366.1 (quarter) against 420
   FAIL skew of clk_s is 91.5 ps, limit 80 (latest g_lane[0].u_bank.u_sram.u_macro/clk)
     clk_core 44.1, clk_q 70.8, ring_clk 50.9; crossings worst -54.4 (clk_core -> clk_s)
     9751 clock pins, worst slew 244.2 at u_gain_engine.u_coef_odd.u_macro/clk
   clock_tree FF func: FAIL skew of clk_s is 86.8 ps, limit 80; clk_q 78.0
   clock_tree SS/TT/FF shift: PASS
   idle_power: idle standard-cell power 8.5% of full load, limit 15%: PASS
   vt_share: SLVT 10.5% of cells, limit 32%: PASS
   scan_shift: PASS, 2915 bits through 8 chains
   reset_x: PASS, 1112 samples, 0 with an unknown control output

Idle power fell from 17.1% to 8.5% of full load with the configuration registers gated
(idle standard cells 1.90 mW; full load 42.35 mW in all, SRAMs included).

The ``clk_s`` skew is set by the SRAM clock pins. Each hangs on an upper tree net through
a BUFx8 beside that net's driver in the trunk channel, with 92 to 143 um of wire from the
buffer to the pin. The placement estimate put the pins 4 to 11 ps before their target;
routed and extracted, the lane 0 bank is the latest clock pin of its domain, and the
SRAM pins see up to 244 ps of clock slew. A repeater near each pin, or the buffer halfway,
is the next change to try; it has not been run.
