# kamet_ddc synthesis (Yosys, on the ORFS preamble)

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Register names
# Each flop is named after the register bit that it drives, so that equivalence checking
# and the scan scripts find it under its RTL name.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Configuration registers
# Their synchronous reset takes priority over the write enable, and clockgate leaves such
# flops alone, so they sat on the free-running root clock. The reset is folded into the data
# and the enable, so that each register gets a gate that opens on a write or a reset. The
# new flops keep the register names that the first renaming gave.
yosys cd $::env(DESIGN_NAME)
set config_flops [tee -q -s result.string select -list n:u_config.* t:\$_SDFFE_* %i]
set index 0
foreach flop $config_flops {
  setattr -set ddc_config_flop [incr index] [lindex [split $flop /] end]
}
dffunmap -srst-only a:ddc_config_flop
opt_dff -nosdff a:ddc_config_flop
opt_merge
opt_clean
set index 0
foreach flop $config_flops {
  set now [tee -q -s result.string select -list a:ddc_config_flop=[incr index] t:\$_DFFE_PP_ %i]
  if {[llength $now] != 1} {
    error "configuration flop $flop: [llength $now] enable flops after folding its reset"
  }
  set name [regsub {\$_[A-Z0-9_]+_$} [lindex [split $flop /] end] {}]
  yosys rename [lindex [split [lindex $now 0] /] end] "$name\$_DFFE_PP_"
}
setattr -unset ddc_config_flop
yosys cd
log "folded the reset into the enable of [llength $config_flops] configuration flops"

# Clock gates
# Every group of at least CLOCK_GATE_MIN_FLOPS enable registers on one clock and enable
# gets an integrated clock gate. Its test enable is scan_en, as for the root gates, so
# that shift clocks every flop.
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set existing_gates [tee -q -s result.string select -list t:$gate_cell]
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  if {$gate ni $existing_gates} {
    connect -port [lindex [split $gate /] end] SE scan_en
  }
}
yosys cd
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICG*

# Flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
