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

global_placement -timing_driven -routability_driven -density $place_density
apply_guides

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
  eliminate_dead_logic
  set removed [expr {$instances_before + $ties_after - [llength [$block getInsts]]}]
  utl::info FLW 14 "$ties_before tie cells replaced by $ties_after, each for up to $tie_fanout pins within $tie_reach um ($removed cells removed)"
}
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
