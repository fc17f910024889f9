# outline of the compact derivative, recorded
[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
