proc dbu_um { value } {
  expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }
}

proc box_um { box what } {
  switch $what {
    x_min { dbu_um [$box xMin] }
    x_max { dbu_um [$box xMax] }
    y_min { dbu_um [$box yMin] }
    y_max { dbu_um [$box yMax] }
    x_centre { dbu_um [expr { ([$box xMin] + [$box xMax]) / 2.0 }] }
    y_centre { dbu_um [expr { ([$box yMin] + [$box yMax]) / 2.0 }] }
  }
}

proc inst_um { inst axis } {
  box_um [$inst getBBox] ${axis}_centre
}

proc iterm_um { iterm axis } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [inst_um [$iterm getInst] $axis]
  }
  dbu_um [expr { $axis eq "x" ? $x : $y }]
}

proc west_first_inst { a b } {
  expr { [inst_um $a x] < [inst_um $b x] ? -1 : 1 }
}

proc nearer_to { target a b } {
  expr { abs($a - $target) < abs($b - $target) ? -1 : 1 }
}

proc gap_nearer_to { target a b } {
  nearer_to $target [expr { ([lindex $a 0] + [lindex $a 1]) / 2.0 }] [expr { ([lindex $b 0] + [lindex $b 1]) / 2.0 }]
}

# x spans {left right} of the vertical straps on TRUNK_STRAP_LAYER
proc strap_spans { block } {
  set straps {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq $::env(TRUNK_STRAP_LAYER) && [$box getDY] > [$box getDX] } {
          lappend straps [list [dbu_um [$box xMin]] [dbu_um [$box xMax]]]
        }
      }
    }
  }
  return $straps
}

# x moved the clearance beyond the edge of any strap it stands under, on the
# side that direction gives (-1 west, 1 east, 0 the nearer edge)
proc beside_straps { x straps clearance direction } {
  foreach strap $straps {
    lassign $strap left right
    if { $x > $left - $clearance && $x < $right + $clearance } {
      if { $direction < 0 || ($direction == 0 && $x - $left < $right - $x) } {
        set x [expr { $left - $clearance }]
      } else {
        set x [expr { $right + $clearance }]
      }
    }
  }
  return $x
}

# The x in a gap {left right} farthest from every strap {left right}, on a
# 0.48 um step and 2 um inside the gap's edges.
proc clear_of { gap straps } {
  lassign $gap left right
  set best [expr { ($left + $right) / 2.0 }]
  set best_clearance -1.0
  for { set x [expr { $left + 2.0 }] } { $x <= $right - 2.0 } { set x [expr { $x + 0.48 }] } {
    set clearance 1e9
    foreach strap $straps {
      lassign $strap strap_left strap_right
      set clearance [expr { min($clearance, max($strap_left - $x, $x - $strap_right)) }]
    }
    if { $clearance > $best_clearance } {
      set best $x
      set best_clearance $clearance
    }
  }
  return $best
}

proc quad_index { inst } {
  regexp {(\d+)$} [$inst getName] -> index
  return $index
}

proc bank_index { inst } {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

proc bank_clock_pins { bank } {
  lmap name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} { $bank findITerm $name }
}

# Put a cell of the trunk centred on (x, y) in microns, on the nearest row
# that holds it, snapped to the sites, and fix it there.
# A trunk buffer is named after its net with a _buf suffix: an instance that
# shares its name with a net makes the parasitics reader take that net's nodes
# for pins of the instance, and the net is left unannotated.
proc trunk_cell { block master name x y } {
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set x [expr { round($x * $dbu) - $width / 2 }]
  set y [expr { round($y * $dbu) }]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < $width } {
      continue
    }
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set cost [expr { abs($row_x - $x) + abs([$box yMin] - $y) }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $row $row_x]
    }
  }
  lassign $best cost row row_x
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set row_x [expr { $origin + (($row_x - $origin) / $site) * $site }]
  set inst [odb::dbInst_create $block $master ${name}_buf]
  $inst setOrient [$row getOrient]
  $inst setLocation $row_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc trunk_net { block name driver loads } {
  set net [odb::dbNet_create $block $name]
  [$driver findITerm X] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

# Early and late arrival of the rising clock at a pin in one scene, in ns.
# A pin of exactly one clock is asked for.
proc clock_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "clock: no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  list $early $late
}

proc mid { pair } {
  expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }
}

proc average { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

# Insertion delay to the partition's registers, from its timing view: the
# max_clock_tree_path of its clk pin at the given input slew. The min path is
# not used, because it is the partition's own SRAM, which is clocked early. A
# view written before the partition's own tree gives zero.
proc view_insertion { lib_file slew } {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  if { $start < 0 || $at < 0 } {
    error "balance: no max_clock_tree_path on clk in $lib_file"
  }
  if { ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([-0-9.,\s]+)"\)} $text -> template values] } {
    error "balance: no cell_rise table for the clk insertion in $lib_file"
  }
  set values [split [string map {" " ""} $values] ,]
  if { [llength $values] == 1 } {
    return [lindex $values 0]
  }
  set pattern [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\("([-0-9.,\s]+)"\)}]
  if { ![regexp $pattern $text -> index] } {
    error "balance: no index for $template in $lib_file"
  }
  set index [split [string map {" " ""} $index] ,]
  for { set i 1 } { $i < [llength $index] } { incr i } {
    if { $slew <= [lindex $index $i] || $i == [llength $index] - 1 } {
      set x0 [lindex $index [expr { $i - 1 }]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr { $i - 1 }]]
      set y1 [lindex $values $i]
      return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
    }
  }
}

# The net of the trunk that a register hangs under (clk_tap<g>, its _free
# twin, ro_clk or ro_clk_free), found by walking its clock upwards.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 24 && $net ne "NULL" } { incr depth } {
    if { [regexp {^(clk_tap\d+|ro_clk)(_free)?$} [$net getName]] } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set input "NULL"
    foreach name {A CLK} {
      set input [[$driver getInst] findITerm $name]
      if { $input ne "NULL" } {
        break
      }
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mid arrivals of the top's registers in one scene: a list for each root net
# and one for every clk register (key clk), with their early and late ends.
proc register_arrivals { scene } {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set arrival [clock_arrival $pin $scene]
    set root [clock_root $inst]
    dict lappend found $root [mid $arrival]
    if { [string match clk_tap* $root] } {
      dict lappend found clk [mid $arrival]
      dict lappend found clk_early [lindex $arrival 0]
      dict lappend found clk_late [lindex $arrival 1]
      regexp {clk_tap(\d+)} $root -> group
      dict lappend found group$group [mid $arrival]
    }
  }
  return $found
}

# Register clock pins under each root net, found once: the buffers that
# balancing puts in above a root leave the tree below it as it is.
proc registers_under { root } {
  global root_registers
  if { ![info exists root_registers] } {
    set root_registers {}
    foreach pin [all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { ![[$inst getMaster] isBlock] } {
        dict lappend root_registers [clock_root $inst] $pin
      }
    }
  }
  dict get $root_registers $root
}

proc free_mean { root scene } {
  average [lmap pin [registers_under ${root}_free] { mid [clock_arrival $pin $scene] }]
}

proc tap_mean { root scene } {
  set pins [registers_under $root]
  if { [dict exists $::root_registers ${root}_free] } {
    set pins [concat $pins [dict get $::root_registers ${root}_free]]
  }
  average [lmap pin $pins { mid [clock_arrival $pin $scene] }]
}

proc pin_mid { pin scene } {
  mid [clock_arrival [get_pins $pin] $scene]
}

# The group tap nearest to an instance, or for a bank to its SRAM clock
# buffer, which stands in front of the bank's pin edge. In the base outline
# every tap stands at one height and within half a column of its banks'
# buffers, so this is the nearest by x.
proc nearest_tap { inst } {
  if { [[$inst getMaster] isBlock] && [regexp {g_bank} [$inst getName]] } {
    set buffer [[ord::get_db_block] findInst clk_trunk_sram[bank_index $inst]_buf]
    if { $buffer ne "NULL" } {
      set inst $buffer
    }
  }
  set best ""
  for { set g 0 } { $g < 4 } { incr g } {
    set tap [[ord::get_db_block] findInst clk_trunk_tap${g}_buf]
    set distance [expr { hypot([inst_um $inst x] - [inst_um $tap x], [inst_um $inst y] - [inst_um $tap y]) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $g $distance]
    }
  }
  lindex $best 0
}

proc masters_of { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $name } {
      lappend found $inst
    }
  }
  return $found
}
