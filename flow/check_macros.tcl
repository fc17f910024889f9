# Stop on a macro that is unplaced, off the manufacturing grid, outside the
# core, turned other than MACRO_ORIENTATION, or overlapping another one.

set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name is outside the core"
  }
  set allowed [dict get $::env(MACRO_ORIENTATION) [[$inst getMaster] getName]]
  if { [$inst getOrient] ni $allowed } {
    lappend faults "$name is [$inst getOrient], not $allowed"
  }
  foreach {other other_box} $boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
      && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $faults] } {
  error "macros: [join $faults {; }]"
}
puts "macros: [expr { [llength $boxes] / 2 }] placed and legal"
