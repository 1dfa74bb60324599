# Speed grade at 1.2 GHz (release 1.3): release 1.2's function, implemented anew in the
# released outline with clk_core at 833.3 ps (grade/grade.mk)
include = "signoff/kamet_ddc_1200.limits.toml"
design = "$grade_design"

# The bench run whose activity gives power, and the figures that it prints around its
# window: workload at full load for sign-off, idle for the idle check.
[vars]
# the grade's design description: release 1.2's, with clk_core at 0.8333 ns (grade/grade.mk)
grade_design = "build/grade/design.json"
power_run = "workload"
power_from = "load_from_ns"
power_to = "load_to_ns"
# the database that layout and logic checks read: the clock ECO's 6_final (grade/grade.mk,
# make grade-clock), or the flow's base/3_place for an early look
stage = "clock/6_final"

# the grade's netlist and database
[files]
synth = "build/flow_1200/results/asap7/kamet_ddc_1200/base/1_2_yosys.v"
odb = "build/flow_1200/results/asap7/kamet_ddc_1200/$stage.odb"
gds = "build/flow_1200/results/asap7/kamet_ddc_1200/clock/6_final.gds"

# own simulation model, which also checks the history banks' access schedule (Specification, History)
[[macro]]
name = "fakeram_256x128"
model = ["build/grade/src/tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kamet_ddc_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamet_ddc_1200_shift.sdc"]

# Every port is driven and loaded as the constraints say: a BUFx2 outside, 4 fF on outputs
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the tester drives and strobes every port 2 ns from scan_clk in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]

# the chains idle in func, their ports timed with 470 ps outside, as in the standard part
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.47, 0.47]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.47, 0.47]

# scan stitched on the placed database
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains by placement"

[power]
workload = "test=$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Clock-domain crossings (Interface, Register ring; Specification, Resets)
# clk_s and clk_q are gated from clk_core and belong to it. ring_clk and clk_core are
# unrelated. scan_clk times nothing in func.

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xfer_request"]
reason = "transfer request, a level held until the core acknowledges it, into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.xfer_ack"]
reason = "transfer acknowledge, a level held until the request falls, into a two-flop synchronizer on ring_clk; after a ring reset it can last one core cycle, which the node ignores, since it drains on the busy level and takes read data only while its request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.xfer_busy"]
reason = "core busy, a level from the capture of a request until the acknowledge falls, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ready"]
reason = "core ready, a level that rises once the core reset has ended, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_write", "u_ring_node.xfer_address", "u_ring_node.xfer_data"]
reason = "transfer register, loaded before the request rises and held until the acknowledge returns, or after a ring reset until the core side's busy level falls; the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_coef", "u_config.read_register", "u_gain_engine.coef_read_data"]
to = ["u_ring_node.read_data"]
reason = "read data, held by the core from the acknowledge until the request falls; the ring node takes it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the port, into the core's two-flop synchronizer; the core resets synchronously from its output"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asynchronous at the port, into the ring's two-flop synchronizer; the ring node resets synchronously from its output"

# The grade drops into the standard part's sites: release 1.2's pins, pin order and
# outline. Its cells are placed anew.
[frozen]
start = "build/flow/results/asap7/kamet_ddc/eco/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz part replaces release 1.2 in the same sites of the chip"
