# die of the compact derivative (specification, section Compact outline)
[[goal]]
figure = "die_area_um2"
max = 4900000

[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
