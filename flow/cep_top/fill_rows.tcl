# rows only where cells stand
# Most of the top's rows cross the north band and the ends of the bank band,
# where no cell is placed. Filler there holds Activ ties and contacts that
# the kit's latch-up and front-end rules sweep in flat mode, for hours. Before
# fill, each row keeps only its stretches of cells; gaps of up to
# FILL_GAP_MAX um stay in the stretch and are filled, wider ones lose their
# sites.
#
# Two rows that share a rail share its tie strip, so their stretches must end
# at the same x or well apart: a stretch that ends one site beside its
# neighbour's leaves a pSD notch (pSD.b). Every stretch therefore ends on the
# first of a few allowed points outside its cells: the ends of the rows as
# built, and a grid of FILL_ROW_GRID um from the core's edge that keeps half
# a pitch away from them.
set block [ord::get_db_block]
set gap_max [ord::microns_to_dbu $::env(FILL_GAP_MAX)]
set grid [ord::microns_to_dbu $::env(FILL_ROW_GRID)]
set core_x [[$block getCoreArea] xMin]
set core_right [[$block getCoreArea] xMax]

# allowed ends
set row_ends {}
foreach row [$block getRows] {
  lappend row_ends [[$row getBBox] xMin] [[$row getBBox] xMax]
}
set row_ends [lsort -integer -unique $row_ends]
set allowed $row_ends
for { set x $core_x } { $x <= $core_right } { incr x $grid } {
  set clear 1
  foreach end $row_ends {
    if { abs($x - $end) < $grid / 2 } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend allowed $x
  }
}
set allowed [lsort -integer -unique $allowed]

proc end_before { points x } {
  set found ""
  foreach point $points {
    if { $point > $x } {
      break
    }
    set found $point
  }
  return $found
}

proc end_after { points x } {
  foreach point $points {
    if { $point >= $x } {
      return $point
    }
  }
  return ""
}

# cells by row height
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type ne "CORE" && ![string match "CORE_*" $type] } {
    continue
  }
  set box [$inst getBBox]
  lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
}

# one row for each stretch
set kept 0
set removed 0
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set site [$row getSite]
  set step [$site getWidth]
  set orient [$row getOrient]
  set name [$row getName]
  set sites [$row getSiteCount]
  incr removed $sites

  set stretches {}
  if { [info exists spans($y)] } {
    foreach span [lsort -integer -index 0 $spans($y)] {
      lassign $span left right
      if { $right <= $row_left || $left >= $row_right } {
        continue
      }
      if { [llength $stretches] > 0 && $left - [lindex $stretches end 1] <= $gap_max } {
        lset stretches end 1 [expr { max([lindex $stretches end 1], $right) }]
      } else {
        lappend stretches [list $left $right]
      }
    }
  }

  set snapped {}
  foreach stretch $stretches {
    lassign $stretch left right
    set before [end_before $allowed $left]
    set after [end_after $allowed $right]
    set left [expr { $before eq "" ? $row_left : max($row_left, $before) }]
    set right [expr { $after eq "" ? $row_right : min($row_right, $after) }]
    if { [llength $snapped] > 0 && $left <= [lindex $snapped end 1] } {
      lset snapped end 1 [expr { max([lindex $snapped end 1], $right) }]
    } else {
      lappend snapped [list $left $right]
    }
  }

  odb::dbRow_destroy $row
  set index 0
  foreach stretch $snapped {
    lassign $stretch left right
    set first [expr { ($left - $row_left) / $step }]
    set last [expr { ($right - $row_left + $step - 1) / $step }]
    odb::dbRow_create $block ${name}_$index $site [expr { $row_left + $first * $step }] $y $orient \
      HORIZONTAL [expr { $last - $first }] $step
    incr index
    incr count
    incr kept [expr { $last - $first }]
  }
}
set removed [expr { $removed - $kept }]
puts "fill rows: $count rows keep $kept sites, $removed sites without cells removed"
