# Picture of a metal-only change: the changed nets and the used spare cells
# highlighted over the routed level, around the cells of the change.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names { path } {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# bounding box of the used spares and the changed nets' pins, with a margin
set west INF
set south INF
set east -INF
set north -INF
set modules {}
foreach name [read_names $::env(PICTURE_SPARES)] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "picture: no cell $name"
  }
  select -type Inst -name $name -highlight 0
  set box [$inst getBBox]
  dict lappend modules [join [lrange [split $name _] 0 3] _] $box
  set west [expr { min($west, [$box xMin]) }]
  set south [expr { min($south, [$box yMin]) }]
  set east [expr { max($east, [$box xMax]) }]
  set north [expr { max($north, [$box yMax]) }]
}
foreach name [read_names $::env(PICTURE_NETS)] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "picture: no net $name"
  }
  select -type Net -name [string map {\\ \\\\ \[ \\\[ \] \\\]} $name] -highlight 1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set west [expr { min($west, [$box xMin]) }]
    set south [expr { min($south, [$box yMin]) }]
    set east [expr { max($east, [$box xMax]) }]
    set north [expr { max($north, [$box yMax]) }]
  }
}
# a ruler named after each used module along its cells
dict for {module boxes} $modules {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr { $value / double($dbu) } }] x0 y0 x1 y1
  gui::add_ruler $x0 $y1 $x1 $y1 $module
}

set margin [expr { 40 * $dbu }]
set area [list [expr { ($west - $margin) / double($dbu) }] [expr { ($south - $margin) / double($dbu) }] \
  [expr { ($east + $margin) / double($dbu) }] [expr { ($north + $margin) / double($dbu) }]]
puts "picture: area $area"

save_image -area $area -resolution [expr { ([lindex $area 2] - [lindex $area 0]) / 700.0 }] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/* false} \
  $::env(PICTURE_PNG)
