# rows only where cells stand
# Most of the top's rows cross the north band and the ends of the bank band,
# where no cell is placed. Filler there holds Activ ties and contacts that
# the kit's latch-up and front-end rules sweep in flat mode, for hours. Before
# fill, each row keeps only its stretches of cells; gaps of up to
# FILL_GAP_MAX um stay in the row and are filled, wider ones lose their sites.
set block [ord::get_db_block]
set gap_max [ord::microns_to_dbu $::env(FILL_GAP_MAX)]

# cells by row
set rows [$block getRows]
foreach row $rows {
  set row_y([[$row getBBox] yMin]) $row
  set spans([[$row getBBox] yMin]) {}
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" && ![string match "CORE_*" [[$inst getMaster] getType]] } {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if { ![info exists row_y($y)] } {
    error "fill rows: [$inst getName] stands on no row at y [ord::dbu_to_microns $y]"
  }
  lappend spans($y) [list [$box xMin] [$box xMax]]
}

# one row for each stretch
set kept 0
set removed 0
foreach y [array names row_y] {
  set row $row_y($y)
  set site [$row getSite]
  set step [$site getWidth]
  set x0 [[$row getBBox] xMin]
  set orient [$row getOrient]
  set name [$row getName]
  set stretches {}
  foreach span [lsort -integer -index 0 $spans($y)] {
    lassign $span left right
    if { [llength $stretches] > 0 && $left - [lindex $stretches end 1] <= $gap_max } {
      lset stretches end 1 [expr { max([lindex $stretches end 1], $right) }]
    } else {
      lappend stretches [list $left $right]
    }
  }
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set index 0
  foreach stretch $stretches {
    lassign $stretch left right
    set first [expr { ($left - $x0) / $step }]
    set last [expr { ($right - $x0 + $step - 1) / $step }]
    odb::dbRow_create $block ${name}_$index $site [expr { $x0 + $first * $step }] $y $orient HORIZONTAL \
      [expr { $last - $first }] $step
    incr index
    incr kept [expr { $last - $first }]
  }
  incr removed $sites
}
set removed [expr { $removed - $kept }]
puts "fill rows: [llength [$block getRows]] rows keep $kept sites, $removed sites without cells removed"
