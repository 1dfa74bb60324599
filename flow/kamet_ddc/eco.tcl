# kamet_ddc timing ECO on the routed database (ECO_INPUT.odb to ECO_OUTPUT.odb)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_LIB)/flow.tcl
source $::env(FLOW_LIB)/eco.tcl

set corner [lindex $::env(CORNERS) 0]
set eco_mode $::env(ECO_MODE)
if {$eco_mode ni {hold setup}} {
  error "ECO_MODE is '$eco_mode', not hold or setup"
}
set delays [expr {$eco_mode eq "setup" ? {max min} : {min}}]
# Slack (ps) that the repairs work to. Hold keeps 6 ps. Routing the changed nets took up
# to 1.3 ps of it in trials, and the rest is left for the chip: timed flat at the top, the
# block's clock pins see the chip's tree instead of the driver that the block's
# constraints assume.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 6}]
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
set pass [expr {[env_var_exists_and_non_empty ECO_PASS] ? $::env(ECO_PASS) : "stage"}]

# The stage runs this script again in a session of its own for each mode's repair
# (ECO_PASS func or shift) and the extraction ahead of it (extract), the detailed route
# (route) and each check of the result (check_func, check_shift).
# OpenSTA cannot drop constraints once read, and an input delay with a reference pin
# cannot be replaced, so every mode needs a fresh session. A repair pass writes its
# database only when it changed something, and returns the number of cells and nets
# changed.
proc run_pass {pass input output} {
  set ::env(ECO_PASS) $pass
  set ::env(ECO_PASS_INPUT) $input
  set ::env(ECO_PASS_OUTPUT) $output
  exec {*}$::env(OPENROAD_CMD) -no_splash [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_PASS)
  if {$pass ni {func shift}} {
    return 0
  }
  set changes [open $::env(OBJECTS_DIR)/$output.changes]
  set count [string trim [read $changes]]
  close $changes
  return $count
}

switch -glob $pass {
  func - shift {
    # Repair pass
    set input $::env(ECO_PASS_INPUT)
    set output $::env(ECO_PASS_OUTPUT)
    set spef $::env(OBJECTS_DIR)/$input.$corner.spef
    run_pass extract $input $spef
    eco::load $::env(RESULTS_DIR)/$input.odb
    remove_fillers
    eco::read_parasitics $spef
    eco::read_constraints $pass
    eco::report_timing "Before the ECO, $pass at $corner" $corner $delays

    set pins [eco::net_pins]
    set masters [eco::masters]
    set unrouted_before [eco::unrouted_nets]
    global_route -start_incremental

    if {$eco_mode eq "setup" && $pass eq "func"} {
      # Slew and capacitance are repaired to their limits here, not to the flow's
      # SLEW_MARGIN: two nets between 85% and 100% of the slew limit had otherwise cost a
      # second routing of the block.
      repair_design -verbose
      repair_timing -setup -setup_margin $setup_margin -verbose
    }
    repair_timing -hold -hold_margin $hold_margin -verbose

    eco::legalize $masters
    set cells [eco::cell_changes $masters]
    set nets [eco::net_changes $pins]

    # Changed nets lose their wire here and get new guides from the incremental global
    # route. The route pass routes only the nets without a wire.
    foreach name $nets {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/${output}_congestion.rpt

    puts "\nCells changed in $pass: [llength $cells]"
    foreach change $cells {
      puts "  [join $change]"
    }
    puts "Nets changed in $pass: [llength $nets]"
    foreach name $nets {
      puts "  $name"
    }
    # The global router drops the wire of every net that an edit touched, even one that
    # was undone.
    set unrouted [eco::unrouted_nets]
    set dropped {}
    foreach name $unrouted {
      if {$name ni $nets && $name ni $unrouted_before} {
        lappend dropped $name
      }
    }
    puts "Nets without a wire after global routing: [llength $unrouted], of which\
      [llength $dropped] lost it without a pin change: [join $dropped {, }]"
    eco::report_timing "After the repair, $pass at $corner (changed nets estimated)" $corner $delays

    set changes [open $::env(OBJECTS_DIR)/$output.changes w]
    puts $changes [expr {[llength $cells] + [llength $nets]}]
    close $changes
    if {[llength $cells] + [llength $nets] > 0} {
      write_db $::env(RESULTS_DIR)/$output.odb
    }
  }

  check_* {
    # Timing of the result with fresh extraction
    set mode [string range $pass 6 end]
    eco::load $::env(RESULTS_DIR)/$::env(ECO_PASS_INPUT).odb
    set spef $::env(OBJECTS_DIR)/$::env(ECO_PASS_INPUT).$corner.spef
    eco::extract $spef
    eco::read_parasitics $spef
    eco::read_constraints $mode
    eco::report_timing "$::env(ECO_PASS_INPUT), $mode at $corner, fresh extraction" $corner $delays
  }

  stage {
    set start [clock seconds]
    set input $::env(ECO_INPUT)
    set output $::env(ECO_OUTPUT)
    set routed $input
    set changed 0
    foreach mode {func shift} {
      set count [run_pass $mode $routed ${output}_$mode]
      if {$count > 0} {
        set routed ${output}_$mode
        incr changed $count
      }
    }

    if {$changed == 0} {
      # Nothing to repair: the input is the output.
      file copy -force $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$output.odb
      puts [format "ECO %s: nothing to repair, %s.odb copied to %s.odb in %d s" $eco_mode $input \
        $output [expr {[clock seconds] - $start}]]
    } else {
      run_pass route $routed $output
      puts [format "ECO %s: %s.odb written in %.1f min" $eco_mode $output \
        [expr {([clock seconds] - $start) / 60.0}]]
      foreach mode {func shift} {
        run_pass check_$mode $output ""
      }
    }
  }

  extract {
    # Extraction in a session that writes no database (see eco::extract)
    eco::load $::env(RESULTS_DIR)/$::env(ECO_PASS_INPUT).odb
    eco::extract $::env(ECO_PASS_OUTPUT)
  }

  route {
    # Detailed route of the changed nets, then fill and supplies. Every other net keeps its
    # wire as routed: the router takes the nets without a wire from their new guides and
    # moves a kept wire only where it must, to clear a violation.
    read_db $::env(RESULTS_DIR)/$::env(ECO_PASS_INPUT).odb
    set output $::env(ECO_PASS_OUTPUT)
    if {![grt::have_routes]} {
      error "the ECO's database has no global routes"
    }
    set changed [eco::unrouted_nets]
    set prints [eco::wire_prints]
    puts "Nets to route: [llength $changed], with [dict size $prints] wires kept"

    set_thread_count $::env(NUM_CORES)
    set arguments {}
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/${output}_maze.log -verbose 1 {*}$arguments
    set violations [detailed_route_num_drvs]

    set unrouted [eco::unrouted_nets]
    if {[llength $unrouted] > 0} {
      error "the ECO left [llength $unrouted] nets without a wire: [join [lrange $unrouted 0 19] {, }]"
    }
    set moved [eco::moved_wires $prints]
    check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
    if {![design_is_routed]} {
      error "the ECO left nets unrouted"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $::env(RESULTS_DIR)/$output.odb
    puts "ECO route: [llength $changed] changed nets routed, [llength $moved] kept wires\
      changed by the router, $violations routing violations"
  }

  default {
    error "ECO_PASS is '$pass'"
  }
}
