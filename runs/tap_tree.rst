Clock taps on the first placement
=================================

The second pass took the placement of the first pass (``first_pass_8_bins.rst``) through
the clock tree of commit b50938b, hold repair, global routing, detailed routing, fill and
GDS, on 8 threads. It was run to judge the tree and is not signed off.

Cause and fix
-------------

On the first tree a register of the core datapath reached 418 ps at SS, 130 ps of it in
six delay buffers that the builder inserted to match the deepest branch (a tree level
above each root gate, and a second tree out to the enable gates of the sample
datapath). The tap tree places the root gates, the enable gates and a buffer for each
gated net's registers at one tap in the mouth of the trunk channel, builds one tree per
net out of the tap (``-clk_nets``), and pads each tree at the tap in BUFx4 steps, rounded
down, to the slowest tree. The ring trees are padded to the same target, so that in
``shift`` the ring node and the core are clocked together.

Padding, from ``clock.tcl`` (mean register insertion per tree at SS, placement
parasitics; excerpt):

.. code-block:: text

   pass 1 clk_core_dp             1925 registers  226.0 ps,  5 pads,  327.9 ps (target  331.6)
   pass 1 clk_root_registers       729 registers  239.8 ps,  4 pads,  322.8 ps (target  331.6)
   pass 1 clk_s_port               279 registers  178.7 ps,  7 pads,  322.0 ps (target  331.6)
   pass 1 clk_q_registers          304 registers  331.6 ps,  0 pads,  331.6 ps (target  331.6)
   pass 1 ring_root_registers      306 registers  243.9 ps,  4 pads,  328.6 ps (target  331.6)
   pass 2 _45001_                  691 registers  308.7 ps,  1 pads,  329.3 ps (target  331.6)

Insertion by branch after the SRAM clock pins were rehung, from
``flow::report_clock_branches``:

.. code-block:: text

   branch             sinks corner  count   min ps  mean ps   max ps   spread
   u_gate_core_dp     reg   slow     1868    319.1    328.7    334.6     15.5
   u_gate_q           reg   slow      755    311.2    330.6    362.3     51.2
   u_gate_q           sram  slow        2    350.0    356.1    362.3     12.3
   u_gate_s_dp        reg   slow     2126    286.2    325.0    342.3     56.1
   u_gate_s_dp        sram  slow        4    286.2    291.1    295.9      9.7
   u_gate_s_port      reg   slow      269    318.7    322.8    332.3     13.6
   u_mux_core         reg   slow      769    311.6    322.7    335.1     23.5
   u_mux_ring         reg   slow      322    323.2    329.0    348.7     25.4

Before and after, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - tap tree
   * - register insertion, all clk_core branches
     - 375.6 to 469.2 ps
     - 286.2 to 362.3 ps
   * - ring register insertion
     - 238.5 to 268.0 ps
     - 323.2 to 348.7 ps
   * - setup WNS clk_core / clk_s after the tree
     - +0.3 / +4.5 ps
     - +2.8 / +5.3 ps
   * - hold buffers at FF
     - 8,318
     - 8,661
   * - cells after hold repair
     - 58,646
     - 59,025

Hold at FF before repair and setup at SS after global routing (no overflow):

.. code-block:: text

   Hold at fast
   clk_core          -39.2      -3855.3       7911
   clk_q             -68.6     -14579.6       2429
   clk_s             -73.7     -20963.7       7653
   ring_clk          -10.1       -106.0        661
   Setup at slow (global route)
   clk_core            0.1          0.0       8631
   clk_q             152.7          0.0       2557
   clk_s               4.1          0.0       7653
   ring_clk           84.5          0.0       1116

Detailed routing took 31.5 minutes and ended with an empty violation report, no antenna
violation and 233,394 um of wire. The final report's static drop was 0.44%. The layout
picture in this folder is drawn from this run's GDS.

Sign-off of the routed run
--------------------------

``signoff run signoff/kamet_ddc.toml`` on this run's final database (configuration of
c8b09ac), ``SIGNOFF FAIL``: 26 checks passed; slack failed, clocks and record stayed open.
The tool's lines:

.. code-block:: text

   pass  setup/func/SS    0.019904 ns, u_config.bin_delay[31]$_SDFFE_PP0P_/QN to g_lane[1].u_bank.sample_odd[7]$_SDFF_PN0_/D
   pass  hold/func/SS     0.016581 ns
   pass  hold/func/TT     0.012407 ns
   fail  hold/func/FF     -0.002948 ns, g_lane[0].u_bank.sram_address[2]$_DFF_P_/QN to g_lane[0].u_bank.u_sram.u_macro/addr_in[2]; 2 of 12789 endpoints miss
   pass  hold/shift/SS    0.011301 ns
   fail  hold/shift/TT    -0.00011 ns, u_ring_node.xfer_address[11]$_DFFE_PP_/QN to u_config.access_address[11]$_DFFE_PP_/D; 1 of 12958 endpoints miss
   fail  hold/shift/FF    -0.010358 ns, same path; 21 of 12958 endpoints miss, by 0.1619 ns in all
   fail  slew/func/TT     101.96 ps (at most 60), g_lane[0].u_bank.sram_address[1]$_DFF_P_/CLK; 1 of 6109 pins over
   pass  port_skew/func/SS/clk_s  0.035442 ns (at most 0.09412)
   figures: power_mw=44.535 setup_slack_ns=0.019904 hold_slack_ns=-0.010358 cell_area_um2=7192.5 wire_length_um=2.3339e+05

Against the first pass, the shift hold miss fell from -198.8 ps (750 endpoints) to
-10.4 ps (21): padding the ring trees to the core's target took most of it. What is left:

* Shift hold: the ring node's transfer registers into the core at FF and TT. The flow
  repaired hold in func only, whose constraints have no scan_clk and cut the ring-to-core
  paths for hold.
* Func hold at FF: two SRAM address inputs of lane 0, 3 ps short. The SRAM's clock pin hung
  on an upper tree net 92 um away, and its wire took 71 ps at FF.
* Clock slew: the same SRAM's address register hung alone on an upper tree net 52 um from
  its driver. 100 clock pins stood more than 30 um from their net's driver, 83 of them 40
  to 145 um, among them 17 enable gates that the legalizer had spread up to 130 um from
  the tap.

These led to the next flow changes: a shift-mode hold repair before routing, a buffer
beside each SRAM clock pin and beside every clock pin far from its driver, and a box kept
free at the tap during global placement.

A hold repair on the routed database (extraction, ``repair_timing -hold``, incremental
global route, detailed route) was tried on this run. Its extraction matched sign-off's
(-10.358 ps at the same endpoint), but the detailed router read the guides of every net,
spent 12 minutes on pin access and stood at over a million violations at 80% of its first
pass; it was stopped, and hold is repaired before routing instead.
