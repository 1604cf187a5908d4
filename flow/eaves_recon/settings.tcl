# eaves_recon: outline, grid, pins and targets (sizes derived in the
# specification's floorplan section)

# Synthesis
set synth_blackboxes {}
set scan_exclude_modules {eaves_synchronizer eaves_reset_synchronizer}

# Outline: four banks in one row along the north edge, each with a halo of
# 21 sites, over a logic band of 112 rows, which holds the routed cells at
# 52%. The core starts one site in from
# the side edges and one row up from the south edge, so that the rails stay
# inside the outline and the pins have room to land.
set bank_halo 10.08
set macro_halo $bank_halo
set die_area {0 0 1748.16 774.90}
set core_area {0.48 3.78 1747.68 774.90}
set bank_orientation R0

# Ports: the middle 60% of the south edge on Metal4, west to east by
# interface. The top reaches the north row's pins from TopMetal1, whose
# 3.28 um pitch gives a third of the edge too few tracks for 136 pins.
set pin_layer Metal4
set pin_edge south
set pin_span {0.2 0.8}
set pin_groups {scan_* bist_* config_* tile_* {clk_core rst_core_n} kernel_* phase_*}

# Feedthrough band: Metal5 between these heights (um above the south edge,
# along the pin edge of the logic band) is the top's, so that its wires
# can cross the south row of partitions from east to west
set feedthrough_band {3.78 263.78}

# Clock sinks farther than this from a branch driver get their own buffer
# after the tree (um). With the shared ties the builder left one flop of
# the BIST slice on a branch net 380 um from its driver, at 165 ps of slew
# against sign-off's 150 ps at the typical corner.
set clock_sink_reach 200

# The CORDIC's clock gate is clocked through one more buffer. At placement
# the builder balanced its tree within 0.06 ns of the butterfly
# pipeline's, but routed it came out 0.17 ns earlier (flops at 1.769 to
# 1.803 ns against 1.911 to 2.026 ns), because routing stretched every other
# tree by 0.07 to 0.13 ns and not the CORDIC's. A sg13g2_buf_8 adds the
# least delay of the kit's buffers here (0.10 ns at placement).
set gate_delay {u_cordic_gate.u_cell sg13g2_buf_8}

# Tree buffers over this slew at the slow corner after the tree (ns)
set tree_slew_limit 0.12

# The tree stage cuts nets at the route stage's 400 um before it repairs
# hold, so that hold buffers are chosen on the cut nets' delays (um). In
# run release-8 the tree stage put a 0.74 ns delay cell behind scan_in[1]
# for a 1.3 mm net that the route stage then cut with five buffers, which
# made the delay cell needless at the partition (hold +0.615 ns at the
# fast corner with it) and left the flat path from the top's scan_in[1]
# at +0.120 ns of setup.
set repair_wire_length 400

# Routing. Every input pin gets a diode beside it inside the partition,
# since the top's wires reach the north row's pins over the channel.
set input_diodes 1
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set top_signal_layer Metal5

# Power grid. TopMetal1 pairs are 4 tracks wide every 30 tracks, so that
# 26 of every 30 TopMetal1 tracks stay free for the top's wiring.
set rail_width 0.44
set strap_width 4.92
set strap_spacing 1.64
set strap_pitch 98.40
set bank_strap_width 1.80
set bank_strap_spacing 6.60
set bank_strap_pitch 16.80
set bank_strap_offset 4.00

# Placement
set place_density 0.60
# A tie cell drives up to 8 pins (the kit's fanout limit), every one within
# 25 um of the point where it is put. Its loads are static gate inputs, so
# only the length of its net matters, and 25 um keeps a net within a box
# of 50 um. Legalization then moves some ties, most of all beside the
# banks' halos, so that 9% of the pins end up 25 to 44 um from theirs.
set tie_sharing {8 25.0}

# Spare cells for metal-only ECOs, a cluster at each point of a grid of
# 8 x 3 over the logic band (pitch 218 x 141 um, derived in the
# specification's floorplan section). A cluster holds two-input gates of
# both polarities, inverters and buffers of two strengths, a 2:1 mux and a
# scan flop with an asynchronous reset. The flop's clock is tied low like
# its other inputs: a spare flop is wired into a tree leaf only by the ECO
# that uses it.
set spare_cells {
  nand2 sg13g2_nand2_2  and2 sg13g2_and2_2  nor2 sg13g2_nor2_2  or2 sg13g2_or2_2
  inv2 sg13g2_inv_2  inv8 sg13g2_inv_8  buf2 sg13g2_buf_2  buf8 sg13g2_buf_8
  mux2 sg13g2_mux2_2  flop sg13g2_sdfrbpq_1
}
set spare_regions {
  {0.48 3.78 1747.68 427.14} {8 3}
}
# The pin band along the south edge, where the port registers stand
set spare_keepouts {
  {349.60 3.78 1398.56 30.00}
}
# A cluster goes at most this far from its grid point (um), and every
# point of the rows lies within spare_gap of a cluster's centre
set spare_shift 60
set spare_gap 200

# Targets held by scripts/check_floorplan
set target_utilization 52.0
set utilization_tolerance 1.0
# Routed over placed cell area in run recon-route-7
set utilization_growth 1.09
set scan_chains 2
set scan_ports {0 1}
set scan_balance_pct 1.0

# scan_enable tree: at most 8 loads a net (the kit's fanout limit), and up
# to 2 levels of buffers among the flops, under the buffers that gather them.
# A third level made the tree about 1,000 um shorter but 0.25 ns slower, and
# the copies' far flops are the last that the enable reaches in capture.
set scan_enable_tree {8 2}
