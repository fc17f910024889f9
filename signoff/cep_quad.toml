include = ["signoff/cep_quad.limits.toml", "signoff/variant/cep_quad.$variant.toml"]
name = "cep_quad-$variant"
design = "designs/cep_quad.json"

[vars]
# outline: compact or base (-D variant=base)
variant = "compact"

[files]
synth = "build/synth/cep_quad/cep_quad.v"
def = "build/cep_quad/results/ihp-sg13g2/cep_quad/$variant/6_final.def"
gds = "build/cep_quad/results/ihp-sg13g2/cep_quad/$variant/6_final.gds"

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/cep_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cep_quad.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cep_quad.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cep_quad.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the bank SRAM is simulated in the top's bench, where the partition is tested
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# patch stream: 3.9 ns outside the top and 0.8 ns for the top's port buffer and wire
[[timing.port]]
name = ["ev_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# scan chains on the south edge: the top's half period and 0.8 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 5.15]
output_ns = [0.0, 5.15]

# test controls from the north edge: the top's half period and 2.0 ns
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 6.35]

# links to the top, registered on both sides: half the period each
[[timing.port]]
name = ["cfg_mode3x3", "map_*", "pos_*", "mbist_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# shift: the top's quarter of 40 ns and the same wire allowances
[[timing.port]]
name = ["ev_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

[[timing.port]]
name = ["test_mode"]
modes = ["shift"]
input_ns = [0.0, 12.0]

# scan_en in shift: the top's 10 ns and 10.0 ns for the top's scan enable tree
# from its port to this pin
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15.0

[power]
workload = "test=peak_workload"
# the busy stretch of the peak workload, between the figures that the run prints
from_ns = "peak_busy_from_ns"
to_ns = "peak_busy_to_ns"

# the reset synchronizer is the only crossing in the partition
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives every clear from rst_n while the clock is stopped"

# scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL declares the scan ports and ties scan_out low"

# the memory test against stuck read bits, forced into the SRAM models by a
# bound module, since the main testbench may not reach inside the design
[[extra_bench]]
top = "cep_tb"
files = [
  "rtl/cep_bank_map.sv",
  "rtl/cep_bank_sram.sv",
  "rtl/cep_queue.sv",
  "rtl/cep_bank.sv",
  "rtl/cep_source.sv",
  "rtl/cep_accum.sv",
  "rtl/cep_reset_ctrl.sv",
  "rtl/cep_host.sv",
  "rtl/cep_counters.sv",
  "rtl/cep_readout.sv",
  "rtl/cep_async_fifo.sv",
  "rtl/cep_ro_port.sv",
  "rtl/cep_mbist_ctrl.sv",
  "rtl/cep_top.sv",
  "build/eco/source/tb/cep_tb.sv",
  "tb/sram_fault.sv"
]
plusargs = [
  "+test=mbist_fault +fault_value=0",
  "+test=mbist_fault +fault_value=1",
  "+test=mbist_fault +fault_sram=0 +fault_value=1",
  "+test=mbist_fault +fault_sram=10 +fault_value=0"
]
