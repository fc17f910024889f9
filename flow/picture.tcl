foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]

# Density in bins of about a hundredth of the die width, so the picture stays small.
set bin [expr { max(20, round($width / 100.0)) }]
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin

# macros, the placement density and the top supply straps of the level
save_image -resolution [expr { $width / 520.0 }] \
  -display_option {Layers/* false} -display_option [list Layers/$::env(PICTURE_LAYER) true] \
  -display_option {Nets/* false} -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {Blockages/* false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PICTURE_PNG)
