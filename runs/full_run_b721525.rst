Release run of b721525
======================

A clone made at 18:39 with an empty build folder, moved from commit 2d60001 to b721525 at
20:19, ran this command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=7 FLOW_CPUS=0-7 FLOW_THREADS=8

It ended with exit status 0 at 22:36, 2 hours 16 minutes after it started at 20:20. The
build folder was empty when the clone was made at 18:39. ``make eco-final`` at commit
2d60001 then built release 1.1's flow in it from synthesis to GDS, and was stopped once
release 1.1's GDS was written (20:17), while the ECO's synthesis had just begun. The
later commits up to b721525 change no file that the flow of release 1.1 reads, so
``make signoff`` found those steps current by their stamps and built everything else: the
ECO's steps and both sign-offs with their checks and views. A CI run of b721525 shared the
machine for the first 27 minutes.

The routed block of release 1.1 came out byte for byte the same as in the release run of
7a3bd4b (``5_3_fillcell.odb`` has the same MD5 sum), and the ECO's database
(``5_4_eco.odb``) byte for byte the same as in the development run of the ECO.

.. list-table:: Steps
   :header-rows: 1

   * - step
     - ended
     - minutes
   * - release 1.1, synthesis to detailed route (``make eco-final`` at 2d60001)
     - 19:43
     - 64
   * - release 1.1, ECO step, fill and GDS
     - 20:17
     - 34
   * - release 1.2: synthesis of the patched copy, patch
     - 20:24
     - 4
   * - release 1.2: route of the patch's 44 nets
     - 20:44
     - 20
   * - release 1.2: hold, setup and slew repair (one hold buffer, two nets routed)
     - 21:06
     - 22
   * - release 1.2: fill and GDS
     - 21:10
     - 4
   * - release 1.1: sign-off, own checks, views, beside the ECO's steps
     - about 21:24
     - 64
   * - release 1.2: sign-off, own checks, slew check, views
     - 22:36
     - 72

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS kamet_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks passed: clock-tree idle-power vt-share scan-shift reset-x
   views-check: PASS
   SIGNOFF PASS kamet_ddc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   checks passed: clock-tree idle-power vt-share scan-shift reset-x
   eco slew SS: 46 nets, worst 202.8 ps at _68937_/C, limit 272.0 ps, 0 over
   eco slew TT: 46 nets, worst 179.1 ps at _68937_/C, limit 272.0 ps, 0 over
   eco slew FF: 46 nets, worst 174.5 ps at _68937_/C, limit 272.0 ps, 0 over
   views-check: PASS

Both views checks matched every model to flat timing within 0.14 ps (SS), 0.12 ps (TT)
and 0.08 ps (FF). The sign-off of release 1.1 wrote the same 19 figures to
``runs/signoff.csv`` as its own release run, and that of release 1.2 added its 19. The
``SIGNOFF PARTIAL`` lines in the log are the idle-power checks' power-only runs.

The figures of both releases are in the README and the implementation report, and the
ECO's changes in the record "ECO of release 1.2".
