# outline of the compact derivative: die goals (specification, section
# Compact outline) and the feed points of its grid

[[goal]]
figure = "die_area_um2"
max = 4900000

[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

[power]
# the ring's ten TopMetal2 taps, the only feed points: three VDD west and two
# east, two VSS west and three east (copied from the grid script's output,
# build/cep_top/power_sources.toml, which flow/cep_top/taps.tcl writes)
sources.VDD = [["TopMetal2", 1.000, 295.740], ["TopMetal2", 1.000, 895.740], ["TopMetal2", 1.000, 1495.740], ["TopMetal2", 2762.360, 535.740], ["TopMetal2", 2762.360, 1135.740]]
sources.VSS = [["TopMetal2", 1.000, 640.740], ["TopMetal2", 1.000, 1240.740], ["TopMetal2", 2762.360, 280.740], ["TopMetal2", 2762.360, 880.740], ["TopMetal2", 2762.360, 1480.740]]
