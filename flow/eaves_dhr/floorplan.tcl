# eaves_dhr floorplan: L-shaped outline, partitions, kernel SRAMs, scan
# flops, ports, power grid and supply taps
source $::env(FLOW)/stage.tcl

read_db $build/synth.odb
read_timing_views
read_constraints
check_constraints

# Outline: a polygon, so that rows, pins and wires all keep out of the notch
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
make_kit_tracks

# Netlist clean-up
repair_tie_fanout -separation 10 [get_lib_pins */[join $tie_high /]]
repair_tie_fanout -separation 10 [get_lib_pins */[join $tie_low /]]
remove_buffers

# Kernel SRAMs first, so that their wider halo is cut from the rows before
# the partitions are placed with theirs
set block [ord::get_db_block]
foreach {name spec} $kernel_macros {
  lassign $spec x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
cut_rows -halo_width_x $kernel_halo -halo_width_y $kernel_halo

# Partitions. The channels between them take wires only: the cluster's
# outline with its halo is a hard placement blockage, and the rows under it
# go, so that no rail there needs feeding.
lassign $partition_halo halo_x halo_y
set lefts {}
set bottoms {}
set rights {}
set tops {}
foreach {name origin} $partitions {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
  set box [[$block findInst $name] getBBox]
  lappend lefts [ord::dbu_to_microns [$box xMin]]
  lappend bottoms [ord::dbu_to_microns [$box yMin]]
  lappend rights [ord::dbu_to_microns [$box xMax]]
  lappend tops [ord::dbu_to_microns [$box yMax]]
}
set cluster_box [list \
  [expr {[tcl::mathfunc::min {*}$lefts] - $halo_x}] \
  [expr {[tcl::mathfunc::min {*}$bottoms] - $halo_y}] \
  [expr {[tcl::mathfunc::max {*}$rights] + $halo_x}] \
  [expr {[tcl::mathfunc::max {*}$tops] + $halo_y}]]
create_blockage -region $cluster_box
set row_min_width 20
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width
utl::info FLW 12 "[cut_rows_under $cluster_box $row_min_width] rows cut under the cluster"
foreach column $wire_columns {
  create_blockage -region $column
}
check_macros

# Scan flops, before the power grid, which scan_replace does not survive
# on this kit
replace_scan_flops

# Ports
foreach {patterns row} $pin_rows {
  lassign $row layer edge edge_at from to
  place_port_row [ports_in_groups [list $patterns] 0] $layer $edge $edge_at $from $to
}
# every port in some row
ports_in_groups [dict keys $pin_rows]

# TDO flop and the inverter that clocks it on TCK's falling edge, fixed
# beside the jtag_tdo pin: they have about 1 ns to the pin, and the global
# placer had left the inverter 1.2 mm away, where the rest of the TAP's
# connections pulled it.
set tdo_flops [instances_matching {u_tap.jtag_tdo$*}]
if {[llength $tdo_flops] != 1} {
  stage_failed "[llength $tdo_flops] TDO flops found, one expected"
}
set tdo_flop [lindex $tdo_flops 0]
set tdo_inverter [[[$tdo_flop findITerm CLK] getNet] getFirstOutput]
if {$tdo_inverter eq "NULL" || ![string match sg13g2_inv* [[[$tdo_inverter getInst] getMaster] getName]]} {
  stage_failed "the TDO flop's clock does not come from an inverter"
}
set tdo_inverter [$tdo_inverter getInst]
set tdo_box [lindex [[lindex [[$block findBTerm jtag_tdo] getBPins] 0] getBoxes] 0]
set tdo_x [expr {([$tdo_box xMin] + [$tdo_box xMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= [ord::microns_to_dbu 11.0] && [$row_box xMin] <= $tdo_x && [$row_box xMax] > $tdo_x} {
    break
  }
}
set x [expr {[$row_box xMin] + (($tdo_x - [$row_box xMin]) / $site_width) * $site_width}]
foreach inst [list $tdo_inverter $tdo_flop] {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
utl::info FLW 13 "TDO flop and its clock inverter fixed at [ord::dbu_to_microns [$row_box yMin]] um beside jtag_tdo"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# TopMetal1 straps on whole tracks, as in the partition
set strap_centre [expr {3.28 * round(([lindex $core_area 0] + ($strap_pitch - $strap_width - $strap_spacing) / 2) / 3.28)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -starts_with POWER \
  -offset [expr {$strap_centre - [lindex $core_area 0]}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
  -spacing $top_strap_spacing -pitch $top_strap_pitch -starts_with POWER \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# One TopMetal1 pair in the channel between the partition columns runs the
# whole height and joins the TopMetal2 straps of the two rows
set channel_centre [expr {3.28 * round((([lindex $cluster_box 0] + [lindex $cluster_box 2]) / 2 - ($strap_width + $strap_spacing) / 2) / 3.28)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -spacing $strap_spacing -pitch [lindex $die_area 2] -number_of_straps 1 -starts_with POWER \
  -offset [expr {$channel_centre - [lindex $core_area 0]}]

# The partitions' grid keeps the core grid out of their halo at the sides
# and the north edge only. With the halo at the south edge too, the strip's
# TopMetal1 straps stopped one row short, and the rail along the strip's
# top edge was fed only from the arm and the strip's tap (VSS drop 4.1%).
define_pdn_grid -name partitions -macro -cells eaves_recon -voltage_domains Core \
  -halo [list $halo_x 0 $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

define_pdn_grid -name kernels -macro -cells $sram_cell -voltage_domains Core \
  -halo $kernel_halo -grid_over_boundary
add_pdn_stripe -grid kernels -layer Metal5 -width $kernel_strap_width \
  -spacing $kernel_strap_spacing -pitch $kernel_strap_pitch \
  -offset $kernel_strap_offset
add_pdn_connect -grid kernels -layers {Metal4 Metal5}
add_pdn_connect -grid kernels -layers {Metal5 TopMetal1}

# TopMetal1 over the partitions is the top's routing layer. Routing
# blockages hold it while the grid is drawn, so that the core straps stay
# over the top's own rows, and are lifted again afterwards.
set holds {}
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach {name origin} $partitions {
  set box [[$block findInst $name] getBBox]
  lappend holds [odb::dbObstruction_create $block $top_metal1 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach hold $holds {
  odb::dbObstruction_destroy $hold
}
check_supplies 1

# Supply taps: for each place in the settings, the nearest point on a
# TopMetal2 strap of each rail, for the IR-drop analysis
set report [open $build/reports/supply_taps.txt w]
puts $report "# net layer x_um y_um place"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps $box
      }
    }
  }
  foreach {place spot} $taps {
    lassign [lmap value $spot {ord::microns_to_dbu $value}] x y
    set best ""
    foreach box $straps {
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$best eq ""} {
      stage_failed "no TopMetal2 strap of $net_name passes the tap $place"
    }
    puts $report [format "%s TopMetal2 %.2f %.2f %s" $net_name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns [lindex $best 1]] $place]
  }
}
close $report

report_utilization floorplan
save_stage floorplan
