Implementation report
=====================

kamet-ddc is implemented flat in ASAP7 at 1.0625 GHz, and as a 1.2 GHz grade, from the
RTL, constraints, flow scripts and sign-off configurations of this repository. This
report states what was run for the current figures, with which tools, and how each
target of the specification fares in that run. The run records in the runs folder keep
the tool output and the history of earlier runs.

What was run
------------

The figures are those of the release run of commit c09fbb8, which built and signed off
release 1.1, its ECO release 1.2, and the 1.2 GHz grade (release 1.3). A clone with an
empty build folder ran, once, from start to end:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5

Release 1.1's flow ran on 8 threads on cores 7 to 14 and the grade's on 7 threads on
cores 0 to 6, side by side. For release 1.1 the run builds the flow from synthesis to
GDS (synthesis, floorplan in the frozen die, placement with scan stitching, clock tree
with clock taps and SRAM branches, hold repair at FF in ``func`` and then in ``shift``,
global and detailed routing, the ECO step, fill and GDS), runs ``signoff run
signoff/kamet_ddc.toml --record``, the project's own checks (``make checks``), the
floorplan check on the placed database (``make floorplan-check``) and builds and reads
back its views (``make views-check``). Beside that it builds release 1.2
(``eco/eco.mk``): the patched copy of the sources is synthesized with the released
script, the cones of the changed registers are copied into release 1.1's routed
database, the changed nets are routed, hold, setup and slew are repaired, and the flow's
finish writes the GDS. Then it runs ``signoff run signoff/kamet_ddc_eco.toml --record``,
the same own checks on the ECO's layout, a slew check of the nets that the ECO changed,
and the ECO's views with their check. The grade (``grade/grade.mk``) runs the released
flow's steps on its own design folder, ``flow/kamet_ddc_1200``, with release 1.2's
patched sources and its own constraints, then its clock ECO on the routed database
(``make grade-clock``: ``grade/clock_eco.tcl`` edits clock nets and buffers, the
released ECO script routes the changed nets and repairs hold and setup, and the flow's
finish writes the GDS), then ``signoff run signoff/kamet_ddc_1200.toml --record``, the
own checks, the floorplan check on its placed database and its views with their check,
once release 1.2's database stands (its ``[frozen]`` section reads it). It started at
16:24 and ended with exit status 0 at 18:58: SIGNOFF PASS for release 1.1 (28 checks
passed) and release 1.2 (29), SIGNOFF OPEN for the grade (25 passed; bench, coverage, mutants and gate simulation open, each
only for the locked ``idle`` test, which ``signoff/pending`` lists). Every own check
and every views check passed on all three parts, and the floorplan check on both placed
databases. Releases 1.1 and 1.2 rebuilt the databases of the run of 2d891f8 byte for
byte, and every figure below is that run's as well. The run record "Release run of
c09fbb8" has the steps and their times, "Scan chains: membership checks" the chain
counts and the checks' failures on altered copies, "ECO of release 1.2" the ECO's
changes, "1.2 GHz grade: closure" the grade's stages and paths, and "1.2 GHz grade: clock ECO"
the clock stage's edits and figures before and after.

The ECO step of the flow works on the routed block. It repairs hold at FF in both modes
to a 6 ps margin, and setup, slew and capacitance at SS, timing each with parasitics that
a session of its own extracted, since OpenRCX rewrites the wires of the database it
extracts. The nets whose pins changed then get new guides and are routed, and every other
wire stays as the route step made it. For release 1.1 it added 255 hold buffers, routed
503 nets and moved 17 kept wires, with 0 router violations. Release 1.2 reuses its route
pass for the patch, and its repair passes at a hold margin of 5 ps
(run record "ECO of release 1.2").

CI runs ``.ci/run`` on every landing. It checks that the tools are installed and runs
``make ci``: the model's check of the bench cases, then lock, design, bench, coverage
and mutants on the RTL, beside the flow through placement, ``signoff run --early`` on the
placed database in both modes, the floorplan check with its chain items, lock, design
and bench on the ECO's patched sources, and lock and design of the grade. It passed with
an empty ``HOME`` on commit c09fbb8 in 17 minutes at nice 10 beside the release run of
the same commit, and on commit f1563da, which adds this report's figures and the run's
records, in 15 minutes on an idle machine. Later commits add documents only.

.. list-table:: Tools
   :header-rows: 1

   * - tool
     - version
   * - OpenROAD, with the OpenROAD flow scripts and their ASAP7 platform
     - 26Q2
   * - Yosys, with ``read_slang``
     - 0.69+post (v0.69)
   * - OpenSTA
     - 3.1.0
   * - signoff
     - 1.6d
   * - Verilator
     - 5.046 (2026-02-28)
   * - Icarus Verilog
     - 13.0 (stable)
   * - KLayout
     - 0.30.8
   * - Python
     - 3.11.7

The versions were read from the installed tools. The run's logs and report show the same
OpenROAD, Yosys and signoff versions. The flow scripts carry no version of their own.

Targets
-------

The table gives release 1.2, the hand-off. Where release 1.1 differs in the same run, its
figure follows in parentheses.

.. list-table:: Targets of release 1.2 in the release run of commit c09fbb8
   :header-rows: 1
   :widths: 30 22 34 14

   * - target
     - limit
     - figure
     - status
   * - setup in ``func``, SS / TT / FF
     - 0 at 941.2 ps, 3% uncertainty
     - +23.6 / +201.6 / +222.3 ps (1.1: +23.7 / +201.4 / +222.2)
     - met
   * - hold in ``func``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +17.0 / +8.6 / +6.0 ps (1.1: +17.1 / +8.7 / +5.5)
     - met
   * - setup in ``shift``, SS / TT / FF
     - 0 at 10 ns
     - +882.3 / +901.3 / +911.0 ps
     - met
   * - hold in ``shift``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +17.0 / +8.6 / +6.0 ps (1.1: +17.1 / +8.7 / +5.5)
     - met
   * - port budgets
     - 850, 750, 470 ps, ring 9 ns
     - applied at every corner, and port registers at most 28.2 ps from the mean arrival
       (``clk_core``, SS; 1.1: 27.1)
     - met
   * - clock slew at register pins, TT
     - 60 ps
     - 35.2 ps (1.1: 35.1)
     - met
   * - clock slew at every pin of the clock trees, SS, TT and FF (own check)
     - 100 ps, set in both SDCs
     - 91.2 ps at SS, at an enable gate of the sample datapath
     - met
   * - data slew, capacitance
     - 320 ps, Liberty capacitance
     - 318.8 ps on a released scan-enable net, worst pin 20.93 of 23.04 fF
     - met
   * - data slew on the nets that the ECO changed, SS, TT and FF (own check)
     - 272 ps, the flow's margin of 15% below 320
     - 202.8 ps at SS over 46 nets
     - met
   * - insertion delay at SS (own check)
     - 350 ps ``clk_core``, 420 ps divided
     - 273.6 ps (``root``; 1.1: 272.6), 291.8 ps (``sample_datapath``)
     - met
   * - skew within a domain, SS / FF (own check)
     - 80 ps
     - ``clk_s`` 66.7 / 44.3, ``clk_core`` 39.8 / 30.7, ``clk_q`` 51.0 / 31.4,
       ``ring_clk`` 34.4 / 29.3 ps (1.1: ``clk_core`` FF 30.2, ``ring_clk`` 33.5 / 28.9)
     - met
   * - skew at crossings, SS / FF (own check)
     - 80 ps
     - 31.4 / 21.9 ps (1.1: 30.4 / 21.4)
     - met
   * - throughput (bench ``workload``)
     - 2 core cycles an output
     - 2
     - met
   * - latency at delay 0 (bench ``workload``)
     - 18 sample periods
     - 14
     - met
   * - coverage
     - 90% of lines and branches
     - 99.6% lines, 98.7% branches
     - met
   * - mutants
     - 85% of all, 70% of control
     - 100% (30 of 30), 100% (20 of 20)
     - met
   * - idle power against full load (own check)
     - 15% of standard-cell power
     - 8.6%
     - met
   * - SLVT share (own check)
     - 32% of cells
     - 12.1%
     - met
   * - scan shift through every chain (own check)
     - no wrong bit
     - 2,920 bits through 8 chains, 0 wrong (1.1: 2,915); 6,112 scan flops, each on one
       chain, 324 on chain 7, exactly the ``ring_clk`` flops (1.1: 6,109 and 322)
     - met
   * - four-state reset simulation (own check)
     - no unknown control output
     - 0 of 1,112 samples
     - met
   * - cells
     - about 48,000 placed, ceiling 96,000
     - 48,391 placed at sign-off (1.1: 48,368, of which 47,914 at placement, 2,097 hold
       buffers before routing and 255 in its ECO step), 42,704 logic cells in the patched
       RTL's synthesis (1.1: 42,547)
     - met
   * - ECO size (sign-off ``frozen`` and goals)
     - at most 32 cells added, 4 removed, 0 resized, 0 moved, 90 nets rerouted
     - 27 added, 4 removed, 0 resized, 0 moved, 59 nets rerouted
     - met
   * - released database kept (sign-off ``frozen``)
     - pins, pin order, outline, placement of every released cell
     - unchanged, apart from the four removed cells listed with their reason
     - met
   * - starting utilization, aspect
     - 53%, 1.4:1
     - 52.5% in the frozen die (53.1% for the outline of the area alone), 1.400
     - met
   * - die
     - frozen at 202.068 x 145.530 um
     - 202.068 x 145.530 um
     - met
   * - static IR drop
     - 2% per rail
     - 0.40% ``VDD``, 0.38% ``VSS``
     - met (estimate)
   * - routing layers
     - M1 to M7, supply pins on M7
     - 0 nets above M7
     - met
   * - routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC violations (25,907 stock markers; 1.1: 25,898), LVS
       clean
     - met
   * - equivalence, final netlist to synthesis and RTL
     - proved
     - every output and register proved equal to both (the patched RTL and its
       synthesized netlist)
     - met
   * - clock-domain crossings
     - every crossing listed, with its scheme
     - 1,140 crossings under 8 listed entries (1.1: 1,139 under 7)
     - met
   * - pin edges, macro orientation, keep-outs, chains, layers (floorplan check)
     - the floorplan and scan targets
     - all passed on release 1.1's placed database, which release 1.2 keeps (sign-off
       ``frozen``): 6,109 scan flops and no other flop, each on one chain, 322 on chain 7,
       exactly the ``ring_clk`` flops
     - met

The 1.2 GHz grade
-----------------

.. list-table:: Targets of the 1.2 GHz grade in the release run of commit c09fbb8
   :header-rows: 1
   :widths: 30 22 34 14

   * - target
     - limit
     - figure
     - status
   * - setup in ``func``, SS / TT / FF
     - 0 at 833.3 ps, 3% uncertainty, 50 and 100 ps on the crossings
     - +9.1 / +94.3 / +113.1 ps
     - met
   * - hold in ``func``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +9.1 / +6.1 / +6.0 ps
     - met
   * - setup in ``shift``, SS / TT / FF
     - 0 at 10 ns
     - +758.2 / +782.4 / +795.1 ps
     - met
   * - hold in ``shift``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +9.1 / +6.1 / +6.0 ps
     - met
   * - port budgets
     - the standard part's in ps: 850, 750, 470 ps, ring 9 ns
     - applied at every corner
     - met
   * - clock slew at register pins, TT
     - 60 ps
     - 35.0 ps
     - met
   * - clock slew at every pin of the clock trees, SS, TT and FF (own check)
     - 100 ps
     - 89.8 ps at SS (86.6 at TT, 87.8 at FF), at a leaf buffer of the ``clk_s`` datapath tree; 0 pins over at any corner or mode. Before the clock ECO, 126.5 ps at SS at an ``ICGx1`` gate of the gain engine
     - met
   * - data slew, capacitance
     - 320 ps with a margin, Liberty capacitance
     - 264.9 ps at SS (a placement buffer's input), 55 ps under the limit; worst pin 20.84 of 23.04 fF
     - met
   * - insertion delay at SS (own check)
     - 350 ps ``clk_core``, 420 ps divided
     - 300.0 ps (``root``), 300.1 ps (``sample_datapath``)
     - met
   * - skew within a domain, SS / FF (own check)
     - 80 ps
     - ``clk_s`` 44.6 / 35.3, ``clk_core`` 38.8 / 27.6, ``clk_q`` 60.6 / 44.1, ``ring_clk`` 21.9 / 16.7 ps (``clk_s`` 87.2 at SS before the clock ECO)
     - met
   * - skew at crossings, SS / FF (own check)
     - 80 ps
     - 33.8 / 26.6 ps (``clk_core`` to ``clk_q`` at SS, ``clk_core`` to ``clk_s`` at FF)
     - met
   * - throughput and latency (bench ``workload``)
     - 2 core cycles an output, 18 sample periods
     - 2, 14
     - met
   * - bench, coverage, mutants
     - every run passes; 90% lines and branches; 85% and 70% of mutants
     - the ``idle`` run fails on the locked bench, and coverage and mutants stop on it (listed); every run passes on the stand-in bench copy, with 99.6% lines, 98.7% branches, 30 of 30 and 20 of 20 mutants
     - open (listed)
   * - idle power against full load (own check)
     - 15% of standard-cell power
     - 8.4% (idle run of the stand-in bench copy, 2.13 of 25.25 mW)
     - met
   * - SLVT share (own check)
     - 32% of cells
     - 13.1% (LVT 19.0%, RVT 67.9%)
     - met
   * - scan shift through every chain (own check)
     - no wrong bit
     - 2,912 bits through 8 chains, 0 wrong; 6,112 scan flops, each on one chain, 324 on
       chain 7, exactly the ``ring_clk`` flops
     - met
   * - four-state reset simulation (own check)
     - no unknown control output
     - 0 of 1,112 samples
     - met
   * - cells
     - ceiling 96,000
     - 50,825 placed at sign-off (release 1.2: 48,391); 42,704 logic cells in synthesis
     - met
   * - release 1.2's pins, pin order and outline (sign-off ``frozen``)
     - unchanged
     - 0 changes to pins, pin order or outline
     - met
   * - die
     - 29,400 to 29,414 um²
     - 202.068 x 145.530 um, 29,407 um²
     - met
   * - static IR drop
     - 2% per rail, 2.26 mW per SRAM
     - 0.47% ``VDD`` (3.32 mV), 0.43% ``VSS``
     - met (estimate)
   * - routing, DRC, LVS
     - clean, M1 to M7
     - 0 router violations, 0 of 51,036 nets open, 0 DRC violations (25,678 stock markers), LVS clean, 0 nets above M7
     - met
   * - equivalence, final netlist to synthesis and RTL
     - proved
     - 51 of 51 outputs and 6,114 of 6,114 registers proved equal to the synthesized netlist, and to the RTL
     - met
   * - clock-domain crossings
     - every crossing listed, with its scheme
     - 1,140 crossings under 8 listed entries
     - met
   * - floorplan check (``make grade-floorplan-check``, on the run's placed database)
     - the floorplan and scan targets
     - all passed: pins on their edges (118 of 118), SRAMs north, upright and facing
       their channels, halos, layers, and 6,112 scan flops and no other flop, each on one
       chain, 324 on chain 7, exactly the ``ring_clk`` flops
     - met
   * - views against the block's timing
     - 1 ps
     - 0.11 (SS), 0.09 (TT), 0.06 (FF) ps; LEF and both SDCs pass
     - met

Not run, and estimates
----------------------

* The floorplan check runs on the placed databases of release 1.1 and the grade, in CI
  (release 1.1 only) and in ``make signoff``. Release 1.2 keeps release 1.1's placement
  and has no placed database of its own, so its chains are counted on its final netlist
  alone, by the scan shift check.
* The SRAM (``fakeram_256x128``) has a typical view only, which the constraints derate
  by 10% at every corner. The timing of paths through it is therefore an estimate, as are
  the SRAM part of the power and the IR drop, which assumes 2.0 mW per SRAM. The power
  check gives 20.07 mW for the six SRAMs at full load, about 3.3 mW each.
* The SRAMs have no layout, and DRC and LVS took them as black boxes with their LEF pins.
* The DRC deck's 25,907 markers (25,898 in release 1.1) in rules that stock blocks also
  break are not judged.
* The kit has no LVS deck, so LVS traced the metal of the GDS to the cells' pins and
  extracted no devices. It has no antenna rules either.
* The slow and fast corners share one set of RC rules.
* Power is computed at TT on the bench's full-load window. IR drop is static, with ideal
  supplies at the M7 pins.
* Equivalence compared the netlists with ``scan_en`` and ``scan_mode`` low, and left out
  ``scan_out``. The chains are covered by the floorplan check's chain items and by the
  scan shift check, which counts each chain's flops and then simulates the shift.
* Clock-domain crossings were searched in ``func`` only.
* Scan capture (``scan_mode`` high, ``scan_en`` low) is not a sign-off mode and was not
  timed.
* The ECO's changed registers are listed by hand in ``eco/registers.txt``, from the RTL
  change. Equivalence of the final netlist with the patched RTL's netlist is what shows
  the list complete.
* ``make eco-bench-released`` runs the ECO's tests on release 1.1's RTL and fails there,
  as it must. It is not part of ``make signoff``, and its failing lines are kept in the run
  record "ECO of release 1.2".
* The views check compares the Liberty models with flat timing for the sample, sync and
  ring ports only. The LEF was routed against in a trial of two copies in OpenROAD, not
  checked against the merged GDS of eight.

Open items
----------

* The hold margin before routing stays 5 ps. With no margin, a trial needed 137 fewer
  hold buffers in all, but the ECO's route of 1,625 nets stopped on a pin without an
  access point (DRT-1231, run record "Hold margin before routing"), and the ECO step has
  no recovery for that.
* Internal hold at FF is +6.0 ps with the block alone. The chip's flat timing, with the
  chip's clock tree at the block's pins, must confirm it.
* A ring reset during a read that close frame marks hold is simulated (``reset_ring_held``,
  ``reset_both_held``), but not swept over every cycle of the hold and of the marks'
  end (review C2).
* The worst clock-path slew is 91.2 ps of 100, at an enable gate 55 um from its driver,
  and the worst data slew 318.8 ps of 320, on a scan-enable net that keeps the wire of
  the route step.
* The 1.2 GHz grade's clock tree is built with the released tree settings and mended by a
  clock-net ECO on the routed database (run record "1.2 GHz grade: clock ECO"); the
  settings were not retuned for the grade. The ECO's rules leave an SRAM clock pin, or a
  pin on a net without a buffer driver, as it is, and the clock-tree check would then
  fail. Its slew copy made four gates of the gain engine switch 14 to 17 ps earlier at
  FF, and the released hold ECO changed 182 cells behind them.
* The grade's locked ``idle`` test fails at 833.3 ps because its STATUS reads are fixed in
  ns (review case G3), and coverage and mutants stop on it. The four rows stand in
  ``signoff/pending``, and ``make grade-function-idle`` stands in.
