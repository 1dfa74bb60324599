ECO routing of the changed nets only
=====================================

The runs below led, in order, to the flow's ECO route: the wires that the repairs do not
touch stay as routed, and the router takes only the changed nets. The first trial ran
the ECO step of commit e71fd47 (``flow/kamet_ddc/eco.tcl``, hold at the fast corner and
then setup at the slow one) on the routed block of the release run of b72d2d2 (its
``5_3_fillcell.odb``), on 4 threads. The repairs were the same as in that run, since the
database and the 3 ps hold margin were. Only the routing differed: the release run
dropped every signal wire and routed the whole block again, and the trial routed only
the nets that the repairs changed.

Why the wires are held
----------------------

The first attempt kept the routed wires in the database and let the detailed router take
only the nets without one. The router found the kept wires broken (the repair pass had
damaged them, as the release candidate below showed). On the repair output of the
release run, with 154 nets to route, the first iteration had 427,550
violations at 40% and 701,722 at 60%:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     401232
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 40% with 427550 violations.
       Completing 60% with 701722 violations.

Removing the guides of every wired net first (so that only the 154 nets kept theirs)
gave 427,552 at 30%, so the guides were not the cause. Both runs were stopped.

The step of e71fd47 therefore kept each wire as special wiring of its own net, shape for
shape, which the router reads as plain rectangles and routes around, and attached the
real wire again afterwards. A kept wire on M1 to M3 over a cell that a changed net
reaches would block the new pin access, so such wires were destroyed and their nets
routed again from the guides of the route step. The router's own pin access skips the
pins of nets with special wiring, and writing its access points back had crashed the
first full run with held wires (signal 11 in ``dbITerm::setAccessPoint``). Pin access
therefore ran first, in a session of its own, and the router took it from the database
(``-no_pin_access``).

Result
------

.. code-block:: text

   Cells changed in func: 65
   Nets changed in func: 130
   Cells changed in shift: 12
   Nets changed in shift: 24
   Nets to route: 154 changed and 1262 freed over their cells, with 46875 wires held
       Completing 100% with 1716 violations.      (iteration 0)
       Completing 100% with 252 violations.       (iteration 1)
       Completing 100% with 0 violations.         (last iteration)
   [INFO ANT-0002] Found 0 net violations.
   ECO route: 1416 nets routed, 0 routing violations
   ECO hold: 5_4_eco_hold.odb written in 29.1 min

.. list-table::
   :header-rows: 1

   * - hold at FF, worst (ps)
     - before the ECO
     - after the repair, estimated
     - after routing, fresh extraction
     - release run (whole block routed again)
   * - ``func``
     - −5.9 (TNS −38.7)
     - +3.0
     - +2.7
     - +3.0
   * - ``shift``
     - −0.5
     - +3.0
     - +1.7
     - +2.2

Setup at SS was +22.7 ps before and after, and the setup ECO found nothing to repair.
The repairs took 3.5 minutes, pin access 12 minutes and the detailed route 13 minutes on
4 threads. The release run's reroute of the whole block took 20 minutes on 8.

The 1,262 freed nets cost up to 0.5 ps more hold than the full reroute did. The margin
went from 3 to 6 ps in the same commit. This trial had no GDS, sign-off or DRC deck run,
and the router's own count of 0 violations saw the held wires only as it was given them.

Release candidate of e71fd47
----------------------------

A fresh clone of e71fd47 ran ``make signoff SIGNOFF_FLAGS=--record``, beside the release
run of b607377 and from the same routed block (both before the ECO read −2.8 ps in
``func`` and −0.8 ps in ``shift``). At the 6 ps margin the ECO changed 230 cells and 458
nets in ``func`` and routed 503 changed and 3,781 freed nets with 44,185 wires held, 0
violations in 23.9 minutes on 8 threads, and left +4.8 ps of hold at FF in both modes.
Sign-off's routing check then failed:

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 1658 s
         fail rules/Min_Area/M2: 17075 ...
         fail rules/Corner_Spacing/M3: 1700 ...
         fail rules/Min_Area/M3: 631 ...

The 17,075 minimum-area markers on M2 lay on 12,482 nets, far more than the 4,284 that
the ECO routed. The kept wires had been damaged before the router saw them. Counting the
entries of every signal wire showed where:

.. list-table::
   :header-rows: 1

   * - database
     - wire entries
     - net ``_00000_``
   * - routed block (``5_3_fillcell``)
     - 1,915,660
     - 38
   * - after the ``func`` repair pass
     - 344,735
     - 7
   * - after pin access, after the ECO route, final
     - 344,604 to 700,986
     - 7

A probe on the routed block of b607377 counted the entries after each command of the
repair pass: loading, removing the fill and the placement estimate left 1,915,660, and
``extract_parasitics`` left 346,332. OpenRCX rewrites every wire of the database that it
extracts and drops the router's patches, and the repair pass wrote that database. The
full reroute of the earlier ECO never used the damaged wires, which is why its runs
were clean, and the 700,000 violations of the first attempt above came from them too,
not from the router's reading of a good wire.

The run was stopped after the routing check, and the ECO step went back to the full
reroute of b607377, which released.

Extraction in a session of its own
----------------------------------

A second trial moved the extraction of each repair pass into a session that writes no
database; the repair pass reads its SPEF. It ran on the routed block of b607377 at the
6 ps margin, on 8 threads. The held wires now reach the router intact:

.. list-table::
   :header-rows: 1

   * - ECO output
     - wire entries
     - net ``_00000_``
     - DRT ``check_drc`` markers
   * - full reroute (release run of b607377)
     - not counted
     - rerouted
     - 152
   * - changed nets only, extraction in its own session
     - 1,936,911
     - 38, as routed
     - 255

The ECO routed the same 503 changed and 3,781 freed nets, with 0 router violations in
26.4 minutes, and left +4.8 ps of hold at FF in both modes. Sign-off's routing check
passed the release run's ECO output with 0 violations, so the 152 markers that
``check_drc`` finds on it are a baseline of that command on a database read back. The
103 more on the trial's output (61 corner spacing, 35 end-of-line keep-out) were not
examined at the time, and the trial did not reach GDS or sign-off.

Held wires through sign-off
---------------------------

Commit 3b740d7 put the extraction session into the flow and kept the held wires. Its ECO
step ran on the routed block of b607377 once more, on 8 threads pinned to 7 cores, and
then fill, GDS and ``signoff run --only routing``. The repairs were those of the second
trial (230 cells and 458 nets in ``func``, 25 cells and 50 nets in ``shift``); the
router's iterations ended at 3,528, 718, 571, 22 and 0 violations, the ECO took 25.4
minutes and hold at FF was +4.8 ps in both modes. Sign-off's routing check failed:

.. code-block:: text

   FAIL  routing      5 of 15 items passed, 444 s
         fail rules/Corner_Spacing/M2: 51 ...
         fail rules/Lef58EolKeepOut/M2: 24 ...
         fail rules/Lef58EolKeepOut/M4: 9 ...
         fail rules/Corner_Spacing/M4: 7 ...

102 violations in all, 16 more in seven other rules, each of them between two nets.
None involves one of the 503 changed nets. In 92 one net is a freed net that the router
routed again from its guides and the other a held wire; in the other 10 neither net's
wire changed its entry count or length. The router checks corner spacing and end-of-line
rules between its own wires, but not against special wiring, which is how the held wires
were shown to it. These are the extra markers that ``check_drc`` had found.

Kept wires as ordinary wires
----------------------------

With the extraction in a session of its own nothing damages the kept wires, so the
reason for holding them as special wiring was gone. Two routes were tried side by side
from the same repair output, each on 7 threads, each followed by fill, GDS and
``signoff run --only routing``:

.. list-table::
   :header-rows: 1

   * - trial
     - input of the detailed route
     - first iterations
     - route
     - sign-off routing
   * - plain
     - the repair output: 503 nets without a wire, 47,966 wires kept as they were routed
     - 149, 27, 18 violations, then 0
     - 19.8 min (8.7 of them pin access)
     - passed, 6 of 6 items
   * - held, then plain
     - the held-wire ECO output above, every net wired
     - 42, 42, 42, then 0
     - 19.8 min after the 25.4 of the held route
     - passed, 6 of 6 items

In the plain route the router took the kept wires as they were. Comparing each net's
wire (entry count and length) before and after, it routed the 503 changed nets and
changed 17 of the 47,966 kept wires. Timed with fresh extraction, as the flow's check
passes time it:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - before the ECO
     - held wires
     - plain route
   * - hold ``func`` FF
     - −2.8
     - +4.8
     - +5.5
   * - hold ``shift`` FF
     - −0.8
     - +4.8
     - +5.5
   * - setup ``func`` SS
     - not timed
     - +23.7
     - +23.7

The flow takes the plain route (7a3bd4b): each repair pass reads parasitics extracted in
a session that writes no database, changed nets lose their wire and get new guides from
the incremental global route, and one detailed route takes the nets without a wire and
leaves every other wire as it is unless it must move one. The separate pin-access
session and the holding of wires went with it.
