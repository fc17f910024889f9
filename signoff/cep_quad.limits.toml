# Glockner-CEP quadrant partition: one per quadrant, hardened and placed four times at the top
kind = "block"
kit = "ihp-sg13g2"

# twice the partition's planned 12,000 cells
cells = 24000

[limits]
# the partition's share of the 2% at 1.25 times peak power (the top holds 1.0%)
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# the asynchronous reset input is bounded below one core period
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline at the specification's 56% starting utilization: 699.84 x 517.86 um
[[goal]]
figure = "die_area_um2"
max = 362500
