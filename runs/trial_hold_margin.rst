Hold margin before routing
==========================

Hold is repaired at FF before routing with a 5 ps margin, and the ECO step repairs what
routing leaves to 6 ps. Now that the ECO routes only the changed nets, a lower margin
before routing could move buffers out of the placed block and into the ECO, where they
are placed against extracted parasitics. This trial repaired hold with no margin at all
(``HOLD_SLACK_MARGIN=0`` on the command line) from the clock tree of the release run of
7a3bd4b, then ran global and detailed routing and the ECO step of that commit, on 7
threads. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release run, 5 ps
     - trial, 0 ps
   * - hold buffers before routing, ``func`` / ``shift``
     - 2,087 / 10
     - 1,386 / 3
   * - hold at FF after routing, ``func`` (WNS / TNS, ps)
     - −2.8 / −15.4
     - −9.0 / −147.5
   * - hold at FF after routing, ``shift`` (WNS / TNS, ps)
     - −0.8 / −1.0
     - −1.5 / −2.3
   * - cells added by the ECO, ``func`` / ``shift``
     - 230 / 25
     - 778 / 48
   * - nets for the ECO to route
     - 503
     - 1,625
   * - hold buffers in all
     - 2,352
     - 2,215
   * - ECO route
     - 0 violations
     - stopped in its third iteration

The routing of the main step was clean in both (0 violations). The ECO's detailed route
of the trial stopped in its third iteration, with 82 violations left:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[2\].u_bank.window_odd\[62\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 202 DRT-1231

With no margin the block needs 137 fewer hold buffers in all, but the ECO has three times
the nets to route, and the router lost the access point of a scan-enable pin on the way.
The ECO step has no recovery for this. The router's access points of the pins near the
new cells would have to be found again, or the nets of such pins routed anew, before a
lower margin can be used. The margin stays 5 ps, and the trial did not reach fill, GDS or
sign-off.
