# kamet-ddc

kamet-ddc is a delay-Doppler channel convolver for one link of a wideband channel
emulator. It takes a 531.25 MS/s stream of 12-bit complex samples, keeps a 1,024-sample
history, and sums eight delay bins, each multiplied by a complex gain that a quarter-rate
engine interpolates from a host-loaded fading sequence. One 16-bit complex output leaves
per input, 14 sample periods later. The block is hardened flat in ASAP7 with six SRAMs,
at 1.0625 GHz and as a 1.2 GHz grade that takes 600 MS/s, and is configured over a
register ring on its own clock.

The block comes as two parts that drop into the same sites, with the same outline, pins,
function and ring:

- **Release 1.2, 1.0625 GHz** (531.25 MS/s): a functional ECO on release 1.1. Release
  1.1 let a ring reset free the register-ring node while the core side still held a
  coefficient read that close frame marks kept waiting for its slot, and the next write
  to the node was then reported done without being performed. Release 1.2 adds a busy
  level from the core side, which the node waits for after a ring reset. As for a
  released block, the RTL, bench and flow of 1.1 stay as they are and `make` still builds
  the 1.1 database; the fix is a patch in `eco/` and a scripted stage that copies the
  changed logic into 1.1's routed database (27 cells added, 4 removed, 59 nets rerouted,
  nothing else moved). The ECO's database and its views are the hand-off.
- **Release 1.3, the 1.2 GHz grade** (600 MS/s): release 1.2's sources implemented anew
  with `clk_core` at 833.3 ps, in release 1.2's outline with its pins, pin order and
  edges (`flow/kamet_ddc_1200`, `constraints/kamet_ddc_1200_*.sdc`, `grade/`,
  `signoff/kamet_ddc_1200.toml`). No RTL changed: the released repairs closed timing,
  and a clock-net ECO on the routed database (`grade/clock_eco.tcl`) brings the clock
  tree within its skew and slew targets.

The release run, one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
c09fbb8 with an empty build folder, built releases 1.1 and 1.2 and the grade and signed
off all three in 2 hours 34 minutes, with exit status 0. The machine's `signoff` command
gave SIGNOFF PASS for release 1.1 (28 checks passed) and release 1.2 (29), and SIGNOFF
OPEN for the grade: 25 checks passed, and bench, coverage, mutants and gate simulation
are open, each only for the locked bench's `idle` test, which is listed (below). Every
own check passed on all three parts (clock tree at every corner and mode, idle power,
SLVT share, scan shift with every scan flop counted on its chain, the four-state reset
simulation), the floorplan check with its chain items passed on the placed databases of
release 1.1 and the grade, and the views were built and read back within 0.14 ps.
Release 1.2 is signed off at the targets below. The grade meets every target below; it is
not signed off by the `signoff` command, whose verdict stays OPEN while the locked idle
test fails at its clock.

Release 1.2 (left) and the 1.2 GHz grade (right), routed:

<img src="runs/layout.png" alt="Routed layout of release 1.2" width="49%"> <img src="runs/layout_1200.png" alt="Routed layout of the 1.2 GHz grade" width="49%">

The pictures show M2 (blue), M3 (red), M4 (green) and the M7 supply straps (grey): the
six SRAMs stand in the north row with their pins facing three logic channels, and the
south band holds the datapath. They are drawn by `scripts/layout_picture.py` from the
final GDS of each part in this release run; the script draws the committed pictures
byte for byte from it.

## Targets and results

Every figure comes from the release run: `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit c09fbb8 with an empty build folder, one invocation. Later commits add
records and documents only. The figures are those of the run of 2d891f8 too: releases
1.1 and 1.2 rebuilt the same databases byte for byte, and `runs/signoff.csv` came out
line for line the same. The record is `runs/full_run_c09fbb8.rst`, the chain checks' is
`runs/scan_chain_checks.rst`, the ECO's is
`runs/eco_ring_reset.rst`, the grade's are `runs/grade_first_trial.rst`,
`runs/grade_1200.rst` and `runs/grade_clock_eco.rst`, `runs/signoff.csv` holds the three
sign-offs' figures, and `doc/implementation.rst` sets every target against them.

### Release 1.2 at 1.0625 GHz

| target | limit | release 1.2 (ECO) | release 1.1, same run | status |
| --- | --- | --- | --- | --- |
| core clock, setup in `func` at SS / TT / FF | 941.2 ps period | +23.6 / +201.6 / +222.3 ps | +23.7 / +201.4 / +222.2 ps | met |
| hold in `func`, SS / TT / FF | 0 | +17.0 / +8.6 / +6.0 ps | +17.1 / +8.7 / +5.5 ps | met |
| hold in `shift`, SS / TT / FF | 0 | +17.0 / +8.6 / +6.0 ps | +17.1 / +8.7 / +5.5 ps | met |
| throughput (bench `workload`) | 2.0 core cycles an output | 2.0 | 2.0 | met |
| latency (bench `workload`) | 18 samples (16 budgeted) | 14 | 14 | met |
| placed cells | about 48,000 | 48,391 | 48,368 | met |
| ECO size (sign-off `frozen`, goals) | 32 cells added, 4 removed, 0 resized or moved, 90 nets | 27 added, 4 removed, 0, 0, 59 nets rerouted | | met |
| die | frozen, 29,400 to 29,414 um² | 202.068 x 145.530 um, 29,407 um², pins and placement of 1.1 kept | same | met |
| insertion delay, SS | 350 ps `clk_core`, 420 ps divided | 273.6 ps, 291.8 ps | 272.6 ps, 291.8 ps | met |
| skew within a domain, SS / FF | 80 ps | `clk_s` 66.7 / 44.3, `clk_q` 51.0 / 31.4, `clk_core` 39.8 / 30.7, `ring_clk` 34.4 / 29.3 ps | `ring_clk` 33.5 / 28.9 ps, others within 0.5 ps | met |
| skew at crossings, SS / FF | 80 ps | 31.4 / 21.9 ps | 30.4 / 21.4 ps | met |
| clock slew at register pins (sign-off `clocks`, TT) | 60 ps | 35.2 ps | 35.1 ps | met |
| clock slew at every clock-tree pin, every corner and mode | 100 ps | 91.2 ps (SS) | 91.2 ps | met |
| data slew (sign-off `electrical`) | 320 ps | 318.8 ps (FF), a released net | 318.8 ps | met |
| data slew on the 46 nets that the ECO changed (own check) | 272 ps (flow margin of 15%) | 202.8 ps (SS) | | met |
| SLVT share | 32% of cells | 12.1% | 12.1% | met |
| idle power against full load | 15% | 8.6% | 8.6% | met |
| static IR drop | 2% | 0.40% VDD, 0.38% VSS | 0.40%, 0.38% | met |
| routing, DRC, LVS, antenna | clean | 0 router violations, 0 DRC (25,907 stock markers), LVS clean | 0, 0 (25,898), clean | met |
| equivalence | proved | to the patched RTL's netlist and to the patched RTL | to 1.1's | met |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | 99.6%, 98.7% | met |
| mutants | 85% all, 70% control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | met |
| scan shift, every chain | no wrong bit | 2,920 bits through 8 chains, 0 wrong | 2,915 bits, 0 wrong | met |
| full scan, 8 chains | every flop a scan flop on one chain, chain 7 the `ring_clk` flops | 6,112 flops on their chains, 324 on chain 7 (final netlist) | 6,109, 322 (placed database and final netlist) | met |
| four-state reset simulation | no unknown control output | 0 of 1,112 samples | 0 of 1,112 | met |
| views against the block's timing | 1 ps | 0.14 (SS), 0.12 (TT), 0.08 (FF) ps | same | met |
| ring reset while close marks hold a read (bench `reset_ring_held`) | refused as busy, then done and performed | passes | fails: a write reported done and not performed | met in 1.2 |

Release 1.1's own release record gave setup of +298.2 / +353.7 ps at TT / FF. This run's
sign-off of the same routed database (its `5_3_fillcell.odb` has the same MD5 sum) gives
+201.4 / +222.2 ps there, on the `scan_out[6]` port path; the earlier run's report is no
longer on the machine, so the difference was not traced. SS, which binds, agrees.

### The 1.2 GHz grade (release 1.3)

Limits of `signoff/kamet_ddc_1200.limits.toml`: `clk_core` at 833.3 ps, every other
target the standard part's.

| target | limit | 1.2 GHz grade | status |
| --- | --- | --- | --- |
| core clock, setup in `func` at SS / TT / FF | 833.3 ps period, 25 ps uncertainty (50 and 100 ps on the crossings) | +9.1 / +94.3 / +113.1 ps | met |
| hold in `func`, SS / TT / FF | 0 | +9.1 / +6.1 / +6.0 ps | met |
| hold in `shift`, SS / TT / FF | 0 | +9.1 / +6.1 / +6.0 ps | met |
| throughput, latency (bench `workload`) | 2.0 core cycles an output, 18 samples | 2.0, 14 | met |
| bench, every run | passes | 11 of 12 runs; `idle` fails, listed (see below) | open |
| coverage, mutants | 90%; 85% all, 70% control | not drawn on the locked bench (listed); on the stand-in bench copy 99.6% lines, 98.7% branches, 30 of 30 and 20 of 20 | open |
| placed cells | ceiling 96,000 | 50,825 | met |
| die, pins, pin order | release 1.2's (sign-off `frozen`) | kept, 0 changes | met |
| insertion delay, SS | 350 ps `clk_core`, 420 ps divided | 300.0 ps, 300.1 ps | met |
| skew within a domain, SS / FF | 80 ps | `clk_s` 44.6 / 35.3, `clk_q` 60.6 / 44.1, `clk_core` 38.8 / 27.6, `ring_clk` 21.9 / 16.7 ps | met |
| skew at crossings, SS / FF | 80 ps | 33.8 / 26.6 ps | met |
| clock slew at register pins (TT) / at every clock-tree pin, every corner and mode | 60 / 100 ps | 35.0 ps / 89.8 ps (SS) | met |
| data slew (sign-off `electrical`) | 320 ps, with a margin | 264.9 ps (SS) | met |
| SLVT share | 32% of cells | 13.1% | met |
| idle power against full load | 15% | 8.4% (idle run of the stand-in bench copy) | met |
| static IR drop | 2%, 2.26 mW per SRAM | 0.47% VDD, 0.43% VSS; 47.83 mW at full load (TT) | met |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC (25,678 stock markers), LVS clean | met |
| equivalence | proved | to the synthesized netlist and to the RTL | met |
| scan shift, every chain | no wrong bit | 2,912 bits through 8 chains, 0 wrong | met |
| full scan, 8 chains | every flop a scan flop on one chain, chain 7 the `ring_clk` flops | 6,112 flops on their chains, 324 on chain 7 (placed database and final netlist) | met |
| four-state reset simulation | no unknown control output | 0 of 1,112 samples | met |
| floorplan check | the floorplan targets | all passed, chain items included (`make grade-floorplan-check` in `make signoff`, on the run's placed database) | met |
| views against the block's timing | 1 ps | 0.11 (SS), 0.09 (TT), 0.06 (FF) ps | met |

## Closed and open

RTL is frozen at commit e2b4331, and release 1.1 is built from it. The only change since
is the ECO of release 1.2, a patch in `eco/` with a reason from review case C1; the
1.2 GHz grade builds the same patched sources and changes no RTL. The outline is fixed:
die 202.068 by 145.530 um (29,407 um²), core 197.748 by 141.210 um inside a 2.160 um
margin. The ECO's sign-off holds pins, pin order, outline and the placement of every
released cell to 1.1's database, and the grade's holds pins, pin order and outline to
release 1.2's (`[frozen]`).

Closed:
- Specification, interface, integration notes, implementation report and review table;
  reference model; RTL of every unit at `NUM_BINS = 8`; testbench with thirteen tests in
  twelve runs (sixteen with the ECO's) and an SRAM model that checks each history bank's enable schedule;
  constraints for `func` and `shift` with a clock-path slew limit; the flow from RTL to
  GDS with scan stitching, clock taps, SRAM clock branches, hold repair in both modes,
  routing and a post-route ECO step that routes only the changed nets; stage reruns by
  content; the floorplan check, which also holds the placed database to the eight chains,
  and the model's check in CI; a count of every chain's flops on each final netlist in
  the scan shift check.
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
- Release 1.3, the 1.2 GHz grade: its design description (generated by
  `grade/design_grade.py`, the bench log's clock probe reads 0.834 ns), constraints at
  833.3 ps with the crossing uncertainties of 50 and 100 ps, a design folder that
  includes the released configuration and overrides the sources, constraints, ABC
  target, slew margin and pins, each with its reason; release 1.1's pins, fixed; its
  sign-off configuration with the locked limits and `[frozen]` on release 1.2's database;
  the first trial's worst paths by class (`runs/grade_first_trial.rst`) and the closure
  record (`runs/grade_1200.rst`); a clock-net ECO stage on its routed database (`make
  grade-clock`, `grade/clock_eco.tcl`), which moves clock pins over the slew target to a
  copy of their buffer and outlying registers to another net of their own tree, then routes the
  changed nets and runs the released hold and setup ECO (`runs/grade_clock_eco.rst`);
  views in `build/views_1200`, built from that stage's database. CI runs the grade's lock
  and design checks.
- Review cases S1 to S5 of the plan, B1 to B5 of the eight-bin change, C1 to C6 of the
  ring reset fix and G1 to G4 of the grade (see `doc/design_review.rst`).

Open, as listed in `signoff/pending` (all four rows are the grade's, from one cause):
- The locked bench's `idle` test fails at 833.3 ps. It reads STATUS a fixed 105 ring
  periods (2.1 us) after the core reset, meant as about 1,030 samples at 1.0625 GHz; at
  1.2 GHz that is about 1,140 samples, after STATUS.idle has risen, so none of its 12
  reads falls between filled and idle (4 of 12 at 1.0625 GHz). The block does the same
  thing in the same samples. The bench is locked for the grade, so the test stays, on
  the RTL (`bench`) and on both netlists (`gatesim`). Coverage and mutants need every
  run to pass, so they stop on it and draw nothing (`coverage`, `mutants`). The stand-in,
  `make grade-function-idle`, runs the whole bench with only that read moved to 94 ring
  periods, with coverage and mutants: every run passes there (4 of the 12 idle reads show
  filled without idle, as at 1.0625 GHz), coverage reaches 99.6% of lines and 98.7% of
  branches, and 30 of 30 and 20 of 20 mutants are caught (`signoff/kamet_ddc_1200_idle.toml`,
  run on commit ac1d7cf). The grade's idle-power check takes its
  activity from that copy's idle run. The design could pass the locked test only if
  STATUS.idle rose later in samples, and the grade must keep release 1.2's function
  cycle for cycle, so no change to the design was tried for it. Review case G3.

Open, not a target:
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
- The grade's clock tree is release 1.1's tree settings at the grade's placement, mended by
  the clock ECO's two rules; the settings themselves were not retuned. The ECO's slew
  copy made four clock gates of the gain engine switch 14 to 17 ps earlier at FF, and the
  released hold ECO then changed 182 cells on the hops that leave their registers. The
  rules leave an SRAM clock pin, or a pin on a net without a buffer driver, as it is; the
  clock-tree check would then fail (`runs/grade_clock_eco.rst`).
- The grade's own weaknesses: its stand-in for the idle test is a copy of the locked bench
  with one wait changed; its flow leaves the `scan_en` paths into `ring_clk` untimed,
  and no signed-off mode times them either (`func` holds `scan_en` at 0, and `shift`
  holds every scan flop's SE pin at 1); the bench's clock runs at 834 ps against
  833.3 ps in the constraints (0.08%); its pins are fixed from release 1.1's pin step
  output, generated once and committed, so a change to release 1.1's pins would not
  reach it without `make grade-pins`.
- The chain checks know flops, clock gates, buffers and inverters by the kit's cell name
  prefixes, so a sequential cell of another family would go uncounted. Release 1.2 has
  no placed database of its own, so its chains are counted on the final netlist alone
  (`runs/scan_chain_checks.rst`).
- The kit has no antenna rules and its cells no antenna figures, so the LEF carries none.
  The Liberty models time the sample ports against `clk_core`, so the chip must state
  the two-cycle sampling as a multicycle.

## Using the repository

The tools must be installed: `signoff` (the project's sign-off command), OpenROAD with
the OpenROAD flow scripts and the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model's check of the bench cases, then lock, design, bench, coverage and mutants on the RTL, beside the flow through placement, `signoff run --early` on the placed database in both modes, the floorplan check, lock, design and bench on the ECO's patched sources, and lock and design of the grade |
| `make signoff` | releases 1.1 and 1.2 and the 1.2 GHz grade from a clean checkout: release 1.1's flow and the grade's side by side to GDS (the grade's through its clock ECO), release 1.1's sign-off, own checks, floorplan check and views beside the ECO of release 1.2 to GDS, then the sign-offs, own checks and views of release 1.2 (with the slew check of its changed nets) and of the grade with its floorplan check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make grade-final` | the 1.2 GHz grade to GDS in `build/flow_1200` (7 threads on `GRADE_CPUS`, cores 0 to 6) |
| `make grade-clock` | the grade's clock ECO on its routed database, to the final database and GDS in `build/flow_1200/results/asap7/kamet_ddc_1200/clock`, which its sign-off reads |
| `make grade-signoff` | the grade's sign-off, own checks, floorplan check and views in `build/views_1200` (and release 1.2 first, which its `[frozen]` section reads) |
| `make grade-function-idle` | the stand-in for the locked `idle` test at 833.3 ps: bench, coverage and mutants on a bench copy whose STATUS read is moved |
| `make grade-paths` | worst setup paths of the grade by class at SS (`PATHS_STAGE=3_place` or `6_final`) |
| `make grade-status`, `make grade-floorplan-check`, `make grade-design` | the grade's steps, its clock ECO's included, as current or stale; its floorplan check; its lock and design description (part of `make ci`) |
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
- `eco/`: the patches, the list of changed registers and the scripts of the release 1.2 ECO
- `grade/`, `flow/kamet_ddc_1200/`, `constraints/kamet_ddc_1200_*.sdc`: the 1.2 GHz grade's make targets, design folder and constraints
- `runs/`: run records and the run table
