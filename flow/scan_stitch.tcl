# Chain k runs from scan_in[SCAN_FIRST_PORT + k] to scan_out of the same
# index; the ports below SCAN_FIRST_PORT belong to the partitions. The flops
# of SCAN_OWN_CLOCK, if given, take the last port, so no chain changes clock.

# spare flops, where the level has them, are stitched with the rest
if { [info exists ::env(SPARE_PITCH)] } {
  source $::env(FLOW_DIR)/spares.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_port $::env(SCAN_FIRST_PORT)
set own_clock [expr { [info exists ::env(SCAN_OWN_CLOCK)] ? $::env(SCAN_OWN_CLOCK) : "" }]

# one chain for every scan port from the first port up
set chain_count 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= $first_port } {
    incr chain_count
  }
}
if { $own_clock ne "" } {
  incr chain_count -1
}

set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  lappend flops $inst
}

# The database escapes the brackets of a flop's name, the timer does not.
set own_flops {}
if { $own_clock ne "" } {
  set own_names {}
  foreach cell [all_registers -clock [get_clocks $own_clock] -cells] {
    dict set own_names [get_full_name $cell] 1
  }
  set others {}
  foreach inst $flops {
    if { [dict exists $own_names [string map {\\ ""} [$inst getName]]] } {
      lappend own_flops $inst
    } else {
      lappend others $inst
    }
  }
  set flops $others
}

proc west_first { a b } {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
}

proc south_first { a b } {
  expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }
}

# Order a group by serpentine strips, up and down, so that the chain starts
# and ends on the edge of its scan ports (SCAN_PORT_EDGE, south or north).
proc serpentine { insts strips } {
  set sorted [lsort -command west_first $insts]
  set size [expr { int(ceil([llength $sorted] / double($strips))) }]
  set order {}
  for { set s 0 } { $s < $strips } { incr s } {
    set strip [lrange $sorted [expr { $s * $size }] [expr { ($s + 1) * $size - 1 }]]
    set strip [lsort -command south_first $strip]
    if { ($s % 2) != ($::env(SCAN_PORT_EDGE) eq "north") } {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
  }
  return $order
}

proc stitch { block chain index } {
  set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
  # A chain must not end on a synchronizer's first stage: the nearest flop
  # before the end that is none moves to the end.
  if { [string match $sync_pattern [[lindex $chain end] getName]] } {
    set last [expr { [llength $chain] - 2 }]
    while { $last >= 0 && [string match $sync_pattern [[lindex $chain $last] getName]] } {
      incr last -1
    }
    if { $last >= 0 } {
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
  }
  if { [string match $sync_pattern [[lindex $chain end] getName]] } {
    error "scan: chain $index ends on a synchronizer's first stage"
  }

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    error "scan: no port pair for chain $index"
  }
  set net [$in_port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }

  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }

  # the RTL ties the scan output low until now
  set tie_net [$out_port getNet]
  $out_port disconnect
  if { $tie_net ne "NULL" } {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1 \
        && [[$driver getMaster] getType] eq "CORE" } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  $out_port connect $net
}

# equal groups west to east, each a serpentine
set width [expr { [[$block getCoreArea] dx] / double($dbu) }]
set strips [expr { max(2, 2 * int(round($width / $chain_count / $::env(SCAN_STRIP_WIDTH) / 2.0))) }]
set sorted [lsort -command west_first $flops]
set size [expr { int(ceil([llength $sorted] / double($chain_count))) }]
set lengths {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set group [lrange $sorted [expr { $k * $size }] [expr { ($k + 1) * $size - 1 }]]
  stitch $block [serpentine $group $strips] [expr { $first_port + $k }]
  lappend lengths [llength $group]
}
if { $own_clock ne "" } {
  stitch $block [serpentine $own_flops 2] [expr { $first_port + $chain_count }]
  lappend lengths [llength $own_flops]
}
puts "scan: chains of $lengths flops from port $first_port"
