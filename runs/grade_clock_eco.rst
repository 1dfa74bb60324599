1.2 GHz grade: clock ECO
========================

The release run of b84c61b (record "Release run of b84c61b") met every timing target of
the grade but two of the clock tree's, both found by the project's own clock-tree check
(``scripts/clock_tree.tcl``) and neither by a sign-off check:

.. code-block:: text

   FAIL skew of clk_s is 87.2 ps, limit 80                             (grade, SS func)
   FAIL clock slew 126.48 ps at _82586_/CLK, limit 100                 (grade, SS; likewise _82587_, _82591_)

The grade now has a clock ECO stage on its routed database, ``make grade-clock``
(``grade/grade.mk``), in the flow variant ``clock`` of its build folder. Its four steps
are stamped as the flow's:

- ``clock_edit``: ``grade/clock_eco.tcl`` on the flow's ``5_route.odb``, at SS with the
  flow's extraction and the grade's ``func`` constraints. It reads every clock pin's
  slew and every register's insertion delay before it edits anything. A clock pin over
  90 ps (the 100 ps limit less 10% for the difference between the flow's extraction and
  sign-off's) on a net that a buffer drives moves to a copy of that buffer, placed
  beside it on the same input net. In a domain over 70 ps of skew, a register that a gap
  of more than 10 ps parts from the rest (at most 1% of the domain at each end) moves to
  the nearest net of its own tree, within 30 um, whose registers' mean insertion delay
  lies inside the rest; a buffer left without loads goes. Only clock nets and buffers
  change; the enables, and so the logic, do not.
- ``clock_route``: the released ECO script's route pass (``flow/kamet_ddc/eco.tcl``,
  ``ECO_PASS=route``) on the changed nets; every other wire stays.
- ``clock_repair``: the released ECO stage, hold at FF and then setup at SS, as in the
  flow's own ECO step.
- ``clock_final``: fill, the final report and the GDS.

The grade's sign-off configuration reads the stage's ``clock/6_final`` database and GDS,
and its views are built from them.

Run
---

The release run of commit 2d891f8 (record "Release run of 2d891f8") ran the stage from
07:56 to 08:22, 26 minutes, on the grade's 7 threads on cores 0 to 6, beside release 1.2's
ECO and release 1.1's sign-off on the other cores. The edit took 1 minute, the route 9, hold repair 10, setup
3, and fill, final report and GDS 3.

The edit, ``logs/asap7/kamet_ddc_1200/clock/5_5_clock.log``:

.. code-block:: text

   clock slew 126.5 ps at _82586_/CLK on gate_far_0_net: moved to clock_eco_copy_0, a copy of gate_far_0 beside it
   clock slew 125.0 ps at _82587_/CLK on gate_far_0_net: moved to clock_eco_copy_0, a copy of gate_far_0 beside it
   clock slew 98.9 ps at _82590_/CLK on gate_far_0_net: moved to clock_eco_copy_0, a copy of gate_far_0 beside it
   clock slew 117.7 ps at _82591_/CLK on gate_far_0_net: moved to clock_eco_copy_0, a copy of gate_far_0 beside it
   skew of clk_s: 87.2 ps over 2399 pins, 2 outlying, the rest from 255.6 to 300.2 ps
     u_adder_tree.captured\[58\]$_DFF_P_/CLK at 239.6 ps: moved from clknet_3_0_0_clk_s_dp_registers to clknet_leaf_82_clk_s_dp_registers (7.3 um off, its registers at 270.6 ps)
     g_lane\[2\].u_bank.window_odd\[54\]$_DFFE_PP_/CLK at 326.7 ps: moved from clock_far_0_net to clknet_leaf_67__43466_ (2.5 um off, its registers at 295.8 ps)
     removed clock_far_0 (BUFx8_ASAP7_75t_SL) and its net clock_far_0_net
   skew of clk_core: 38.8 ps over 2638 pins, within 70
   skew of clk_q: 62.3 ps over 757 pins, within 70
   skew of ring_clk: 21.9 ps over 324 pins, within 70
   Clock ECO: 1 buffer copies for slew, 2 registers moved for skew
   Cells changed: 2
     added clock_eco_copy_0 BUFx16f_ASAP7_75t_SL
     removed clock_far_0 BUFx8_ASAP7_75t_SL
   Nets changed: 7

The route, ``5_5_clock_routed.log``:

.. code-block:: text

   Nets to route: 7, with 50719 wires kept
   ECO route: 7 changed nets routed, 0 kept wires changed by the router, 0 routing violations

Hold repair
-----------

The four gates moved to the copy, and ``_82592_``, left on ``gate_far_0`` with four loads
fewer, now see far less slew and switch 14 to 17 ps earlier at FF. The gain-engine
registers behind them launch that much earlier, and the scan hops and crossings that
leave them lost as much hold. The released ECO's hold pass, ``5_6_clock_hold.log``:

.. code-block:: text

   == Before the ECO, func at fast
   clk_core           -7.5        -63.7       7980
   clk_q              -6.6         -8.2       2429
   clk_s             -11.0        -41.7       7653
   [INFO RSZ-0046] Found 218 endpoints with hold violations.
   Cells changed in func: 161
   == Before the ECO, shift at fast
   scan_clk           -1.3         -1.5      13089
   Cells changed in shift: 21
   ECO route: 347 changed nets routed, 20 kept wires changed by the router, 0 routing violations
   == 5_6_clock_hold, func at fast, fresh extraction
   clk_core            6.0          0.0       7980
   clk_q               6.1          0.0       2429
   == 5_6_clock_hold, shift at fast, fresh extraction
   scan_clk            6.0          0.0      13089

and the setup pass, ``5_6_clock.log``: ``ECO setup: nothing to repair``. (The 218 endpoints
are those under the ECO's 6 ps hold margin.)

The worst hold path of each clock before the repair, set against the same path in the
flow's ``5_route.odb``, read by a short OpenROAD session at FF in ``func`` on the run's
databases and their extractions (the script is not committed); launch clock path only:

.. code-block:: text

   before the ECO stage                                       after the clock edit, before hold repair
   13.5   72.7 ^ gate_far_0/Y (BUFx16f)                       12.7   72.5 ^ clock_eco_copy_0/Y (BUFx16f)
   41.0  113.8 ^ _82591_/GCLK (ICGx1)                         27.4   99.9 ^ _82591_/GCLK (ICGx1)
    2.0  176.0 ^ u_gain_engine.coef_read_data[12]/CLK           2.0  162.0 ^ u_gain_engine.coef_read_data[12]/CLK
          6.5   slack (MET), to u_config.read_register[16]/SI         -7.5   slack (VIOLATED)
   30.5  103.3 ^ _82592_/GCLK (ICGx1)                         13.7   86.0 ^ _82592_/GCLK (ICGx1)
    0.4  168.9 ^ u_gain_engine.result_gain[11]/CLK              0.4  151.4 ^ u_gain_engine.result_gain[11]/CLK
          6.1   slack (MET), to u_adder_tree.scale_sample[0]/SI       -11.0   slack (VIOLATED)
   43.2  116.0 ^ _82587_/GCLK (ICGx1)                         29.7  102.3 ^ _82587_/GCLK (ICGx1)
    0.8  177.2 ^ u_gain_engine.bank_write_data[64]/CLK          0.8  163.4 ^ u_gain_engine.bank_write_data[64]/CLK
          8.7   slack (MET), to u_gain_engine.bank_enable_even/SI     -6.6   slack (VIOLATED)

Result
------

The grade's sign-off and own checks in the same run, before (release run of b84c61b)
and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - ``clk_s`` skew, SS / FF
     - 87.2 / 52.5 ps
     - 44.6 / 35.3 ps
     - 80 ps
   * - ``clk_q`` skew, SS / FF
     - 62.3 / 39.2 ps
     - 60.6 / 44.1 ps
     - 80 ps
   * - ``clk_core``, ``ring_clk`` skew, SS
     - 38.8, 21.9 ps
     - 38.8, 21.9 ps
     - 80 ps
   * - skew at crossings, SS / FF
     - 47.9 / 27.6 ps
     - 33.8 / 26.6 ps
     - 80 ps
   * - insertion delay, SS, ``clk_core`` / divided
     - 300.0 / 326.7 ps
     - 300.0 / 300.1 ps
     - 350 / 420 ps
   * - worst clock slew at a clock-tree pin, SS
     - 126.5 ps (``_82586_/CLK``), 3 pins over
     - 89.8 ps (``clkbuf_leaf_18_clk_s_dp_registers/A``), 0 over
     - 100 ps
   * - setup in ``func``, SS / TT / FF (sign-off)
     - +9.5 / +73.2 / +92.7 ps
     - +9.1 / +94.3 / +113.1 ps
     - 0
   * - hold in ``func`` and ``shift``, SS / TT / FF (sign-off)
     - +9.1 / +6.1 / +6.0 ps
     - +9.1 / +6.1 / +6.0 ps
     - 0
   * - placed cells
     - 50,643
     - 50,825
     -
   * - data slew (sign-off ``electrical``)
     - 264.9 ps (SS)
     - 264.9 ps (SS)
     - 320 ps

Own clock-tree check, ``build/checks_1200/clock_tree_SS-func.log``:

.. code-block:: text

   skew (ps, latest minus earliest clock pin of the domain)
     clk_s       2399 sinks    44.6  limit 80.0 (earliest u_packer.staging[19]$_DFFE_PP_/CLK, latest g_lane[0].u_bank.window_odd[119]$_DFFE_PP_/CLK)
     clk_core    2638 sinks    38.8  limit 80.0 (earliest u_clocking.idle$_SDFF_PP0_/CLK, latest u_config.bin_start[16]$_DFFE_PP_/CLK)
     clk_q        757 sinks    60.6  limit 80.0 (earliest u_gain_engine.read_late$_DFFE_PP_/CLK, latest u_gain_engine.operand_late$_DFFE_PP_/CLK)
     ring_clk     324 sinks    21.9  limit 80.0 (earliest u_ring_node.read_data[35]$_SDFFE_PP0P_/CLK, latest u_ring_node.xfer_address[3]$_DFFE_PP_/CLK)
   clock slew (ps)
     9722 clock pins, worst 89.8 at clkbuf_leaf_18_clk_s_dp_registers/A
     SDC clock-path limits: clk_core 100 clk_s 100 clk_q 100 ring_clk 100; 0 pins over
   clock_tree SS func: PASS

All six corner and mode runs of the check passed. The worst setup path at SS in sign-off
is now a ``clk_core`` to ``clk_s`` path (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_config.bin_delay[70]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_lane[3].u_bank.sample_odd[19]$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk_s)
                    0.0125    0.0002    1.1523 ^ u_config.bin_delay[70]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        1.8459   data arrival time
                              1.6666    1.6666   clock clk_s (rise edge)
                    0.0145    0.0004    1.9106 ^ g_lane[3].u_bank.sample_odd[19]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0500    1.8606   clock uncertainty
                              0.0161    1.8767   clock reconvergence pessimism
                             -0.0216    1.8550   library setup time
                                        0.0091   slack (MET)

The rules are set by the targets, not by these pins: the slew rule would take any pin
over 90 ps on a buffer-driven net, and the skew rule any outlying register of any domain.
Neither rule acts on an SRAM's clock pin or on a pin whose net has no buffer driver; such
a pin would be reported and left, and the clock-tree check would then fail. The hold
buffers that the repair adds are the released ECO's, and the ECO's own reports of
unrouted nets and router violations stand as its checks.
