# release 1.1's outline: the locked goals alone, and its feed points

[power]
# the ring's ten TopMetal2 taps, the only feed points: three VDD west and two
# east, two VSS west and three east (copied from the grid script's output,
# build/cep_top/power_sources.toml, which flow/cep_top/taps.tcl writes)
sources.VDD = [["TopMetal2", 1.000, 370.240], ["TopMetal2", 1.000, 970.240], ["TopMetal2", 1.000, 1570.240], ["TopMetal2", 2977.400, 610.240], ["TopMetal2", 2977.400, 1210.240]]
sources.VSS = [["TopMetal2", 1.000, 670.240], ["TopMetal2", 1.000, 1270.240], ["TopMetal2", 2977.400, 310.240], ["TopMetal2", 2977.400, 910.240], ["TopMetal2", 2977.400, 1510.240]]
