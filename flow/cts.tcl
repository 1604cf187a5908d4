# Clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

read_db $build/scan.odb
read_repair_views
read_constraints
set_wire_estimates
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Sinks of a clock net: every pin that it reaches through tree buffers
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# SRAMs off the tree. The builder would put them on a macro tree of their
# own, clocked well ahead of the flops; they join the register tree after.
# A partition stays on the tree, whose builder balances it by the insertion
# delay in its timing view.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    foreach pin {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      lappend bank_clocks $iterm
      $iterm disconnect
    }
  }
}

# Tree. The kit's Liberty allows a fanout of 8, clock nets included, so no
# cluster of sinks is larger. The builder finds no layout for its dummy
# loads in this kit and stops, so it balances without them.
set leaf_diameter 60
set tree_options {}
if {[info exists tree_over_blocks] && $tree_over_blocks} {
  lappend tree_options -no_obstruction_aware
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load {*}$tree_options

# Tree buffers over the kit's fanout limit. The builder's upper levels are
# not held to the cluster size: with shared ties at the top it gave TCK's
# root 16 buffers to drive. Such a net's sinks are split into groups of at
# most 8 by place, each behind a new buffer of the driver's size at the
# group's centre, so every sink of that net gains the same one buffer.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $fanout_limit} {
    continue
  }
  set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  set sinks [lsort -integer -index 1 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set name [$net getName]_split$group
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] ${name}_buffer]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block $name]
    $group_net setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
  }
  utl::info FLW 25 "[$net getName]: [llength $sinks] sinks split into $groups groups, each behind a new [[[$driver getInst] getMaster] getName]"
  incr split
}

# The TDO flop's clock inverter, fixed beside the jtag_tdo pin, where the
# settings ask for it, is driven from its tree's root net. The builder
# clustered it with TAP flops 1.5 mm away, and the launch on TCK's falling
# edge then left +0.148 ns of the output budget at sign-off.
if {[info exists tdo_clock_from_root] && $tdo_clock_from_root} {
  set tdo_flops [instances_matching {u_tap.jtag_tdo$*}]
  if {[llength $tdo_flops] != 1} {
    stage_failed "[llength $tdo_flops] TDO flops found, one expected"
  }
  set tdo_inverter [[[[lindex $tdo_flops 0] findITerm CLK] getNet] getFirstOutput]
  if {$tdo_inverter eq "NULL" || ![string match sg13g2_inv* [[[$tdo_inverter getInst] getMaster] getName]]} {
    stage_failed "the TDO flop's clock does not come from an inverter"
  }
  set tdo_input [[$tdo_inverter getInst] findITerm A]
  set root_buffers {}
  foreach iterm [[[$block findBTerm jtag_tck] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend root_buffers [$iterm getInst]
    }
  }
  if {[llength $root_buffers] != 1} {
    stage_failed "[llength $root_buffers] buffers on the jtag_tck port's net, one expected"
  }
  set tck_root [[[lindex $root_buffers 0] findITerm X] getNet]
  set old_net [[$tdo_input getNet] getName]
  $tdo_input disconnect
  $tdo_input connect $tck_root
  utl::info FLW 26 "TDO clock inverter moved from $old_net to the root net [$tck_root getName]"
}

# Each bank gets a buffer of its own beside its clock pins, driven from the
# parent of the nearest leaf buffer of the free branch, so the bank is
# clocked like that leaf's flops. A bank hung on a leaf net with room for
# two more sinks ended up to 620 um from the leaf's driver, and the routed
# wire cost 0.05 ns of hold at the bank's inputs.
set root_net [[$block findBTerm clk_core] getNet]
set leaf_buffers {}
foreach sink [tree_sinks $root_net] {
  set driver [[$sink getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    dict set leaf_buffers [$driver getInst] 1
  }
}
# Where the settings give macro_clock_at_reads, an SRAM is clocked like
# the registers that capture its read data instead: from the parent of the
# leaf nearest them, by a buffer beside that parent's driver, so that the
# long wire is the buffer's own. Clocked from beside its pins, the upper
# kernel SRAM, whose reads are captured 700 um away in the strip, came
# 0.15 ns after its capture registers.
proc read_capture_flops {macro} {
  set flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set nets [list [[$macro findITerm "A_DOUT\[$bit\]"] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set sink [$iterm getInst]
          if {[[$sink getMaster] isSequential]} {
            lappend flops $sink
            continue
          }
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [lsort -unique $flops]
}

proc read_capture_centre {macro} {
  set sum_x 0
  set sum_y 0
  set flops [read_capture_flops $macro]
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

set index 0
set parent_side_leaves {}
set at_reads [expr {[info exists macro_clock_at_reads] && $macro_clock_at_reads}]
foreach {a_clock bist_clock} $bank_clocks {
  set bank [$a_clock getInst]
  lassign [$a_clock getAvgXY] found x y
  if {$at_reads} {
    lassign [read_capture_centre $bank] target_x target_y
  } else {
    set target_x $x
    set target_y $y
  }
  set best ""
  set best_distance 1e12
  foreach leaf [dict keys $leaf_buffers] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 >= $fanout_limit} {
      continue
    }
    lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $target_x) + abs($leaf_y - $target_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stage_failed "no leaf buffer near [$bank getName] has a parent with room"
  }
  set bank_box [$bank getBBox]
  set buffer [odb::dbInst_create $block [$best getMaster] bank_clock_buffer$index]
  if {$at_reads} {
    set parent_driver [[[[$best findITerm A] getNet] getFirstOutput] getInst]
    lassign [$parent_driver getLocation] parent_x parent_y
    $buffer setLocation [expr {$parent_x + [[$parent_driver getMaster] getWidth]}] $parent_y
    lappend parent_side_leaves $buffer
  } elseif {$y > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
    # beside the pin edge, which faces down unless the SRAM is mirrored
    $buffer setLocation $x [expr {[$bank_box yMax] + [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]}]
  } else {
    $buffer setLocation $x [expr {[$bank_box yMin] - [ord::microns_to_dbu [expr {$macro_halo + 2 * $row_height}]]}]
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block bank_clock$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $a_clock connect $net
  $bist_clock connect $net
  utl::info FLW 50 [format "%s clocked by bank_clock_buffer%d, beside %s %.0f um away" \
    [$bank getName] $index [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

# Flops that the builder left on a branch net far from its driver (two of
# the top's, 1.5 mm from a strip buffer, at 1.07 ns of slew) get a buffer of
# their own in the same way, where the settings give a reach.
if {[info exists clock_sink_reach]} {
  set reach [ord::microns_to_dbu $clock_sink_reach]
  set leaves {}
  foreach leaf [dict keys $leaf_buffers] {
    set branch 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set branch 1
      }
    }
    if {!$branch} {
      lappend leaves $leaf
    }
  }
  set strays 0
  foreach sink [tree_sinks $root_net] {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $leaves [$driver getInst]] >= 0
        || [$driver getInst] in $parent_side_leaves} {
      continue
    }
    lassign [$sink getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
      continue
    }
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      if {[llength [[[$leaf findITerm A] getNet] getITerms]] - 1 >= $fanout_limit} {
        continue
      }
      lassign [[$leaf findITerm X] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      stage_failed "no leaf buffer near [[$sink getInst] getName] has a parent with room"
    }
    set buffer [odb::dbInst_create $block [$best getMaster] stray_clock_buffer$strays]
    $buffer setLocation [lindex [[$sink getInst] getLocation] 0] [lindex [[$sink getInst] getLocation] 1]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block stray_clock$strays]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $sink connect $net
    utl::info FLW 51 [format "%s clocked by stray_clock_buffer%d, beside %s %.0f um away" \
      [[$sink getInst] getName] $strays [$best getName] [ord::dbu_to_microns $best_distance]]
    incr strays
  }
}
# Sinks that the builder hung on a branch buffer, ahead of the leaves, are
# clocked one buffer early (the partition's free branch reached 1.61 ns
# against 1.80 ns on average). Moved onto the nearest leaf with room, they
# made that leaf the slowest of the tree (0.265 ns against about 0.17, and
# 0.288 ns of flop skew in the routed partition). Each group of them within
# the cluster diameter gets a leaf buffer of its own on the same branch
# net instead, at the group's centre, so the branch's fanout does not grow.
# A clock gate stays where the builder put it, ahead of its own subtree.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      set branch 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set branch 1
        }
      }
      if {$branch} {
        lappend nets $output
      } else {
        lappend leaves $buffer
      }
    }
  }
  return $leaves
}

set tree_roots [list $root_net]
foreach inst [$block getInsts] {
  if {[string match *slgcp* [[$inst getMaster] getName]]} {
    lappend tree_roots [[$inst findITerm GCLK] getNet]
  }
}
set radius [ord::microns_to_dbu [expr {$leaf_diameter / 2.0}]]
set added 0
set regrouped 0
foreach tree_root $tree_roots {
  set leaves [tree_leaves $tree_root]
  set masters {}
  foreach leaf $leaves {
    if {![string match *_clock_buffer* [$leaf getName]]} {
      dict incr masters [[$leaf getMaster] getName]
    }
  }
  if {![dict size $masters]} {
    continue
  }
  set leaf_master [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]]

  set branch_sinks {}
  foreach sink [tree_sinks $tree_root] {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $leaves [$driver getInst]] >= 0
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [string match *slgcp* [[[$sink getInst] getMaster] getName]]} {
      continue
    }
    dict lappend branch_sinks [[$sink getNet] getName] $sink
  }

  dict for {net_name sinks} $branch_sinks {
    set branch_net [$block findNet $net_name]
    while {[llength $sinks]} {
      lassign [[lindex $sinks 0] getAvgXY] found seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        if {[llength $group] < $fanout_limit && abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      set buffer [odb::dbInst_create $block $leaf_master branch_leaf_buffer$added]
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block branch_leaf$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $branch_net
      [$buffer findITerm X] connect $net
      foreach sink $group {
        $sink connect $net
      }
      utl::info FLW 52 [format "%d sinks of branch net %s clocked by branch_leaf_buffer%d (%s)" \
        $count $net_name $added [$leaf_master getName]]
      incr added
      incr regrouped $count
    }
  }
}
utl::info FLW 54 "$regrouped sinks on branch buffers clocked by $added leaf buffers of their own"

# A clock gate that the settings name gets a buffer ahead of its clock
# input, placed beside it. Routing stretches the gated trees by different
# amounts, so the builder's balance at placement does not hold for them all.
if {[info exists gate_delay]} {
  foreach {gate master} $gate_delay {
    lassign [[$block findInst $gate] getLocation] x y
    insert_buffer -buffer_cell $master -load_pins [list $gate/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_delay_buffer -net_name "[string map {. _} $gate]_clock"
    utl::info FLW 57 "$gate clocked through a $master"
  }
}
legalize

# Leaf buffers that legalization left farther than the settings' leaf_reach
# from the centre of their sinks go back to the nearest site there, held
# while the cells around them are legalized again. Where the rows near the
# sinks are full or missing, legalization took some of the top's leaves 80
# to 450 um away. The trees of the ports in leaf_reach_ports get the same
# rule. The builder's tree for the fabric clock, whose 116 flops lie along
# the strip, put all its leaf buffers near x = 3,100 um, with flops up to
# 880 um away, and two clock pins came out at 153 ps of slew at the typical
# corner in the sign-off of run release-20, against 150.
if {[info exists leaf_reach]} {
  set reach [ord::microns_to_dbu $leaf_reach]
  set held {}
  set held_boxes {}
  set reach_roots $tree_roots
  if {[info exists leaf_reach_ports]} {
    foreach port $leaf_reach_ports {
      lappend reach_roots [[$block findBTerm $port] getNet]
    }
  }
  foreach tree_root $reach_roots {
    foreach leaf [tree_leaves $tree_root] {
      if {$leaf in $parent_side_leaves} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set centre_x [expr {$sum_x / $count}]
      set centre_y [expr {$sum_y / $count}]
      set bounds [$leaf getBBox]
      set width [$bounds getDX]
      set leaf_x [expr {[$bounds xMin] + $width / 2}]
      set leaf_y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
      set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
      if {$distance <= $reach} {
        continue
      }

      # the row nearest the centre, and the site in it
      set best_row ""
      set best_gap 1e12
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$centre_x < [$row_box xMin] + $width || $centre_x > [$row_box xMax] - $width} {
          continue
        }
        set gap [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $centre_y)}]
        if {$gap < $best_gap} {
          set best_row $row
          set best_gap $gap
        }
      }
      if {$best_row eq ""} {
        continue
      }
      set row_box [$best_row getBBox]
      set site_width [[$best_row getSite] getWidth]
      set x [expr {[$row_box xMin] + (($centre_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
      set y [$row_box yMin]
      set box [list $x $y [expr {$x + $width}] [$row_box yMax]]
      set clash 0
      foreach other $held_boxes {
        lassign $other left bottom right top
        if {[lindex $box 0] < $right && [lindex $box 2] > $left && [lindex $box 1] < $top && [lindex $box 3] > $bottom} {
          set clash 1
        }
      }
      if {$clash} {
        continue
      }
      lappend held_boxes $box
      $leaf setOrient [$best_row getOrient]
      $leaf setLocation $x $y
      $leaf setPlacementStatus FIRM
      lappend held $leaf
      utl::info FLW 55 [format "%s moved back to its %d sinks from %.0f um away" \
        [$leaf getName] $count [ord::dbu_to_microns $distance]]
    }
  }
  if {[llength $held]} {
    legalize
    foreach leaf $held {
      $leaf setPlacementStatus PLACED
    }
  }
  utl::info FLW 56 "[llength $held] leaf buffers moved back to their sinks"
}

# Port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Branch latencies at each corner, the free branch and each clock gate's,
# from the same mean of early and late arrival that the port budgets use
proc report_branches {stage} {
  global build
  set block [ord::get_db_block]
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    dict set latencies [string map {\\ ""} [sta::get_full_name $pin]] $corners
  }
  set branches [list free [[$block findBTerm clk_core] getNet]]
  foreach inst [$block getInsts] {
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      lappend branches [string map {\\ ""} [$inst getName]] [[$inst findITerm GCLK] getNet]
    }
  }
  set report [open $build/reports/${stage}_branches.txt w]
  puts $report [format "%-22s %6s   %-26s   %-26s" branch sinks "slow min/mean/max ns" "fast min/mean/max ns"]
  foreach {name net} $branches {
    set line [format "%-22s" $name]
    set times {}
    foreach sink [tree_sinks $net] {
      set pin [string map {\\ ""} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      if {[dict exists $latencies $pin]} {
        dict for {corner time} [dict get $latencies $pin] {
          dict lappend times $corner [expr {$time * 1e9}]
        }
      }
    }
    append line [format " %6d" [llength [dict get $times slow]]]
    foreach corner {slow fast} {
      set values [lsort -real [dict get $times $corner]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format "   %8.3f %8.3f %8.3f" [lindex $values 0] $mean [lindex $values end]]
    }
    puts $report $line
  }
  close $report
  set file [open $build/reports/${stage}_branches.txt]
  puts [read $file]
  close $file
}
# Tree buffers whose nets the estimate puts over the settings' slew go up
# one size. These are the tree's longest nets, and routing stretches them
# most: the free branch's level-4 net at 0.18 ns of slew came out at 0.25
# ns, and the flops under it 0.16 ns later than estimated.
if {[info exists tree_slew_limit]} {
  set upsized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/X] slew_max] > $tree_slew_limit} {
      replace_cell [$inst getName] sg13g2_buf_16
      incr upsized
    }
  }
  utl::info FLW 58 "$upsized tree buffers over $tree_slew_limit ns of slew sized up to sg13g2_buf_16"
  legalize
  estimate_parasitics -placement
}
report_branches cts_tree

# SRAMs clocked at their reads, once the tree's arrivals are known. A
# buffer that still clocks its SRAM more than 0.05 ns after the mean of the
# registers that capture the reads takes its input from higher up the
# tree: the first net whose arrival, plus the buffer's own delay and wire,
# lands the SRAM at or before that mean. It moves beside that net's driver.
# Beside the parent of the nearest leaf, the upper kernel SRAM still came
# 0.13 ns after its registers, since its buffer drives 700 um of wire.
proc pin_arrival {iterm} {
  return [get_property [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] arrival_max_rise]
}
set climbed 0
foreach buffer $parent_side_leaves {
  set clock_pin ""
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A_CLK"} {
      set clock_pin $iterm
    }
  }
  set macro [$clock_pin getInst]
  set arrivals [lmap flop [read_capture_flops $macro] {pin_arrival [$flop findITerm CLK]}]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrival [pin_arrival $clock_pin]
  if {$arrival - $target <= 0.05} {
    continue
  }
  set own_delay [expr {$arrival - [pin_arrival [$buffer findITerm A]]}]
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  set choice {}
  for {set hop 0} {$hop < 4 && $driver ne "NULL"} {incr hop} {
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      break
    }
    set driver [[[$driver_inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength [[$driver getNet] getITerms]] - 1 >= $fanout_limit} {
      break
    }
    set estimate [expr {[pin_arrival $driver] + $own_delay}]
    if {$estimate <= $target} {
      set choice [list [$driver getNet] [$driver getInst] $estimate]
      break
    }
  }
  if {![llength $choice]} {
    utl::warn FLW 53 [format "%s is %.3f ns after its reads' registers, and no tree net higher up lands it earlier" \
      [$macro getName] [expr {$arrival - $target}]]
    continue
  }
  lassign $choice net parent estimate
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [$parent getLocation] x y
  $buffer setLocation [expr {$x + [[$parent getMaster] getWidth]}] $y
  utl::info FLW 59 [format "%s: clock %.3f ns against its reads' registers' %.3f ns, %s moved to %s (%.3f ns estimated)" \
    [$macro getName] $arrival $target [$buffer getName] [$net getName] $estimate]
  incr climbed
}
if {$climbed} {
  legalize
  estimate_parasitics -placement
}

# The BIST address and control run to all four banks, whose pins allow
# 0.595 ns of transition at the slow corner. Routed and extracted, these
# nets carry up to 0.29 fF/um against the estimate's 0.17, and 16 pins came
# out at up to 0.654 ns after a repair with 20% in hand. Repair therefore
# keeps 35% of every slew limit in hand, which binds only at the banks.
repair_design -slew_margin 35 -cap_margin 20

# Long nets are cut where the settings ask for it. The top's strip nets of
# 2 to 3 mm came out of routing at up to 966 fF against 600, since the
# estimate here has neither their detours nor their coupling.
if {[info exists repair_wire_length]} {
  repair_design -slew_margin 35 -cap_margin 20 -max_wire_length $repair_wire_length
}

# Setup first, then hold with a small margin. Hold buffers are held to 10%
# of the instances, which keeps their area well under 10% of the cells.
# The margin of 0.05 ns came out at -0.046 ns at a bank's data pin once the
# routed partition was extracted, so it is 0.1 ns.
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_hold -hold_margin 0.1 -max_buffer_percent 10
legalize
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies
report_utilization cts
report_timing_views cts
report_corner_slacks cts
report_branches cts
save_stage cts
