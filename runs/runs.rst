Runs
====

Every run that decided something, newest last. Slack is the worst at SS for setup and at
FF for hold, in ps. Cells count taps and the six SRAMs (seven at ten bins). Records with
the tool's own lines are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - setup WNS / TNS (clk_core)
     - hold WNS
     - overflow
     - DRC
     - cells
     - outcome
   * - ten-bin trial (``trial_10_bins.rst``)
     - 5554710
     - detailed placement
     - −117.2 / −13,681.6
     - not run
     - not run
     - not run
     - 62,265
     - ``NUM_BINS = 8``; MAC stage 1 split 5/5/4; ``clk_s`` copy of the scale
   * - first pass at eight bins (``first_pass_8_bins.rst``)
     - 77ed20d
     - detailed placement
     - +28.3 / 0
     - not run
     - not run
     - not run
     - 48,788
     - placement within the period; flow continued
   * - first pass at eight bins
     - 77ed20d
     - global route
     - +0.2 / 0
     - +19.6 (``clk_core``, after hold repair)
     - 0
     - not run
     - 58,652
     - detailed routing started
   * - first pass at eight bins
     - 77ed20d, sign-off e2b4331
     - detailed route and sign-off
     - +5.9 / 0 (``func``)
     - +0.8 (``func``), −198.8 (``shift``)
     - 0
     - 0
     - 58,652 placed, 137,264 with fill
     - 26 checks passed; ``slack`` (shift hold), ``clocks`` (one TT slew) and ``record``
       failed; clock taps and power window followed

   * - clock taps (``tap_tree.rst``)
     - b50938b
     - detailed route
     - +0.1 / 0 (global route)
     - +19.3 (``clk_q``, after hold repair)
     - 0
     - 0
     - 59,047
     - register insertion 286 to 362 ps at SS, ring padded to the core target; not
       signed off
   * - clock taps, sign-off (``tap_tree.rst``)
     - b50938b, sign-off c8b09ac
     - sign-off
     - +19.9 / 0 (``func``)
     - −2.9 (``func``), −10.4 (``shift``)
     - 0
     - 0
     - 59,047
     - shift hold and one TT clock slew left; shift hold repair, SRAM and far-pin clock
       buffers and the tap box followed
   * - gated configuration registers, first attempt
     - b36b68c
     - global route
     - +0.2 / 0
     - +11.9 (``clk_s``, after repair in func); 10,134 buffers in func, 405 in shift
     - 0
     - not run
     - not counted
     - stopped: the area-derived outline had shrunk to 201.096 x 144.720 um; the core
       now stands inside the frozen die (0f6f6a3)
   * - full run from a clean checkout (``full_run_0f6f6a3.rst``)
     - 0f6f6a3
     - ``make signoff``: GDS, sign-off, own checks
     - +22.3 / 0 (``func``)
     - +8.8 (``func``), +5.1 (``shift``)
     - 0
     - 0
     - 60,359
     - timing met in both modes at SS, TT and FF; data slew over at up to 23
       scan-enable pins; ``clk_s`` skew 91.5 ps; idle power 8.5%
   * - full run with slew margin (``full_run_9d5965d.rst``)
     - 9d5965d
     - ``make signoff``: GDS, sign-off, own checks
     - +14.2 / 0 (``func``)
     - +1.1 (``func`` and ``shift``)
     - 0
     - 0
     - 60,810
     - SIGNOFF PASS; own ``clock-tree`` check failed on ``clk_s`` skew, 117.4 ps, set
       by the SRAM clock pins
   * - SRAM branch trial (``trial_sram_branches.rst``)
     - ahead of 4c5a897
     - from 9d5965d's placement to routing, sign-off and own checks, no GDS
     - +21.1 / 0 (``func``)
     - −1.3 (``shift``, 2 endpoints)
     - 0
     - not run
     - 48,126
     - SRAM branches and a 5 ps hold margin; ``clk_s`` skew 80.8 ps, clock-path slew
       105.8 ps at a far enable gate
   * - release run (``full_run_b72d2d2.rst``)
     - b72d2d2
     - ``make signoff``: GDS, ECO step, sign-off, own checks, views
     - +19.9 / 0 (``func``)
     - +2.2 (``shift``), +2.8 (``func``)
     - 0
     - 0
     - 48,190
     - SIGNOFF PASS; every own check and the views check passed; exit status 0
   * - ECO trial, changed nets only (``trial_eco_changed_nets.rst``)
     - e71fd47
     - ECO step on b72d2d2's routed block, 4 threads, no GDS
     - +22.7 / 0 (``func``)
     - +1.7 (``shift``), +2.7 (``func``), fresh extraction
     - not run
     - 0 router violations (not checked by the deck)
     - not read
     - 1,416 nets routed with 46,875 wires held; the kept wires later proved damaged
   * - release candidate (``trial_eco_changed_nets.rst``)
     - e71fd47
     - ``make signoff``, stopped after sign-off's routing check
     - not read
     - +4.8 (both modes), ECO's fresh extraction
     - 0
     - 20,189 (routing check)
     - not read
     - routing check failed; OpenRCX in the repair pass had rewritten every kept wire
   * - release run (``full_run_b607377.rst``)
     - b607377
     - one ``make signoff`` from a clean checkout: GDS, ECO step, sign-off, own checks,
       views
     - +20.2 / 0 (``func``)
     - +2.4 (``func`` and ``shift``)
     - 0
     - 0
     - 48,176
     - SIGNOFF PASS; every own check and the views check passed; exit status 0
   * - ECO trial, extraction in its own session (``trial_eco_changed_nets.rst``)
     - ahead of 3b740d7
     - ECO step on b607377's routed block, 8 threads, no GDS
     - +23.7 / 0 (``func``)
     - +4.8 (both modes), fresh extraction
     - not run
     - 0 router violations, 255 ``check_drc`` markers
     - not read
     - held wires intact; the extra markers were left for the next trial
   * - ECO trial, held wires through sign-off (``trial_eco_changed_nets.rst``)
     - 3b740d7
     - ECO step on b607377's routed block, fill, GDS, sign-off's routing check
     - +23.7 / 0 (``func``)
     - +4.8 (both modes), fresh extraction
     - 0
     - 102 (routing check)
     - not read
     - spacing violations between freed and held wires, which the router does not check
       against special wiring
   * - ECO trials, kept wires as ordinary wires (``trial_eco_changed_nets.rst``)
     - ahead of 7a3bd4b
     - detailed route of b607377's repaired block, fill, GDS, sign-off's routing check
     - +23.7 / 0 (``func``)
     - +5.5 (both modes), fresh extraction
     - 0
     - 0 (routing check)
     - not read
     - both the plain route and a plain pass over the held-wire result passed; the flow
       takes the plain route
   * - release run (``full_run_7a3bd4b.rst``)
     - 7a3bd4b
     - one ``make signoff`` from a clean checkout: GDS, ECO step routing the changed
       nets only, sign-off, own checks, views
     - +23.7 / 0 (``func``)
     - +5.5 (``func`` and ``shift``)
     - 0
     - 0
     - 48,368
     - SIGNOFF PASS; every own check and the views check passed; exit status 0
   * - hold margin 0 ps before routing (``trial_hold_margin.rst``)
     - 9355168, ``HOLD_SLACK_MARGIN=0``
     - from the clock tree of 7a3bd4b through routing and the ECO step
     - not read
     - −9.0 (``func``) after routing; the ECO repaired to +6.0, estimated
     - 0
     - ECO route stopped (DRT-1231)
     - not read
     - 137 fewer hold buffers in all, 1,625 nets for the ECO; margin stays 5 ps
   * - ECO of release 1.2, development run (``eco_ring_reset.rst``)
     - 2657650 to 20a92e7
     - patch, ECO route, repair, fill and GDS on release 1.1's routed block, sign-off of
       the ECO, own checks, slew check of the changed nets
     - +23.6 / 0 (``func``)
     - +6.0 (``func`` and ``shift``)
     - 0
     - 0
     - 48,391
     - every check passed but ``record``, which had no row yet; the new test failed on
       1.1's RTL
   * - release run (``full_run_b721525.rst``)
     - b721525
     - ``make signoff`` on release 1.1's flow steps that ``make eco-final`` had built just
       before in the same folder: the ECO of release 1.2 to GDS, both signed off, own
       checks and views
     - +23.6 / 0 (``func``, 1.2); +23.7 / 0 (1.1)
     - +6.0 (1.2); +5.5 (1.1)
     - 0
     - 0
     - 48,391 (1.2); 48,368 (1.1)
     - SIGNOFF PASS for both; every own check, the ECO's slew check and both views
       checks passed; exit status 0
   * - 1.2 GHz grade, first trial (``grade_first_trial.rst``)
     - 82cc81d, less ``SLEW_MARGIN``, the ``scan_en`` false path and the fixed pins
     - synthesis to detailed route at 833.3 ps on 7 threads
     - −44.4 at placement; +0.1 / 0 at global route; +14.4 / 0 after routing
     - −2.4 at SS after routing (FF not read)
     - 0
     - not run
     - 53,686 at global route
     - closes with the released repairs; the ABC target is saturated (600 ps gave the
       same netlist); pins then fixed to release 1.1's
   * - release run (``full_run_b84c61b.rst``, ``grade_1200.rst``)
     - b84c61b
     - ``make signoff`` from empty: releases 1.1 and 1.2 and the 1.2 GHz grade, all signed
       off, own checks and views
     - +9.5 / 0 (grade); +23.6 / 0 (1.2); +23.7 / 0 (1.1)
     - +6.0 (grade); +6.0 (1.2); +5.5 (1.1)
     - 0
     - 0
     - 50,643 (grade); 48,391 (1.2); 48,368 (1.1)
     - SIGNOFF PASS for 1.1 and 1.2, OPEN for the grade (the listed idle test); the
       grade's clock-tree check failed (``clk_s`` skew 87.2 ps, clock slew 129.4 ps at
       three gates); exit status 2
   * - 1.2 GHz grade, clock ECO (``grade_clock_eco.rst``)
     - 2d891f8, in its release run
     - clock-net edit on the grade's routed block (1 buffer copy, 2 registers moved, 1
       buffer removed), route of the 7 changed nets, released hold and setup ECO, GDS
     - +9.1 / 0 (sign-off)
     - −11.0 (``func``) after the edit; the ECO repaired to +6.0 with 182 cells
     - 0
     - 0
     - 50,825
     - ``clk_s`` skew 87.2 to 44.6 ps, worst clock-tree slew 126.5 to 89.8 ps; the
       grade's clock-tree check passed
   * - release run (``full_run_2d891f8.rst``)
     - 2d891f8
     - ``make signoff`` from empty: releases 1.1 and 1.2 and the 1.2 GHz grade with its
       clock ECO, all signed off, own checks and views
     - +9.1 / 0 (grade); +23.6 / 0 (1.2); +23.7 / 0 (1.1)
     - +6.0 (grade); +6.0 (1.2); +5.5 (1.1)
     - 0
     - 0
     - 50,825 (grade); 48,391 (1.2); 48,368 (1.1)
     - SIGNOFF PASS for 1.1 and 1.2, OPEN for the grade (the listed idle test only);
       every own check and views check passed on all three; exit status 0
   * - chain checks on bad copies (``scan_chain_checks.rst``)
     - c09fbb8
     - the floorplan check on four altered copies of release 1.1's placed database, the
       scan shift check on those copies and on an altered copy of the final netlist
     - not timed
     - not timed
     - not run
     - not run
     - not counted
     - every copy failed, with the altered flops named
   * - release run (``full_run_c09fbb8.rst``)
     - c09fbb8
     - ``make signoff`` from empty: releases 1.1 and 1.2 and the 1.2 GHz grade, all signed
       off, own checks with the chain counts, the floorplan check of 1.1 and the grade,
       views
     - +9.1 / 0 (grade); +23.6 / 0 (1.2); +23.7 / 0 (1.1)
     - +6.0 (grade); +6.0 (1.2); +5.5 (1.1)
     - 0
     - 0
     - 50,825 (grade); 48,391 (1.2); 48,368 (1.1)
     - SIGNOFF PASS for 1.1 and 1.2, OPEN for the grade (the listed idle test only);
       every own check, floorplan check and views check passed; every scan flop on one
       chain, chain 7 exactly the ring flops, in all three; exit status 0

The eight-bin placement that came before the first pass, with ABC's speed script, missed
``clk_core`` by 62 ps at placement; its logs did not survive, so it has no record of its
own. The area script with a 750 ps target (``flow/kamet_ddc/config.mk``) replaced it.
