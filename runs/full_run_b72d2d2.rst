Release run of b72d2d2
======================

A fresh clone of commit da957d0 with an empty build folder ran ``make signoff
SIGNOFF_CORES=8 FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_FLAGS=--record``. Synthesis to
detailed routing took 51 minutes, and the new ECO step then crashed. The ECO script was
changed twice (65bd00b, b72d2d2), the clone was fast-forwarded and the same command was
run again. The stamps showed synthesis to routing current, since none of their inputs
had changed, so the second command ran the ECO step, the final stage, the sign-off, the
own checks and the views. The release figures are those of this second command at
b72d2d2. It is therefore two commands in one clone and not one uninterrupted run.

Clock tree
----------

Each SRAM clock pin has a branch of its own from its gate at the tap (``clock.tcl``):

.. code-block:: text

   g_lane\[0\].u_bank.u_sram.u_macro    4 repeaters,  245.7 ps (target  247.6)
   g_lane\[1\].u_bank.u_sram.u_macro    4 repeaters,  257.2 ps (target  247.6)
   u_gain_engine.u_coef_even.u_macro    4 repeaters,  238.4 ps (target  236.1)
   u_gain_engine.u_coef_odd.u_macro     4 repeaters,  245.7 ps (target  236.1)
   u_clocking.u_gate_s_dp.u_icg: 5 enable gates more than 30 um off

Own clock-tree check, SS and FF in ``func`` (excerpt):

.. code-block:: text

   root             clk_core     769    232.4    249.8    271.5    350
   sample_datapath  clk_s       2130    225.1    255.8    294.0    420
   quarter          clk_q        757    223.1    250.7    274.1    420
   clk_s       2399 sinks    68.9  limit 80.0 (earliest g_lane[0].u_bank.u_sram.u_macro/clk, ...)
   clk_q        757 sinks    51.0  limit 80.0 (earliest u_gain_engine.u_coef_odd.u_macro/clk, ...)
   9487 clock pins, worst 93.3 at _82288_/CLK
   SDC clock-path limits: clk_core 100 clk_s 100 clk_q 100 ring_clk 100; 0 pins over
   FF: clk_s 46.5, clk_core 29.5, clk_q 31.2, ring_clk 27.9

The worst clock-path slew, 93.3 ps at SS and 91.6 ps at TT, is at an enable gate that the
tree builder moved 55 um off the tap. It barely changes between corners, so it is the
wire's own delay and not its driver's.

Hold repair and ECO
-------------------

Hold repair before routing worked to 5 ps: 1,575 endpoints lacked 16,907 ps in ``func``,
and 2,087 buffers went in, then 10 in ``shift`` (9 endpoints). Of the 2,097, 1,794 feed
scan inputs, 248 logic gates of flat synthesis, 44 SRAM pins and 11 other register
inputs.

Routing left small hold misses, which the ECO step (``eco.tcl``) repaired with
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - fast corner
     - after routing
     - after the ECO, fresh extraction
   * - ``func``: ``clk_s`` WNS / TNS
     - −5.9 / −34.7 ps
     - +3.0 / 0 ps
   * - ``func``: ``clk_q``
     - −2.4 / −4.0 ps
     - +2.8 / 0 ps
   * - ``shift``: ``scan_clk``
     - −0.5 / −0.5 ps
     - +2.2 / 0 ps
   * - cells and nets changed
     -
     - 65 buffers, 130 nets in ``func``; 1 buffer and 11 resized cells, 24 nets in
       ``shift``
   * - detailed routing
     - 0 violations
     - 48,137 wires dropped and routed again from their guides, 0 violations, 23.9 min

The setup pass at SS found nothing to repair (``func`` +19.9 ps) and copied the
database. In the first attempt the router crashed after routing the hold buffers with
every other wire held as special wiring (signal 11 in ``dbITerm::setAccessPoint``). The
next attempt, routing the whole block again, repaired hold to 0 ps and read −0.3 ps at
one endpoint after routing, and its setup pass buffered two nets that were within the
slew limit but past the flow's 85%. It was stopped there. The ECO now keeps 3 ps of hold
and repairs slew to the limit.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 9d5965d
     - b72d2d2
   * - setup ``func`` SS / TT / FF (ps)
     - +14.2 / +188.4 / +214.8
     - +19.9 / +200.7 / +221.6
   * - hold ``func`` SS / TT / FF (ps)
     - +18.8 / +10.6 / +1.1
     - +16.0 / +7.6 / +2.8
   * - hold ``shift`` FF (ps)
     - +1.1
     - +2.2
   * - ``clk_s`` skew SS / FF (ps)
     - 117.4 / 112.9
     - 68.9 / 46.5
   * - insertion SS, ``root`` / divided (ps)
     - 328.1 / 382.3
     - 271.5 / 294.0
   * - worst clock-path slew, SS (ps)
     - 299.7
     - 93.3
   * - placed cells (sign-off)
     - 57,284
     - 48,190
   * - hold buffers before routing
     - 11,130
     - 2,097
   * - cell area (um²)
     - 7,308.5
     - 6,648.8
   * - wire length (um)
     - 239,420
     - 226,427
   * - power at full load (mW)
     - 42.29
     - 41.76
   * - IR drop
     - 0.39%
     - 0.40%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Own checks and views (``make checks``, ``make views-check``):

.. code-block:: text

   idle_power: idle standard-cell power 8.6% of full load, limit 15%: PASS
   vt_share: SLVT 12.1% of cells, limit 32%: PASS
   scan_shift: PASS, 2915 bits through 8 chains
   reset_x: PASS, m_axis_tvalid, m_axis_tuser and ring_out_valid are known after the minimum reset
   checks passed: clock-tree idle-power vt-share scan-shift reset-x
   views model SS: 95 ports, input transition 20 ps, largest difference 0.14 ps, tolerance 1 ps
   views model TT: 95 ports, input transition 20 ps, largest difference 0.13 ps, tolerance 1 ps
   views model FF: 95 ports, input transition 20 ps, largest difference 0.08 ps, tolerance 1 ps
   lef: PASS
   sdc func: PASS kamet_ddc_func.sdc read alone, no source, every object matched, ...
   views-check: PASS

The worst data slew is 291.4 ps against 320 ps, at ``_66335_/A2`` at SS.

Not run or not judged
---------------------

The DRC deck's 25,906 markers in rules that stock blocks also break are not judged. The
SRAMs are black boxes in DRC and LVS. Scan capture is not timed. The ECO step that
reroutes only the changed nets was not run as a stage.
