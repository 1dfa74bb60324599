# Scan flop replacement (ASAP7)

namespace eval flow {}

proc flow::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name not found"
  }
  return $master
}

proc flow::iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# Replace every DFFHQN and DFFLQN flop by the SDFH or SDFL flop of the same edge, drive and
# Vt, keeping its name. Both keep the inverted state on QN, so the logic around them is unchanged. SE goes to
# the scan enable net and SI to the flop's own QN, which holds a chain place until the
# chains are stitched.
proc flow::swap_to_scan_flops {scan_enable} {
  set block [flow::block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan enable net $scan_enable not found"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
      continue
    }
    set master [flow::find_master SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set data [flow::iterm_net $inst D]
    set clock [flow::iterm_net $inst CLK]
    set output [flow::iterm_net $inst QN]
    if {$output eq "NULL"} {
      error "flop $name drives nothing"
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $output
    incr swapped
  }
  puts "Replaced $swapped flops by scan flops"

  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  return $swapped
}
