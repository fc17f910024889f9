# Each bank's four queues, with the logic that only they read, are held in a
# box in the middle of the strip in front of the bank's pin edge. Left free,
# the placer gathers every queue beside the source stages that fill them, and
# a queue head then reaches its bank's pick and the registered compares across
# the die in one cycle. The placer keeps every other cell out of such a box,
# so the boxes are no larger than BANK_QUEUE_DENSITY needs: the bank
# pipelines stay free on the bank side of the box and the lanes and shared
# logic pass beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]

set banks {}
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(BANK_MACRO) } {
    lappend banks $inst
  }
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

# The macro placer leaves soft blockages over some open pockets beside the
# macros as well as over their keep-outs, among them strip S2 over bank row C
# and parts of the port strip and the pin channel. Those outside every
# keep-out are removed, so the strips are open to the placer.
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set inside 0
  foreach keepout $keepouts {
    lassign $keepout west south east north
    if { [$box xMin] >= $west && [$box yMin] >= $south && [$box xMax] <= $east && [$box yMax] <= $north } {
      set inside 1
    }
  }
  if { !$inside && [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "strips: $removed soft blockages outside the keep-outs removed"

# The gaps between the banks of a row, and between a row's last bank and the
# core's edge, carry the clock drops and the wires between the strips. Cells
# placed there take the vertical tracks of Metal2 for their pins, so the gaps
# are kept free of cells.
set gaps 0
foreach bank $banks {
  set box [$bank getBBox]
  set next [$core xMax]
  foreach other $banks {
    if { [[$other getBBox] yMin] == [$box yMin] && [[$other getBBox] xMin] > [$box xMin] } {
      set next [expr { min($next, [[$other getBBox] xMin]) }]
    }
  }
  if { $next - [$box xMax] < 2 * $halo || $next - [$box xMax] > round([tcl::mathfunc::max {*}$::env(BANK_COLUMN_GAPS)] * $dbu) } {
    continue
  }
  odb::dbBlockage_create $block [$box xMax] [$box yMin] $next [$box yMax]
  incr gaps
}
puts "strips: $gaps gaps between banks kept free of cells"

# A cell belongs to a bank's queues when every register, clock gate, macro
# or output port that it feeds, through other logic, is a register of those
# queues. Marks spread backwards from the inputs of those ends; a cell reached
# from two owners is shared and stays free. BANK_READ_STAGE, where it is set,
# names registers of the bank's read stage that the box holds as well, with the
# pick logic that only they and the queues read.
set ::own_registers {g_queue}
if { [info exists ::env(BANK_READ_STAGE)] && [string trim $::env(BANK_READ_STAGE)] ne "" } {
  lappend ::own_registers {*}$::env(BANK_READ_STAGE)
}
set ::own_regexp [format {^u_accum\.g_bank\\?\[(\d+)\\?\]\.u_bank\.(?:%s)} [join $::own_registers |]]
proc queue_owner { inst } {
  if { [regexp $::own_regexp [$inst getName] -> index] } {
    return $index
  }
  return shared
}

proc is_end { inst } {
  expr { [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL" }
}

proc mark { inst owner } {
  set name [$inst getName]
  if { ![dict exists $::queue_owners $name] } {
    dict set ::queue_owners $name $owner
    lappend ::queue_walk $inst
  } elseif { [dict get $::queue_owners $name] ni [list $owner shared] } {
    dict set ::queue_owners $name shared
    lappend ::queue_walk $inst
  }
}

proc mark_drivers { inst owner } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if { ![is_end $driver] } {
      mark $driver $owner
    }
  }
}

set ::queue_owners {}
set ::queue_walk {}
foreach inst [$block getInsts] {
  if { [is_end $inst] } {
    mark_drivers $inst [queue_owner $inst]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { ![is_end $driver] } {
      mark $driver shared
    }
  }
}
for { set next 0 } { $next < [llength $::queue_walk] } { incr next } {
  set inst [lindex $::queue_walk $next]
  mark_drivers $inst [dict get $::queue_owners [$inst getName]]
}

set members {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [is_end $inst] } {
    set index [queue_owner $inst]
  } elseif { [dict exists $::queue_owners [$inst getName]] } {
    set index [dict get $::queue_owners [$inst getName]]
  } else {
    continue
  }
  if { $index ne "shared" } {
    dict lappend members $index $inst
    dict incr areas $index [expr { [$master getWidth] * [$master getHeight] }]
  }
}

# The strip in front of a bank runs from the keep-out at its pin edge to the
# next bank row's keep-out, or to the core's edge.
proc strip_of { bank banks core halo } {
  set box [$bank getBBox]
  if { [$bank getOrient] eq "MX" } {
    set bottom [expr { [$box yMax] + $halo }]
    set top [$core yMax]
    foreach other $banks {
      if { [[$other getBBox] yMin] >= [$box yMax] } {
        set top [expr { min($top, [[$other getBBox] yMin] - $halo) }]
      }
    }
  } else {
    set top [expr { [$box yMin] - $halo }]
    set bottom [$core yMin]
    foreach other $banks {
      if { [[$other getBBox] yMax] <= [$box yMin] } {
        set bottom [expr { max($bottom, [[$other getBBox] yMax] + $halo) }]
      }
    }
  }
  list [$box xMin] $bottom [$box xMax] $top
}

# Banks that face one column of a strip share one box, centred in the strip.
set columns {}
foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> index
  dict lappend columns [strip_of $bank $banks $core $halo] $index
}
set held 0
set count 0
dict for {column indices} $columns {
  lassign $column west bottom east top
  set area 0.0
  foreach index $indices {
    set area [expr { $area + [dict get $areas $index] }]
  }
  set height [expr { $area / ($east - $west) / $::env(BANK_QUEUE_DENSITY) }]
  if { $height > $top - $bottom } {
    error [format "strips: the queues of banks %s need %.1f um of a %.1f um strip" [join $indices {, }] \
      [expr { $height / $dbu }] [expr { ($top - $bottom) / double($dbu) }]]
  }
  set middle [expr { ($bottom + $top) / 2.0 }]
  set box [list $west [expr { round($middle - $height / 2) }] $east [expr { round($middle + $height / 2) }]]
  set region [odb::dbRegion_create $block bank_queues_$count]
  odb::dbBox_create $region {*}$box
  foreach index $indices {
    foreach inst [dict get $members $index] {
      $region addInst $inst
      incr held
    }
  }
  puts [format "strips: queues of banks %s, %.0f um2 of cells, in %.2f %.2f %.2f %.2f um" [join $indices {, }] \
    [expr { $area / $dbu / $dbu }] {*}[lmap value $box { expr { $value / double($dbu) } }]]
  incr count
}
puts "strips: $held cells held in $count boxes"
