include = ["signoff/cep_top.limits.toml", "signoff/variant/cep_top.$variant.toml"]
name = "cep_top-$variant"
design = "designs/cep_top.json"
# Every tool's time-out is multiplied by this. At 3, in run R10, the latch-up
# part of the kit's extra DRC rules had not ended after 180 minutes on one
# thread in flat mode on the 3 mm die.
patience = 6

# The partition is timed by its hand-off models, written on its own sign-off
# parasitics (make signoff builds them between the two levels).
[vars]
# outline: compact or base (-D variant=base)
variant = "compact"
quad_models = "build/handoff/lib"

# The kit's wide-line rule TM2.bR for TopMetal2. The kit's main deck, run in
# KLayout 0.30.8 with its TopMetal2 table on the test layout of make
# topmetal2-space-test, marked one of its five pairs that break the rule, a
# 10 um line beside a 2 um one, and none of those where both lines are wide,
# as the grid's straps are. This deck marks all five.
[decks]
own = ["scripts/topmetal2_wide_space.drc"]

[files]
synth = "build/synth/cep_top/cep_top.v"
def = "build/cep_top/results/ihp-sg13g2/cep_top/$variant/6_final.def"
gds = "build/cep_top/results/ihp-sg13g2/cep_top/$variant/6_final.gds"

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
lef = "build/cep_quad/results/ihp-sg13g2/cep_quad/$variant/cep_quad.lef"
gds = "build/cep_quad/results/ihp-sg13g2/cep_quad/$variant/6_final.gds"
lib = { slow = "$quad_models/cep_quad_slow.lib", typical = "$quad_models/cep_quad_typ.lib", fast = "$quad_models/cep_quad_fast.lib" }

[power]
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
