source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/7_eco.rpt w]

# parasitics of each corner
# One extraction, with its capacitance scaled for each corner as sign-off
# scales its own (ECO_CAP_SCALE: corner and factor pairs). A corner named in
# ECO_COUPLING (corner, late and early factor) takes the crosstalk bound's
# coupling, so that setup is repaired where the bound would miss it.
proc read_corner_parasitics { name } {
  set coupling [expr { [info exists ::env(ECO_COUPLING)] ? $::env(ECO_COUPLING) : "" }]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_eco_$name.spef
  write_spef $spef
  foreach {corner scale} $::env(ECO_CAP_SCALE) {
    set in [open $spef]
    set out [open $spef.$corner w]
    set scaled 0
    while { [gets $in line] >= 0 } {
      if { [regexp {^\*C_UNIT 1 PF$} $line] } {
        set line "*C_UNIT $scale PF"
        incr scaled
      }
      puts $out $line
    }
    close $in
    close $out
    if { $scaled != 1 } {
      error "eco: no capacitance unit of 1 PF in $spef"
    }
    set factors [lsearch -inline -index 0 -exact [lmap {c late early} $coupling { list $c $late $early }] $corner]
    if { $factors eq "" } {
      read_spef -corner $corner $spef.$corner
    } else {
      read_spef -corner $corner -max -coupling_reduction_factor [lindex $factors 1] $spef.$corner
      read_spef -corner $corner -min -coupling_reduction_factor [lindex $factors 2] $spef.$corner
      puts "eco: $corner coupling late [lindex $factors 1] early [lindex $factors 2]"
    }
  }
}

proc misses { label } {
  set hold [worst_slack -min]
  set setup [worst_slack -max]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set line [format "eco: %s hold %.3f setup %.3f slew %d capacitance %d fanout %d" \
    $label $hold $setup $slew $capacitance $fanout]
  puts $line
  puts $::report $line
  return [list $hold $setup [expr { $slew + $capacitance + $fanout }]]
}

read_corner_parasitics before
lassign [misses before] hold setup limits
report_checks -path_delay min -group_path_count 10 -format end
if { $hold >= $::env(ECO_HOLD_TARGET) && $setup >= 0 && $limits == 0 } {
  puts $report "eco: nothing to repair"
  close $report
  puts "eco: nothing to repair, the database is left as it is"
  exit
}

# pins and places before a repair
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc snapshot {} {
  global pins_before place_before
  array unset pins_before
  array unset place_before
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) [$inst getLocation]
  }
}

# nets whose pins changed or moved lose their wires, and the router wires
# them again with the incremental global route's guides
proc reroute_touched { label } {
  global pins_before place_before
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists place_before($name)] || $place_before($name) ne [$inst getLocation] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" } {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] } {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts $::report "eco: ${label}[dict size $touched] nets rerouted"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
  detailed_route {*}$route_args
  if { [repair_antennas] } {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log
  if { ![design_is_routed] } {
    error "eco: nets left unrouted"
  }

  # fill again
  source_env_var_if_exists PRE_FILLCELL_TCL
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# repair
# The layers and capacities of the routing stage; the top's clock nets keep
# to the trunk's layers.
snapshot
source $::env(FLOW_DIR)/global_route.tcl
if { [info exists ::env(TRUNK_LAYERS)] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRUNK_LAYERS)
}
remove_fillers
global_route -start_incremental
if { $limits > 0 } {
  repair_design
}
if { $setup < 0 } {
  repair_timing -setup -skip_pin_swap
}
if { $hold < $::env(ECO_HOLD_TARGET) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement
reroute_touched ""

read_corner_parasitics after
lassign [misses after] hold setup limits

# Further rounds for slew, capacitance and fanout alone, on the routed
# parasitics: the repair estimates its own new wires before they are routed,
# and where the router then takes a long way round an SRAM, a pin can end
# over its slew limit (ECO_LIMIT_ROUNDS rounds in all, 1 by default). Timing
# is not repaired again in them.
set rounds [expr { [info exists ::env(ECO_LIMIT_ROUNDS)] ? $::env(ECO_LIMIT_ROUNDS) : 1 }]
for { set round 2 } { $round <= $rounds && $limits > 0 } { incr round } {
  snapshot
  remove_fillers
  global_route -start_incremental
  repair_design
  detailed_placement
  check_placement
  reroute_touched "limits round $round: "
  read_corner_parasitics after
  lassign [misses "after limits round $round"] hold setup limits
}
close $report
# the worst setup paths of the repair's own view, for its log
report_checks -path_delay max -group_path_count 10 -format end

file rename -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
