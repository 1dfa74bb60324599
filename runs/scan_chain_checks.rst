Scan chains: membership checks
==============================

The integration notes promise that every flop of the block is in one of the eight chains,
with chain 7 holding the ring-clock flops and chains 0 to 6 the others. Until commit
c09fbb8 nothing held the layout to that. The floorplan check had no chain item, and the
scan shift check followed each chain from ``scan_in[i]`` to ``scan_out[i]`` and shifted
through it without comparing the flops it traced with the netlist's scan flops. The
scan swap connects each new flop's SI to its own QN until the chains are stitched, so a
flop that the stitcher or the ECO's hand stitching left out is no loop, open net or unread
input, and every check passed it. A ring flop stitched into a core chain passed too,
although the ring-to-core hops are not hold-timed in ``func``.

Both checks now count the chains' members:

- The floorplan check (``flow/check_floorplan.tcl``) on the placed database: every flop
  is a scan flop (``scan_flops``), no SI is on its own flop's QN (``scan_si_open``), each
  chain runs from ``scan_in[i]`` through buffers, inverters and SI to QN hops to
  ``scan_out[i]`` without a fork or an end (``scan_chains``), every scan flop is on
  exactly one chain (``scan_coverage``), and chain 7 holds exactly the flops in the
  fan-out of ``ring_clk`` (``scan_ring_chain``). The fan-out is followed through
  buffers, the bypass mux and any other logic cell, and through a clock gate from CLK to
  GCLK; a flop counts when its CLK pin is reached. Each failing item names the flops.
- The scan shift check (``scripts/scan_shift.py``) makes the same count on each final
  netlist before it simulates, and fails with the flops named.

``make ci`` runs the floorplan check on release 1.1's placed database. ``make signoff``
now runs it on release 1.1's and the grade's placed databases, and the scan shift check
on all three final netlists. Release 1.2 is an ECO on the routed database and has no
placement of its own, so its chains are counted on its final netlist only.

Bad inputs
----------

Each check was run once on bad copies. The database copies were made from release 1.1's
placed database (``3_place.odb``, MD5 fc70d09b29105139fc03edeab629aee1, the same as in
the release run below) by a short OpenROAD script that was not committed:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - floorplan check
   * - unstitched
     - ``u_adder_tree.captured[23]`` (first flop of chain 3) has SI on its own QN, and the
       next flop takes the net that fed it
     - ``scan_si_open`` and ``scan_coverage`` fail, exit status 2
   * - swapped
     - ``u_reset.u_sync_ring.stage`` (chain 7) and ``g_lane[0].u_mac.sum_i[23]``
       (chain 2) trade places
     - ``scan_ring_chain`` fails, exit status 2
   * - cut
     - the SI of the second flop of chain 3 is disconnected
     - ``scan_chains`` and ``scan_coverage`` fail, exit status 2
   * - unscanned
     - an unconnected ``DFFHQNx1`` is added
     - ``scan_flops`` fails, exit status 2

.. code-block:: text

   FAIL  scan_si_open    1 scan flops with SI on their own QN u_adder_tree.captured\[23\]$_DFF_P_
   FAIL  scan_coverage   1 scan flops on no chain u_adder_tree.captured\[23\]$_DFF_P_; 0 on several
   FAIL  scan_ring_chain 322 ring_clk flops, chain 7 of 322, 2 on the wrong chain g_lane\[0\].u_mac.sum_i\[23\]$_DFF_P_ (core, chain 7), u_reset.u_sync_ring.stage$_DFF_P_ (ring_clk, chain 2)
   FAIL  scan_chains     826 + 827 + 827 + 1 + 827 + 827 + 827 + 322 flops from scan_in to scan_out chain 3 ends at _03652_ after 1 flops
   FAIL  scan_flops      6109 scan flops, 1 other flops probe_flop

The scan shift check read the four copies written out as Verilog, and a copy of the
release run's final netlist of release 1.1 in which ``u_adder_tree.captured[23]`` was
left unstitched in the same way by a text edit. It failed on each with exit status 1
before the simulation, for example:

.. code-block:: text

   scan_shift: 1 ring_clk flops off chain 7: u_reset.u_sync_ring.stage$_DFF_P_
   scan_shift: 1 core flops on chain 7: g_lane[0].u_mac.sum_i[23]$_DFF_P_
   scan_shift: FAIL, the chains do not hold every scan flop once, with the ring_clk flops alone on chain 7

Release run
-----------

The release run of c09fbb8 (record "Release run of c09fbb8") ran both checks on every
part from empty. Every item passed:

.. code-block:: text

   pass  scan_chains     826 + 827 + 827 + 826 + 827 + 827 + 827 + 322 flops from scan_in to scan_out   (release 1.1, placed)
   pass  scan_ring_chain 322 ring_clk flops, chain 7 of 322, 0 on the wrong chain                         (release 1.1, placed)
   scan flops: 6109 in the netlist, 6109 on the chains, 322 clocked from ring_clk, 322 on chain 7         (release 1.1, final)
   scan flops: 6112 in the netlist, 6112 on the chains, 324 clocked from ring_clk, 324 on chain 7         (release 1.2, final)
   pass  scan_chains     826 + 827 + 827 + 827 + 827 + 827 + 827 + 324 flops from scan_in to scan_out   (grade, placed)
   pass  scan_ring_chain 324 ring_clk flops, chain 7 of 324, 0 on the wrong chain                         (grade, placed)
   scan flops: 6112 in the netlist, 6112 on the chains, 324 clocked from ring_clk, 324 on chain 7         (grade, final)

No flop was off its chain, so no layout changed and no ECO was needed. The counts on the
final netlists equal those on the placed databases, and release 1.2's two more ring flops
are the ECO's synchronizer, stitched into chain 7 by hand.

Not checked
-----------

- The checks identify flops, clock gates, buffers and inverters by the kit's cell names
  (``SDF``, ``DFF``, ``ICG``, ``BUF``, ``HB``, ``INV``, ``CKINV``). A sequential cell of
  another family would be missed.
- A flop whose CLK pin the ``ring_clk`` fan-out reaches only through a flop's output is
  not counted as a ring flop. The block has none, since its divided clocks come from
  clock gates.
