# The model's delay arcs carry no derate and its checks carry the constraints'
# derates, so the constraints are read whole on both sides.
set side $::env(HANDOFF_SIDE)
set design $::env(HANDOFF_DESIGN)

if { $side eq "database" } {
  source [file join [file dirname [info script]] database.tcl]

  # wrapper of the model, one port for each of the level's signal pins
  set directions [dict create]
  set bits [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    if { [regexp {^(.+)\[(\d+)\]$} $name -> name bit] } {
      dict lappend bits $name $bit
    }
    dict set directions $name [string tolower [$bterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if { [dict exists $bits $name] } {
      set members [lsort -integer [dict get $bits $name]]
      set low [lindex $members 0]
      set high [lindex $members end]
      if { $high - $low + 1 != [llength $members] } {
        error "handoff: the bus $name of $design has gaps"
      }
      set range "\[$high:$low\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [open $::env(HANDOFF_WRAPPER) w]
  puts $wrapper "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  $design u_model (\n[join $connections ",\n"]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
} else {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${design}_wrapper
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
}

# port paths
# Each compared port is timed against the clock's ideal edge, so that only the
# path inside the level counts.
set clock [get_clocks $::env(HANDOFF_CLOCK)]
set out [open $::env(HANDOFF_OUT) w]
puts $out "side $side $design $::env(HANDOFF_CORNER)"
foreach name $::env(HANDOFF_PORTS) {
  set port [get_ports $name]
  if { [llength $port] != 1 } {
    error "handoff: $design has no single port $name"
  }
  set direction [get_property $port direction]
  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock $port
    set toward -from
  } elseif { $direction eq "output" } {
    set_output_delay 0 -clock $clock $port
    set toward -to
  } else {
    error "handoff: $name of $design is $direction"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $toward $port -path_delay $delay]
    if { [llength $paths] == 0 } {
      error "handoff: no $check path $toward $name in $design"
    }
    set path [lindex $paths 0]
    set far [get_full_name [get_property $path [expr { $direction eq "input" ? "endpoint" : "startpoint" }]]]
    puts $out [format "%s %s %.4f %s" $name $check [get_property $path slack] $far]
  }
}
puts $out "end"
close $out
