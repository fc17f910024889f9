# Glockner-CEP top level: the event processor with its accumulator, four cep_quad partitions as hardened blocks
kind = "block"
kit = "ihp-sg13g2"

# twice the top's own planned 14,000 cells, partitions excluded
cells = 28000

[limits]
# 2% of the supply at 1.25 times peak power, shared with the partition (0.6%): 1.25 x (1.0 + 0.6) = 2.0
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# crossings between clk and ro_clk, and the asynchronous resets, are bounded below one core period
max_delay_ns = 8.0

# core clock in every mode but shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

# readout clock, readout stream only
[[timing.clock]]
name = ["ro_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.38]

# tester shift clock on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# patch streams, south edge
[[timing.port]]
name = ["ev*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# host stream, north edge
[[timing.port]]
name = ["host_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# readout stream, north edge, timed against ro_clk
[[timing.port]]
name = ["ro_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# tester pins outside shift
[[timing.port]]
name = ["scan_*", "mbist_*", "test_mode"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port while the tester shifts
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15.0

# sustained uniform illumination, four quadrants
[[goal]]
figure = "bench_sustained_events_per_cycle"
min = 3.5

# peak workload: one event per quadrant per cycle
[[goal]]
figure = "bench_peak_events_per_cycle"
min = 4.0

# outline: four partitions at 56% utilization with 40 um channels, two bank
# rows and the 1.6:1 aspect ratio, 2,978.40 x 1,863.54 um
[[goal]]
figure = "die_area_um2"
max = 5551000
