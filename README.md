# kamet-ddc

kamet-ddc is a delay-Doppler channel convolver for one link of a wideband channel
emulator. It takes a 531.25 MS/s stream of 12-bit complex samples, keeps a 1,024-sample
history, and sums eight delay bins, each multiplied by a complex gain that a quarter-rate
engine interpolates from a host-loaded fading sequence. One 16-bit complex output leaves
per input, 14 sample periods later. The block is hardened flat in ASAP7 at 1.0625 GHz with
six SRAMs, and is configured over a register ring on its own clock.

This is release 1.1 of the block. Its release run, one `make signoff` from a clean
checkout, ended with exit status 0: SIGNOFF PASS from the machine's `signoff` command,
every check of the project's own passed, and the hand-off views were built and read
back. The block is signed off at the targets below.

![Routed layout of the release run](runs/layout.png)

The picture shows M2 (blue), M3 (red), M4 (green) and the M7 supply straps (grey) of the
release run: the six SRAMs stand in the north row with their pins facing three logic
channels, and the south band holds the datapath. It is drawn by
`scripts/layout_picture.py` from that run's final GDS.

## Targets and results

Every figure comes from the release run: `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit 7a3bd4b with an empty build folder, run once from start to end. It built
the flow from synthesis to GDS, ran the ECO step, `signoff run signoff/kamet_ddc.toml`,
the project's own checks and the hand-off views with their read-back check. The record is
`runs/full_run_7a3bd4b.rst`, `runs/signoff.csv` holds its sign-off figures, and
`doc/implementation.rst` sets every target against them. Later commits add records and
documents only; every file that the flow reads is as it was at 7a3bd4b, so the stamps of
a rebuild match that run.

| target | limit | result | status |
| --- | --- | --- | --- |
| core clock, setup in `func` at SS / TT / FF | 941.2 ps period | +23.7 / +298.2 / +353.7 ps | met |
| hold in `func`, SS / TT / FF | 0 | +17.1 / +8.7 / +5.5 ps | met |
| hold in `shift`, SS / TT / FF | 0 | +17.1 / +8.7 / +5.5 ps | met |
| throughput (bench `workload`) | 2.0 core cycles an output | 2.0 | met |
| latency (bench `workload`) | 18 samples (16 budgeted) | 14 | met |
| placed cells | about 48,000 | 48,368 at sign-off (47,914 at placement; 2,097 hold buffers before routing, 255 in the ECO) | met |
| starting utilization, aspect | 53%, 1.4:1 | 52.5% at the frozen outline, 1.400 | met |
| die | frozen, 29,400 to 29,414 um² | 202.068 x 145.530 um, 29,407 um² | met |
| insertion delay, SS | 350 ps `clk_core`, 420 ps divided | 272.6 ps, 291.8 ps | met |
| skew within a domain, SS / FF | 80 ps | `clk_s` 66.7 / 44.3, `clk_q` 51.0 / 31.4, `clk_core` 39.8 / 30.2, `ring_clk` 33.5 / 28.9 ps | met |
| skew at crossings, SS / FF | 80 ps | 30.4 / 21.4 ps | met |
| clock slew at register pins (sign-off `clocks`, TT) | 60 ps | 35.1 ps | met |
| clock slew at every clock-tree pin, every corner and mode | 100 ps | 91.2 ps (SS) | met |
| data slew (sign-off `electrical`) | 320 ps | 318.8 ps (FF) | met |
| SLVT share | 32% of cells | 12.1% | met |
| idle power against full load | 15% | 8.6% (standard cells, windowed) | met |
| static IR drop | 2% | 0.40% VDD, 0.38% VSS | met |
| routing, DRC, LVS, antenna | clean | 0 overflow, 0 router violations, 0 DRC, LVS clean | met |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | met |
| mutants | 85% all, 70% control | 30 of 30, 20 of 20 | met |
| scan shift, every chain | no wrong bit | 2,915 bits through 8 chains, 0 wrong | met |
| four-state reset simulation | no unknown control output | 0 of 1,112 samples | met |
| views against the block's timing | 1 ps | 0.14 ps (SS), 0.12 (TT), 0.08 (FF) | met |

Sign-off gave SIGNOFF PASS with 28 checks passed; `frozen`, `antenna`, `rebuilt`,
`levels`, `faults` and `record` had nothing to judge (`record` wrote the figures that
later runs are compared with). Earlier runs, the trial that decided the clock and hold
changes and the ECO trials are in `runs/runs.rst`.

## Closed and open

RTL is frozen at commit e2b4331. From then on an RTL change needs a reason from a report,
a review or a failing test, named in its commit; none has been made. The outline is fixed
with it: die 202.068 by 145.530 um (29,407 um²), core 197.748 by 141.210 um inside a
2.160 um margin. The flow builds the core inside that die (`FROZEN_DIE`), and the
floorplan check holds the die to the specification's figures and the limits' area goal.

Closed:
- Specification, interface, integration notes, implementation report and review table;
  reference model; RTL of every unit at `NUM_BINS = 8`; testbench with thirteen tests in
  twelve runs and an SRAM model that checks each history bank's enable schedule;
  constraints for `func` and `shift` with a clock-path slew limit; the flow from RTL to
  GDS with scan stitching, clock taps, SRAM clock branches, hold repair in both modes,
  routing and a post-route ECO step that routes only the changed nets; stage reruns by
  content; the floorplan check and the
  model's check in CI.
- Hand-off views (`make views`): GDS, routed netlist, LEF at the frozen die, Liberty in
  `func` at SS, TT and FF (late and early), SPEF for each corner and standalone SDCs, read
  back against the block's own timing by `make views-check`.
- Review cases S1 to S5 of the plan and B1 to B5 of the eight-bin change (see
  `doc/design_review.rst`). B5 is closed in the specification: frame marks one or two
  samples apart hold a pending coefficient read back for as long as they go on, which the
  `close_marks` test shows; the RTL is unchanged. The model's check now recomputes the
  outputs near frame marks too (B4).
- The ECO step repairs hold at FF to 6 ps on the routed block and routes only the nets
  that the repairs changed, keeping every other wire. In the release run it routed 503
  nets and moved 17 kept wires, in 22 minutes on 8 threads. The previous step routed the
  whole block again. Holding the kept wires as special wiring, as first tried, left 102
  spacing violations at sign-off, and extraction in the repair session had damaged them
  before that (`runs/trial_eco_changed_nets.rst`).

Open: nothing stands in `signoff/pending`.
- The hold margin before routing stays 5 ps. Routing took the worst hold slack at FF from
  that margin to −2.8 ps, and the ECO added 255 buffers. A trial with no margin needed 137
  fewer hold buffers in all, but its ECO had 1,625 nets to route, and the router stopped
  on a pin that had lost its access point (DRT-1231, `runs/trial_hold_margin.rst`). The
  ECO step has no recovery for that, so the margin was not lowered.

Known weaknesses:
- Internal hold at FF is +5.5 ps in the block alone. The ECO works to 6 ps. Timed flat at
  the chip, where each copy's clock pins see the chip's tree rather than the block's
  assumed driver, internal hold may read a few ps worse; the chip's flat timing must
  cover it.
- The specification's ring-reset bound (a core-side transfer finishes before the node
  leaves reset) assumes a slot wait of at most 4 `ring_clk` periods. A read held back by
  close frame marks can wait longer; what the node does when it leaves reset with such a
  read pending was not simulated.
- SRAM timing and power come from the typical-only fakeram views: paths through the SRAMs
  are derated 10% and SRAM power is an estimate. The IR drop assumes 2.0 mW per SRAM,
  while the power check gives about 3.3 mW each at full load. The locked IR-drop limit
  gives the block the whole 2%, with no share named for the chip's grid.
- Scan inputs take most of the hold buffers (scan hops with no logic between trees
  padded in 19.5 ps steps). Chains kept within one clock branch were not tried.
- A flow step reruns when the content of what it reads changes, as its stamp in
  `build/flow/stamps` records it. A change to `config.mk` or to any script in `flow/lib`
  reruns every step from synthesis, even where only later steps read it, and the
  platform's libraries and variables set in the environment are not stamped.
- The worst data slew is 318.8 ps of 320 at FF, on a scan-enable net of 75 pins that
  keeps the wire of the route step. The ECO repairs slew to the limit, not to the flow's
  15% margin.
- The kit has no antenna rules and its cells no antenna figures, so the LEF carries none.
  The Liberty models time the sample ports against `clk_core`, so the chip must state
  the two-cycle sampling as a multicycle.

## Using the repository

The tools must be installed: `signoff` (the project's sign-off command), OpenROAD with
the OpenROAD flow scripts and the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model's check of the bench cases, then lock, design, bench, coverage and mutants on the RTL, beside the flow through placement, `signoff run --early` on the placed database in both modes, and the floorplan check |
| `make signoff` | every stage from a clean checkout to GDS, the ECO step, the whole sign-off, the project's own checks and the views with their check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views in `build/views`: GDS, netlist, LEF, Liberty in `func` at SS, TT and FF, SPEF and SDC |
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
