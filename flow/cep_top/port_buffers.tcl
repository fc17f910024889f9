# Each buffer of a south-edge port stands in the port strip straight in front
# of its pin, so the patch wiring runs north without a jog. The buffers take
# the strip's rows in turn and the legaliser settles the rest.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [expr { int($::env(SOUTH_STRIP) * [$block getDbUnitsPerMicron] / $row_height) }]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if { !$placed || $y > [$core yMin] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] } {
      continue
    }
    set row [expr { $moved % $rows }]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { [$core yMin] + $row * $row_height }]
    incr moved
  }
}
puts "port buffers: $moved placed in front of their pins"
