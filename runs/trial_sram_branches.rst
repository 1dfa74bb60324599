SRAM clock branches and the hold classes
========================================

This trial took the placement of the full run of 9d5965d (``full_run_9d5965d.rst``)
through a new clock tree, hold repair at 5 ps, global and detailed routing and the final
report, on 8 threads, and then through ``signoff run`` and ``make checks``. It was built
from the working tree just ahead of commit 4c5a897: the SRAM branches and root gates of
that commit, but with the SRAMs allowed 60 ps ahead of their branch's latest register,
the SRAM pads rounded down, no buffer for the far enable gates, and the hold margin given
on the command line. It has no GDS, so DRC and LVS did not run. It is not signed off.

Clock tree
----------

In the full run of 9d5965d each SRAM clock pin hung through one BUFx8 beside an upper
tree net's driver, with up to 189 um of wire to the pin. Placement estimated the lane 0
bank's pin at 299 ps, and sign-off read 382 ps and 300 ps of slew, which set the
``clk_s`` skew at 117.4 ps. Each SRAM now has a chain of BUFx16f repeaters at most 80 um
apart from its gate at the tap to a buffer beside the pin, with BUFx4 pads just before
that buffer (``clock.tcl``).

The first tries used BUFx8 and BUFx12 repeaters 40 and 60 um apart, and pads at the tap.
Those chains came out at 34 ps a stage, and the pads at the crowded tap were spread by
legalization and drove long wires (two pads added 76 ps to the odd coefficient bank).
Fixing the tap cells in place made things worse: the tree builder moves the enable gates
of synthesis towards their registers, and held at the tap they drove their trees through
long wires (tree means rose from 336 to 522 ps). That change was dropped.

The clock-path slew of the full run of 9d5965d at SS, read from its sign-off netlist and
SPEF, was over 100 ps at 17 pins: the five SRAM pins over 137 ps, eight enable gates on
the ``clk_s_dp`` root gate's net (up to 162 ps), that gate's output (150 ps) and the ring
mux and its tap buffer (122 and 144 ps). The root gates are now sized from ICGx2 to
ICGx8DC in the flow and the ring mux drives its wire through a BUFx16f. With the stronger
gates the clock reaches the gate outputs about 90 ps earlier, and insertion fell by
about 55 ps.

Own clock-tree check on this trial (``scripts/clock_tree.tcl``, excerpt):

.. code-block:: text

   SS func
     root             clk_core     769    232.5    261.7    271.8    350
     sample_datapath  clk_s       2130    210.2    261.1    291.1    420
     clk_s       2399 sinks    80.8  limit 80.0 (earliest g_lane[1].u_bank.u_sram.u_macro/clk, ...)
     clk_q        757 sinks    75.9  limit 80.0 (earliest u_gain_engine.u_coef_odd.u_macro/clk, ...)
   FAIL clock slew 105.78 ps at _82288_/CLK, limit 100
   FF func
     clk_s       2399 sinks    58.0  limit 80.0

Two misses remained, and commit d6756b0 answers both. The SRAMs stood 76 ps ahead of the
latest register at placement, and routing added 5 ps. They may now stand at most 50 ps
ahead (``SRAM_CLOCK_SKEW``), and their pads are rounded to the nearest step. The gate
``_82288_`` is one of the enable gates that the tree builder had moved 55 um off the
tap, still driven by the root gate. Enable gates more than 30 um off now share a BUFx16f
beside their root gate.

Hold classes
------------

Before the repair, ``flow::report_hold_classes`` lists the hold endpoints under the
margin by launch clock, capture clock, unit and pin kind, with the delay each class
lacks. After it, ``flow::report_hold_buffers`` counts the buffers by what they feed.
Both now run in every hold session. The table before is that report on the full run of
9d5965d's tree at its 20 ps margin (fast corner, ``func``, placement parasitics). The
table after is this trial's tree at 5 ps. Larger classes only. Each row gives
endpoints and the delay lacking in ps.

.. list-table::
   :header-rows: 1

   * - launch, capture, unit, pin
     - 9d5965d, 20 ps
     - this trial, 5 ps
     - cause
   * - ``clk_s``, ``clk_s``, history banks, SRAM
     - 424, 40,154
     - 36, 187
     - SRAM clock late through its long wire, and the SRAM's 50 ps hold time
   * - ``clk_q``, ``clk_q``, gain engine, SRAM
     - 276, 24,776
     - 0
     - as above
   * - ``clk_s``, ``clk_s``, lanes, SI
     - 1,363, 20,718
     - 549, 8,191
     - scan hops with no logic, between trees padded in 19.5 ps steps
   * - ``clk_core``, ``clk_core``, configuration, SI
     - 599, 8,733
     - 120, 337
     - the margin: most lacked under 15 ps
   * - ``clk_s``, ``clk_core``, lanes, SI
     - 175, 4,624
     - 96, 456
     - chains crossing from a divided to the core branch
   * - ``clk_q``, ``clk_q``, gain engine, SI
     - 582, 3,739
     - 49, 429
     - the margin
   * - ``clk_core``, ``clk_core``, lanes, SI
     - 867, 2,471
     - 0
     - the margin
   * - every other class
     - 1,657, 21,349
     - 555, 6,858
     -
   * - total
     - 5,943, 126,564
     - 1,405, 16,458
     -

The SRAM classes were a clock problem: with the SRAMs on their own branches the delay
they lack fell from 64,930 to 187 ps. Scan inputs are the rest. With ``scan_en`` held low,
as sign-off holds it in ``func``, OpenSTA still times them for hold (5,930 of the 5,943
endpoints remained), so the flow cannot leave them out there. Most of them lacked only a
few ps of the 20 ps margin: on the 9d5965d tree 5,910 endpoints were under 20 ps and
1,732 under zero.

Hold buffers by repair, fast corner:

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - ``func``
     - ``shift``
   * - full run of 9d5965d
     - 20 ps
     - 10,665
     - 465
   * - this tree, SRAMs 30 ps ahead of their mean
     - 20 ps
     - 7,559
     - 249
   * - this trial
     - 5 ps
     - 2,041
     - 17

Of the 2,041 buffers in ``func``, 1,127 feed scan inputs in the lanes, 782 other scan
inputs, 114 logic gates, 15 other register inputs and 3 the SRAMs.

Sign-off of the trial
---------------------

``signoff run`` failed on ``drc`` and ``lvs`` (no GDS), ``record`` (cell area 6,644 um²
against the recorded 7,309, and wire length, both moved by the smaller hold repair) and
``slack``:

.. code-block:: text

   fail hold/shift/FF: -0.001324 ns (at least 0), u_ring_node.xfer_data[32]$_SDFFE_PP0P_/QN
     to u_gain_engine.bank_write_data[32]$_DFFE_PP_/D; 2 of 13024 endpoints miss

Every other check passed, ``equiv`` among them with the resized root gates. Setup at SS
was +21.1 ps, placed cells 48,126. The own checks passed but for ``clock-tree``: idle
power 8.6%, SLVT 12.2%, scan shift and the four-state reset.

Not run
-------

The GDS, DRC and LVS, the views, and the ECO step, which did not exist when the trial
was routed.
