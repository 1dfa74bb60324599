Release run of b607377
======================

A fresh clone of commit b607377 with an empty build folder ran one command:

.. code-block:: text

   make signoff SIGNOFF_CORES=8 FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

It ended with exit status 0 after 2 hours 16 minutes. Synthesis took 3 minutes,
floorplan to detailed routing 48, the ECO step 29, fill and GDS 9, and the sign-off, the
own checks and the views 47. For part of the time another full run and CI shared the
machine, so these times are longer than the block needs alone.

The flow is that of the previous release (b72d2d2) with one change: the clock buffers
that the clock scripts insert are now made by one procedure, which renames their nets
(``<buffer>_net``). The SRAM branches, pads and far-gate buffers came out as before:

.. code-block:: text

   u_clocking.u_gate_s_dp.u_icg: 5 enable gates more than 30 um off
   pass 2 g_lane\[0\].u_bank.u_sram.u_macro    4 repeaters,  245.7 ps before 0 pads (target  247.6)
   pass 2 u_gain_engine.u_coef_odd.u_macro     4 repeaters,  245.7 ps before 0 pads (target  236.1)

Hold repair and ECO
-------------------

Hold repair before routing added 2,087 buffers in ``func`` and 10 in ``shift``, as in the
previous release. Routing left small hold misses, which the ECO step repaired at the fast
corner with extracted parasitics and then routed the whole block again from its guides:

.. list-table::
   :header-rows: 1

   * - fast corner, WNS / TNS (ps)
     - after routing
     - after the ECO, fresh extraction
   * - ``func``: ``clk_s``
     - −2.8 / −11.1
     - +2.4 / 0
   * - ``func``: ``clk_q``
     - −2.3 / −4.3
     - +3.4 / 0
   * - ``shift``: ``scan_clk``
     - −0.8 / −1.0
     - +2.4 / 0
   * - cells and nets changed
     -
     - 50 buffers and 100 nets in ``func``, 13 buffers and 26 nets in ``shift``
   * - detailed routing
     - 0 violations
     - 48,151 wires dropped and routed again, 0 violations

The setup pass at SS found nothing to repair (``func`` +20.2 ps).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   routing: 0 of 48405 signal nets open, 0 violations, 0 shorts, 0 nets above M7
   lvs: 0 shorts, 0 of 48407 nets open

.. list-table::
   :header-rows: 1

   * - figure
     - b72d2d2
     - b607377
   * - setup ``func`` SS / TT / FF (ps)
     - +19.9 / +200.7 / +221.6
     - +20.2 / +295.5 / +353.7
   * - hold ``func`` SS / TT / FF (ps)
     - +16.0 / +7.6 / +2.8
     - +16.6 / +7.9 / +2.4
   * - hold ``shift`` FF (ps)
     - +2.2
     - +2.4
   * - ``clk_s`` skew SS / FF (ps)
     - 68.9 / 46.5
     - 66.8 / 44.5
   * - insertion SS, ``root`` / divided (ps)
     - 271.5 / 294.0
     - 271.7 / 292.0
   * - worst clock-path slew, SS (ps)
     - 93.3
     - 91.2
   * - placed cells at sign-off, SRAMs aside
     - 48,190
     - 48,176
   * - cell area (um²)
     - 6,648.8
     - 6,647.8
   * - wire length (um)
     - 226,427
     - 226,412
   * - power at full load (mW)
     - 41.76
     - 41.76
   * - IR drop, ``VDD``
     - 0.40%
     - 0.40%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Own checks and views (``make checks``, ``make views-check``):

.. code-block:: text

   clock_tree SS func: clk_s 66.8, clk_core 39.1, clk_q 50.9, ring_clk 32.8 ps; crossings -30.4 worst
   clock_tree FF func: clk_s 44.5, clk_core 29.5, clk_q 30.7, ring_clk 28.2 ps; crossings -21.5 worst
   clock slew: worst 91.2 (SS), 88.9 (TT), 90.5 (FF) at _82279_/CLK; 0 pins over 100
   idle_power: idle standard-cell power 8.6% of full load, limit 15%: PASS
   vt_share: SLVT 12.1% of cells, limit 32%: PASS
   checks passed: clock-tree idle-power vt-share scan-shift reset-x
   views model SS: 95 ports, input transition 20 ps, largest difference 0.14 ps, tolerance 1 ps
   views model TT: 95 ports, input transition 20 ps, largest difference 0.12 ps, tolerance 1 ps
   views model FF: 95 ports, input transition 20 ps, largest difference 0.08 ps, tolerance 1 ps
   views-check: PASS

The worst data slew is 309.3 ps against 320 ps at FF and 308.2 ps at SS, at the scan
enable of ``g_lane[0].u_bank.window_even[68]``. The worst capacitance is 20.87 of
23.04 fF.

Not run or not judged
---------------------

The DRC deck's 25,878 markers in rules that stock blocks also break are not judged. The SRAMs
are black boxes in DRC and LVS. Scan capture is not timed. The bench of this commit has
no ``close_marks`` test (review B5); it was added after, and runs in CI.
