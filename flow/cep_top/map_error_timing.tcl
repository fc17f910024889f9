# Timing of the map error flag's paths in one mode, on the database
# MAP_ERROR_DB of this variant's results, at the slow and fast corners. The
# paths into the flag register and the T2 bit, and out of the flag, are
# reported with the level's worst slacks and the flag register's clock
# arrival beside that of the host port registers.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MAP_ERROR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(MAP_ERROR_MODE)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/7_map_error_timing_$::env(MAP_ERROR_LABEL)_$mode.rpt w]

# parasitics, with the capacitance of each corner scaled as in the late repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_map_error_$::env(MAP_ERROR_LABEL)_$mode.spef
write_spef $spef
foreach {corner scale} $::env(ECO_CAP_SCALE) {
  set in [open $spef]
  set text [read $in]
  close $in
  if { [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1 } {
    error "map_error: no capacitance unit of 1 PF in $spef"
  }
  set out [open $spef.$corner w]
  puts -nonewline $out $text
  close $out
  read_spef -corner $corner $spef.$corner
}

# The port budgets count from the mean clock arrival of the routed tree, so
# the constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/7_$mode.sdc
set_propagated_clock [all_clocks]

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc register_pin { name pin } {
  set found {}
  foreach inst [$::block getInsts] {
    set plain_name [plain [$inst getName]]
    if { ($plain_name eq $name || [string first "$name\$" $plain_name] == 0) && [$inst findITerm CLK] ne "NULL" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "map_error: [llength $found] registers named $name"
  }
  return [get_pins "[string map {\[ \\\[ \] \\\]} [[lindex $found 0] getName]]/$pin"]
}

proc worst { args } {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if { $path eq "" } {
    return [list INF none]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# The clock arrival is the latest over the corners at the slow corner and the
# earliest at the fast one, which a spare flop without paths has too.
proc clock_arrival { pin corner } {
  return [get_property $pin [expr { $corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise" }]]
}

set flag_clock [register_pin "$::env(ECO_FLAG_MODULE)_flop_1" CLK]
set flag_next [register_pin "$::env(ECO_FLAG_MODULE)_flop_1" D]
set stage_bit30 [register_pin {u_readout.fifo_wr_data[30]} D]

# host port registers: every register whose input a host port reaches
set host_registers {}
foreach path [find_timing_paths -from [get_ports {host_valid host_data* host_last}] -path_delay max \
  -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  set clock_pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} [get_full_name [get_property $pin instance]]]/CLK"]
  if { $clock_pin ne "" && [lsearch -exact $host_registers $clock_pin] < 0 } {
    lappend host_registers $clock_pin
  }
}

foreach corner {slow fast} {
  set level_setup [lindex [worst -path_delay max -corner $corner] 0]
  set level_hold [lindex [worst -path_delay min -corner $corner] 0]
  set line [format "%s %s: level setup %.3f hold %.3f" $mode $corner $level_setup $level_hold]
  foreach {label pin} [list flag $flag_next stage_bit30 $stage_bit30] {
    lassign [worst -to $pin -path_delay max -corner $corner] setup from
    lassign [worst -to $pin -path_delay min -corner $corner] hold hold_from
    append line [format ", %s setup %.3f (from %s) hold %.3f (from %s)" $label $setup $from $hold $hold_from]
  }
  lassign [worst -from $flag_clock -path_delay max -corner $corner] setup
  lassign [worst -from $flag_clock -path_delay min -corner $corner] hold
  append line [format ", from flag setup %.3f hold %.3f" $setup $hold]

  set arrivals {}
  foreach pin $host_registers {
    lappend arrivals [clock_arrival $pin $corner]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  append line [format ", flag clock %.3f, %d host port registers %.3f to %.3f, mean %.3f" \
    [clock_arrival $flag_clock $corner] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $mean]
  puts "map_error: $line"
  puts $report $line
}
close $report
