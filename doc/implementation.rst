Implementation report
=====================

kamet-ddc is implemented flat in ASAP7 at 1.0625 GHz from the RTL, constraints, flow
scripts and sign-off configuration of this repository. This report states what was run
for the current figures, with which tools, and how each target of the specification
fares in that run. The run records in the runs folder keep the tool output and the
history of earlier runs.

What was run
------------

The figures are those of the release run of commit RUN_COMMIT, which built and signed off
release 1.1 and its ECO, release 1.2. A fresh clone ran one command, once, from start to
end:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

with ``SIGNOFF_CORES=7 FLOW_CPUS=0-7 FLOW_THREADS=8`` for the machine. RUN_HOW_RST

For release 1.1 it builds the flow from synthesis to GDS (synthesis, floorplan in the
frozen die, placement with scan stitching, clock tree with clock taps and SRAM branches,
hold repair at FF in ``func`` and then in ``shift``, global and detailed routing, the ECO
step, fill and GDS), runs ``signoff run signoff/kamet_ddc.toml --record``, the project's
own checks (``make checks``) and builds and reads back its views (``make views-check``).
Beside that it builds release 1.2 (``eco/eco.mk``): the patched copy of the sources is
synthesized with the released script, the cones of the changed registers are copied into
release 1.1's routed database, the changed nets are routed, hold, setup and slew are
repaired, and the flow's finish writes the GDS. Then it runs ``signoff run
signoff/kamet_ddc_eco.toml --record``, the same own checks on the ECO's layout, a slew
check of the nets that the ECO changed, and the ECO's views with their check.
RUN_RESULT_RST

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
placed database in both modes, the floorplan check, and lock, design and bench on the
ECO's patched sources. CI_RESULT_RST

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

.. list-table:: Targets against the release run of commit 7a3bd4b
   :header-rows: 1
   :widths: 30 22 34 14

   * - target
     - limit
     - figure
     - status
   * - setup in ``func``, SS / TT / FF
     - 0 at 941.2 ps, 3% uncertainty
     - +23.7 / +298.2 / +353.7 ps
     - met
   * - hold in ``func``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +17.1 / +8.7 / +5.5 ps
     - met
   * - setup in ``shift``, SS / TT / FF
     - 0 at 10 ns
     - +882.3 / +901.3 / +911.0 ps
     - met
   * - hold in ``shift``, SS / TT / FF
     - 0, 8 ps uncertainty
     - +17.1 / +8.7 / +5.5 ps
     - met
   * - port budgets
     - 850, 750, 470 ps, ring 9 ns
     - applied at every corner, and port registers at most 27.1 ps from the mean arrival
       (``clk_core``, SS)
     - met
   * - clock slew at register pins, TT
     - 60 ps
     - 35.1 ps
     - met
   * - clock slew at every pin of the clock trees, SS, TT and FF (own check)
     - 100 ps, set in both SDCs
     - 91.2 ps at SS, at an enable gate of the sample datapath
     - met
   * - data slew, capacitance
     - 320 ps, Liberty capacitance
     - 318.8 ps, worst pin 20.93 of 23.04 fF
     - met
   * - insertion delay at SS (own check)
     - 350 ps ``clk_core``, 420 ps divided
     - 272.6 ps (``root``), 291.8 ps (``sample_datapath``)
     - met
   * - skew within a domain, SS / FF (own check)
     - 80 ps
     - ``clk_s`` 66.7 / 44.3, ``clk_core`` 39.8 / 30.2, ``clk_q`` 51.0 / 31.4,
       ``ring_clk`` 33.5 / 28.9 ps
     - met
   * - skew at crossings, SS / FF (own check)
     - 80 ps
     - 30.4 / 21.4 ps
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
     - 2,915 bits through 8 chains, 0 wrong
     - met
   * - four-state reset simulation (own check)
     - no unknown control output
     - 0 of 1,112 samples
     - met
   * - cells
     - about 48,000 placed, ceiling 96,000
     - 48,368 placed at sign-off (47,914 at placement, 2,097 hold buffers before
       routing and 255 in the ECO), 42,547 logic cells after synthesis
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

* The floorplan check runs in CI and not in ``make signoff``. The utilization and outline
  above come from the run's floorplan log, and sign-off's ``die_area_um2`` goal holds the
  outline.
* The SRAM (``fakeram_256x128``) has a typical view only, which the constraints derate
  by 10% at every corner. The timing of paths through it is therefore an estimate, as are
  the SRAM part of the power and the IR drop, which assumes 2.0 mW per SRAM. The power
  check gives 20.07 mW for the six SRAMs at full load, about 3.3 mW each.
* The SRAMs have no layout, and DRC and LVS took them as black boxes with their LEF pins.
* The DRC deck's 25,898 markers in rules that stock blocks also break are not judged.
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
* The views check compares the Liberty models with flat timing for the sample, sync and
  ring ports only. The LEF was routed against in a trial of two copies in OpenROAD, not
  checked against the merged GDS of eight.

Open items
----------

* The hold margin before routing stays 5 ps. With no margin, a trial needed 137 fewer
  hold buffers in all, but the ECO's route of 1,625 nets stopped on a pin without an
  access point (DRT-1231, run record "Hold margin before routing"), and the ECO step has
  no recovery for that.
* Internal hold at FF is +5.5 ps with the block alone. The chip's flat timing, with the
  chip's clock tree at the block's pins, must confirm it.
* The ring-reset bound of the specification assumes a bounded slot wait, which close
  frame marks break (review B5); a ring reset during such a wait was not simulated.
* The worst clock-path slew is 91.2 ps of 100, at an enable gate 55 um from its driver,
  and the worst data slew 318.8 ps of 320, on a scan-enable net that keeps the wire of
  the route step.
