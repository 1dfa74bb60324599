ECO of release 1.2: ring reset with a held transfer
===================================================

Release 1.1 lets a ring reset free the register-ring node while the core side still holds
a coefficient read. Close frame marks keep such a read in its slot wait for as long as
they go on. ``ring_rst_n`` drops the request, and since the acknowledge has not come yet
the node leaves the reset with its transfer register free. The next write frame is then
accepted, and when the marks stop, the old read's acknowledge completes it. The write is
reported done and never performed (review case C1).

Failing test on release 1.1
---------------------------

``reset_ring_held`` holds a coefficient read with marks on every sample, applies a 200 ns
ring reset, and then sends a register write and a register read of ``BIN_INCREMENT`` of
bin 2 every 16 ``ring_clk`` periods while the marks go on. It expects them refused as
busy, and once the marks stop, the write done and read back. ``make eco-bench-released``
runs the new tests on the released RTL. Run at commit 20a92e7, whose patches are those of
the release run, it failed as follows (bench log of the run
``reset_ring+reset_ring_held+reset_ring_register``):

.. code-block:: text

   [78097.319 ns] error: coefficient read held across ring_rst_n: fetch 6 ring periods after ring_rst_n shows 0041 (accepted 1 refused 0 busy 0 done 0 aborted 0 read valid 0 core ready 1), expected busy with the status cleared
   [78257.319 ns] error: register write 20 ring periods after ring_rst_n accepted while the core side holds a coefficient read, status 0041 (accepted 1 refused 0 busy 0 done 0 aborted 0 read valid 0 core ready 1)
   [79237.319 ns] error: register write to 0122 reported done but not performed: reads 00000000, expected fd950dd7
   BENCH FAIL: reset_ring+reset_ring_held+reset_ring_register, 3 checks failed

Every other bench run passed on the released RTL. On the patched RTL all twelve runs pass,
``reset_ring_held`` with six frames refused as busy over 109 ``ring_clk`` periods.

The patch
---------

``eco/ring_reset_rtl.patch`` adds one register to the core side of the handshake
(``u_config.xfer_busy``, high from the capture of a request until the acknowledge falls),
a two-flop synchronizer for it in the ring node (``u_ring_node.u_sync_busy``), and ends the
node's drain, in and after a ring reset, only when both the synchronized busy level and
the acknowledge are low. ``eco/ring_reset_tests.patch`` adds the tests
``reset_ring_held``, ``reset_ring_register`` (a ring reset in each ``ring_clk`` cycle of
register writes and reads) and ``reset_both_held``, run after the existing ring and reset
tests. The released ``rtl/``, ``tb/``, ``flow/`` and ``signoff/kamet_ddc.toml`` are
unchanged, so ``make`` still builds release 1.1.

The ECO stages (``eco/eco.mk``) synthesize the patched copy with the released script, and
``eco/cones.py`` takes from it the fan-in cones of the registers that
``eco/registers.txt`` lists: three new registers and ``u_ring_node.draining``. Synthesis
of the patched RTL restructured logic far from the change (3,531 registers had a
different gate structure in front of them), so the changed registers are listed, and the
sign-off's ``equiv`` check, against the patched netlist, shows that none was missed.
``eco/patch.tcl`` copies the cones into release 1.1's routed database. It places each new
cell at the mean of its neighbours, legalizes the new cells with every other cell locked,
puts each new flop on the clock net and scan enable of a released flop of the same clock
and stitches it into that flop's chain just ahead of it. The busy register sits in a core
chain, the two synchronizer flops in the ring chain. A cone reads the nearest buffered copy
of each released net, and the old cone's cells that nothing reads any more are removed.
The released ECO script then routes the changed nets, repairs hold at FF to 5 ps and
setup, slew and capacitance at SS, and the flow's finish writes the GDS.

.. list-table:: What the ECO changed (release run)
   :header-rows: 1

   * - step
     - cells
     - nets
   * - patch
     - 26 added (3 scan flops, 23 logic cells), 4 removed
     - 44 changed and routed, 8 kept wires moved by the router, 0 violations
   * - hold at FF, 5 ps
     - 1 hold buffer (``u_ring_node.xfer_data[9]`` scan input, 4.98 ps in the ECO's own
       extraction, a released path)
     - 2 routed, 0 kept wires moved
   * - setup, slew and capacitance at SS
     - none
     - none
   * - sign-off ``frozen``
     - 27 added, 4 removed, 0 resized, 0 moved
     - 59 rerouted

The patch's route took 15 minutes on 8 threads, almost all of it the router's pin access
over the whole block. The hold step took 19 minutes, of which the route of two nets took
about 11, and the setup step found nothing to repair.

Before and after
----------------

.. list-table:: Release 1.1 and release 1.2, both signed off in the release run of b721525
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, ``func`` SS / TT / FF (ps)
     - +23.7 / +201.4 / +222.2
     - +23.6 / +201.6 / +222.3
   * - hold, ``func`` and ``shift``, SS / TT / FF (ps)
     - +17.1 / +8.7 / +5.5
     - +17.0 / +8.6 / +6.0
   * - worst data slew (ps, FF)
     - 318.8
     - 318.8, the same released scan-enable net; the ECO's 46 changed nets at most 202.8
       (SS) against the flow's margin of 272
   * - ``ring_clk`` skew, SS (ps)
     - 33.5
     - 34.4
   * - clock slew at every clock-tree pin (ps)
     - 91.2
     - 91.2
   * - placed cells
     - 48,368
     - 48,391
   * - router violations, DRC, LVS
     - 0, 0 (25,898 stock markers), clean
     - 0, 0 (25,907 stock markers), clean
   * - IR drop, idle power, SLVT share
     - 0.40%, 8.6%, 12.1%
     - 0.40%, 8.6%, 12.1%
   * - coverage, mutants
     - 99.6 / 98.7%, 100%
     - 99.6 / 98.7%, 100%
   * - scan shift
     - 2,915 bits, 0 wrong
     - 2,920 bits, 0 wrong

Release 1.1's own release record gave setup of +298.2 / +353.7 ps at TT / FF. This run's
sign-off of the same routed database gives +201.4 / +222.2 ps there, on the ``scan_out[6]``
port path, and the ECO moves neither figure. The earlier run's report is no longer on the
machine, so the difference was not traced. SS, the binding corner, agrees to 0.1 ps.

Not checked
-----------

The reviewer's extended sweep (a ring reset in each cycle of a held read, with the marks
stopping in each cycle after it) is not in the bench. Four mutants of the new logic are
equivalent at the ports and cannot be killed (review case C3). The slew check of the
changed nets was seen to fail on the released scan-enable net ``net4869`` (318.8 ps against
272) before it was used.
