# Power-recovered variant lp: the compact design with release 1.3's function,
# both levels laid out again at the specification's clocks with power recovery
# (specification, section Power-recovered variant), on the variant's own
# partition (judged by cep_quad-lp).
include = ["signoff/cep_top.limits.toml"]
name = "cep_top-lp"
design = "designs/cep_top_lp.json"
# Every tool's time-out is multiplied by this, as in the top's own
# configuration.
patience = 6

# The partition is timed by its hand-off models written on its own sign-off
# parasitics (make models-quad VARIANT=lp). top_variant names the top's layout.
[vars]
quad_models = "build/lp/handoff/lib"
results = "build/cep_top/results/ihp-sg13g2/cep_top"
quad_results = "build/cep_quad/results/ihp-sg13g2/cep_quad/lp"
top_variant = "lp"
synth = "build/synth/cep_top_lp/cep_top.v"

[files]
synth = "$synth"
def = "$results/$top_variant/6_final.def"
gds = "$results/$top_variant/6_final.gds"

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

# the hardened partition, placed four times; its levels check reads the
# variant's partition run
[[macro]]
name = "cep_quad"
lef = "$quad_results/cep_quad.lef"
gds = "$quad_results/6_final.gds"
lib = { slow = "$quad_models/cep_quad_slow.lib", typical = "$quad_models/cep_quad_typ.lib", fast = "$quad_models/cep_quad_fast.lib" }
report = "build/signoff/cep_quad_lp/report.json"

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

# power at the peak workload (sign-off's figure for the whole block, 25 C):
# at least 8% under release 1.3's 106.25 mW (run R19)
[[goal]]
figure = "power_mw"
max = 97.7

# setup floor: at least +0.50 ns at the slow corner in every mode
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.50

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.50

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 0.50

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.50

# hold at the fast corner on the top, at least +0.05 ns in every mode, as the
# requirements ask
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_mbist_fast_1p32V_m40C_ns"
min = 0.05
