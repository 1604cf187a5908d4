# eaves_dhr, the top level of eaves-dhr: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10.0

# Clocks: scan shift runs every scanned clock at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "jtag_tck"
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets in the functional-speed modes
[[timing.port]]
name = ["pixel_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["height_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test port in every mode
[[timing.port]]
name = ["jtag_*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan pins while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port and mode, and the drive and load of all ports
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.48

[[goal]]
figure = "bench_mbist_cycles"
max = 11999

# Outline at RTL freeze: the L whose rows the top's cells fill to 54%,
# 4,020.08 x 1,765.26 um with the 470 x 820 um notch (bounding box)
[[goal]]
figure = "die_area_um2"
max = 7096500
