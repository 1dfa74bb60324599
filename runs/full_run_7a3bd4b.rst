Release run of 7a3bd4b
======================

A fresh clone of commit 7a3bd4b with an empty build folder ran one command:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 2 hours 19 minutes. Synthesis took 3 minutes,
floorplan to detailed routing 54, the ECO step 27, fill and GDS 4, and the sign-off 31;
the own checks and the views took the rest. CI and a timing check of an ECO trial shared
the machine for the first half hour.

The flow is that of the previous release (b607377) up to detailed routing, and the
routed block came out byte for byte the same (``5_3_fillcell.odb`` has the same MD5
sum). The ECO step is new. It repairs hold at FF to a 6 ps margin (3 ps before),
extracting in a session that writes no database, and then routes only the nets that the
repairs changed. Every other wire stays as the route step left it. The previous release
dropped every signal wire and routed the whole block again. The trials behind this are
in the record "ECO routing of the changed nets only".

ECO
---

.. code-block:: text

   Cells changed in func: 230
   Nets changed in func: 458
   Cells changed in shift: 25
   Nets changed in shift: 50
   Nets to route: 503, with 47966 wires kept
       Completing 100% with 149 violations.      (iteration 0)
       Completing 100% with 27 violations.       (iteration 1)
       Completing 100% with 0 violations.        (last iteration)
   ECO route: 503 changed nets routed, 17 kept wires changed by the router, 0 routing violations
   ECO hold: 5_4_eco_hold.odb written in 22.1 min
   ECO setup: nothing to repair, 5_4_eco_hold.odb copied to 5_4_eco.odb in 184 s

All 255 changed cells are hold buffers. The router moved 17 of the 47,966 kept wires
(by entry count and length) to clear violations next to the new ones.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - after routing
     - after the repair, changed nets estimated
     - after the ECO, fresh extraction
   * - hold ``func`` FF
     - −2.8 (TNS −15.4)
     - +6.0
     - +5.5
   * - hold ``shift`` FF
     - −0.8 (TNS −1.0)
     - +6.0
     - +5.5
   * - setup ``func`` SS
     - not timed
     - not timed
     - +23.7
   * - router violations
     - 0
     -
     - 0

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   routing: 0 of 48597 signal nets open, 0 violations, 0 shorts, 0 nets above M7
   lvs: 0 shorts, 0 of 48599 nets open

.. list-table::
   :header-rows: 1

   * - figure
     - b607377
     - 7a3bd4b
   * - setup ``func`` SS / TT / FF (ps)
     - +20.2 / +295.5 / +353.7
     - +23.7 / +298.2 / +353.7
   * - hold ``func`` SS / TT / FF (ps)
     - +16.6 / +7.9 / +2.4
     - +17.1 / +8.7 / +5.5
   * - hold ``shift`` FF (ps)
     - +2.4
     - +5.5
   * - ``clk_s`` skew SS / FF (ps)
     - 66.8 / 44.5
     - 66.7 / 44.3
   * - insertion SS, ``root`` / divided (ps)
     - 271.7 / 292.0
     - 272.6 / 291.8
   * - worst clock-path slew, SS (ps)
     - 91.2
     - 91.2
   * - worst data slew, FF (ps)
     - 309.3
     - 318.8
   * - placed cells at sign-off, SRAMs aside
     - 48,176
     - 48,368
   * - cell area (um²)
     - 6,647.8
     - 6,661.7
   * - wire length (um)
     - 226,412
     - 226,480
   * - power at full load (mW)
     - 41.76
     - 41.77
   * - IR drop, ``VDD``
     - 0.40%
     - 0.40%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The worst data slew is now 318.8 ps against 320 ps, at the scan enable of
``g_lane[0].u_bank.sample_odd[17]`` (317.4 ps at SS). Its net (``net4869``, 75 scan-enable
pins behind a BUFx10) keeps the wire of the route step, which the ECO did not touch. The
previous release routed the whole block again and gave it a wire with at most 309.3 ps.
The worst capacitance is 20.93 of 23.04 fF.

Own checks and views (``make checks``, ``make views-check``):

.. code-block:: text

   clock_tree SS func: clk_s 66.7, clk_core 39.8, clk_q 51.0, ring_clk 33.5 ps; crossings -30.4 worst
   clock_tree FF func: clk_s 44.3, clk_core 30.2, clk_q 31.4, ring_clk 28.9 ps; crossings -21.4 worst
   clock slew: worst 91.2 (SS), 88.9 (TT), 90.5 (FF) at _82279_/CLK; 0 pins over 100
   idle_power: idle standard-cell power 8.6% of full load, limit 15%: PASS
   vt_share: SLVT 12.1% of cells, limit 32%: PASS
   scan_shift: PASS, 2915 bits through 8 chains
   reset_x: 1112 samples, 0 with an unknown control output
   checks passed: clock-tree idle-power vt-share scan-shift reset-x
   views model SS: 95 ports, input transition 20 ps, largest difference 0.14 ps, tolerance 1 ps
   views model TT: 95 ports, input transition 20 ps, largest difference 0.12 ps, tolerance 1 ps
   views model FF: 95 ports, input transition 20 ps, largest difference 0.08 ps, tolerance 1 ps
   views-check: PASS

Not run or not judged
---------------------

The DRC deck's 25,898 markers in rules that stock blocks also break are not judged. The
SRAMs are black boxes in DRC and LVS. Scan capture is not timed. A lower hold margin
before routing, which would move more of the hold buffers into the ECO, was not tried.
