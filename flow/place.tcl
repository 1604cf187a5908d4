# Global placement, electrical repair, legalization and first timing
source $::env(FLOW)/stage.tcl

read_db $build/floorplan.odb
read_timing_views
read_constraints
check_constraints
set_wire_estimates
set_dont_use $kit_dont_use

# Every port that switches gets its own buffer beside the pin
buffer_ports -buffer_cell $port_buffer

# Spare cells for metal-only ECOs, where the settings give spare_cells:
# one cluster of the mix at each point of a grid over each region, laid
# side by side in the row nearest the point and fixed before the placer
# runs, so that placement works around them. Every input gets a tie cell of
# its own for now, as the floorplan gave every other tied pin, and the tie
# sharing below groups them. With one tie for a whole cluster, the
# timing-driven placer buffered its 20 loads before the sharing ran. Every
# output is left open.
if {[info exists spare_cells]} {
  set block [ord::get_db_block]
  set site_dbu [ord::microns_to_dbu $site_width]
  set cluster_width 0
  foreach {kind master_name} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      stage_failed "spare cell $master_name is not in the library"
    }
    incr cluster_width [$master getWidth]
  }

  # Fixed boxes that a cluster must stay clear of: macros and partitions
  # with their halos, the settings' keep-outs and placement blockages
  set clear {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set outline [$inst getBBox]
      set halo [ord::microns_to_dbu $macro_halo]
      lappend clear [list [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
        [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]]
    }
  }
  foreach keepout $spare_keepouts {
    lappend clear [lmap value $keepout {ord::microns_to_dbu $value}]
  }
  foreach blockage [$block getBlockages] {
    set outline [$blockage getBBox]
    lappend clear [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  }

  set clusters 0
  set skipped {}
  foreach {region grid} $spare_regions {
    lassign [lmap value $region {ord::microns_to_dbu $value}] left bottom right top
    lassign $grid columns grid_rows
    for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$left + ($right - $left) * (2 * $column + 1) / (2 * $columns)}]
        set y [expr {$bottom + ($top - $bottom) * (2 * $row_index + 1) / (2 * $grid_rows)}]

        # The row nearest the point in which the cluster fits clear of
        # every fixed box, centred on the point as far as the row allows
        set best {}
        foreach row [$block getRows] {
          set bounds [$row getBBox]
          if {[$bounds xMax] - [$bounds xMin] < $cluster_width} {
            continue
          }
          set start [expr {min(max($x - $cluster_width / 2, [$bounds xMin]), [$bounds xMax] - $cluster_width)}]
          set start [expr {[$bounds xMin] + (($start - [$bounds xMin]) / $site_dbu) * $site_dbu}]
          set cluster_box [list $start [$bounds yMin] [expr {$start + $cluster_width}] [$bounds yMax]]
          set blocked 0
          foreach other $clear {
            lassign $other other_left other_bottom other_right other_top
            if {[lindex $cluster_box 0] < $other_right && [lindex $cluster_box 2] > $other_left &&
                [lindex $cluster_box 1] < $other_top && [lindex $cluster_box 3] > $other_bottom} {
              set blocked 1
              break
            }
          }
          if {$blocked} {
            continue
          }
          set distance [expr {abs($start + $cluster_width / 2 - $x) + abs(([$bounds yMin] + [$bounds yMax]) / 2 - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $start]
          }
        }
        if {$best eq "" || [lindex $best 0] > [ord::microns_to_dbu $spare_shift]} {
          lappend skipped [format "%.0f,%.0f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
          continue
        }
        lassign $best distance row start
        set cluster [format spare_%02d $clusters]
        set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
        foreach {kind master_name} $spare_cells {
          set master [[ord::get_db] findMaster $master_name]
          set inst [odb::dbInst_create $block $master ${cluster}_$kind]
          $inst setOrient [$row getOrient]
          $inst setLocation $start [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              set pin [[$iterm getMTerm] getName]
              set tie [odb::dbInst_create $block $tie_master tie_lo_${cluster}_${kind}_$pin]
              $tie setLocation $start [[$row getBBox] yMin]
              $tie setPlacementStatus PLACED
              set tie_net [odb::dbNet_create $block tie_lo_${cluster}_${kind}_${pin}_net]
              [$tie findITerm [lindex $tie_low 1]] connect $tie_net
              $iterm connect $tie_net
            }
          }
          incr start [$master getWidth]
        }
        lappend clear [list [expr {$start - $cluster_width}] [[$row getBBox] yMin] $start [[$row getBBox] yMax]]
        incr clusters
      }
    }
  }
  # Supplies now: global_connect passes over dont_touch cells later
  global_connect
  if {[llength $skipped]} {
    utl::warn FLW 16 "no room for a spare cluster near [join $skipped {, }] um"
  }
  utl::info FLW 15 "$clusters spare clusters of [expr {[llength $spare_cells] / 2}] cells, [format %.1f [expr {$clusters * [ord::dbu_to_microns $cluster_width] * $row_height}]] um2"
}

global_placement -timing_driven -routability_driven -density $place_density
apply_guides

# SRAM read drivers, where the settings give macro_read_driver. A read bit
# whose capture registers stand farther than the given reach from its pin
# leaves the pin through its first inverter or buffer and a strong buffer
# behind it, both fixed beside the pin before legalization, so the rows
# there make room for them. The SRAM's own output keeps its small load.
if {[info exists macro_read_driver]} {
  lassign $macro_read_driver driver_master reach
  set reach [ord::microns_to_dbu $reach]
  set block [ord::get_db_block]
  set taken [fixed_boxes]
  set held {}
  set inserted 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_cell} {
      continue
    }
    regexp {(\d+)\.u_macro$} [$macro getName] -> index
    for {set bit 0} {$bit < 32} {incr bit} {
      set pin [$macro findITerm "A_DOUT\[$bit\]"]
      set net [$pin getNet]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      set first [[lindex $sinks 0] getInst]
      if {[llength $sinks] != 1 || ![regexp {^sg13g2_(inv|buf)_} [[$first getMaster] getName]]} {
        stage_failed "[$macro getName]/A_DOUT\[$bit\] does not drive one inverter or buffer"
      }
      foreach iterm [$first getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set far_net [$output getNet]

      # The registers that capture the bit, through up to six gates
      set count 0
      set sum_x 0
      set sum_y 0
      set nets [list $far_net]
      for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach cone_net $nets {
          foreach iterm [$cone_net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set sink [$iterm getInst]
            if {[[$sink getMaster] isSequential]} {
              lassign [$iterm getAvgXY] found sink_x sink_y
              incr sum_x $sink_x
              incr sum_y $sink_y
              incr count
              continue
            }
            foreach sink_pin [$sink getITerms] {
              if {[$sink_pin isOutputSignal] && [$sink_pin getNet] ne "NULL"} {
                lappend next [$sink_pin getNet]
              }
            }
          }
        }
        set nets [lsort -unique $next]
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      if {$count == 0 || abs($sum_x / $count - $pin_x) + abs($sum_y / $count - $pin_y) <= $reach} {
        continue
      }

      # The placer's own repair may have put buffers behind the inverter, the
      # last of which then drives the long net. That one becomes the strong
      # buffer. Otherwise a new one goes in.
      set chain {}
      set drive_net $far_net
      while {1} {
        set loads {}
        foreach iterm [$drive_net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          break
        }
        set load [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
          break
        }
        lappend chain $load
        set drive_net [[$load findITerm X] getNet]
      }
      if {[llength $chain]} {
        set buffer [lindex $chain end]
        if {[[$buffer getMaster] getName] ne $driver_master} {
          replace_cell [$buffer getName] $driver_master
        }
      } else {
        set name macro_read_driver${index}_$bit
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] $name]
        set link [odb::dbNet_create $block ${name}_input]
        $output disconnect
        $output connect $link
        [$buffer findITerm A] connect $link
        [$buffer findITerm X] connect $far_net
        set chain [list $buffer]
      }
      fix_near $first $pin_x $pin_y taken
      foreach cell $chain {
        fix_near $cell $pin_x $pin_y taken
      }
      lappend held $first {*}$chain
      incr inserted
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  utl::info FLW 17 "$inserted SRAM read bits leave their pins through a fixed $driver_master"
}

# Shared ties, where the settings give tie_sharing. The floorplan gave
# every tied pin a tie cell of its own, and placement put each beside its
# pin. Now the pins are grouped along a spanning tree of their places, and
# a group gets one new tie at the centre of its box. A tie whose net
# reaches a port is left alone.
if {[info exists tie_sharing]} {
  lassign $tie_sharing tie_fanout tie_reach
  set block [ord::get_db_block]
  set instances_before [llength [$block getInsts]]
  set ties_before 0
  set ties_after 0
  foreach {kind tie} [list hi $tie_high lo $tie_low] {
    lassign $tie master_name pin_name
    set master [[ord::get_db] findMaster $master_name]
    set pins {}
    set points {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      incr ties_before
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend pins $iterm
          lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
      }
    }
    if {[llength $pins] == 0} {
      continue
    }

    # Bottom-up along the tree, a pin's group takes in its children's
    # groups, nearest first, while it stays within the fanout and its box
    # within the reach of its centre
    lassign [spanning_tree $points] order parent
    array unset children
    foreach index $order {
      lappend children([lindex $parent $index]) $index
    }
    array unset members
    array unset box
    set groups {}
    foreach index [lreverse $order] {
      lassign [lindex $points $index] x y
      set members($index) [list $index]
      set box($index) [list $x $y $x $y]
      set nearest {}
      if {[info exists children($index)]} {
        foreach child $children($index) {
          lassign [lindex $points $child] child_x child_y
          lappend nearest [list $child [expr {abs($child_x - $x) + abs($child_y - $y)}]]
        }
      }
      foreach pair [lsort -real -index 1 $nearest] {
        set child [lindex $pair 0]
        lassign $box($index) left bottom right top
        lassign $box($child) child_left child_bottom child_right child_top
        set merged [list [expr {min($left, $child_left)}] [expr {min($bottom, $child_bottom)}] \
          [expr {max($right, $child_right)}] [expr {max($top, $child_top)}]]
        lassign $merged left bottom right top
        if {[llength $members($index)] + [llength $members($child)] <= $tie_fanout &&
            ($right - $left) + ($top - $bottom) <= 2 * $tie_reach} {
          lappend members($index) {*}$members($child)
          set box($index) $merged
        } else {
          lappend groups [list $members($child) $box($child)]
        }
      }
    }
    set first [lindex $order 0]
    lappend groups [list $members($first) $box($first)]

    set number 0
    foreach group $groups {
      lassign $group indices bounds
      lassign $bounds left bottom right top
      set name tie_${kind}_shared$number
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation \
        [expr {[ord::microns_to_dbu [expr {($left + $right) / 2}]] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu [expr {($bottom + $top) / 2}]] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_[string tolower $pin_name]]
      [$inst findITerm $pin_name] connect $net
      foreach index $indices {
        set iterm [lindex $pins $index]
        $iterm disconnect
        $iterm connect $net
      }
      incr number
    }
    incr ties_after $number
  }

  # The old ties now drive nothing. The resizer removes them, since it
  # keeps its own list of drivers from timing-driven placement, and a cell
  # destroyed behind its back crashed the repair that follows.
  hold_spares
  eliminate_dead_logic
  set removed [expr {$instances_before + $ties_after - [llength [$block getInsts]]}]
  utl::info FLW 14 "$ties_before tie cells replaced by $ties_after, each for up to $tie_fanout pins within $tie_reach um ($removed cells removed)"
}
hold_spares
estimate_parasitics -placement

repair_design
legalize
estimate_parasitics -placement

# Setup only: hold waits for the clock tree
repair_timing -setup -repair_tns 100
legalize
check_placement -verbose
estimate_parasitics -placement

global_connect
check_macros
check_supplies
report_utilization place
report_timing_views place
utl::redirectFileBegin $build/reports/place_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd
save_stage place
