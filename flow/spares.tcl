# Spare cells for a later metal-only change, one module in every tile of
# SPARE_PITCH um whose standard-cell area is at least SPARE_MIN_SHARE of a
# whole tile. The script is sourced twice: before the scan chains are stitched
# it inserts the spares, and after the clock tree it fixes them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix spare_$::env(SPARE_LEVEL)

proc spare_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set spares {}
foreach inst [$block getInsts] {
  if { [string match ${prefix}_* [$inst getName]] } {
    lappend spares $inst
  }
}

# after the clock tree
# The flops join the dont_touch cells only now, because the tree builder
# refuses a dont_touch sink.
if { [llength $spares] } {
  foreach inst $spares {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  puts "spares: [llength $spares] cells fixed"
  return
}

# standard-cell area
set pitch $::env(SPARE_PITCH)
set halo $::env(MACRO_HALO)
set band_masters [spare_setting SPARE_PIN_EDGE_MACROS ""]
set band [spare_setting SPARE_PIN_EDGE_BAND 0]
set min_stretch [spare_setting SPARE_MIN_STRETCH 0]
set min_share [spare_setting SPARE_MIN_SHARE 0.5]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] $row]
}
set rows [lsort -real -index 1 $rows]
set core_west [tcl::mathfunc::min {*}[lmap r $rows { lindex $r 0 }]]
set core_south [tcl::mathfunc::min {*}[lmap r $rows { lindex $r 1 }]]
set core_east [tcl::mathfunc::max {*}[lmap r $rows { lindex $r 2 }]]
set core_north [tcl::mathfunc::max {*}[lmap r $rows { lindex $r 3 }]]

# keep-outs: macros with their halos, the band of delay-cell rows along the
# pin edge of each macro of SPARE_PIN_EDGE_MACROS, and the port strips
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set west [expr { [$box xMin] / double($dbu) - $halo }]
  set south [expr { [$box yMin] / double($dbu) - $halo }]
  set east [expr { [$box xMax] / double($dbu) + $halo }]
  set north [expr { [$box yMax] / double($dbu) + $halo }]
  lappend blocked [list $west $south $east $north]
  if { $band == 0 || ![string match $band_masters [$master getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      set sum_x [expr { $sum_x + $x / double($dbu) }]
      set sum_y [expr { $sum_y + $y / double($dbu) }]
      incr count
    }
  }
  set mean_x [expr { $sum_x / $count }]
  set mean_y [expr { $sum_y / $count }]
  set gaps [dict create \
    south [expr { $mean_y - $south }] north [expr { $north - $mean_y }] \
    west [expr { $mean_x - $west }] east [expr { $east - $mean_x }]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $edge {
    south { lappend blocked [list $west [expr { $south - $band }] $east $south] }
    north { lappend blocked [list $west $north $east [expr { $north + $band }]] }
    west { lappend blocked [list [expr { $west - $band }] $south $west $north] }
    east { lappend blocked [list $east $south [expr { $east + $band }] $north] }
  }
}
foreach { edge width } [spare_setting SPARE_EDGE_STRIPS ""] {
  switch $edge {
    south { lappend blocked [list $core_west $core_south $core_east [expr { $core_south + $width }]] }
    north { lappend blocked [list $core_west [expr { $core_north - $width }] $core_east $core_north] }
    west { lappend blocked [list $core_west $core_south [expr { $core_west + $width }] $core_north] }
    east { lappend blocked [list [expr { $core_east - $width }] $core_south $core_east $core_north] }
    default { error "spares: no core edge $edge in SPARE_EDGE_STRIPS" }
  }
}

# free stretches of each row, those narrower than SPARE_MIN_STRETCH (the
# channels between partitions) left out
set stretches {}
foreach entry $rows {
  lassign $entry west south east north row
  set pieces [list [list $west $east]]
  foreach box $blocked {
    lassign $box block_west block_south block_east block_north
    if { $block_south >= $north || $block_north <= $south } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if { $block_east <= $a || $block_west >= $b } {
        lappend cut $piece
        continue
      }
      if { $block_west > $a } {
        lappend cut [list $a $block_west]
      }
      if { $block_east < $b } {
        lappend cut [list $block_east $b]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece a b
    if { $b > $a && $b - $a >= $min_stretch } {
      lappend stretches [list $a $b $south $north $row]
    }
  }
}

# module
# SPARE_MODULE: kind, master and count of each cell; ties are added by need.
set module {}
foreach { kind master_name count } $::env(SPARE_MODULE) {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "spares: no master $master_name"
  }
  for { set i 1 } { $i <= $count } { incr i } {
    lappend module [list $kind $i $master]
  }
}
lassign $::env(SPARE_TIE) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set tie_max_cap $::env(SPARE_TIE_MAX_CAP)

# the module's inputs and the tie cells they need
set loads {}
foreach cell $module {
  set master [lindex $cell 2]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" } {
      continue
    }
    if { [$mterm getName] in {CLK RESET_B SCE SCD} } {
      continue
    }
    set lib_pin [lindex [get_lib_pins */[$master getName]/[$mterm getName]] 0]
    set cap [get_property $lib_pin capacitance]
    lappend loads [list [lindex $cell 0] [lindex $cell 1] [$mterm getName] $cap]
  }
}
set groups {}
set group {}
set group_cap 0.0
foreach load $loads {
  set cap [lindex $load 3]
  if { [llength $group] == $tie_fanout || $group_cap + $cap > $tie_max_cap } {
    lappend groups $group
    set group {}
    set group_cap 0.0
  }
  lappend group $load
  set group_cap [expr { $group_cap + $cap }]
}
lappend groups $group

# cells in a row: each tie ahead of its loads
set order {}
set tie_index 0
set placed_loads {}
foreach group $groups {
  lappend order [list tielo [incr tie_index] $tie_master]
  foreach load $group {
    set key [lrange $load 0 1]
    if { $key ni $placed_loads } {
      lappend placed_loads $key
      foreach cell $module {
        if { [lrange $cell 0 1] eq $key } {
          lappend order $cell
        }
      }
    }
  }
}
foreach cell $module {
  if { [lrange $cell 0 1] ni $placed_loads } {
    lappend order $cell
  }
}
set module_width 0.0
foreach cell $order {
  set module_width [expr { $module_width + [[lindex $cell 2] getWidth] / double($dbu) }]
}

# clock, reset and scan enable of the spare flops
# A spare flop takes the reset net of its nearest flop on the same clock whose
# reset comes, through buffers only, from the level's main reset (the root
# that most of the level's flops share, behind clock gates too). The
# synchronizer's own stages, on the reset port, are left out.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if { $clock_net eq "NULL" || $enable_net eq "NULL" } {
  error "spares: no clock or scan enable net"
}

proc reset_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set neighbours {}
set roots [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  set reset [$inst findITerm RESET_B]
  if { $clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL" } {
    continue
  }
  set reset_net [$reset getNet]
  if { $reset_net eq "NULL" || [llength [$reset_net getBTerms]] } {
    continue
  }
  set root [reset_root $reset_net]
  dict incr roots $root
  if { [$inst findITerm SCD] ne "NULL" && [$clock getNet] eq $clock_net } {
    lappend neighbours [list $inst $reset_net $root]
  }
}
if { [dict size $roots] == 0 } {
  error "spares: no flop on [$clock_net getName] with a synchronized reset"
}
set main_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $roots] 0]

proc nearest_reset { neighbours main_root x y } {
  set best ""
  set best_distance Inf
  foreach entry $neighbours {
    lassign $entry inst reset_net root
    if { $root ne $main_root } {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $reset_net
    }
  }
  return $best
}

# tiles
set columns [expr { int(ceil(($core_east - $core_west) / $pitch)) }]
set tile_rows [expr { int(ceil(($core_north - $core_south) / $pitch)) }]
set site_width [expr { [[[lindex $rows 0 4] getSite] getWidth] / double($dbu) }]
set modules 0
set cells 0
for { set r 0 } { $r < $tile_rows } { incr r } {
  for { set c 0 } { $c < $columns } { incr c } {
    set west [expr { $core_west + $c * $pitch }]
    set south [expr { $core_south + $r * $pitch }]
    set east [expr { min($west + $pitch, $core_east) }]
    set north [expr { min($south + $pitch, $core_north) }]

    # free area of the tile, counting each row in the tile of its south edge
    set area 0.0
    set candidates {}
    foreach stretch $stretches {
      lassign $stretch a b row_south row_north row
      if { $row_south < $south || $row_south >= $north } {
        continue
      }
      set a [expr { max($a, $west) }]
      set b [expr { min($b, $east) }]
      if { $b <= $a } {
        continue
      }
      set area [expr { $area + ($b - $a) * ($row_north - $row_south) }]
      if { $b - $a >= $module_width } {
        lappend candidates [list $a $b $row_south $row]
      }
    }
    if { $area < $min_share * $pitch * $pitch } {
      continue
    }
    if { [llength $candidates] == 0 } {
      error "spares: tile c$c r$r has no stretch of $module_width um"
    }

    # the free stretch nearest the tile's middle
    set middle_x [expr { ($west + $east) / 2.0 }]
    set middle_y [expr { ($south + $north) / 2.0 }]
    set best ""
    set best_distance Inf
    foreach candidate $candidates {
      lassign $candidate a b row_south row
      set x [expr { min(max($middle_x - $module_width / 2.0, $a), $b - $module_width) }]
      set distance [expr { abs($x + $module_width / 2.0 - $middle_x) + abs($row_south - $middle_y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $x $a $b $row]
      }
    }

    # on the row's sites, inside the stretch
    lassign $best x a b row
    set origin [[$row getBBox] xMin]
    set site [expr { round($site_width * $dbu) }]
    set x [expr { $origin + int(ceil((round($x * $dbu) - $origin) / double($site))) * $site }]
    if { $x + round($module_width * $dbu) > round($b * $dbu) } {
      incr x -$site
    }
    set y [[$row getBBox] yMin]

    set tile [format "%s_c%02d_r%02d" $prefix $c $r]
    set insts [dict create]
    foreach cell $order {
      lassign $cell kind index master
      set inst [odb::dbInst_create $block $master ${tile}_${kind}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr { $x + [$master getWidth] }]
      dict set insts [list $kind $index] $inst
      incr cells
    }
    if { $x > [[$row getBBox] xMax] } {
      error "spares: $tile runs past its row"
    }

    # ties
    set tie_index 0
    foreach group $groups {
      set tie [dict get $insts [list tielo [incr tie_index]]]
      set net [odb::dbNet_create $block ${tile}_tie_$tie_index]
      [$tie findITerm $tie_pin] connect $net
      foreach load $group {
        lassign $load kind index pin
        [[dict get $insts [list $kind $index]] findITerm $pin] connect $net
      }
    }

    # flops; the stitch that follows gives them their scan input and output
    dict for { key inst } $insts {
      if { [$inst findITerm SCD] eq "NULL" } {
        $inst setDoNotTouch 1
        continue
      }
      lassign [$inst getLocation] flop_x flop_y
      set reset_net [nearest_reset $neighbours $main_root $flop_x $flop_y]
      if { $reset_net eq "" } {
        error "spares: no reset net near [$inst getName]"
      }
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm SCE] connect $enable_net
    }
    incr modules
  }
}
global_connect
puts "spares: $modules modules of $tile_rows x $columns tiles, $cells cells"
