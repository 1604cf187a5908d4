# Holds a placed database to the floorplan, spare cell and scan targets in
# its level's flow settings (openroad -exit scripts/check_floorplan.tcl, with
# LEVEL and BUILD set, and DB to name a database other than BUILD/place.odb)

set level $::env(LEVEL)
set build $::env(BUILD)
set flow [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "flow"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/place.odb"}]
source $flow/kit.tcl
source $flow/$level/settings.tcl

set results {}
proc result {check verdict detail} {
  global results
  lappend results [list $check $verdict $detail]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

if {![file exists $database]} {
  puts "check_floorplan: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Outline
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [microns [$point getX]] [microns [$point getY]]
}
set expected [lmap value $die_area {expr {double($value)}}]
if {[llength $expected] == 4} {
  lassign $expected x1 y1 x2 y2
  set expected [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
}
proc corner_set {coordinates} {
  set corners {}
  foreach {x y} $coordinates {
    lappend corners [format "%.3f,%.3f" $x $y]
  }
  return [lsort -unique $corners]
}
set same [expr {[corner_set $outline] eq [corner_set $expected]}]
set outline [corner_set $outline]
result outline [expr {$same ? "pass" : "FAIL"}] "[llength $outline] corners, [microns [$die dx]] x [microns [$die dy]] um"

# Utilization: cells over rows, where the rows are already cut back from
# every macro and partition by its halo. Before the clock tree the tree,
# hold and repair buffers are still to come, so the figure is projected
# with the growth that the flow allows for them.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set clock_port [$block findBTerm clk_core]
set direct_sinks [llength [[$clock_port getNet] getITerms]]
set tree_built [expr {$direct_sinks < 100}]
set growth $utilization_growth
set projected [expr {$tree_built ? $utilization : $utilization * $growth}]
set verdict [expr {abs($projected - $target_utilization) <= $utilization_tolerance ? "pass" : "FAIL"}]
if {$tree_built} {
  set detail [format "%.1f%% against %.1f +/- %.1f%%" $utilization $target_utilization $utilization_tolerance]
} else {
  set detail [format "%.1f%% before the clock tree, %.1f%% with %.0f%% growth, against %.1f +/- %.1f%%" \
    $utilization $projected [expr {100 * ($growth - 1)}] $target_utilization $utilization_tolerance]
}
result utilization $verdict $detail

# Macros: orientation, and the side their signal pins face
proc facing {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return none
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dy) >= abs($dx)} {
    return [expr {$dy < 0 ? "south" : "north"}]
  }
  return [expr {$dx < 0 ? "west" : "east"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "eaves_recon"} {
  foreach inst $macros {
    set name [$inst getName]
    set ok [expr {[$inst getOrient] eq $bank_orientation && [facing $inst] eq "south"}]
    result "orientation $name" [expr {$ok ? "pass" : "FAIL"}] "[$inst getOrient], pins face [facing $inst]"
    set top_gap [expr {[$die yMax] - [[$inst getBBox] yMax]}]
    result "north edge $name" [expr {$top_gap == 0 ? "pass" : "FAIL"}] "[microns $top_gap] um below the north edge"
  }
  set halos {}
  foreach inst $macros {
    lappend halos $inst [list $bank_halo $bank_halo]
  }
} else {
  set halos {}
  foreach {name spec} $kernel_macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result "orientation $name" FAIL "not in the database"
      continue
    }
    lappend halos $inst [list $kernel_halo $kernel_halo]
  }
  # The kernel SRAMs stand back to back, the lower one facing the strip
  # and the upper one the band at the notch's corner
  set column {}
  foreach {inst halo} $halos {
    lappend column [list [[$inst getBBox] yMin] $inst]
  }
  set column [lsort -integer -index 0 $column]
  foreach entry $column want {south north} {
    set inst [lindex $entry 1]
    set ok [expr {[facing $inst] eq $want}]
    result "orientation [$inst getName]" [expr {$ok ? "pass" : "FAIL"}] "[$inst getOrient], pins face [facing $inst], want $want"
  }
  foreach {name origin} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result "orientation $name" FAIL "not in the database"
      continue
    }
    set ok [expr {[$inst getOrient] eq "R0"}]
    result "orientation $name" [expr {$ok ? "pass" : "FAIL"}] [$inst getOrient]
    lappend halos $inst $partition_halo
  }
}

# Keep-outs: no standard cell and no row within a macro's halo
foreach {inst halo} $halos {
  lassign $halo halo_x halo_y
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}]
  set bottom [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}]
  set right [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}]
  set top [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isCore]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right &&
        [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr intruders
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $left && [$row_box xMin] < $right &&
        [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
      incr rows
    }
  }
  set ok [expr {$intruders == 0 && $rows == 0}]
  result "keep-out [$inst getName]" [expr {$ok ? "pass" : "FAIL"}] \
    "halo $halo_x x $halo_y um, $intruders cells and $rows rows inside"
}

# Pins: each signal port on its edge, within its span, on its layer
proc port_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

proc check_pin_row {ports layer edge edge_at from to} {
  set misses {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [port_box $bterm]
    if {$box eq ""} {
      lappend misses "$port unplaced"
      continue
    }
    set at [ord::microns_to_dbu $edge_at]
    switch $edge {
      south { set on_edge [expr {[$box yMin] == $at}]
              set along [expr {([$box xMin] + [$box xMax]) / 2}] }
      north { set on_edge [expr {[$box yMax] == $at}]
              set along [expr {([$box xMin] + [$box xMax]) / 2}] }
      west  { set on_edge [expr {[$box xMin] == $at}]
              set along [expr {([$box yMin] + [$box yMax]) / 2}] }
      east  { set on_edge [expr {[$box xMax] == $at}]
              set along [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
    set inside [expr {$along >= [ord::microns_to_dbu $from] && $along <= [ord::microns_to_dbu $to]}]
    set right_layer [expr {[[$box getTechLayer] getName] eq $layer}]
    if {!$on_edge || !$inside || !$right_layer} {
      lappend misses "$port on [[$box getTechLayer] getName] at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
  return $misses
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set checked {}
if {$level eq "eaves_recon"} {
  set width [microns [$die dx]]
  set rows [list $signal_ports [list $pin_layer south 0 \
    [expr {$width * [lindex $pin_span 0]}] [expr {$width * [lindex $pin_span 1]}]]]
} else {
  set rows {}
  foreach {patterns row} $pin_rows {
    set ports {}
    foreach port $signal_ports {
      foreach pattern $patterns {
        if {[string match $pattern $port] && $port ni $ports} {
          lappend ports $port
        }
      }
    }
    lappend rows $ports $row
  }
}
foreach {ports row} $rows {
  lassign $row layer edge edge_at from to
  set misses [check_pin_row $ports $layer $edge $edge_at $from $to]
  lappend checked {*}$ports
  result "pins [lindex $ports 0] and [expr {[llength $ports] - 1}] more" \
    [expr {[llength $misses] ? "FAIL" : "pass"}] \
    [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "$edge edge, $layer, $from to $to um"}]
}
set loose {}
foreach port $signal_ports {
  if {$port ni $checked} {
    lappend loose $port
  }
}
result "pins in a row" [expr {[llength $loose] ? "FAIL" : "pass"}] \
  [expr {[llength $loose] ? "not in any row: [lrange $loose 0 9]" : "[llength $signal_ports] signal ports"}]

# Routing layers: ports, and any signal wire, at or below the level's top
# signal layer, and the supply pins on the level's own supply layer
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set box [port_box $bterm]
  if {$box ne "" && [$bterm getSigType] ni {POWER GROUND} &&
      [[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend high [$bterm getName]
  }
}
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wires
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $segments && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
set supply_layer [expr {$level eq "eaves_recon" ? "TopMetal1" : "TopMetal2"}]
set supply_misses 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    incr supply_misses
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        incr supply_misses
      }
    }
  }
}
result "routing layers" [expr {[llength $high] ? "FAIL" : "pass"}] \
  [expr {[llength $high] ? "above $top_signal_layer: [lrange $high 0 4]" : "signals up to $top_signal_layer ($wires nets routed)"}]
result "supply pins" [expr {$supply_misses ? "FAIL" : "pass"}] "VDD and VSS on $supply_layer"

# Spare cells: one cluster spare_NN of the settings' mix at each point of
# the spare grid, fixed, held and tied off, and near every part of the rows
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $a_right > $b_left && $a_bottom < $b_top && $a_top > $b_bottom}]
}

proc separation {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  set dx [expr {max(0, $b_left - $a_right, $a_left - $b_right)}]
  set dy [expr {max(0, $b_bottom - $a_top, $a_bottom - $b_top)}]
  return [expr {hypot($dx, $dy)}]
}

proc counted {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc first_few {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

if {![info exists spare_cells]} {
  result spares "not used" "no spare_cells in the $level settings"
} else {
  # Grid points, laid out as the placement stage does
  set grid_points {}
  foreach {region grid} $spare_regions {
    lassign [lmap value $region {ord::microns_to_dbu $value}] left bottom right top
    lassign $grid grid_columns grid_rows
    for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
      for {set column 0} {$column < $grid_columns} {incr column} {
        lappend grid_points [list \
          [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $grid_columns)}] \
          [expr {$bottom + ($top - $bottom) * (2 * $row_index + 1) / (2 * $grid_rows)}]]
      }
    }
  }

  # Cells by cluster, from their names
  set spares {}
  set misnamed {}
  array unset members
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    lappend spares $inst
    if {[regexp {^spare_(\d{2,})_(\w+)$} $name -> number kind]} {
      lappend members($number) $kind $inst
    } else {
      lappend misnamed $name
    }
  }
  set numbers [lsort -dictionary [array names members]]
  set spare_checks {"spare contents" "spare status" "spare outputs" "spare inputs" \
    "spare clearance" "spare shift" "spare gap"}

  if {[llength $numbers] == 0} {
    result "spare clusters" FAIL "none in the database ([llength $spares] cells named spare_*), [llength $grid_points] grid points in the settings"
    foreach check $spare_checks {
      result $check FAIL "no spare cells to check"
    }
  } else {
    # Count against the grid
    set missing {}
    for {set index 0} {$index < [llength $grid_points]} {incr index} {
      if {[format %02d $index] ni $numbers} {
        lappend missing [format spare_%02d $index]
      }
    }
    set ok [expr {[llength $numbers] == [llength $grid_points] && [llength $missing] == 0}]
    result "spare clusters" [expr {$ok ? "pass" : "FAIL"}] \
      "[llength $numbers] found for [llength $grid_points] grid points[expr {[llength $missing] ? ", missing [first_few $missing]" : ""}]"

    # Contents: each kind once, on its listed master
    set incomplete {}
    set cluster_boxes {}
    foreach number $numbers {
      array unset cells
      foreach {kind inst} $members($number) {
        set cells($kind) $inst
      }
      set faults {}
      foreach {kind master} $spare_cells {
        if {![info exists cells($kind)]} {
          lappend faults "no $kind"
        } elseif {[[$cells($kind) getMaster] getName] ne $master} {
          lappend faults "$kind is [[$cells($kind) getMaster] getName]"
        }
      }
      foreach kind [lsort [array names cells]] {
        if {![dict exists $spare_cells $kind]} {
          lappend faults "unlisted $kind"
        }
      }
      if {[llength $faults]} {
        lappend incomplete "spare_$number ([join $faults {, }])"
      }

      set left {}
      foreach {kind inst} $members($number) {
        lassign [box_list [$inst getBBox]] cell_left cell_bottom cell_right cell_top
        if {$left eq ""} {
          lassign [list $cell_left $cell_bottom $cell_right $cell_top] left bottom right top
        }
        set left [expr {min($left, $cell_left)}]
        set bottom [expr {min($bottom, $cell_bottom)}]
        set right [expr {max($right, $cell_right)}]
        set top [expr {max($top, $cell_top)}]
      }
      lappend cluster_boxes spare_$number [list $left $bottom $right $top]
    }
    foreach name $misnamed {
      lappend incomplete "$name (name not spare_NN_kind)"
    }
    result "spare contents" [expr {[llength $incomplete] ? "FAIL" : "pass"}] \
      [expr {[llength $incomplete] ? [first_few $incomplete] : "[llength $numbers] clusters of [join [dict keys $spare_cells] {, }]"}]

    # Fixed and dont_touch
    set unheld {}
    foreach inst $spares {
      set status [$inst getPlacementStatus]
      if {$status ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
        lappend unheld "[$inst getName] $status[expr {[$inst isDoNotTouch] ? "" : " without dont_touch"}]"
      }
    }
    result "spare status" [expr {[llength $unheld] ? "FAIL" : "pass"}] \
      [expr {[llength $unheld] ? [first_few $unheld] : "[llength $spares] cells FIRM or LOCKED and dont_touch"}]

    # Outputs open, inputs on nets that a tie cell alone drives
    set tie_pins [list [join $tie_low /] [join $tie_high /]]
    set driven_outputs {}
    set untied_inputs {}
    set input_count 0
    set tie_nets {}
    foreach inst $spares {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin "[$inst getName]/[$mterm getName]"
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend driven_outputs "$pin on [$net getName]"
          }
          continue
        }
        incr input_count
        if {$net eq "NULL"} {
          lappend untied_inputs "$pin open"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
            lappend drivers "[[[$other getInst] getMaster] getName]/[[$other getMTerm] getName]"
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] in {INPUT INOUT}} {
            lappend drivers "port [$port getName]"
          }
        }
        if {[llength $drivers] != 1 || [lindex $drivers 0] ni $tie_pins} {
          lappend untied_inputs "$pin on [$net getName] ([expr {[llength $drivers] ? "driven by [join $drivers { and }]" : "no driver"}])"
        } else {
          dict set tie_nets [$net getName] [expr {[$net getITermCount] - 1}]
        }
      }
    }
    result "spare outputs" [expr {[llength $driven_outputs] ? "FAIL" : "pass"}] \
      [expr {[llength $driven_outputs] ? [first_few $driven_outputs] : "every output open"}]
    set widest [expr {[dict size $tie_nets] ? [tcl::mathfunc::max {*}[dict values $tie_nets]] : 0}]
    set detail "$input_count pins on [dict size $tie_nets] tie nets of up to $widest loads"
    if {[llength $untied_inputs]} {
      result "spare inputs" FAIL "[llength $untied_inputs] of $input_count pins off a tie net, [first_few $untied_inputs]"
    } elseif {[info exists tie_sharing]} {
      set tie_fanout [lindex $tie_sharing 0]
      result "spare inputs" [expr {$widest <= $tie_fanout ? "pass" : "FAIL"}] "$detail, against $tie_fanout"
    } else {
      result "spare inputs" pass $detail
    }

    # Clear of halos, keep-outs and hard blockages
    set obstacles {}
    foreach inst $macros {
      set halo [list $macro_halo $macro_halo]
      if {[info exists partitions] && [dict exists $partitions [$inst getName]]} {
        set halo $partition_halo
      }
      lassign [lmap value $halo {ord::microns_to_dbu $value}] halo_x halo_y
      lassign [box_list [$inst getBBox]] left bottom right top
      lappend obstacles "halo of [$inst getName]" [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] \
        [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
    }
    foreach box $spare_keepouts {
      lappend obstacles "keep-out [join $box { }]" [lmap value $box {ord::microns_to_dbu $value}]
    }
    set hard_blockages {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        lappend hard_blockages [box_list [$blockage getBBox]]
        lappend obstacles "blockage [lmap value [box_list [$blockage getBBox]] {microns $value}]" \
          [box_list [$blockage getBBox]]
      }
    }
    set crossings {}
    set nearest {}
    foreach {cluster box} $cluster_boxes {
      foreach {label obstacle} $obstacles {
        if {[overlaps $box $obstacle]} {
          lappend crossings "$cluster in $label"
        }
        set distance [separation $box $obstacle]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $cluster $label]
        }
      }
    }
    set counts "[counted [llength $macros] halo], [counted [llength $spare_keepouts] keep-out]\
      and [counted [llength $hard_blockages] {hard blockage}]"
    if {[llength $crossings]} {
      result "spare clearance" FAIL [first_few $crossings]
    } elseif {$nearest eq ""} {
      result "spare clearance" pass "no halo, keep-out or hard blockage in the level"
    } else {
      lassign $nearest distance cluster label
      result "spare clearance" pass [format "clear of %s, nearest %s at %.2f um from the %s" \
        $counts $cluster [microns [expr {round($distance)}]] $label]
    }

    # Each grid point has a cluster centred within spare_shift of it
    set centres {}
    foreach {cluster box} $cluster_boxes {
      lassign $box left bottom right top
      lappend centres [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    }
    set farthest 0
    set stranded {}
    foreach point $grid_points {
      lassign $point x y
      set closest {}
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$closest eq "" || $distance < $closest} {
          set closest $distance
        }
      }
      if {$closest > [ord::microns_to_dbu $spare_shift]} {
        lappend stranded [format "%.2f, %.2f" [microns $x] [microns $y]]
      } else {
        set farthest [expr {max($farthest, $closest)}]
      }
    }
    result "spare shift" [expr {[llength $stranded] ? "FAIL" : "pass"}] \
      [expr {[llength $stranded] ? "no cluster within $spare_shift um of [first_few $stranded]" : \
        [format "every grid point within %.2f um of a cluster's centre, against %s um" [microns $farthest] $spare_shift]}]

    # Largest gap: the rows outside hard blockages, sampled about every
    # 10 um along their centre lines
    set step [ord::microns_to_dbu 10]
    set samples 0
    set worst {}
    foreach row [$block getRows] {
      lassign [box_list [$row getBBox]] row_left row_bottom row_right row_top
      set stretches [list [list $row_left $row_right]]
      foreach blocked $hard_blockages {
        lassign $blocked left bottom right top
        if {$bottom >= $row_top || $top <= $row_bottom} {
          continue
        }
        set remaining {}
        foreach stretch $stretches {
          lassign $stretch from to
          if {$right <= $from || $left >= $to} {
            lappend remaining $stretch
            continue
          }
          if {$left > $from} {
            lappend remaining [list $from $left]
          }
          if {$right < $to} {
            lappend remaining [list $right $to]
          }
        }
        set stretches $remaining
      }
      set y [expr {($row_bottom + $row_top) / 2}]
      foreach stretch $stretches {
        lassign $stretch from to
        set pieces [expr {max(1, int(ceil(double($to - $from) / $step)))}]
        for {set piece 0} {$piece <= $pieces} {incr piece} {
          set x [expr {$from + ($to - $from) * $piece / $pieces}]
          incr samples
          set closest {}
          foreach centre $centres {
            lassign $centre centre_x centre_y
            set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$closest eq "" || $distance < $closest} {
              set closest $distance
            }
          }
          if {$worst eq "" || $closest > [lindex $worst 0]} {
            set worst [list $closest $x $y]
          }
        }
      }
    }
    if {$worst eq ""} {
      result "spare gap" FAIL "no row outside the hard blockages to sample"
    } else {
      lassign $worst distance x y
      result "spare gap" [expr {[microns $distance] <= $spare_gap ? "pass" : "FAIL"}] \
        [format "largest %.2f um, at %.2f, %.2f, against %s um (%d points)" \
          [microns $distance] [microns $x] [microns $y] $spare_gap $samples]
    }
  }
}

# The next element of a chain after a net: a scan data pin, a latch's data
# pin or a scan output port, searched for through the buffers and delay
# cells that repair put on the way
proc next_on_chain {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach out [$net getBTerms] {
      if {[string match scan_out* [$out getName]]} {
        return [list port [$out getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* [$master getName]]
          && ![string match sg13g2_dlygate* [$master getName]])} {
        return [list pin $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return {}
}

# Scan chains: from each scan input port along scan data pins to a scan
# output port. Before stitching every scan data input is open, and the
# check says so rather than passing on chains that do not exist. Spare
# flops are on no chain and their scan data inputs are tied, so they are
# left out of the count.
set scan_flops 0
set open_inputs 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    if {[$scan_in getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$scan_flops > 0 && $open_inputs == $scan_flops} {
  result "scan chains" "not stitched" "pre-stitch database: $scan_flops scan flops, all scan data inputs open, chains and balance not judged"
} else {
  set lengths {}
  set broken {}
  foreach chain $scan_ports {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set reached ""
    set steps 0
    while {$reached eq "" && $steps <= $scan_flops} {
      incr steps
      lassign [next_on_chain $net] kind found
      if {$kind eq "port"} {
        set reached $found
      } elseif {$kind eq "pin"} {
        if {[[$found getMTerm] getName] eq "SCD"} {
          incr length
        }
        set net "NULL"
        foreach output [[$found getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set net [$output getNet]
            break
          }
        }
        if {$net eq "NULL"} {
          break
        }
      } else {
        break
      }
    }
    if {$reached eq ""} {
      lappend broken [$bterm getName]
    }
    lappend lengths $length
  }
  set count [llength $lengths]
  set ok_count [expr {$count == $scan_chains && [llength $broken] == 0}]
  result "scan chain count" [expr {$ok_count ? "pass" : "FAIL"}] \
    "$count chains, want $scan_chains[expr {[llength $broken] ? ", broken: $broken" : ""}]"
  if {$count > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 0}]
    result "scan chain balance" [expr {$spread <= $scan_balance_pct ? "pass" : "FAIL"}] \
      [format "lengths %s, spread %.2f%% against %.1f%%" $lengths $spread $scan_balance_pct]
  }

  # A top chain may be no longer than the partition's shortest, from the
  # partition's stitching record
  if {$level ne "eaves_recon" && $count > 0} {
    set record [file join [file dirname $build] eaves_recon scan_chains.txt]
    set partition_lengths {}
    if {[file readable $record]} {
      set file [open $record]
      foreach line [split [read $file] \n] {
        if {[regexp {^(\d+) (\d+) } $line -> chain position]} {
          dict set partition_lengths $chain [expr {$position + 1}]
        }
      }
      close $file
    }
    if {[dict size $partition_lengths] == 0} {
      result "top chains against partition" "FAIL" "no partition chain record in $record"
    } else {
      set partition_shortest [tcl::mathfunc::min {*}[dict values $partition_lengths]]
      result "top chains against partition" [expr {$longest <= $partition_shortest ? "pass" : "FAIL"}] \
        "longest top chain $longest, shortest partition chain $partition_shortest"
    }
  }
}

# Verdict
set failed 0
puts [format "%-40s %-13s %s" check verdict detail]
foreach entry $results {
  lassign $entry check verdict detail
  puts [format "%-40s %-13s %s" $check $verdict $detail]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
puts "check_floorplan $level: [expr {$failed ? "$failed checks failed" : "every check passed"}] on $database"
exit [expr {$failed ? 1 : 0}]
