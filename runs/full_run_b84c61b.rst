Release run of b84c61b
======================

A clone of commit b84c61b with an empty build folder ran, once:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5

It started at 01:26 and ended at 05:35, after 4 hours 9 minutes, with exit status 2
(make's code for a failed recipe): the grade's clock-tree check failed. It built releases 1.1 and 1.2 and the 1.2 GHz grade from
empty in that one invocation, and signed off all three. Release 1.1's flow ran on 8
threads on cores 7 to 14 (``FLOW_CPUS``) and the grade's on 7 threads on cores 0 to 6
(``GRADE_CPUS``). For its first hour the first trial's detailed route (7 threads) and,
later, a niced CI run and stand-in runs shared the machine.

An earlier start of the same run, at commit 82cc81d, was stopped after 15 minutes: the
grade's design folder took the name of the released configuration that it includes, so
the released hooks ran in place of the grade's and its pins were not fixed to release
1.1's. Commit b84c61b mends that, and this run started from an empty folder again.

.. list-table:: Steps
   :header-rows: 1

   * - step
     - ended
     - minutes
   * - release 1.1, synthesis to GDS (8 threads)
     - 03:05
     - 99
   * - the grade, synthesis to GDS (7 threads, beside it)
     - 03:16
     - 110
   * - release 1.2: synthesis of the patched copy, patch, route, repair, fill and GDS
     - 03:59
     - 54
   * - release 1.1: sign-off (then own checks and views)
     - 03:59
     - 54
   * - release 1.2: sign-off (04:59), own checks, slew check
     - 05:20
     - 81
   * - the grade: sign-off (05:00), own checks (05:20), views (beside release 1.2's)
     - 05:27
     - 87
   * - release 1.2: views
     - 05:35
     - 15

Release 1.1's routed block came out byte for byte the same as in the release run of
b721525 (``5_3_fillcell.odb``, MD5 ``18896716...``), and so did release 1.2's ECO database
(``5_4_eco.odb``, ``ecaf8f19...``). Both final GDS files have the same size as that run's,
and their 1,432 differing bytes all lie in the date fields of the library and structure
headers (read by a short script, not committed).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks passed: clock-tree idle-power vt-share scan-shift reset-x    (release 1.1)
   views-check: PASS                                                   (release 1.1)
   SIGNOFF PASS kamet_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kamet_ddc_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record
   FAIL skew of clk_s is 87.2 ps, limit 80                             (grade, SS func)
   FAIL clock slew 126.48 ps at _82586_/CLK, limit 100                 (grade, SS; likewise _82587_, _82591_)
   clock_tree SS func: FAIL (4 findings)                               (grade; TT and FF, func and shift: 3 each)
   idle_power: idle standard-cell power 8.6% of full load, limit 15%: PASS    (release 1.2)
   vt_share: SLVT 12.1% of cells, limit 32%: PASS                             (release 1.2)
   idle_power: idle standard-cell power 8.4% of full load, limit 15%: PASS    (grade)
   vt_share: SLVT 13.2% of cells, limit 32%: PASS                             (grade)
   scan_shift: PASS, 2920 bits through 8 chains                               (release 1.2)
   scan_shift: PASS, 2912 bits through 8 chains                               (grade)
   checks passed: clock-tree idle-power vt-share scan-shift reset-x           (release 1.2)
   checks failed: clock-tree                                                  (grade)
   eco slew SS: 46 nets, worst 202.8 ps at _68937_/C, limit 272.0 ps, 0 over  (release 1.2)
   views-check: PASS                                                          (grade: 0.11 / 0.09 / 0.06 ps)
   views-check: PASS                                                          (release 1.2: 0.14 / 0.12 / 0.08 ps)
   make: *** [Makefile:62: signoff] Error 1

The four open items of the grade are the rows of ``signoff/pending``, all the locked
``idle`` test (review case G3). The grade's clock-tree check is the project's own
(``scripts/clock_tree.tcl``, specification targets of 80 ps skew and 100 ps clock slew
at every clock-tree pin); its misses are open in the README and the implementation report.
The lines in parentheses say which part a line belongs to; the log interleaves the
parts.
