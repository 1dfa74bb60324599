Full run of 9d5965d: SIGNOFF PASS
=================================

``make signoff SIGNOFF_CORES=8 FLOW_CPUS=7-14 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 9d5965d with an empty build folder, as one command: synthesis to
GDS, the whole sign-off and the project's own checks. It took 1 h 29 min wall clock and
ended with exit status 2: sign-off passed, and the own ``clock-tree`` check failed. The
run's figures are in ``runs/signoff.csv``; the layout picture is drawn from its GDS.

The only change from the full run of 0f6f6a3 (``full_run_0f6f6a3.rst``) is
``SLEW_MARGIN = 15``: slew repair works to 85% of the 320 ps limit.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 47,914 cells with taps; setup WNS +38.3 ps ``clk_core``, +17.4 ps ``clk_s`` at SS
   * - tree
     - 101 far clock pins behind 20 buffers; SRAM clock pins 2 to 7 ps from their target
       (placement parasitics), the lane 0 bank on a tree net 189 um away
   * - hold repair at FF
     - 10,665 buffers in func, 465 in shift; 60,810 cells
   * - global route
     - 0 overflow
   * - detailed route
     - 24.6 min; 0 violations, 0 antenna violations

Sign-off
--------

``SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (``record`` wrote the figures and compared none). The tool's lines:

.. code-block:: text

   pass  setup/func/SS    0.014223 ns, u_config.access_address[1]$_DFFE_PP_/QN to _82299_/ENA
   pass  setup/func/TT    0.28417 ns
   pass  setup/func/FF    0.32949 ns
   pass  hold/func/SS     0.018797 ns
   pass  hold/func/TT     0.010644 ns
   pass  hold/func/FF     0.001134 ns, g_lane[0].u_bank.sample_even[20]$_SDFF_PN0_/QN to g_lane[0].u_mac.sample[20]$_DFF_P_/D
   pass  hold/shift/SS    0.018797 ns
   pass  hold/shift/TT    0.010644 ns
   pass  hold/shift/FF    0.001134 ns
   pass  slew/func/TT     31.832 ps (at most 60), 0 of 6109 pins over
   pass  slew/func/SS     0 pins over; worst _66335_/A2 0.2553 ns (at most 0.32)
   pass  slew/func/FF     0 pins over; worst g_lane[0].u_bank.window_even[69]$_DFFE_PP_/SE 0.2478 ns (at most 0.32)
   pass  drop/VDD         0.39314 % (at most 2)
   pass  drop/VSS         0.38957 % (at most 2)
   pass  total            42.29 mW on the run test=workload, mode func, corner TT
   pass  lines            99.609 % (at least 90)
   pass  branches         98.673 % (at least 90)
   pass  all              96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass  control          100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   figures: synth_cells=45149 die_area_um2=29407 core_area_um2=27924 cell_area_um2=7308.5
            wire_length_um=2.3942e+05 power_mw=42.291 setup_slack_ns=0.014223 hold_slack_ns=0.001134

Own checks
----------

.. code-block:: text

   clock_tree SS func: insertion max 328.1 (root), 320.1 (core datapath) against 350;
                       382.3 (sample datapath), 362.6 (quarter) against 420
   FAIL skew of clk_s is 117.4 ps, limit 80 (earliest g_lane[2].u_bank.offset_even_read[1]$_DFFE_PP_/CLK,
                                              latest g_lane[0].u_bank.u_sram.u_macro/clk)
     clk_core 46.2, clk_q 69.2, ring_clk 26.7; crossings worst -52.2 (clk_core -> clk_s)
     9759 clock pins, worst slew 299.7 at g_lane[0].u_bank.u_sram.u_macro/clk
   clock_tree FF func: FAIL skew of clk_s is 112.9 ps, limit 80; clk_q 77.8
   clock_tree TT func, SS/TT/FF shift: PASS
   idle_power: idle standard-cell power 8.4% of full load, limit 15%: PASS
   vt_share: SLVT 10.4% of cells, limit 32%: PASS
   scan_shift: PASS, 2915 bits through 8 chains
   reset_x: PASS

The ``clk_s`` skew grew from 91.5 ps to 117.4 ps at SS against the run of 0f6f6a3. The
tree builder chose another net for the lane 0 bank, 189 um from its pin, and the BUFx8
beside that net's driver drives the whole wire: the pin sees 300 ps of clock slew and is
the latest clock pin of its domain. The choice is made on placement parasitics, which put
the pin 2 ps after its target. Sign-off does not limit slew at the SRAM clock pins, and
its timing through the SRAMs passed.
