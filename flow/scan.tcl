# Scan chains stitched in placement order, each ending in a lockup latch
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

read_db $build/place.odb
read_repair_views
read_constraints
set_wire_estimates
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Flops kept off the chains: every stage of every synchronizer (the
# modules that synthesis listed), the settings' own cells and clocks
set excluded {}
set file [open $build/scan_exclude.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} {
    lappend excluded {*}[instances_under [lindex $line 0]]
  }
}
close $file
if {[info exists scan_exclude_cells]} {
  foreach pattern $scan_exclude_cells {
    lappend excluded {*}[instances_matching $pattern]
  }
}
# Spare flops are on no chain, and their clocks are tied low
lappend excluded {*}[spare_instances]
if {[info exists scan_exclude_clocks]} {
  foreach inst [$block getInsts] {
    if {$inst in $excluded} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$inst findITerm SCD] ne "NULL" && [clock_root $clock] in $scan_exclude_clocks} {
      lappend excluded $inst
    }
  }
}

# Scan flops with their centres in microns, by clock domain
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || $inst in $excluded} {
    continue
  }
  if {[$scan_data getNet] ne "NULL"} {
    stage_failed "[$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr flop_count
}
if {[llength $scan_ports] != $scan_chains} {
  stage_failed "the settings give $scan_chains chains but scan ports $scan_ports"
}
if {$flop_count < $scan_chains} {
  stage_failed "$flop_count scan flops for $scan_chains chains"
}

# A share of flops walked in vertical strips, up one strip and down the
# next, from the west or from the east
proc strip_order {share from_west} {
  set strip_width 30.0
  set strips {}
  foreach flop $share {
    dict lappend strips [expr {int(floor([lindex $flop 1] / $strip_width))}] $flop
  }
  set keys [lsort -integer [dict keys $strips]]
  if {!$from_west} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set strip [lsort -real -index 2 [dict get $strips $key]]
    if {!$upward} {
      set strip [lreverse $strip]
    }
    foreach flop $strip {
      lappend order [lindex $flop 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Placement order. The chains share the flops equally. The largest domain
# (clk_core) is cut into shares from west to east, one a chain, and every
# other domain's flops close the last chain, behind a lockup latch. The
# strips of a share run from the outer edge towards the middle, so each
# chain ends near the scan pins.
set main_domain ""
foreach {domain flops} $domains {
  if {$main_domain eq "" || [llength $flops] > [llength [dict get $domains $main_domain]]} {
    set main_domain $domain
  }
}
set by_x [lsort -real -index 1 [dict get $domains $main_domain]]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  if {$chain == $scan_chains - 1} {
    set last [expr {[llength $by_x] - 1}]
  }
  set order [strip_order [lrange $by_x $first $last] [expr {2 * $chain + 1 < $scan_chains}]]
  set first [expr {$last + 1}]
  lappend chains $order
}
foreach {domain flops} $domains {
  if {$domain ne $main_domain} {
    lset chains end [concat [lindex $chains end] [strip_order $flops 1]]
    utl::info FLW 31 "[llength $flops] flops of $domain close chain [lindex $scan_ports end]"
  }
}

# Instances and nets of our own, placed near a point in microns
proc add_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc pin_location {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[$box yMax] + 4000}]]]
}

# Stitching. The scan input gets a port buffer, every flop takes its scan
# data from the one before, and the last flop feeds a lockup latch on its
# own clock where the level's chains leave for another level's flops. The latch is open while the clock is low, so its output moves
# half a cycle after the last flop and holds across the skew to whatever
# samples the chain at the next level. A buffer drives the scan output.
set order_file [open $build/scan_chains.txt w]
puts $order_file "# chain position instance"
set lengths {}
foreach chain $scan_ports order $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    stage_failed "chain $chain has no scan_in or scan_out port"
  }

  # Whatever the RTL tied to the scan output goes
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }

  lassign [pin_location "scan_in\[$chain\]"] x y
  set in_buffer [add_cell scan_in_buffer$chain $port_buffer $x $y]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [output_net $in_buffer X]

  # A hop between clock domains passes a lockup latch on the clock of
  # the flop before it
  set position 0
  set previous_inst ""
  foreach inst $order {
    if {$previous_inst ne "" && [clock_root [$inst findITerm CLK]] ne [clock_root [$previous_inst findITerm CLK]]} {
      lassign [$previous_inst getLocation] x y
      set latch [add_cell scan_crossing_lockup${chain}_$position sg13g2_dllrq_1 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie [add_cell scan_crossing_lockup_tie${chain}_$position [lindex $tie_high 0] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      [$latch findITerm RESET_B] connect [output_net $tie [lindex $tie_high 1]]
      set previous [output_net $latch Q]
      puts $order_file "# chain $chain: scan_crossing_lockup${chain}_$position ahead of position $position"
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
    set previous_inst $inst
    puts $order_file "$chain $position [string map {\\ ""} [$inst getName]]"
    incr position
  }
  lappend lengths $position

  # Chain-end lockup latch, where the settings ask for one
  if {![info exists scan_end_lockup] || $scan_end_lockup} {
    set last [lindex $order end]
    lassign [$last getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set latch [add_cell scan_lockup$chain sg13g2_dllrq_1 $x $y]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set tie [add_cell scan_lockup_tie$chain [lindex $tie_high 0] $x $y]
    [$latch findITerm RESET_B] connect [output_net $tie [lindex $tie_high 1]]
    set previous [output_net $latch Q]
  }

  lassign [pin_location "scan_out\[$chain\]"] x y
  set out_buffer [add_cell scan_out_buffer$chain $port_buffer $x $y]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
}
close $order_file

# Chains must agree within the settings' balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
set report [open $build/reports/scan_chains.txt w]
foreach chain $scan_ports length $lengths {
  puts $report "chain $chain  $length flops, scan_in\[$chain\] to scan_out\[$chain\] through scan_lockup$chain"
}
puts $report [format "spread %.2f%% against %.1f%%" $spread $scan_balance_pct]
close $report
utl::info FLW 30 [format "%d chains of %s flops, spread %.2f%%" $scan_chains [join $lengths " and "] $spread]
if {$spread > $scan_balance_pct} {
  stage_failed "the chains differ by more than $scan_balance_pct%"
}

# Every scan enable on scan_enable, and no scan input left open
set enable_net [[$block findBTerm scan_enable] getNet]
foreach iterm [lindex [scan_pins] 1] {
  if {[$iterm getNet] ne $enable_net} {
    stage_failed "[[$iterm getInst] getName]/SCE is not on scan_enable"
  }
}
foreach iterm [lindex [scan_pins] 0] {
  if {[$iterm getNet] eq "NULL" && [$iterm getInst] ni $excluded} {
    stage_failed "[[$iterm getInst] getName]/SCD is still open"
  }
}

# Port buffers for the test pins, which placement left alone while they
# were held by case analysis
foreach port {scan_mode scan_enable} {
  set net [[$block findBTerm $port] getNet]
  lassign [pin_location $port] x y
  set buffer [add_cell ${port}_buffer $port_buffer $x $y]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
}

# scan_enable tree, where the settings give scan_enable_tree (fanout and
# levels). Repair made this net a tree of 57,600 um, against 33,500 um for
# a spanning tree of its sinks, so the tree is cut out of that spanning
# tree instead. From the leaves up, a node's net takes in its children's
# nets while it has no more loads than the fanout. Past that, the largest
# child nets get a buffer each and count as one load, as long as the
# buffers stack up no deeper than the given levels. A deeper subtree gets
# a buffer that is left for the next round, which spans a tree over these
# buffers alone, one level deep, and so on up to the port buffer.
if {[info exists scan_enable_tree]} {
  lassign $scan_enable_tree enable_fanout local_levels
  set enable_root [[$block findInst scan_enable_buffer] findITerm X]
  set enable_net [$enable_root getNet]
  lassign [$enable_root getAvgXY] found x y
  set root [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  # Buffer sizes by the load that they drive: pins at about 5 fF and wire
  # at the estimate's 0.17 fF/um. In capture the enable has about 4 ns from
  # the top's test pins to a copy's far flops, and stacks of buf_2 at up to
  # 80 fF took 0.3 ns a stage, so every stage gets about twice that drive.
  set enable_buffers {sg13g2_buf_4 60 sg13g2_buf_8 160 sg13g2_buf_16 1e9}
  proc enable_buffer {loads wire x y} {
    global enable_buffers enable_buffer_count enable_length
    set enable_length [expr {$enable_length + $wire}]
    set load [expr {5.0 * [llength $loads] + 0.17 * $wire}]
    foreach {master limit} $enable_buffers {
      if {$load <= $limit} {
        break
      }
    }
    set buffer [add_cell scan_enable_tree$enable_buffer_count $master $x $y]
    set net [output_net $buffer X]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr enable_buffer_count
    return [$buffer findITerm A]
  }

  # The partitions' enable pins stay off the tree. Their own trees follow,
  # so they get a net of their own from a buffer beside the port buffer.
  set loads {}
  set points {}
  set partition_pins {}
  foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads $iterm
    lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $partition_pins]} {
    set buffer [add_cell scan_enable_partitions sg13g2_buf_16 {*}$root]
    set net [output_net $buffer X]
    foreach iterm $partition_pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
  }
  set enable_buffer_count 0
  set enable_length 0.0
  set spanning_length 0.0
  set levels $local_levels
  set round 0
  while {[llength $loads] > $enable_fanout} {
    lassign [spanning_tree $points $root] order parent
    array unset children
    foreach index $order {
      lappend children([lindex $parent $index]) $index
    }
    if {$round == 0} {
      set spanning_length 0.0
      foreach index $order {
        set above [lindex $parent $index]
        lassign [lindex $points $index] x y
        lassign [expr {$above < 0 ? $root : [lindex $points $above]}] above_x above_y
        set spanning_length [expr {$spanning_length + abs($x - $above_x) + abs($y - $above_y)}]
      }
    }

    # Each node's open net: its loads, the buffers stacked under it and
    # its wire along the tree
    array unset open_loads
    array unset open_height
    array unset open_wire
    set next_loads {}
    set next_points {}
    foreach index [lreverse $order] {
      lassign [lindex $points $index] x y
      set members [list [lindex $loads $index]]
      set height 0
      set wire 0.0
      set total 1
      set nearby {}
      if {[info exists children($index)]} {
        foreach child $children($index) {
          incr total [llength $open_loads($child)]
          lappend nearby [list $child [llength $open_loads($child)]]
        }
      }
      foreach pair [lsort -integer -decreasing -index 1 $nearby] {
        set child [lindex $pair 0]
        lassign [lindex $points $child] child_x child_y
        set edge [expr {abs($child_x - $x) + abs($child_y - $y)}]
        set child_loads [llength $open_loads($child)]
        if {$total <= $enable_fanout} {
          lappend members {*}$open_loads($child)
          set height [expr {max($height, $open_height($child))}]
          set wire [expr {$wire + $edge + $open_wire($child)}]
        } elseif {$open_height($child) + 1 < $levels} {
          lappend members [enable_buffer $open_loads($child) $open_wire($child) $child_x $child_y]
          set height [expr {max($height, $open_height($child) + 1)}]
          set wire [expr {$wire + $edge}]
          incr total [expr {1 - $child_loads}]
        } else {
          lappend next_loads [enable_buffer $open_loads($child) $open_wire($child) $child_x $child_y]
          lappend next_points [list $child_x $child_y]
          incr total [expr {-$child_loads}]
        }
      }
      set open_loads($index) $members
      set open_height($index) $height
      set open_wire($index) $wire
    }
    foreach child $children(-1) {
      lassign [lindex $points $child] child_x child_y
      lappend next_loads [enable_buffer $open_loads($child) $open_wire($child) $child_x $child_y]
      lappend next_points [list $child_x $child_y]
    }
    utl::info FLW 32 "scan_enable round $round: [llength $loads] loads under [llength $next_loads] nets that go on, up to $levels buffers deep"
    set loads $next_loads
    set points $next_points
    set levels 1
    incr round
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $enable_net
  }
  utl::info FLW 33 [format "scan_enable tree of %d buffers, %.0f um below the port buffer's net, against %.0f um for a spanning tree of its sinks" \
    $enable_buffer_count $enable_length $spanning_length]

  # Repeaters toward far loads. Repair had strung buf_4 and buf_8 at 0.2
  # to 0.35 ns a stage along the nets from the port buffer to the far
  # loads, 1.1 mm to the tree's east branch in the partition and 2.2 mm to
  # the west copies' pins at the top. Each step goes one repeater spacing
  # from its driver toward the far loads, east or west first and then
  # north or south, and takes the loads that lie nearer to it. It stops
  # where the next repeater would stand on a macro or a partition.
  set repeater_spacing [expr {0.9 * ([info exists repair_wire_length] ? $repair_wire_length : 500)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  proc repeat_toward_far_loads {net from spacing blocked} {
    global enable_repeater_count
    lassign $from from_x from_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      if {abs($x - $from_x) + abs($y - $from_y) > $spacing} {
        lappend far $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} {
      return
    }
    set target_x [expr {$sum_x / [llength $far]}]
    set target_y [expr {$sum_y / [llength $far]}]
    set along_x [expr {min($spacing, abs($target_x - $from_x))}]
    set along_y [expr {min($spacing - $along_x, abs($target_y - $from_y))}]
    set x [expr {$from_x + ($target_x < $from_x ? -$along_x : $along_x)}]
    set y [expr {$from_y + ($target_y < $from_y ? -$along_y : $along_y)}]
    foreach box $blocked {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        return
      }
    }
    set nearer {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      set load_x [ord::dbu_to_microns $load_x]
      set load_y [ord::dbu_to_microns $load_y]
      if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $from_x) + abs($load_y - $from_y)} {
        lappend nearer $iterm
      }
    }
    if {![llength $nearer] || $enable_repeater_count >= 40} {
      return
    }
    set repeater [add_cell scan_enable_repeater$enable_repeater_count sg13g2_buf_16 $x $y]
    incr enable_repeater_count
    set repeated [output_net $repeater X]
    foreach iterm $nearer {
      $iterm disconnect
      $iterm connect $repeated
    }
    [$repeater findITerm A] connect $net
    repeat_toward_far_loads $repeated [list $x $y] $spacing $blocked
  }
  set enable_repeater_count 0
  repeat_toward_far_loads $enable_net $root $repeater_spacing $blocked
  set partitions_buffer [$block findInst scan_enable_partitions]
  if {$partitions_buffer ne "NULL"} {
    repeat_toward_far_loads [[$partitions_buffer findITerm X] getNet] $root $repeater_spacing $blocked
  }
  utl::info FLW 34 [format "scan_enable: %d repeaters at most %.0f um apart toward far loads" \
    $enable_repeater_count $repeater_spacing]
}

# The new nets and the two test nets, now free in the flow's constraints,
# get their buffers before legalization
estimate_parasitics -placement
repair_design
legalize
check_placement -verbose
estimate_parasitics -placement
check_constraints

global_connect
check_supplies
report_utilization scan
report_timing_views scan
save_stage scan
