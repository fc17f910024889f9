# Picture of a routed level: every layer, the supply nets and the signal wires,
# from the final DEF of the layout flow.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]

save_image -resolution [expr { $width / 1000.0 }] \
  -display_option {Blockages/* false} \
  $::env(PICTURE_PNG)
