# kamet-ddc

kamet-ddc is a delay-Doppler channel convolver for one link of a wideband channel
emulator. It takes a 531.25 MS/s stream of 12-bit complex samples, keeps a 1,024-sample
history, and sums eight delay bins, each multiplied by a complex gain that a quarter-rate
engine interpolates from a host-loaded fading sequence. One 16-bit complex output leaves
per input, 14 sample periods later. The block is hardened flat in ASAP7 at 1.0625 GHz with
six SRAMs, and is configured over a register ring on its own clock.

This is release 1.2 of the block, a functional ECO on release 1.1. Release 1.1 let a
ring reset free the register-ring node while the core side still held a coefficient read
that close frame marks kept waiting for its slot, and the next write to the node was then
reported done without being performed. Release 1.2 adds a busy level from the core side,
which the node waits for after a ring reset. As for a released block, the RTL, bench and
flow of 1.1 stay as they are and `make` still builds the 1.1 database; the fix is a patch
in `eco/` and a scripted stage that copies the changed logic into 1.1's routed database
(27 cells added, 4 removed, 59 nets rerouted, nothing else moved). The ECO's database and
its views are the hand-off.

The release run, one `make signoff` that built and signed off both releases, ended with
exit status RUN_EXIT: RUN_VERDICTS

![Routed layout of release 1.2](runs/layout.png)

The picture shows M2 (blue), M3 (red), M4 (green) and the M7 supply straps (grey) of
release 1.2: the six SRAMs stand in the north row with their pins facing three logic
channels, and the south band holds the datapath. It is drawn by
`scripts/layout_picture.py` from the release run's final GDS of the ECO.

## Targets and results

Every figure comes from the release run: `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit RUN_COMMIT. RUN_HOW The record is `runs/RUN_RECORD`, the ECO's is
`runs/eco_ring_reset.rst`, `runs/signoff.csv` holds both runs' sign-off figures, and
`doc/implementation.rst` sets every target against them.

RESULTS_TABLE

## Closed and open

RTL is frozen at commit e2b4331, and release 1.1 is built from it. The only change since
is the ECO of release 1.2, a patch in `eco/` with a reason from review case C1. The
outline is fixed: die 202.068 by 145.530 um (29,407 um²), core 197.748 by 141.210 um
inside a 2.160 um margin, and the ECO's sign-off holds pins, pin order, outline and the
placement of every released cell to 1.1's database (`[frozen]`).

Closed:
- Specification, interface, integration notes, implementation report and review table;
  reference model; RTL of every unit at `NUM_BINS = 8`; testbench with sixteen tests in
  twelve runs and an SRAM model that checks each history bank's enable schedule;
  constraints for `func` and `shift` with a clock-path slew limit; the flow from RTL to
  GDS with scan stitching, clock taps, SRAM clock branches, hold repair in both modes,
  routing and a post-route ECO step that routes only the changed nets; stage reruns by
  content; the floorplan check and the model's check in CI.
- Release 1.2: the ring reset fix as a patch to a copy of the sources, synthesized with
  the released script, its changed registers' cones copied into 1.1's routed database
  (`eco/cones.py`, `eco/patch.tcl`), new flops on their clock trees and in the scan chains,
  routing of the changed nets only, hold repair, fill and GDS; its own sign-off
  configuration with the same locked limits, a `[frozen]` table on 1.1's database and
  goals on the ECO's size; a slew check of every changed net against the flow's margin.
  The new test `reset_ring_held` fails on 1.1 (`make eco-bench-released`) and passes on
  1.2. CI runs the patched sources' bench beside the rest.
- Hand-off views of both releases (`make views`, and `build/views_eco` from `make
  signoff`): GDS, routed netlist, LEF at the frozen die, Liberty in `func` at SS, TT and
  FF (late and early), SPEF for each corner and standalone SDCs, read back against the
  block's own timing.
- Review cases S1 to S5 of the plan, B1 to B5 of the eight-bin change and C1 to C6 of the
  ring reset fix (see `doc/design_review.rst`).

Open: nothing stands in `signoff/pending`.
- The hold margin before routing stays 5 ps. A trial with no margin needed 137 fewer hold
  buffers, but the ECO step's router then stopped on a pin that had lost its access point
  (DRT-1231, `runs/trial_hold_margin.rst`), and the ECO step has no recovery for that.

Known weaknesses:
- Internal hold at FF is +6.0 ps in the block alone. Timed flat at the chip, where each
  copy's clock pins see the chip's tree rather than the block's assumed driver, internal
  hold may read a few ps worse; the chip's flat timing must cover it.
- The ECO's list of changed registers (`eco/registers.txt`) is written from the RTL
  change, because synthesis of the patched RTL restructures logic far from it. The
  sign-off's equivalence check against the patched netlist is what shows the list
  complete. The reviewer's extended sweep of a ring reset over a held read, with the marks
  stopping in each cycle after it, is not in the bench, and four mutants of the new logic
  are equivalent at the ports (review cases C2, C3).
- SRAM timing and power come from the typical-only fakeram views: paths through the SRAMs
  are derated 10% and SRAM power is an estimate. The IR drop assumes 2.0 mW per SRAM,
  while the power check gives about 3.3 mW each at full load. The locked IR-drop limit
  gives the block the whole 2%, with no share named for the chip's grid.
- Scan inputs take most of the hold buffers (scan hops with no logic between trees
  padded in 19.5 ps steps). Chains kept within one clock branch were not tried.
- A flow step reruns when the content of what it reads changes, as its stamp in
  `build/flow/stamps` records it. A change to `config.mk` or to any script in `flow/lib`
  reruns every step from synthesis, and the platform's libraries and variables set in the
  environment are not stamped. Each routing step of the ECO spends most of its time on the
  router's pin access over the whole block (about 11 minutes for two nets).
- The worst data slew is 318.8 ps of 320 at FF, on a released scan-enable net of 75 pins
  that the ECO leaves alone. The released ECO step repairs slew to the limit, not to the
  flow's 15% margin; the ECO's own nets are checked against the margin.
- The kit has no antenna rules and its cells no antenna figures, so the LEF carries none.
  The Liberty models time the sample ports against `clk_core`, so the chip must state
  the two-cycle sampling as a multicycle.

## Using the repository

The tools must be installed: `signoff` (the project's sign-off command), OpenROAD with
the OpenROAD flow scripts and the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model's check of the bench cases, then lock, design, bench, coverage and mutants on the RTL, beside the flow through placement, `signoff run --early` on the placed database in both modes, the floorplan check, and lock, design and bench on the ECO's patched sources |
| `make signoff` | release 1.1 from a clean checkout to GDS with its sign-off, own checks and views, beside it the ECO of release 1.2 to GDS, then the ECO's sign-off, own checks, slew check and views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco-final` | the ECO of release 1.2 to GDS in `build/flow/results/asap7/kamet_ddc/eco` (and release 1.1 first) |
| `make eco-bench` | the bench on the patched sources (part of `make ci`) |
| `make eco-bench-released` | the ECO's tests on the released RTL, which they fail |
| `make eco-status` | each ECO step as current or stale, as `flow-status` does for the flow |
| `make views` | release 1.1's views in `build/views`: GDS, netlist, LEF, Liberty in `func` at SS, TT and FF, SPEF and SDC (`make signoff` builds release 1.2's in `build/views_eco`) |
| `make views-check` | reads the views back and compares the models with the routed block's timing |
| `make cases` | the bench's vector cases, written by the reference model |
| `make flow-status` | each flow step as current or stale, and why, without running it |
| `make flow-adopt` | stamps the results already in `build/flow` without running them, trusting that they came from this checkout |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the design to the cycle, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the register ring
- `doc/integration.rst`: what the chip level provides and can rely on
- `doc/implementation.rst`: what was run for this release and every target against it
- `doc/design_review.rst`: faults found in the plan and their fixes
- `runs/`: run records and the run table
