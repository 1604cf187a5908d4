# eaves_recon floorplan: outline, banks, scan flops, ports and power grid
source $::env(FLOW)/stage.tcl

read_db $build/synth.odb
read_timing_views
read_constraints
check_constraints

# Outline
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
make_kit_tracks

# Netlist clean-up: the mapper's buffers go, repair_design sizes the nets
# again once cells have places
repair_tie_fanout -separation 10 [get_lib_pins */[join $tie_high /]]
repair_tie_fanout -separation 10 [get_lib_pins */[join $tie_low /]]
remove_buffers

# Banks: one row along the north edge, pins facing south, in name order
# from west to east. Their pins are off every track grid, so the banks go
# exactly where the outline puts them.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set x [expr {$core_left + $bank_halo}]
foreach name $banks {
  set master [[$block findInst $name] getMaster]
  set bank_width [ord::dbu_to_microns [$master getWidth]]
  set bank_height [ord::dbu_to_microns [$master getHeight]]
  place_macro -macro_name $name -orientation $bank_orientation -exact \
    -location [list $x [expr {$core_top - $bank_height}]]
  set x [expr {$x + $bank_width + 2 * $bank_halo}]
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
check_macros

# Scan flops, before the power grid, which scan_replace does not survive
# on this kit
replace_scan_flops

# Ports
set ports [ports_in_groups $pin_groups]
place_port_row $ports $pin_layer south 0 \
  [expr {$die_width * [lindex $pin_span 0]}] [expr {$die_width * [lindex $pin_span 1]}]

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Each strap spans exactly two TopMetal1 tracks (pitch 3.28, first track at
# 1.64), so its centre, which the offset gives, is a multiple of 3.28.
set strap_centre [expr {$core_left + ($strap_pitch - $strap_width - $strap_spacing) / 2}]
set strap_centre [expr {3.28 * round($strap_centre / 3.28)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -extend_to_boundary \
  -starts_with POWER -offset [expr {$strap_centre - $core_left}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name banks -macro -cells $sram_cell -voltage_domains Core \
  -halo $bank_halo -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width \
  -spacing $bank_strap_spacing -pitch $bank_strap_pitch \
  -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
pdngen
check_supplies 1

# Feedthrough band, held from the partition's own wires by a routing
# obstruction on Metal5 across the whole width
lassign $feedthrough_band band_bottom band_top
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
  [ord::microns_to_dbu $die_left] [ord::microns_to_dbu $band_bottom] \
  [ord::microns_to_dbu $die_right] [ord::microns_to_dbu $band_top]

report_utilization floorplan
save_stage floorplan
