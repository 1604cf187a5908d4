# eaves_dhr after the kernel SRAM read ECO (eco/kernel_read.tcl) on the
# routed top of release 1.1
include = ["signoff/eaves_dhr.limits.toml", "signoff/eaves_dhr.common.toml"]
name = "eaves_dhr-eco"

[files]
synth = "build/eaves_dhr/synth.v"
odb = "build/eaves_dhr_eco/final.odb"
def = "build/eaves_dhr_eco/final.def"
gds = "build/eaves_dhr_eco/final.gds"

# Release 1.1's routed top is the start. Logic, pins, outline and placement
# are kept. The ECO adds twelve sg13g2_buf_8 (kernel_read_driver*) and three
# diodes (kernel_read_diode*), which are new cells and no change to the
# start's placement, and it takes out fill around them. The cells below are
# the start's buffers beside the upper SRAM's read pins that drove a read bit
# across both SRAMs. Each is sized up to sg13g2_buf_8 and moved by
# legalization to make room for its wider cell (wire5994 to wire6000 are sized
# in place). bank_clock_buffer1, the upper SRAM's clock leaf, is fed from
# higher up the tree and moved beside its new driver,
# clkbuf_5_30_1_clk_core_regs, which is sized up to sg13g2_buf_16 for the
# added load and moved by legalization to fit.
[frozen]
start = "build/eaves_dhr/final.odb"
keep = ["logic", "pins", "outline", "placement"]
except = ["bank_clock_buffer1", "clkbuf_5_30_1_clk_core_regs", "place5193", "place5196", "place5200", "place5202", "place5203", "place5204",
  "place5205", "place5206", "place5207", "place5208", "place5209", "place5210", "place5211",
  "place5212", "wire6002", "wire6004"]
reason = "the kernel read ECO sizes up the upper SRAM's read drivers, which legalization moves to fit, and moves that SRAM's clock leaf to its new driver, sized up with it"

# The ECO's own targets. Setup at least 0.150 ns in every mode and corner,
# hold at least 0.050 ns.
[[goal]]
figure = "setup_slack_ns"
min = 0.150

[[goal]]
figure = "hold_slack_ns"
min = 0.050

# Every other figure no worse than release 1.1 (run release-6) by more than
# the 2% that the record allows
[[goal]]
figure = "cell_area_um2"
max = 284839

[[goal]]
figure = "power_mw"
max = 80.17

[[goal]]
figure = "wire_length_um"
max = 1526406

[[goal]]
figure = "clock_skew_ns"
max = 0.2960

[[goal]]
figure = "port_skew_ns"
max = 0.2733

[[goal]]
figure = "clock_latency_ns"
max = 2.798

[[goal]]
figure = "clock_slew_ps"
max = 82.64

[[goal]]
figure = "ir_drop_pct"
max = 0.1652

[[goal]]
figure = "drc_violations"
max = 0

[[goal]]
figure = "router_violations"
max = 0
