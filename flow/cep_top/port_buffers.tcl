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

# The buffer that drives an output on the north edge also stands in front of
# its pin, so that the port's own net stays short. A long net between the
# buffer and the pin (host_ready's buffer stood beside its register, 930 um
# south of the pin) is counted twice by the hand-off model, as the pin's
# capacitance and in its arc, which then read 0.44 ns slower than the routed
# top.
set north 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if { !$placed || $y < [$core yMax] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || ![string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { [$core yMax] - ($north % 2 + 1) * $row_height }]
  incr north
}
puts "port buffers: $north output buffers placed below their north pins"
