Release run of 2d891f8
======================

A clone of commit 2d891f8 with an empty build folder ran, once:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5

It started at 07:12 and ended at 09:10, after 1 hour 59 minutes, with exit status 0. It
built releases 1.1 and 1.2 and the 1.2 GHz grade from empty in that one invocation, with
the grade's new clock ECO stage (record "1.2 GHz grade: clock ECO"), signed off all three,
and ran every own check and views check. Release 1.1's flow ran on 8 threads on cores 7
to 14 (``FLOW_CPUS``) and the grade's on 7 threads on cores 0 to 6 (``GRADE_CPUS``). From
07:17 to 07:36 a CI run of the same commit (``.ci/run`` with an empty home, at nice 10)
shared the machine; it passed. This run took less than half the time of the run of b84c61b
(4 hours 9 minutes) on a machine of the same kind; the steps' logs do not say why, and
the results of releases 1.1 and 1.2 came out byte for byte the same (below).

.. list-table:: Steps
   :header-rows: 1

   * - step
     - ended
     - minutes
   * - release 1.1, synthesis to GDS (8 threads)
     - 07:52
     - 40
   * - the grade, synthesis to GDS (7 threads, beside it)
     - 07:56
     - 44
   * - the grade's clock ECO stage: edit, route, hold and setup repair, fill and GDS
     - 08:22
     - 26
   * - release 1.2: synthesis of the patched copy, patch, route, repair, fill and GDS
     - 08:14
     - 22
   * - release 1.1: sign-off (08:16), own checks (08:25), views
     - 08:28
     - 36
   * - release 1.2: sign-off (08:47), own checks (08:56), slew check, views
     - 09:10
     - 56
   * - the grade: sign-off (08:53), own checks (09:04), views (beside release 1.2's)
     - 09:07
     - 45

Release 1.1's routed block came out byte for byte the same as in the release runs of
b721525 and b84c61b (``5_3_fillcell.odb``, MD5 ``18896716...``), and so did release 1.2's
ECO database (``5_4_eco.odb``, ``ecaf8f19...``). The grade's LEF is byte for byte release
1.1's and release 1.2's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_tree SS func: PASS (and SS shift, TT and FF in both modes)    (release 1.1)
   idle_power: idle standard-cell power 8.6% of full load, limit 15%: PASS    (release 1.1)
   vt_share: SLVT 12.1% of cells, limit 32%: PASS                             (release 1.1)
   scan_shift: PASS, 2915 bits through 8 chains                               (release 1.1)
   checks passed: clock-tree idle-power vt-share scan-shift reset-x           (release 1.1)
   views-check: PASS                                                   (release 1.1: 0.14 / 0.12 / 0.08 ps)
   SIGNOFF PASS kamet_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kamet_ddc_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   idle_power: idle standard-cell power 8.6% of full load, limit 15%: PASS    (release 1.2)
   vt_share: SLVT 12.1% of cells, limit 32%: PASS                             (release 1.2)
   scan_shift: PASS, 2920 bits through 8 chains                               (release 1.2)
   checks passed: clock-tree idle-power vt-share scan-shift reset-x           (release 1.2)
   eco slew SS: 46 nets, worst 202.8 ps at _68937_/C, limit 272.0 ps, 0 over  (release 1.2)
   idle_power: idle standard-cell power 8.4% of full load, limit 15%: PASS    (grade)
   vt_share: SLVT 13.1% of cells, limit 32%: PASS                             (grade)
   scan_shift: PASS, 2912 bits through 8 chains                               (grade)
   reset_x: PASS, m_axis_tvalid, m_axis_tuser and ring_out_valid are known after the minimum reset   (each part)
   checks passed: clock-tree idle-power vt-share scan-shift reset-x           (grade)
   views-check: PASS                                                          (grade: 0.11 / 0.09 / 0.06 ps)
   views-check: PASS                                                          (release 1.2: 0.14 / 0.12 / 0.08 ps)

The four open items of the grade are the rows of ``signoff/pending``, all the locked
``idle`` test (review case G3); with them listed, the grade's sign-off returns without
error and the run's exit status is 0. The lines in parentheses say which part a line
belongs to; the log interleaves the parts.

The grade in sign-off
---------------------

From ``build/signoff/grade/report.json`` and the own checks:

.. code-block:: text

   setup_slack_func_SS_ns 0.009078    setup_slack_func_TT_ns 0.09428    setup_slack_func_FF_ns 0.113141
   hold_slack_func_SS_ns 0.009105     hold_slack_func_TT_ns 0.006055    hold_slack_func_FF_ns 0.006012
   setup_slack_shift_SS_ns 0.7582     hold_slack_shift_FF_ns 0.006012
   slew/func/SS: 0 pins over; worst place8212/A 0.2649 ns (at most 0.32)
   slew/func/TT: 35.046 ps (at most 60), u_reset.rst_core$_DFF_P_/CLK; 0 of 6112 pins over
   drop/VDD: 0.47443 % (at most 2), 3.32 mV at clkload256 (80.676, 17.55)
   drop/VSS: 0.42971 % (at most 2), 3.01 mV at clkbuf_4_2__f_clk_core_dp (80.784, 17.82)
   placed_cells 50825    power_mw 47.826    drc_violations 0    drc_stock_markers 25678
   skew: clk_s 44.6, clk_core 38.8, clk_q 60.6, ring_clk 21.9 ps (SS); 35.3, 27.6, 44.1, 16.7 ps (FF)
   crossing skew, worst: 33.8 ps (SS), 26.6 ps (FF)
   insertion delay, SS: clk_core 300.0 ps, divided 300.1 ps
   clock slew, worst clock-tree pin: 89.8 (SS), 86.6 (TT), 87.8 (FF) ps, 0 pins over 100
