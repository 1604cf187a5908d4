# eaves_dhr: outline, partitions, macros, grid, pins and targets (sizes
# derived in the specification's floorplan section)

# Synthesis: each partition is a hardened block
set synth_blackboxes {eaves_recon}
# The comparator samples the copies' chains and drives scan_out[1:0] in
# every shift cycle, so none of its flops may be on a chain itself
set scan_exclude_modules {eaves_synchronizer eaves_reset_synchronizer eaves_tap eaves_scan_comparator}
# TCK is never scanned
set scan_exclude_clocks {jtag_tck}
# The top's chains end at the chip's scan pins, which the tester samples,
# so they end in a flop. A lockup latch there launched on the falling edge
# and left nothing of the 50% output share at functional speed.
set scan_end_lockup 0

# Strip: the top's rows along the south edge, under the partitions and the
# kernel SRAMs. Its height is set by the east-west tracks that its buses
# need where they pass the AHB pins (see the routing settings), and every
# place north of it is given from its top edge.
set strip_rows 28
set strip_top [format %.2f [expr {7.56 + $strip_rows * 3.78}]]
proc north_of_strip {offset} {
  return [format %.2f [expr {$::strip_top + $offset}]]
}

# Outline: an L, with the northeast notch left to the DRAM controller
# (489.68 x 744.66 um). Corners run counter-clockwise from the origin. The
# core keeps 16 sites and 2 rows from the outline, and the notch by the
# same margins.
set notch_bottom [north_of_strip 839.16]
set die_top [north_of_strip 1583.82]
set die_area [list 0 0  4039.76 0  4039.76 $notch_bottom  3550.08 $notch_bottom  3550.08 $die_top  0 $die_top]
set core_area [list 7.68 7.56  4032.08 7.56  4032.08 [north_of_strip 831.00]  3542.40 [north_of_strip 831.00] \
  3542.40 [north_of_strip 1580.04]  7.68 [north_of_strip 1580.04]]
set notch [list 3550.08 $notch_bottom 4039.76 $die_top]

# Partitions: a 2 x 2 cluster in R0. Origins are multiples of 19.68 um in x
# (sites and TopMetal1 tracks alike) and of 3.78 um in y (rows), which makes
# the channels 23.04 um wide and 26.46 um high.
set partitions [list \
  u_recon0 [list 19.68 [north_of_strip 3.78]] \
  u_recon1 [list 1790.88 [north_of_strip 3.78]] \
  u_recon2 [list 19.68 [north_of_strip 805.14]] \
  u_recon3 [list 1790.88 [north_of_strip 805.14]]]
set partition_halo {3.84 3.78}

# Kernel SRAMs: back to back in a column at the arm's east edge. The lower
# one faces the strip, which runs on under it, and the upper one is
# mirrored to face the band at the notch's corner, where the height
# registers and the east end of copy 3's channel meet. TopMetal1 over both
# carries the wires between the two.
set kernel_macros [list \
  u_kernel_store.u_kernel0.u_macro [list 3605.36 [north_of_strip 11.34] R0] \
  u_kernel_store.u_kernel1.u_macro [list 3605.36 [north_of_strip 357.88] MX]]
set kernel_halo 10.08

# The column between u_recon1 and the kernel SRAMs, from the strip to the
# band at the notch, carries wires only. Placed with logic, it took a 700 um
# ribbon of the combiner (-1.56 ns at placement). At 33 um its top end,
# where the upper SRAM's data and address turn east to the pins, kept one
# congested edge after 100 rounds of global routing, so it is 52 um wide.
set wire_columns [list \
  [list 3542.88 [north_of_strip 1.26] 3595.28 [north_of_strip 704.42]]]
set macro_halo $kernel_halo

# Placement guides: the height registers in the band at the notch's
# corner, under their pins. The far copies' strip stages are left to the
# placer, which spreads them along the strip. Guided into boxes at
# mid-length they piled up at the boxes' edges, and 745 nets crossed the
# strip there against about 500 elsewhere.
set guides [list \
  u_height_packer [list 3819.68 [north_of_strip 704.42] 4022.00 [north_of_strip 831.00]]]

# Ports, each row along one straight edge: layer, edge, where the edge
# lies, and the span along it. scan_enable stands apart from the other
# test pins, nearer the west copies' enable pins, since in capture it has
# about 4 ns to their far flops.
set pin_rows [list \
  {pixel_*} {Metal3 west 0 10.00 100.00} \
  {ahb_*} {Metal4 south 0 2650.00 3300.00} \
  {clk_core rst_core_n} {Metal4 south 0 2070.00 2080.00} \
  {scan_enable} {Metal4 south 0 2595.00 2605.00} \
  {jtag_* scan_in* scan_out* scan_mode} {Metal4 south 0 3330.00 3530.00} \
  {height_*} [list Metal4 north $notch_bottom 3819.68 4029.68]]

# Routing. Diodes for the partition pins go no higher than this row (um),
# the top of the strip.
set partition_pin_row [north_of_strip -5.84]
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1
set top_signal_layer TopMetal1
# global routing only, with no capacity (see the route stage)
set router_ceiling TopMetal2
# The strip's east-west buses fill Metal3 and Metal5 to the last track
# where they pass the AHB pins (19 of 19 tracks used by 20 nets at the
# stock reserve), so Metal3 keeps a smaller reserve than in the partition.
set metal3_adjustment 0.45
# The column beside the kernel SRAMs carries their data, address and BIST
# nets and the combiner's crossing from the strip to the band on Metal4
# and TopMetal1. With the stock reserve of 15% on Metal4 and above, 31
# edges there stayed over capacity after 100 rounds of global routing;
# with 5% none are.
set upper_adjustment 0.05
# repair_design on the global routes had not finished its first pass over
# the top's 16,425 nets after 14 minutes, so the top repairs only timing
# there. The tree stage cuts its long nets instead (um).
set groute_repair_design 0
# The ECO repairs hold with 0.06 ns in hand and goes on while the worst
# hold slack is under 0.05 ns, release 2.0's goal at the top's sign-off.
# In run release-9 the flow's extraction read the kernel SRAMs' address
# pins 0.009 to 0.023 ns below sign-off's, and the ECO's 0.03 ns left
# A_ADDR[0] at +0.046 ns and A_ADDR[2] at +0.013 ns at sign-off.
set eco_hold_margin 0.06
# Hold repair keeps off the scan_enable trunk. In run preview-20 the tree
# stage put a 0.60 ns delay cell behind the pin, for scan flops of the
# kernel store that had about 0.1 ns of hold from it, and so delayed the
# enable of every scan flop of both levels (sign-off setup +0.195 ns in
# capture, on the fabric's flops).
set hold_repair_trunks {scan_enable}
# The ECO routes in explicit steps (flow/eco.tcl), since the router's own
# schedule stalled on the top (run record eco-stall-1).
set eco_route_in_steps 1
set eco_hold_target 0.05
set repair_wire_length 1000
# Clock sinks farther than this from a branch driver get their own buffer
# after the tree (um)
set clock_sink_reach 200

# The register tree's branch points over the partition cluster are left
# where the builder plans them, and legalization takes each to the nearest
# row. Kept off the cluster by the builder itself, every branch point there
# went to the strip, and the band under the height pins hung on branch
# buffers 1.6 to 2.7 mm away in the strip (height registers 0.62 ns after
# the mean of the port registers at the tree stage, against 0.15 ns this way).
set tree_over_blocks 1
# The TDO flop's clock inverter is driven from TCK's root net, so that the
# flop beside the pin launches early in the test port's output budget (see
# the tree stage)
set tdo_clock_from_root 1
# Each kernel SRAM is clocked from the tree where the registers that
# capture its reads are, by its own buffer beside that branch's driver
# (see the tree stage)
set macro_clock_at_reads 1
# Leaf buffers more than this from the centre of their sinks after
# legalization are put back there (um)
set leaf_reach 50
set leaf_reach_ports {ahb_hclk}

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
# TopMetal2 carries no signals here, so its straps are 30 um wide, under the
# 35 um plate from which the kit asks for slits. With 8 um straps the strip's
# west end, 1.77 mm along one strap from the strip's tap, dropped 5.7 mV.
set top_strap_width 30.00
set top_strap_spacing 5.00
set top_strap_pitch 100.00

# Supply taps on TopMetal2, six a rail: one over each partition and two
# over the top's own logic (the strip and the arm)
set taps [list \
  u_recon0 [list 893.76 [north_of_strip 391.23]] \
  u_recon1 [list 2664.96 [north_of_strip 391.23]] \
  u_recon2 [list 893.76 [north_of_strip 1192.59]] \
  u_recon3 [list 2664.96 [north_of_strip 1192.59]] \
  strip [list 1776.00 [format %.2f [expr {(7.56 + $strip_top) / 2}]]] \
  arm [list 3799.68 [north_of_strip 450.66]]]

# Placement
set place_density 0.50
set legal_reach {1000 1000}
# Kernel SRAM reads. The upper SRAM faces the band at the notch, and the
# registers that capture its data stand in the strip, so each of its bits
# crosses both SRAMs on a net of over 700 um. On the placer's own weak
# drivers the worst bit kept +0.020 ns at sign-off. A read bit whose
# capture registers stand more than 100 um from its pin gets a
# sg13g2_buf_8 behind its first inverter, both fixed beside the pin.
set macro_read_driver {sg13g2_buf_8 100}
# Shared ties as in the partition: up to 8 pins (the kit's fanout limit),
# each within 25 um of the tie's point
set tie_sharing {8 25.0}

# Spare cells for metal-only ECOs, in the partition's mix: a row of 18
# clusters along the strip (pitch 224 um) and two in the band at the
# notch's corner (pitch 245 um), derived in the specification's floorplan
# section. The flop's clock is tied low, as in the partition.
set spare_cells {
  nand2 sg13g2_nand2_2  and2 sg13g2_and2_2  nor2 sg13g2_nor2_2  or2 sg13g2_or2_2
  inv2 sg13g2_inv_2  inv8 sg13g2_inv_8  buf2 sg13g2_buf_2  buf8 sg13g2_buf_8
  mux2 sg13g2_mux2_2  flop sg13g2_sdfrbpq_1
}
set spare_regions [list \
  [list 7.68 7.56 4032.00 $strip_top] {18 1} \
  [list 3542.88 [north_of_strip 706.86] 4032.00 [north_of_strip 831.00]] {2 1}]
set spare_keepouts $wire_columns
set spare_shift 60
set spare_gap 200

# Targets held by scripts/check_floorplan
set target_utilization 54.0
set utilization_tolerance 1.0
# Routed over placed cell area in run top-route-5
set utilization_growth 1.15
set scan_chains 2
set scan_ports {2 3}
set scan_balance_pct 1.0

# scan_enable tree, as in the partition but two levels deep among the
# flops, since the fabric's flops capture on a tree about 2 ns earlier than
# the core's mean arrival that the enable's budget counts from
set scan_enable_tree {8 2}
