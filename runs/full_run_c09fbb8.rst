Release run of c09fbb8
======================

A clone of commit c09fbb8 with an empty build folder ran, once:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5

It started at 16:24 and ended at 18:58, after 2 hours 34 minutes, with exit status 0. It
built releases 1.1 and 1.2 and the 1.2 GHz grade from empty, signed off all three, and
ran every own check, the floorplan check of release 1.1 and of the grade, and every views
check. The run is the first with the scan chain membership checks (record "Scan chains:
membership checks"). Release 1.1's flow ran on 8 threads on cores 7 to 14 and the
grade's on 7 threads on cores 0 to 6. From 16:24 to 16:41 a CI run of the same commit
(``.ci/run`` with an empty home, at nice 10) shared the machine and passed, and short
probe runs of the chain checks on a second build folder took a few minutes of one core.
The run of 2d891f8 took 1 hour 59 minutes with the same sharing by CI; the logs do not
say where the 35 minutes went.

.. list-table:: Steps
   :header-rows: 1

   * - step
     - ended
     - minutes
   * - release 1.1, synthesis to GDS (8 threads)
     - 17:21
     - 57
   * - the grade, synthesis to GDS (7 threads, beside it)
     - 17:26
     - 62
   * - the grade's clock ECO stage: edit, route, hold and setup repair, fill and GDS
     - 18:01
     - 35
   * - release 1.2: synthesis of the patched copy, patch, route, repair, fill and GDS
     - 17:51
     - 30
   * - release 1.1: sign-off (17:51), own checks (18:04), floorplan check, views
     - 18:08
     - 47
   * - release 1.2: sign-off (18:33), own checks (18:43), slew check, views
     - 18:58
     - 67
   * - the grade: sign-off (18:39), own checks (18:50), floorplan check, views
     - 18:54
     - 53

Release 1.1's routed block (``5_3_fillcell.odb``, MD5 ``18896716...``) and release
1.2's ECO database (``5_4_eco.odb``, ``ecaf8f19...``) came out byte for byte the same as
in the runs of b721525, b84c61b and 2d891f8. The three LEF views are byte for byte the
same. ``runs/signoff.csv``, which ``--record`` rewrote from the three sign-off reports,
is line for line the one of the run of 2d891f8, and the own checks' figures (clock tree
at every corner and mode, idle power, SLVT share, ECO slew, views) are those of that run.
The grade's constraints changed in a comment only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan flops: 6109 in the netlist, 6109 on the chains, 322 clocked from ring_clk, 322 on chain 7   (release 1.1)
   scan_shift: PASS, 2915 bits through 8 chains                               (release 1.1)
   checks passed: clock-tree idle-power vt-share scan-shift reset-x           (release 1.1)
   pass  scan_chains     826 + 827 + 827 + 826 + 827 + 827 + 827 + 322 flops from scan_in to scan_out   (release 1.1)
   pass  scan_coverage   0 scan flops on no chain ; 0 on several                                         (release 1.1)
   pass  scan_ring_chain 322 ring_clk flops, chain 7 of 322, 0 on the wrong chain                         (release 1.1)
   Floorplan check: all passed                                                (release 1.1)
   views-check: PASS                                                          (release 1.1: 0.14 / 0.12 / 0.08 ps)
   SIGNOFF PASS kamet_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kamet_ddc_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   scan flops: 6112 in the netlist, 6112 on the chains, 324 clocked from ring_clk, 324 on chain 7   (release 1.2)
   scan_shift: PASS, 2920 bits through 8 chains                               (release 1.2)
   checks passed: clock-tree idle-power vt-share scan-shift reset-x           (release 1.2)
   eco slew SS: 46 nets, worst 202.8 ps at _68937_/C, limit 272.0 ps, 0 over  (release 1.2)
   scan flops: 6112 in the netlist, 6112 on the chains, 324 clocked from ring_clk, 324 on chain 7   (grade)
   scan_shift: PASS, 2912 bits through 8 chains                               (grade)
   checks passed: clock-tree idle-power vt-share scan-shift reset-x           (grade)
   pass  scan_chains     826 + 827 + 827 + 827 + 827 + 827 + 827 + 324 flops from scan_in to scan_out   (grade)
   pass  scan_coverage   0 scan flops on no chain ; 0 on several                                         (grade)
   pass  scan_ring_chain 324 ring_clk flops, chain 7 of 324, 0 on the wrong chain                         (grade)
   Floorplan check: all passed                                                (grade)
   views-check: PASS                                                          (grade: 0.11 / 0.09 / 0.06 ps)
   views-check: PASS                                                          (release 1.2: 0.14 / 0.12 / 0.08 ps)

The floorplan check's other chain items (``scan_flops``, ``scan_si_open``) passed on
both placed databases too. The four open items of the grade are the rows of
``signoff/pending``, all the locked ``idle`` test (review case G3). The lines in
parentheses say which part a line belongs to, since the log interleaves the parts.

Chains
------

.. list-table:: Flops on each chain, from the scan shift check of each final netlist
   :header-rows: 1

   * - part
     - chains 0 to 6
     - chain 7 (``ring_clk``)
     - all
   * - release 1.1
     - 826, 827, 827, 826, 827, 827, 827
     - 322
     - 6,109
   * - release 1.2
     - 826, 827, 827, 826, 827, 827, 828
     - 324
     - 6,112
   * - the grade
     - 826, 827, 827, 827, 827, 827, 827
     - 324
     - 6,112

Release 1.2's ECO put its busy register into chain 6 and the two flops of its
synchronizer into chain 7, and both checks count them there. The grade is stitched anew
from its own placement.
