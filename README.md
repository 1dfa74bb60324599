# kamet-ddc

kamet-ddc is a delay-Doppler channel convolver for one link of a wideband channel
emulator. It takes a 531.25 MS/s stream of 12-bit complex samples, keeps a 1,024-sample
history, and sums eight delay bins, each multiplied by a complex gain that a quarter-rate
engine interpolates from a host-loaded fading sequence. One 16-bit complex output leaves
per input, 14 sample periods later. The block is hardened flat in ASAP7 at 1.0625 GHz with
six SRAMs, and is configured over a register ring on its own clock.

![Routed layout with the clock taps](runs/layout.png)

The picture shows M2 (blue), M3 (red), M4 (green) and the M7 supply straps (grey) of the
routed run with the clock taps (`runs/tap_tree.rst`), on the placement of the first full
pass: the six SRAMs stand in the north row with their pins facing three logic
channels, and the south band holds the datapath. It is drawn by
`scripts/layout_picture.py` from the final GDS.

## Targets and results

Figures come from the first full pass at eight bins: flow of commit 77ed20d, sign-off
configuration and constraints of commit e2b4331, sign-off run `signoff run
signoff/kamet_ddc.toml` on its final database and `make checks` on that run, except where
a row names another run. The record is `runs/first_pass_8_bins.rst`.

| target | limit | result | status |
| --- | --- | --- | --- |
| core clock, SS setup in `func` | 941.2 ps period | WNS +5.9 ps | met |
| hold in `func`, SS/TT/FF | 0 | +11.0 / +5.2 / +0.8 ps | met |
| hold in `shift`, SS/TT/FF | 0 | −198.8 / −160.1 / −142.8 ps | open |
| throughput (bench `workload`) | 2.0 core cycles an output | 2.0 | met |
| latency (bench `workload`) | 18 samples (16 budgeted) | 14 | met |
| placed cells | about 48,000 | 48,788 with taps at placement; 58,652 after the tree and hold repair | met at placement |
| starting utilization, aspect | 53%, 1.4:1 | 53.0%, 1.400 | met |
| die | from the above | 202.068 x 145.530 um, `die_area_um2` 29,407 | frozen |
| insertion delay, SS | 350 ps `clk_core`, 420 ps divided | 399.4 ps, 450.8 ps | open |
| skew within a domain and at crossings, SS and FF | 80 ps | 127.0 ps (`clk_s`, SS), 103.5 ps (FF); crossings 64.6 ps | open |
| clock slew (sign-off `clocks`) | 60 ps | 64.4 ps at one pin at TT | open |
| SLVT share | 32% of cells | 10.6% | met |
| idle power against full load | 15% | 17.1% (standard cells, windowed, commit b50938b on the same layout) | open |
| static IR drop | 2% | 0.66% VDD, 0.64% VSS | met |
| routing, DRC, LVS, antenna | clean | 0 overflow, 0 DRC, LVS and deck clean | met |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | met |
| mutants | 85% all, 70% control | 29 of 30, 20 of 20 | met |
| scan shift, every chain | no wrong bit | 2,915 bits through 8 chains, 0 wrong | met |
| four-state reset simulation | no unknown control output | 0 of 1,112 samples | met |

The verdict of that sign-off run was SIGNOFF FAIL: 26 checks passed, and `slack` (shift
hold), `clocks` (one slew at TT) and `record` failed. The design is not signed off.

## Closed and open

RTL is frozen at commit e2b4331, the RTL the figures above come from. From then on an RTL
change needs a reason from a report, a review or a failing test, named in its commit. The
outline is fixed with it: die 202.068 by 145.530 um (29,407 um²), core 197.748 by
141.210 um inside a 2.160 um margin.

Closed:
- Specification, interface, integration notes and review table; reference model; RTL of
  every unit at `NUM_BINS = 8`; testbench with twelve runs; constraints for `func` and
  `shift`; the flow from RTL to GDS with scan stitching, clock tree, hold repair and
  routing; the floorplan check in CI.
- Every sign-off check but `slack`, `clocks` and `record` passes on the first full pass,
  among them `func` timing at SS, TT and FF, DRC, LVS, crossings, equivalence, gate-level
  simulation, coverage and mutants.
- The review cases S1 to S5 of the plan (see `doc/design_review.rst`).

Open (each stands in `signoff/pending` with its figure):
- Shift hold from the ring node into the core. The clock taps of commit b50938b pad the
  ring trees to the core's target (the tree step reads ring 323 to 349 ps, core 286 to
  362 ps at SS, `runs/tap_tree.rst`), and it routed with no DRC violation, but it has not
  yet been through sign-off.
- Insertion delay and skew. The same tap tree brings every branch under its insertion
  budget and the skew to 56 ps at SS at the tree step; FF and the routed figures are not
  measured yet.
- One clock slew of 64.4 ps at TT on the first tree.
- Idle power at 17.1% of full load. Most of the idle share is the configuration
  registers and their tree on the always-on root clock; gating them by their write
  enables in synthesis was started and did not yet produce gates.
- `runs/signoff.csv` is not yet recorded, so the sign-off `record` check fails.

Known weaknesses:
- Mutant 26 (`g_lane[3].u_bank.sram_enable` stuck at 1) survives. By reasoning it changes
  only accesses during a core reset and a read in the unused slot, whose results the fill
  mask and the bin windows never use, so no output shows it; sign-off's proof did not
  finish on it, and no test kills it.
- SRAM timing and power come from the typical-only fakeram views: paths through the SRAMs
  are derated 10% and SRAM power is an estimate, so the idle figure compares standard
  cells only.
- Hold repair adds about 8,600 to 9,600 buffers at the fast corner, most of the growth
  from placement to routing.
- The flow's stages rerun by file dates (ORFS), not by content, so a new checkout reruns
  every stage.
- The `views` target has not been run, and its timing views are written from the
  constraints with `set_driving_cell`, which counts the clock port's driver into every
  arc.
- No independent review of the change to eight bins (review row A1) has been made.

## Using the repository

The tools must be installed: `signoff` (the project's sign-off command), OpenROAD with
the OpenROAD flow scripts and the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, coverage and mutants on the RTL, beside the flow through placement, `signoff run --early` on the placed database in both modes, and the floorplan check |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, in `build/views` |
| `make cases` | the bench's vector cases, written by the reference model |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the design to the cycle, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the register ring
- `doc/integration.rst`: what the chip level provides and can rely on
- `doc/design_review.rst`: faults found in the plan and their fixes
- `runs/`: run records and the run table
