ECO routing of the changed nets only
=====================================

This trial ran the ECO step of commit e71fd47 (``flow/kamet_ddc/eco.tcl``, hold at the
fast corner and then setup at the slow one) on the routed block of the release run of
b72d2d2 (its ``5_3_fillcell.odb``), on 4 threads. The repairs were the same as in that
run, since the database and the 3 ps hold margin were. Only the routing differed: the
release run dropped every signal wire and routed the whole block again, and this trial
routed only the nets that the repairs changed.

Why the wires are held
----------------------

The first attempt kept the routed wires in the database and let the detailed router take
only the nets without one. The router read the kept wires back broken. On the repair
output of the release run, with 154 nets to route, the first iteration had 427,550
violations at 40% and 701,722 at 60%:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     401232
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 40% with 427550 violations.
       Completing 60% with 701722 violations.

Removing the guides of every wired net first (so that only the 154 nets kept theirs)
gave 427,552 at 30%, so the guides were not the cause. Both runs were stopped.

The step now keeps each wire as special wiring of its own net, shape for shape, which the
router reads as plain rectangles and routes around, and attaches the real wire again
afterwards. A kept wire on M1 to M3 over a cell that a changed net reaches would block the
new pin access, so such wires are destroyed and their nets are routed again from the
guides of the route step. The router's own pin access skips the pins of nets with special
wiring, and writing its access points back crashed the first full run with the held
wires (signal 11 in ``dbITerm::setAccessPoint``). Pin access therefore runs first, in a
session of its own, and the router takes it from the database (``-no_pin_access``).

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
went from 3 to 6 ps in the same commit, so that the chip keeps a few ps of the block's
internal hold. This trial had no GDS, sign-off or DRC deck run; the release run of
e71fd47 is the first with the step as it stands.
