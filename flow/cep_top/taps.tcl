# The core ring is fed through five TopMetal2 taps a rail on the east and west
# edges: VDD three west and two east, VSS two west and three east, spread
# over the height so the rails alternate along each edge. The taps are the
# ends of the TopMetal2 straps that run to the die edge, and their points are
# written for the IR analysis, which takes no other feed.

source $::env(FLOW_DIR)/check_supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr { [$die dy] / double($dbu) }]
set inset 1.0

proc edge_straps { block net_name } {
  set die [$block getDieArea]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" } {
        continue
      }
      if { [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax] } {
        lappend centres [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set taps {
  VDD {west {0.1667 0.5 0.8333} east {0.3333 0.6667}}
  VSS {west {0.3333 0.6667} east {0.1667 0.5 0.8333}}
}
set lines {}
dict for {net sides} $taps {
  set straps [edge_straps $block $net]
  if { [llength $straps] < 3 } {
    error "taps: only [llength $straps] $net straps reach the die edges"
  }
  set points {}
  dict for {side shares} $sides {
    set x [expr { $side eq "west" ? $inset : [$die dx] / double($dbu) - $inset }]
    foreach share $shares {
      set target [expr { $share * $height * $dbu }]
      set best [lindex $straps 0]
      foreach y $straps {
        if { abs($y - $target) < abs($best - $target) } {
          set best $y
        }
      }
      lappend points [format {["TopMetal2", %.3f, %.3f]} $x [expr { $best / double($dbu) }]]
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

set out [open $::env(TAPS_FILE) w]
puts $out "# written by flow/cep_top/taps.tcl from the top's power grid"
puts $out "\[power\]"
puts $out [join $lines \n]
close $out
puts "taps:\n[join $lines \n]"
