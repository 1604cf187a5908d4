# Global routing, antenna repair, fill and detailed routing
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

read_db $build/cts.odb
read_repair_views
set ::clock_tree_built 1
read_constraints
set_route_estimates
set_dont_use $kit_dont_use

# Diodes at the hardened blocks' edges. Neither the SRAM's LEF nor the
# partition's abstract states the metal and gates behind a pin: the SRAM's
# own wire takes up to 41% of the limit, and the partition's abstract has
# no antenna figures at all, so the router can neither see the gates behind
# an input nor guard the gates on an output. Each net that crosses a
# block's edge therefore gets a diode beside the pin and beside every gate
# that the block drives. A partition pin's diode stands at the pin's x and
# no higher than the strip (north-row pins face the channel, which has no
# rows). An SRAM pin's diode stands outside the halo on the pin's edge, so
# that it joins the net on Metal2 beside the pin. Clock pins get one too.
proc add_diode {name net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu $macro_halo]
set diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set sram [expr {[$master getName] eq $sram_cell}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$sram && $y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } elseif {$sram} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {min($y, [ord::microns_to_dbu $partition_pin_row])}]
    }
    add_diode diode_block$diodes $net $x $y
    incr diodes
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode diode_block$diodes $net $x $y
          incr diodes
        }
      }
    }
  }
}

# Diodes at a partition's own inputs, where the settings ask for them. The
# top's diode for a north-row input stands in the strip and joins the net
# only on TopMetal1, so the kit's antenna deck, with no credit for a diode
# that a later metal joins, found 25 gates behind those inputs at ratios of
# 201 to 337 against 200 on the top's wires up to Metal5. A diode beside
# each input pin, inside the partition, joins below the pin's own layer.
if {[info exists input_diodes] && $input_diodes} {
  set inputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      add_diode diode_input$inputs $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]
      incr inputs
    }
  }
  utl::info FLW 62 "$inputs diodes beside the input pins"
  incr diodes $inputs
}
if {$diodes} {
  utl::info FLW 61 "$diodes diodes at the blocks' edges and the inputs"
  global_connect
  legalize
}

# Global routing. Metal2 carries most pin access and slows the detailed
# router most when crowded, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[info exists metal3_adjustment] ? $metal3_adjustment : 0.5}]
set_global_routing_layer_adjustment Metal4-$top_signal_layer [expr {[info exists upper_adjustment] ? $upper_adjustment : 0.15}]

# Over a partition the global router takes a layer for blocked where the
# layer below is obstructed and no routing layer lies above, which at the
# top cost two thirds of TopMetal1 over the partitions. The router's range
# therefore reaches one layer higher, with no capacity there, and the
# detailed router keeps to the top signal layer. TopMetal1 keeps no reserve,
# since its wide pitch leaves pin access to the layers below.
if {[info exists router_ceiling]} {
  set_routing_layers -signal [lindex [split $signal_layers -] 0]-$router_ceiling \
    -clock [lindex [split $clock_layers -] 0]-$router_ceiling
  set_global_routing_layer_adjustment $router_ceiling 1.0
  set_global_routing_layer_adjustment $top_signal_layer 0.0
}
proc route_globally {} {
  global build
  if {[catch {global_route -congestion_iterations 100 -verbose \
      -congestion_report_file $build/reports/route_congestion.rpt} message]} {
    stage_failed "global routing overflows: $message"
  }
}
route_globally
estimate_parasitics -global_routing
report_timing_views groute
report_corner_slacks groute

# Repair on global-route parasitics. The incremental router stops here on
# an edge counter that runs below zero (GRT-0228), and a full global route
# takes seconds, so the repaired netlist is routed again from scratch.
# Wires are cut at 400 um: a BIST address net of 840 um to two banks passed
# the slew margin here and came out at 0.618 ns against the banks' 0.595.
if {![info exists groute_repair_design] || $groute_repair_design} {
  repair_design -slew_margin 35 -cap_margin 10 -max_wire_length 400
}
# Hold keeps 0.1 ns in hand as in the tree stage: the banks' data pins lost
# 0.04 to 0.08 ns of hold at the fast corner from here to extraction.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0.1} {
  repair_timing -setup -repair_tns 100 -setup_margin 0.02
  repair_hold -hold_margin 0.1 -max_buffer_percent 10
}
detailed_placement
route_globally
estimate_parasitics -global_routing
report_timing_views groute_repaired
report_corner_slacks groute_repaired

# Antennas, by diodes on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
write_guides $build/route.guide
write_db $build/groute.odb

# Fill before detailed routing, so the router sees the final rows. The
# finish stage puts the decap cells in its place.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Detailed routing, up to the top signal layer (the guides keep to it too)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# Antennas that detailed routing made: diodes where fill gives way, and
# the touched nets routed again
for {set round 1} {$round <= 2} {incr round} {
  if {[check_antennas -report_file $build/reports/route_antennas.txt] == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $build/reports/route_drc.rpt -verbose 1
}

# Router markers left, from its last report
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set file [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
utl::info FLW 60 "$markers router markers, [check_antennas] antenna violations"

estimate_parasitics -placement
check_supplies
report_utilization route
report_timing_views route
report_corner_slacks route
set metrics [open $build/reports/route.metrics a]
puts $metrics "overflow 0"
puts $metrics "drc $markers"
close $metrics
save_stage route
