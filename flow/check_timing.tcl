# Stop on an endpoint that no constraint reaches or a constraint that matches
# nothing. The endpoints are judged first, under the flow's constraints. The
# SDC is then read again in each of its modes with lookups that record every
# pattern that finds nothing; this stage writes no SDC, so the readings go
# nowhere.

# Endpoints are the checked pins of flops and SRAMs, and the outputs. One
# timed for setup or hold is constrained, and one held by a tie cell is
# constant and needs no constraint.
set ties $::env(TIE_CELLS)
set endpoints [all_registers -data_pins]
set open {}
foreach port [all_outputs] {
  if { [get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF" } {
    lappend open [get_full_name $port]
  }
}
foreach pin $endpoints {
  if { [get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF" } {
    continue
  }
  set constant 0
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if { [get_property [get_cells -of_objects $driver] ref_name] in $ties } {
      set constant 1
    }
  }
  if { !$constant } {
    lappend open [get_full_name $pin]
  }
}
if { [llength $open] } {
  foreach name [lrange $open 0 19] {
    puts "constraints: $name is unconstrained"
  }
  error "constraints: [llength $open] unconstrained endpoints"
}

set ::unmatched {}
proc strict_lookup { command args } {
  set found [::loose_$command {*}$args]
  if { "-quiet" in $args } {
    return $found
  }
  set options {}
  set patterns {}
  for { set i 0 } { $i < [llength $args] } { incr i } {
    set word [lindex $args $i]
    if { $word in {-of_objects -filter} } {
      lappend options $word [lindex $args [incr i]]
    } elseif { [string match -* $word] } {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if { [llength $patterns] == 0 && [llength $found] == 0 } {
    lappend ::unmatched "$command $args ($::check_mode mode)"
  }
  foreach pattern $patterns {
    if { [llength [::loose_$command {*}$options $pattern]] == 0 } {
      lappend ::unmatched "$command $pattern ($::check_mode mode)"
    }
  }
  return $found
}

set lookups {get_ports get_pins get_cells get_nets get_clocks}
foreach command $lookups {
  rename ::$command ::loose_$command
  proc ::$command args "strict_lookup $command {*}\$args"
}
foreach mode $::env(CHECK_SDC_MODES) {
  if { $mode eq "layout" } {
    unset -nocomplain ::SIGNOFF_MODE
  } else {
    set ::SIGNOFF_MODE $mode
  }
  set ::check_mode $mode
  read_sdc $::env(CHECK_SDC_FILE)
}
unset -nocomplain ::SIGNOFF_MODE
foreach command $lookups {
  rename ::$command {}
  rename ::loose_$command ::$command
}

if { [llength $::unmatched] } {
  foreach lookup $::unmatched {
    puts "constraints: $lookup matches nothing"
  }
  error "constraints: lookups in $::env(CHECK_SDC_FILE) match nothing"
}
puts "constraints: every endpoint is constrained, every lookup matches"

