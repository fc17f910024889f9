# Power estimate of a layout stage at the typical corner, for judging a trial
# of the power-recovered variant before sign-off (specification, section
# Power-recovered variant). It is no sign-off figure: the activity is that of a
# sign-off run of the level (POWER_ACTIVITY, the ::so::activity array of its
# workload), set on every pin of this layout that has the same name; pins that
# the layout added (clock tree, repair buffers) take the propagated activity,
# and the clocks their own. Wires are estimated on the placement
# (POWER_PARASITICS placement) or the global routes (global_routing), or read
# from the routed stage's extraction (extract).
#
# POWER_STAGE  the database, such as 4_1_cts
# POWER_REPORT the report file
# POWER_GROUPS instance name patterns of the project's groups, in order:
#              name pattern name pattern ...; the first that matches counts

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(POWER_STAGE).odb $::env(POWER_STAGE)_power.sdc
set_propagated_clock [all_clocks]

# one corner, the typical one (the run sets CORNERS=typ)
if { $::env(CORNERS) ne "typ" || [llength [sta::corners]] != 1 } {
  error "power estimate: run with CORNERS=typ alone, not $::env(CORNERS)"
}
set sta_corner [lindex [sta::corners] 0]
switch $::env(POWER_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  default { error "power estimate: POWER_PARASITICS is $::env(POWER_PARASITICS)" }
}

# activity of the sign-off workload: its lines of data alone, pins named
# with dots for the hierarchy and the pin, rates in transitions per second
set activity_file [open $::env(POWER_ACTIVITY)]
set entries 0
while { [gets $activity_file line] >= 0 } {
  if { [regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty] } {
    set activity([string map {\\ {}} $name]) [list $rate $duty]
    incr entries
  }
}
close $activity_file
if { $entries == 0 } {
  error "power estimate: no activity in $::env(POWER_ACTIVITY)"
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [info exists activity($name)] } {
    lassign $activity($name) rate duty
    set_power_activity -pins $pin -density [expr { $rate * 1e-9 }] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if { [info exists activity($name)] } {
    lassign $activity($name) rate duty
    set_power_activity -input_ports $port -density [expr { $rate * 1e-9 }] -duty $duty
    incr annotated
  }
}
puts "power estimate: $annotated of $entries names annotated"

# each instance's power, summed by the project's groups
set groups {}
set patterns {}
foreach {group pattern} $::env(POWER_GROUPS) {
  lappend patterns $group [string trim $pattern ']
  if { $group ni $groups } {
    lappend groups $group
    set total($group) 0.0
    set count($group) 0
  }
}
set total(other) 0.0
set count(other) 0
lappend groups other
set block [ord::get_db_block]
set insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  lappend insts [$inst getName]
}
foreach inst [get_cells $insts] {
  set power [sta::instance_power $inst $sta_corner]
  set name [get_full_name $inst]
  set cell [get_full_name [get_lib_cells -of_objects $inst]]
  set group other
  foreach {g pattern} $patterns {
    if { [string match $pattern $name] || [string match $pattern "cell:$cell"] } {
      set group $g
      break
    }
  }
  set total($group) [expr { $total($group) + [lindex $power 3] }]
  incr count($group)
}
set report [open $::env(POWER_REPORT) w]
set sum 0.0
foreach group $groups {
  set line [format "power estimate: %-14s %6d cells %9.3f mW" $group $count($group) [expr { $total($group) * 1e3 }]]
  puts $line
  puts $report $line
  set sum [expr { $sum + $total($group) }]
}
set line [format "power estimate: %-14s %6s       %9.3f mW" total "" [expr { $sum * 1e3 }]]
puts $line
puts $report $line
close $report
report_power
