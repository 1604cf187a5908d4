# eaves_recon, one reconstruction partition of eaves-dhr: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[goal]]
figure = "bench_tile_cycles"
max = 34000

# Outline at RTL freeze: 52% utilization of the logic band by the frozen
# standard-cell area (400,623 um2) gives 117 rows under the banks' row,
# 1,748.16 x 793.80 um
[[goal]]
figure = "die_area_um2"
max = 1387700
