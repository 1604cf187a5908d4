# eaves_dhr: outline, partitions, macros, grid, pins and targets (sizes
# derived in the specification's floorplan section)

# Synthesis: each partition is a hardened block
set synth_blackboxes {eaves_recon}
set scan_exclude_modules {eaves_synchronizer eaves_reset_synchronizer eaves_tap}
set scan_exclude_cells {u_scan_comparator.scan_mismatch*}

# Outline: an L, with the northeast notch left to the DRAM controller.
# Corners run counter-clockwise from the origin. The core keeps 16 sites
# and 2 rows from the outline, and the notch by the same margins.
set die_area {0 0  4150.08 0  4150.08 967.68  3550.08 967.68  3550.08 1787.94  0 1787.94}
set core_area {7.68 7.56  4142.40 7.56  4142.40 960.12  3542.40 960.12  3542.40 1784.16  7.68 1784.16}
set notch {3550.08 967.68 4150.08 1787.94}

# Partitions: a 2 x 2 cluster in R0. Origins are multiples of 19.68 um in x
# (sites and TopMetal1 tracks alike) and of 3.78 um in y (rows), which makes
# the channels 23.04 um wide and 26.46 um high.
set partitions {
  u_recon0 {19.68 132.30}
  u_recon1 {1790.88 132.30}
  u_recon2 {19.68 971.46}
  u_recon3 {1790.88 971.46}
}
set partition_halo {3.84 3.78}

# Kernel SRAMs: a column at the arm's east edge, the lower one mirrored so
# that both face the logic band between them
set kernel_macros {
  u_kernel_store.u_kernel0.u_macro {3715.68 17.64 MX}
  u_kernel_store.u_kernel1.u_macro {3715.68 613.58 R0}
}
set kernel_halo 10.08

# Placement guides: each far copy's strip stage at mid-length between the
# arm and that copy's pins (the path to copy 2 turns north over copy 0, so
# its midpoint lies further west), and the height registers at the notch's
# corner
set guides {
  g_far[0].u_strip_stage {2000.64 7.56 2450.88 128.52}
  g_far[2].u_strip_stage {1550.40 7.56 2000.64 128.52}
  u_height_packer {3542.40 880.74 3700.32 960.12}
}

# Ports, each row along one straight edge: layer, edge, where the edge
# lies, and the span along it
set pin_rows {
  {pixel_*} {Metal3 west 0 10.00 120.00}
  {ahb_*} {Metal4 south 0 1400.00 2050.00}
  {clk_core rst_core_n} {Metal4 south 0 2070.00 2080.00}
  {jtag_* scan_*} {Metal4 south 0 2100.00 2300.00}
  {height_data*} {Metal4 north 967.68 3555.00 3705.00}
  {height_valid height_last height_ready} {Metal3 east 3550.08 975.00 995.00}
}

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5
set top_signal_layer TopMetal1

# Power grid: Metal1 rails and TopMetal1 straps (as in the partition) over
# the top's own rows, TopMetal2 pairs over the whole die
set rail_width 0.44
set strap_width 4.92
set strap_spacing 1.64
set strap_pitch 98.40
set kernel_strap_width 1.80
set kernel_strap_spacing 6.60
set kernel_strap_pitch 16.80
set kernel_strap_offset 4.00
set top_strap_width 8.00
set top_strap_spacing 5.00
set top_strap_pitch 100.00

# Supply taps on TopMetal2, six a rail: one over each partition and two
# over the top's own logic (the strip and the arm)
set taps {
  u_recon0 {893.76 538.65}
  u_recon1 {2664.96 538.65}
  u_recon2 {893.76 1377.81}
  u_recon3 {2664.96 1377.81}
  strip {1776.00 60.00}
  arm {3640.00 480.00}
}

# Placement
set place_density 0.50
set legal_reach {1000 1000}

# Targets held by scripts/check_floorplan
set target_utilization 54.0
set utilization_tolerance 3.0
set scan_chains 2
set scan_balance_pct 1.0
