include = ["signoff/cep_top.limits.toml"]
design = "designs/cep_top_eco.json"
# Every tool's time-out is multiplied by this, as in the top's own
# configuration.
patience = 6

# The partition is release 1.2's and is timed by its hand-off models.
[vars]
quad_models = "build/handoff/lib"
results = "build/cep_top/results/ihp-sg13g2/cep_top"
quad_results = "build/cep_quad/results/ihp-sg13g2/cep_quad/compact"

[files]
synth = "build/synth/cep_top_eco/cep_top.v"
def = "$results/compact_eco/6_final.def"
gds = "$results/compact_eco/6_final.gds"

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/cep_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cep_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cep_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cep_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the hardened partition, placed four times
[[macro]]
name = "cep_quad"
lef = "$quad_results/cep_quad.lef"
gds = "$quad_results/6_final.gds"
lib = { slow = "$quad_models/cep_quad_slow.lib", typical = "$quad_models/cep_quad_typ.lib", fast = "$quad_models/cep_quad_fast.lib" }

[power]
# the ring's ten TopMetal2 taps, the only feed points: three VDD west and two
# east, two VSS west and three east (copied from the grid script's output,
# build/cep_top/power_sources.toml, which flow/cep_top/taps.tcl writes)
sources.VDD = [["TopMetal2", 1.000, 297.240], ["TopMetal2", 1.000, 897.240], ["TopMetal2", 1.000, 1497.240], ["TopMetal2", 2762.360, 537.240], ["TopMetal2", 2762.360, 1137.240]]
sources.VSS = [["TopMetal2", 1.000, 645.240], ["TopMetal2", 1.000, 1125.240], ["TopMetal2", 2762.360, 285.240], ["TopMetal2", 2762.360, 885.240], ["TopMetal2", 2762.360, 1485.240]]
workload = "test=peak_workload"
# the busy stretch of the peak workload, between the figures that the run prints
from_ns = "peak_busy_from_ns"
to_ns = "peak_busy_to_ns"

# resets
# Each partition releases its reset through a synchronizer of its own, which the
# partition's own sign-off checks (crossings, reset/rst_n), so at this level the
# raw reset may reach the partitions' rst_n pins.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_quad*.rst_n"]
reason = "the reset pin of a hardened partition, which synchronizes it inside, as its own sign-off shows"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ro_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through two-flop reset synchronizers, in its own domain and in the other"

[[crossing]]
scheme = "other"
from = ["rst_n", "ro_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every clear from the reset ports while the clocks are stopped"

# reset handshake between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_request", "u_reset_ctrl.core_acknowledge", "u_reset_ctrl.ro_request", "u_reset_ctrl.ro_acknowledge"]
reason = "request and acknowledge levels, each through a two-flop synchronizer"

# readout FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*"]
reason = "FIFO words are read only behind the synchronized write pointer"

# memory test flag into the readout side
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.memory_test"]
reason = "a level that holds ro_valid low in memory test mode, through a two-flop synchronizer"

# scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the scan ports and ties the scan outputs low"

# the memory test against stuck read bits, forced into the SRAM models by a
# bound module, since the main testbench may not reach inside the design
[[extra_bench]]
top = "cep_tb"
files = [
  "build/eco/source/tb/cep_tb.sv",
  "tb/sram_fault.sv"
]
plusargs = [
  "+test=mbist_fault +fault_value=0",
  "+test=mbist_fault +fault_value=1",
  "+test=mbist_fault +fault_sram=0 +fault_value=1",
  "+test=mbist_fault +fault_sram=10 +fault_value=0"
]

# die of the compact outline (specification, section Compact outline)
[[goal]]
figure = "die_area_um2"
max = 4900000

[[goal]]
figure = "aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# the change is metal-only on release 1.2's routed top
[frozen]
start = "$results/compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# Metal1 is not held: every pin that the change joins is reached by a Via1,
# whose landing is Metal1 (21 such vias in the trial on release 1.2's
# database). The changed nets are routed on Metal2 to Metal5 and never reach
# TopMetal1, so it is held with the supply straps above it.
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.3 changes the top's wiring only, from the spare cells of release 1.2"

# the change's own goals: no cell added, removed, moved or resized, and no
# net rerouted beyond the stage's own list (map_error_nets.txt, 26 nets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26
