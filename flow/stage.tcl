# OpenROAD session set-up and the checks that every stage runs

source $::env(FLOW)/kit.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(FLOW)/$level/settings.tcl
set_thread_count $::env(THREADS)
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : ""}]

# Liberty only, for a session that starts from a database
proc read_timing_views {} {
  global corners cell_libs sram_libs partition_views
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_libs($corner)
    read_liberty -corner $corner $sram_libs($corner)
    foreach lib [glob -nocomplain $partition_views/*_$corner.lib] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_views {} {
  global tech_lef cell_lef sram_lef partition_views
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach lef [glob -nocomplain $partition_views/*.lef] {
    read_lef $lef
  }
  read_timing_views
}

# A failed stage leaves its database as failed.odb for a look
proc stage_failed {message} {
  global build
  if {[ord::get_db_block] ne "NULL"} {
    write_db $build/failed.odb
  }
  utl::error FLW 1 $message
}

# Any warning while reading the constraints fails the stage, since it means
# that a name matches nothing in this netlist.
proc read_constraints {} {
  utl::redirectStringBegin
  set status [catch {read_sdc $::env(SDC)} result]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    stage_failed "constraints $::env(SDC) do not read: $result"
  }
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $log]
  if {$misses > 0} {
    stage_failed "constraints $::env(SDC) give $misses warnings, each a name that matches nothing or a command that does not apply"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log

  # A spare flop's clock is tied low until an ECO wires it up, so its clock
  # pin alone may be unclocked
  set spare_clocks 0
  set rest {}
  foreach line [split $log \n] {
    if {[regexp {^\s+spare_\d+_\w+/CLK$} $line]} {
      incr spare_clocks
    } elseif {![regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      lappend rest $line
    }
  }
  if {[string trim [join $rest \n]] ne "" || ($spare_clocks == 0 && [string trim $log] ne "")} {
    stage_failed "check_setup is not clean"
  }
  if {$spare_clocks} {
    utl::info FLW 18 "$spare_clocks spare flops have their clock tied low"
  }

  # Until the chains are stitched, scan data inputs are open, and a
  # partition's scan outputs have no arc yet, so these endpoints show up as
  # unconstrained. They alone are let through, and counted.
  set open_scan_inputs [concat [open_scan_data_pins] [unstitched_partition_loads]]
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set unconstrained {}
  foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && $pin ni $open_scan_inputs} {
      lappend unconstrained $pin
    }
  }
  if {[llength $unconstrained]} {
    puts -nonewline $log
    stage_failed "[llength $unconstrained] endpoints are unconstrained"
  }
  if {[llength $open_scan_inputs]} {
    utl::info FLW 5 "[llength $open_scan_inputs] scan endpoints wait for chain stitching"
  }
}

# Scan flops' data (SCD) and enable (SCE) inputs
proc scan_pins {} {
  set data {}
  set enable {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lappend data [$inst findITerm SCD]
    lappend enable [$inst findITerm SCE]
  }
  return [list $data $enable]
}

# Spare cells: fixed where placement put them and held by dont_touch, so
# that no repair, resizing or dead-logic sweep of a later stage takes them
proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc hold_spares {} {
  foreach inst [spare_instances] {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

# Fixes a cell at the free row spot nearest a point (dbu), clear of the
# boxes already taken, and adds its box to them. Rows are searched nearest
# first, and each row outward from the point, one site at a time.
proc fix_near {inst x y taken_name} {
  upvar $taken_name taken
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    lappend rows [list [expr {abs(([$bounds yMin] + [$bounds yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row
    set bounds [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$bounds xMin] + (($x - $width / 2 - [$bounds xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$bounds xMin] || $candidate + $width > [$bounds xMax]} {
          continue
        }
        set box [list $candidate [$bounds yMin] [expr {$candidate + $width}] [$bounds yMax]]
        set free 1
        foreach other $taken {
          lassign $other left bottom right top
          if {[lindex $box 0] < $right && [lindex $box 2] > $left && [lindex $box 1] < $top && [lindex $box 3] > $bottom} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$bounds yMin]
          $inst setPlacementStatus FIRM
          lappend taken $box
          return
        }
      }
    }
  }
  stage_failed "no free row spot near [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um for [$inst getName]"
}

# Boxes of the fixed cells and of the hard placement blockages (dbu)
proc fixed_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Instances whose hierarchical name starts with a prefix, or matches a
# pattern, read without the netlist's escapes
proc instances_under {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$prefix." [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# The port at the root of a clock pin's net, through clock gates and
# buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  stage_failed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock port at its root"
}

# Flops become scan flops, except those of the excluded modules (listed by
# synthesis), cells and clock domains, which dont_touch holds while scan_replace runs
proc replace_scan_flops {} {
  global build scan_exclude_cells scan_exclude_clocks
  set candidates {}
  set file [open $build/scan_exclude.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      lappend candidates {*}[instances_under [lindex $line 0]]
    }
  }
  close $file
  if {[info exists scan_exclude_cells]} {
    foreach pattern $scan_exclude_cells {
      lappend candidates {*}[instances_matching $pattern]
    }
  }
  if {[info exists scan_exclude_clocks]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set clock [$inst findITerm CLK]
      if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [clock_root $clock] in $scan_exclude_clocks} {
        lappend candidates $inst
      }
    }
  }
  set excluded {}
  foreach inst [lsort -unique $candidates] {
    if {[[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      lappend excluded $inst
    }
  }
  scan_replace
  foreach inst $excluded {
    $inst setDoNotTouch 0
  }
  utl::info FLW 10 "[llength $excluded] flops kept off the scan chains"
  connect_scan_enables
}

# The enables go to the scan_enable port as soon as the flops are
# replaced, so that placement and repair see that net at its real size
proc connect_scan_enables {} {
  set port [[ord::get_db_block] findBTerm scan_enable]
  if {$port eq "NULL"} {
    stage_failed "there is no scan_enable port"
  }
  set net [$port getNet]
  set count 0
  foreach iterm [lindex [scan_pins] 1] {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
      incr count
    }
  }
  utl::info FLW 6 "$count scan enables connected to scan_enable"
}

# Pins fed straight from a hardened block's scan output
proc unstitched_partition_loads {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match scan_out* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend names [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return $names
}

proc open_scan_data_pins {} {
  set names {}
  foreach iterm [lindex [scan_pins] 0] {
    if {[$iterm getNet] eq "NULL"} {
      lappend names [string map {\\ ""} "[[$iterm getInst] getName]/SCD"]
    }
  }
  return $names
}

# Wire estimates before routing: signals as Metal3, clocks as Metal4. The
# LEF gives them about 0.09 fF/um, which leaves out the coupling to the
# neighbours that a routed net has, so the estimate takes 0.17 fF/um.
proc set_wire_estimates {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach name {Metal3 Metal4} {
    set layer [[ord::get_db_tech] findLayer $name]
    set resistance [expr {[$layer getResistance] / [ord::dbu_to_microns [$layer getWidth]] / 1000.0}]
    set_layer_rc -layer $name -resistance $resistance -capacitance 1.7e-4
  }
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, in
# an orientation that their LEF allows and clear of each other's halos
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_failed "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_failed "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stage_failed "macro $name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {$orient ni $allowed} {
      stage_failed "macro $name is in $orient, which its LEF does not allow"
    }
    lappend macros $inst
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        stage_failed "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  utl::info FLW 2 "$count macros are placed legally"
}

# Every supply pin of every instance sits on a supply net, and each supply
# net reaches all of them through its grid (before placement, only the
# macros and the grid itself).
proc check_supplies {{before_placement 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open} {
    stage_failed "$open supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$before_placement ? "-floorplanning" : ""}]
      if {[catch {check_power_grid -net [$net getName] {*}$options}]} {
        stage_failed "the grid of [$net getName] does not reach every supply pin"
      }
    }
  }
  utl::info FLW 3 "every supply pin is connected"
}

# Synthesis keeps Yosys's own netlist as synth.v
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_sdc -no_timestamp $build/$stage.sdc
  if {$stage ne "synth"} {
    write_verilog $build/$stage.v
  }
}

# Setup at the slow corner, hold at every corner (the banks' own hold time
# is longest at the slow one); the endpoint lists come first so that the
# long paths can be read group by group
proc report_timing_views {stage} {
  global build
  set report $build/reports/${stage}_timing.txt
  utl::redirectFileBegin $report
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -corner slow -path_delay max -format end -sort_by_slack \
    -group_path_count 100 -digits 3
  report_checks -path_delay min -format end -sort_by_slack \
    -group_path_count 20 -digits 3
  report_checks -corner slow -path_delay max -sort_by_slack \
    -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
  report_checks -path_delay min -sort_by_slack \
    -group_path_count 5 -format full_clock_expanded -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd

  set metrics [open $build/reports/$stage.metrics w]
  puts $metrics "wns_ns [format %.3f [worst_slack -max]]"
  puts $metrics "tns_ns [format %.3f [total_negative_slack -max]]"
  puts $metrics "hold_ns [format %.3f [worst_slack -min]]"
  puts $metrics "cell_area_um2 [format %.1f [cell_area]]"
  close $metrics
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# Rows under a box (microns) are cut back to the parts beside it, as
# cut_rows does around macros, and parts narrower than min_width go
proc cut_rows_under {box min_width} {
  set block [ord::get_db_block]
  lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
  set count 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= $left || [$bounds xMin] >= $right ||
        [$bounds yMax] <= $bottom || [$bounds yMin] >= $top} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$bounds yMin]
    set pieces {}
    if {[$bounds xMin] < $left} {
      lappend pieces [list [$bounds xMin] [expr {($left - [$bounds xMin]) / $width}]]
    }
    if {[$bounds xMax] > $right} {
      set start [expr {[$bounds xMin] + (($right - [$bounds xMin] + $width - 1) / $width) * $width}]
      lappend pieces [list $start [expr {([$bounds xMax] - $start) / $width}]]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x sites
      if {$sites * $width >= [ord::microns_to_dbu $min_width]} {
        odb::dbRow_create $block ${name}_$index $site $x $y $orient HORIZONTAL $sites $width
        incr index
      }
    }
    incr count
  }
  return $count
}

# Guides: each prefix's cells are moved to the nearest point of their box
# after global placement, and legalization then keeps them close to it.
# Regions would hold them better, but the global placer diverges on regions
# in this build and the detailed placer failed to legalize around them.
proc apply_guides {} {
  global guides
  if {![info exists guides]} {
    return
  }
  foreach {prefix box} $guides {
    lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
    set members [instances_under $prefix]
    if {[llength $members] == 0} {
      stage_failed "guide $prefix holds no cells"
    }
    foreach inst $members {
      set bounds [$inst getBBox]
      set x [expr {min(max([$bounds xMin], $left), $right - [$bounds getDX])}]
      set y [expr {min(max([$bounds yMin], $bottom), $top - [$bounds getDY])}]
      $inst setLocation $x $y
    }
    utl::info FLW 11 "guide $prefix holds [llength $members] cells"
  }
}

# Cells that land between the partitions, where no rows are, must travel
# up to a partition's height to the nearest row, so the displacement limit
# is the settings' legal_reach (microns) where one is given.
proc legalize {} {
  global legal_reach
  set options {}
  if {[info exists legal_reach]} {
    set options [list -max_displacement $legal_reach]
  }
  if {[catch {detailed_placement {*}$options} message]} {
    stage_failed "legalization failed: $message"
  }
  optimize_mirroring
}

# Tracks on the cells' grid: 0.48 across and 0.42 up on Metal1 to Metal5
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Signal ports by group, each group a list of name patterns, buses by bit.
# With complete set, a port that matches no group is an error, so that none
# is left to chance.
proc ports_in_groups {groups {complete 1}} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  set ordered {}
  foreach patterns $groups {
    set group {}
    foreach port $ports {
      foreach pattern $patterns {
        if {$port ni $ordered && $port ni $group && [string match $pattern $port]} {
          lappend group $port
        }
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  if {$complete} {
    foreach port $ports {
      if {$port ni $ordered} {
        stage_failed "port $port is in no pin group"
      }
    }
  }
  return $ordered
}

# Evenly spaced pins on one straight edge of the outline (at edge_at) between
# two coordinates along it, centred on routing tracks of the pin layer
proc place_port_row {ports layer edge edge_at from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$layer_object getWidth]]
  set depth 1.0
  if {$edge in {south north}} {
    set pitch 0.48
  } else {
    set pitch 0.42
  }
  set tracks [expr {int(floor(($to - $from) / $pitch))}]
  set step [expr {$tracks / $count}]
  if {$step < 2} {
    stage_failed "$count pins do not fit on $layer between $from and $to"
  }
  set first [expr {int(ceil($from / $pitch)) + ($tracks - $step * ($count - 1)) / 2}]
  set index 0
  foreach port $ports {
    set along [expr {($first + $index * $step) * $pitch}]
    switch $edge {
      south { set location [list $along [expr {$edge_at + $depth / 2}]]
              set size [list $width $depth] }
      north { set location [list $along [expr {$edge_at - $depth / 2}]]
              set size [list $width $depth] }
      west  { set location [list [expr {$edge_at + $depth / 2}] $along]
              set size [list $depth $width] }
      east  { set location [list [expr {$edge_at - $depth / 2}] $along]
              set size [list $depth $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -pin_size $size -placed_status
    incr index
  }
}

# Utilization: standard-cell area over the area of the rows, which the
# floorplan cuts back from every macro and partition by its halo
proc report_utilization {stage} {
  global build
  set block [ord::get_db_block]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set row_area [expr {$row_area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
  set area [cell_area]
  set utilization [expr {100.0 * $area / $row_area}]
  set report [open $build/reports/${stage}_utilization.txt w]
  puts $report [format "standard-cell area  %12.1f um2" $area]
  puts $report [format "row area            %12.1f um2" $row_area]
  puts $report [format "utilization         %12.1f %%" $utilization]
  close $report
  utl::info FLW 4 [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
    $utilization $area $row_area]
  return $utilization
}

# Rectilinear spanning tree of points {x y} (microns), grown by Prim's
# method from a root point, or from the first point where none is given.
# Returns the order in which the points joined and each point's parent
# index, which is -1 for a point hung on the root (or for the first point).
proc spanning_tree {points {root {}}} {
  set count [llength $points]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set parent [lrepeat $count -1]
  if {$root eq ""} {
    set distance [lrepeat $count 1e30]
    lset distance 0 0.0
  } else {
    lassign $root root_x root_y
    set distance {}
    foreach x $xs y $ys {
      lappend distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    }
  }
  set outside {}
  for {set index 0} {$index < $count} {incr index} {
    lappend outside $index
  }
  set order {}
  while {[llength $outside]} {
    set best_position 0
    set best_distance 1e31
    set position 0
    foreach index $outside {
      set value [lindex $distance $index]
      if {$value < $best_distance} {
        set best_distance $value
        set best_position $position
      }
      incr position
    }
    set joined [lindex $outside $best_position]
    set outside [lreplace $outside $best_position $best_position]
    lappend order $joined
    set x [lindex $xs $joined]
    set y [lindex $ys $joined]
    foreach index $outside {
      set value [expr {abs([lindex $xs $index] - $x) + abs([lindex $ys $index] - $y)}]
      if {$value < [lindex $distance $index]} {
        lset distance $index $value
        lset parent $index $joined
      }
    }
  }
  return [list $order $parent]
}
