Implementation report
=====================

kamet-ddc is implemented flat in ASAP7 at 1.0625 GHz from the RTL, constraints, flow
scripts and sign-off configuration of this repository. This report states what was run
for the current figures, with which tools, and how each target of the specification
fares in that run. The run records in the runs folder keep the tool output and the
history of earlier runs.

What was run
------------

The figures are those of the full run of commit 9d5965d. A fresh clone of that commit
with an empty build folder ran one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

with ``SIGNOFF_CORES=8 FLOW_CPUS=7-14 FLOW_THREADS=8`` for the machine. It builds the
flow from synthesis to GDS (synthesis, floorplan in the frozen die, placement with scan
stitching, clock tree with clock taps, hold repair at FF in ``func`` and then in
``shift``, global and detailed routing, fill and GDS), then runs
``signoff run signoff/kamet_ddc.toml --record`` on the result, and then the project's
own checks (``make checks``). It took 1 h 29 min. Sign-off gave SIGNOFF PASS, with 28
checks passed and six that had nothing to judge. The own ``clock-tree`` check failed on
the ``clk_s`` skew, so the command ended with an error, and the design is therefore not
signed off. The run record "Full run of 9d5965d: SIGNOFF PASS" has the tool's lines, and
the run table ("Runs") places it among the earlier runs.

CI runs ``.ci/run`` on every landing. It checks that the tools are installed and runs
``make ci``: lock, design, bench, coverage and mutants on the RTL, beside the flow
through placement, ``signoff run --early`` on the placed database in both modes and the
floorplan check.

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

.. list-table:: Targets against the full run of commit 9d5965d
   :header-rows: 1
   :widths: 30 22 34 14

   * - target
     - limit
     - figure
     - status
   * - setup in ``func``, SS / TT / FF
     - 0 at 941.2 ps, 3% uncertainty
     - +14.2 / +188.4 / +214.8 ps
     - met
   * - hold in ``func``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +18.8 / +10.6 / +1.1 ps
     - met
   * - setup in ``shift``, SS / TT / FF
     - 0 at 10 ns
     - +882.0 / +901.2 / +910.9 ps
     - met
   * - hold in ``shift``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +18.8 / +10.6 / +1.1 ps
     - met
   * - port budgets
     - 850, 750, 470 ps, ring 9 ns
     - applied at every corner, and port registers at most 27.6 ps from the mean arrival
       (``clk_s``, SS)
     - met
   * - clock slew at register pins, TT
     - 60 ps
     - 31.8 ps
     - met
   * - clock slew at every clock pin, SS (own check)
     - none set in the constraints
     - 299.7 ps at the lane 0 SRAM clock pin
     - not judged
   * - data slew, capacitance
     - 320 ps, Liberty capacitance
     - 255.3 ps, worst pin 20.85 of 23.04 fF
     - met
   * - insertion delay at SS (own check)
     - 350 ps ``clk_core``, 420 ps divided
     - 328.1 ps (``root``), 382.3 ps (``sample_datapath``)
     - met
   * - skew within a domain, SS / FF (own check)
     - 80 ps
     - ``clk_s`` 117.4 / 112.9, ``clk_core`` 46.2 / 31.2, ``clk_q`` 69.2 / 77.8,
       ``ring_clk`` 26.7 / 22.6 ps
     - not met (``clk_s``)
   * - skew at crossings, SS / FF (own check)
     - 80 ps
     - 52.2 / 45.2 ps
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
     - 96.7% (29 of 30), 100% (20 of 20)
     - met
   * - idle power against full load (own check)
     - 15% of standard-cell power
     - 8.4%
     - met
   * - SLVT share (own check)
     - 32% of cells
     - 10.4%
     - met
   * - scan shift through every chain (own check)
     - no wrong bit
     - 2,915 bits through 8 chains, 0 wrong
     - met
   * - four-state reset simulation (own check)
     - no unknown control output
     - 0 of 1,112 samples
     - met
   * - cells
     - about 48,000 placed, ceiling 96,000
     - 47,914 at placement with taps, 42,547 logic cells after synthesis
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
     - 0.39% ``VDD``, 0.39% ``VSS``
     - met (estimate)
   * - routing layers
     - M1 to M7, supply pins on M7
     - 0 nets above M7
     - met
   * - routing, DRC, LVS
     - clean
     - 0 overflow, 0 router violations, 0 DRC violations, LVS clean
     - met
   * - equivalence, final netlist to synthesis and RTL
     - proved
     - every output and register proved equal to both
     - met
   * - clock-domain crossings
     - every crossing listed, with its scheme
     - 1,139 crossings under 7 listed entries
     - met
   * - pin edges, macro orientation, keep-outs, chains, layers
     - the floorplan and scan targets
     - checked in CI on the placed database, not part of this run
     - not run

Not run, and estimates
----------------------

* The hand-off views were not built in this run.
* The floorplan check runs in CI and not in ``make signoff``. The utilization and outline
  above come from the run's floorplan log.
* The SRAM (``fakeram_256x128``) has a typical view only, which the constraints derate
  by 10% at every corner. The timing of paths through it is therefore an estimate, as are
  the SRAM part of the power and the IR drop, which assumes 2.0 mW per SRAM. The power check gives 20.07 mW for the
  six SRAMs at full load, about 3.3 mW each.
* The SRAMs have no layout, and DRC and LVS took them as black boxes with their LEF pins.
* The DRC deck ran on 63 of the die's 315 windows. Its 26,085 markers in 15 rules that
  stock blocks also break are not judged.
* The kit has no LVS deck, so LVS traced the metal of the GDS to the cells' pins and
  extracted no devices. It has no antenna rules either.
* The slow and fast corners share one set of RC rules.
* Power is computed at TT on the bench's full-load window. IR drop is static, with ideal
  supplies at the M7 pins.
* Equivalence compared the netlists with ``scan_en`` and ``scan_mode`` low, and left out
  ``scan_out``. The chains are covered by the scan shift simulation alone.
* Clock-domain crossings were searched in ``func`` only.
* Scan capture (``scan_mode`` high, ``scan_en`` low) is not a sign-off mode and was not
  timed.
* No ECO was run on the routed database.

Open items
----------

* The ``clk_s`` skew is 117.4 ps at SS and 112.9 ps at FF against 80 ps, and stands in
  the pending list. The latest clock pin is the lane 0 bank's SRAM, hung through a buffer
  beside a tree net's driver 189 um away, with 299.7 ps of clock slew at the pin.
  A repeater near each SRAM clock pin has not been tried.
* Mutant 26 (``g_lane[3].u_bank.sram_enable`` stuck at 1) survives. By reasoning it
  changes only accesses whose results no output uses, and no test kills it.
* Hold repair at FF adds about 11,100 buffers, a sixth of the cells, and hold at FF is
  met by 1.1 ps.
* Hold and slew fixes are made before routing, because an ECO on the routed database
  rerouted every net, so each fix needs a full run.
* The flow reruns its stages by file dates, not content, so a new checkout reruns every
  stage.
* The change to eight bins has had no independent review.
