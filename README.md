# kamet-ddc

kamet-ddc is a delay-Doppler channel convolver for one link of a wideband channel
emulator. It takes a 531.25 MS/s stream of 12-bit complex samples, keeps a 1,024-sample
history, and sums eight delay bins, each multiplied by a complex gain that a quarter-rate
engine interpolates from a host-loaded fading sequence. One 16-bit complex output leaves
per input, 14 sample periods later. The block is hardened flat in ASAP7 at 1.0625 GHz with
six SRAMs, and is configured over a register ring on its own clock.

![Routed layout of the full run](runs/layout.png)

The picture shows M2 (blue), M3 (red), M4 (green) and the M7 supply straps (grey) of the
full run of commit 9d5965d (`runs/full_run_9d5965d.rst`): the six SRAMs stand in the
north row with their pins facing three logic channels, and the south band holds the
datapath. It is drawn by `scripts/layout_picture.py` from that run's final GDS.

## Targets and results

Figures come from the full run of commit 9d5965d: `make signoff` in a fresh clone with an
empty build folder, which built synthesis to GDS, ran `signoff run
signoff/kamet_ddc.toml` and then `make checks`, in 1 h 29 min. The record is
`runs/full_run_9d5965d.rst`, and `runs/signoff.csv` holds its sign-off figures
(written by `signoff run ... --record`). The run before it, of commit 0f6f6a3, is in
`runs/full_run_0f6f6a3.rst`.

| target | limit | result | status |
| --- | --- | --- | --- |
| core clock, setup in `func` at SS / TT / FF | 941.2 ps period | +14.2 / +284.2 / +329.5 ps | met |
| hold in `func`, SS / TT / FF | 0 | +18.8 / +10.6 / +1.1 ps | met |
| hold in `shift`, SS / TT / FF | 0 | +18.8 / +10.6 / +1.1 ps | met |
| throughput (bench `workload`) | 2.0 core cycles an output | 2.0 | met |
| latency (bench `workload`) | 18 samples (16 budgeted) | 14 | met |
| placed cells | about 48,000 | 47,914 with taps at placement (45,149 from synthesis); 60,810 after the tree and hold repair | met at placement |
| starting utilization, aspect | 53%, 1.4:1 | 52.5% at the frozen outline (53.1% for the outline the area alone gives), 1.400 | met |
| die | frozen | 202.068 x 145.530 um, `die_area_um2` 29,407 | met |
| insertion delay, SS | 350 ps `clk_core`, 420 ps divided | 328.1 ps, 382.3 ps | met |
| skew within a domain and at crossings, SS and FF | 80 ps | `clk_s` 117.4 ps (SS), 112.9 ps (FF); others at most 77.8; crossings at most 52.2 | open |
| clock slew (sign-off `clocks`) | 60 ps | 31.8 ps at TT | met |
| data slew (sign-off `electrical`) | 320 ps | 255.3 ps | met |
| SLVT share | 32% of cells | 10.4% | met |
| idle power against full load | 15% | 8.4% (standard cells, windowed) | met |
| static IR drop | 2% | 0.39% VDD, 0.39% VSS | met |
| routing, DRC, LVS, antenna | clean | 0 overflow, 0 DRC, LVS and deck clean | met |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | met |
| mutants | 85% all, 70% control | 29 of 30, 20 of 20 | met |
| scan shift, every chain | no wrong bit | 2,915 bits through 8 chains, 0 wrong | met |
| four-state reset simulation | no unknown control output | 0 of 1,112 samples | met |

The verdict of that run's sign-off was SIGNOFF PASS: 28 checks passed, and `frozen`,
`antenna`, `rebuilt`, `levels`, `faults` and `record` had nothing to judge (`record`
wrote the figures that later runs are compared with). The project's own `clock-tree`
check failed on the `clk_s` skew, so `make signoff` ended with an error: the skew target
of the specification is not met.

## Closed and open

RTL is frozen at commit e2b4331. From then on an RTL change needs a reason from a report,
a review or a failing test, named in its commit; none has been made. The outline is fixed
with it: die 202.068 by 145.530 um (29,407 um²), core 197.748 by 141.210 um inside a
2.160 um margin. The flow builds the core inside that die (`FROZEN_DIE`); synthesis
changes since the freeze have shrunk the area that the outline would follow alone.

Closed:
- Specification, interface, integration notes and review table; reference model; RTL of
  every unit at `NUM_BINS = 8`; testbench with twelve runs; constraints for `func` and
  `shift`; the flow from RTL to GDS with scan stitching, clock taps, hold repair in both
  modes and routing; the floorplan check in CI.
- `make signoff` has run from a clean checkout to its end (commit 9d5965d), and the
  sign-off passed every check it judges. Among the own checks, idle power, insertion
  delay, SLVT share, scan shift and the four-state reset simulation pass.
- The review cases S1 to S5 of the plan (see `doc/design_review.rst`).

Open (stands in `signoff/pending` with its figure):
- `clk_s` skew of 117.4 ps at SS (112.9 ps at FF) against 80 ps. The latest clock pins
  are the SRAMs'. Each hangs through a BUFx8 beside an upper tree net's driver in the
  trunk channel, with 93 to 189 um of wire to the pin. The lane 0 bank's pin sees 300 ps
  of clock slew, which the SDC does not limit. A repeater near each pin has not been
  tried. Register branches and the other domains are within their limits.

Known weaknesses:
- Mutant 26 (`g_lane[3].u_bank.sram_enable` stuck at 1) survives. By reasoning it changes
  only accesses during a core reset and a read in the unused slot, whose results the fill
  mask and the bin windows never use, so no output shows it; sign-off's proof did not
  finish on it, and no test kills it.
- SRAM timing and power come from the typical-only fakeram views: paths through the SRAMs
  are derated 10% and SRAM power is an estimate, so the idle figure compares standard
  cells only.
- Hold repair adds about 11,100 buffers at the fast corner (10,665 in func, 465 in shift),
  a sixth of the cells, and needed its limit raised from 20% to 30% of the cells. Hold at
  FF is met by 1.1 ps.
- No hold or slew ECO runs on the routed database. One was tried on the tap-tree run
  (`runs/tap_tree.rst`): the detailed router rerouted every net and was stopped, so the
  last fixes are made before routing and need a full run.
- A flow step reruns when the content of what it reads changes, as its stamp in
  `build/flow/stamps` records it. A change to `config.mk` reruns every step from synthesis,
  and the platform's libraries and variables set in the environment are not stamped.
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
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, in `build/views` |
| `make cases` | the bench's vector cases, written by the reference model |
| `make flow-status` | each flow step as current or stale, and why, without running it |
| `make flow-adopt` | stamps the results already in `build/flow` without running them, trusting that they came from this checkout |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the design to the cycle, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the register ring
- `doc/integration.rst`: what the chip level provides and can rely on
- `doc/design_review.rst`: faults found in the plan and their fixes
- `runs/`: run records and the run table
