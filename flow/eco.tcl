# ECO on the routed database: the last timing, slew, capacitance and antenna repairs
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

if {[catch {read_db $build/route.odb} message]} {
  stage_failed "the routed database does not read: $message"
}
read_repair_views
set ::clock_tree_built 1
read_constraints
set_route_estimates
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Router markers and parasitics of a saved database, from a session of its
# own. Extraction rewrites every wire and drops the router's patches, so
# this session must not extract. The router in turn keeps the markers of
# its earlier runs in a session and counts them again, so markers are
# counted by check_drc on each saved database, the routed one included.
# Parasitics come from the kit's extraction rules, with the slow and fast
# corners 12% up and down as in the finish stage.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc check_saved_database {database label} {
  global build rules
  set report $build/reports/${label}_drc.rpt
  set script [open $build/eco_check.tcl w]
  puts $script "set_thread_count $::env(THREADS)"
  puts $script "read_db $database"
  puts $script "drt::check_drc -output_file $report"
  puts $script "define_process_corner -ext_model_index 0 nominal"
  puts $script "extract_parasitics -ext_model_file $rules"
  puts $script "write_spef $build/eco.spef"
  close $script
  file delete $report $build/eco.spef
  if {[catch {exec openroad -no_splash -exit $build/eco_check.tcl >@ stdout 2>@ stderr} message]} {
    stage_failed "the check of $database failed: $message"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file

  set file [open $build/eco.spef]
  set nominal [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
    stage_failed "the SPEF has no capacitance unit of 1 PF to scale"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $build/eco_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $file
    utl::redirectStringBegin
    set status [catch {read_spef -corner $corner $build/eco_$corner.spef} result]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$status || [regexp {\[(WARNING|ERROR) } $log]} {
      stage_failed "the $corner corner's parasitics do not read cleanly: $result"
    }
  }
  return $markers
}

# Hold repair's margin here, and the worst hold slack under which the ECO
# counts hold as missed (ns); a level's settings may raise both
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.03
}
if {![info exists eco_hold_target]} {
  set eco_hold_target 0.0
}

# Setup, hold, slew and capacitance misses, and antenna violations apart
proc count_misses {label markers} {
  set setup [sta::endpoint_violation_count max]
  set hold [sta::endpoint_violation_count min]
  if {$hold == 0 && [worst_slack -min] < $::eco_hold_target} {
    utl::info FLW 77 [format "%s: worst hold slack %.3f ns, under the level's %.3f ns" \
      $label [worst_slack -min] $::eco_hold_target]
    set hold 1
  }
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  set antennas [check_antennas]
  utl::info FLW 70 "$label: $setup setup and $hold hold endpoints, $slews slew and\
    $capacitances capacitance violators, $antennas antenna violations, router markers $markers"
  return [list [expr {$setup + $hold + $slews + $capacitances}] $antennas]
}

# Every pin of a net, with its cell's master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Drivers of the slew and capacitance violators that repair_design leaves.
# It reads wire load models here (EST-0027), so it passed the kernel SRAMs'
# shared BIST and address nets, 700 um over the SRAMs from a buf_2 or buf_4
# at up to 1.17 ns against 1.00. On the extracted parasitics a buffer that
# drives such a net is swapped for the kit's strongest.
proc size_up_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set sized 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"} {
        replace_cell $inst sg13g2_buf_16
        incr sized
      }
    }
  }
  utl::info FLW 76 "$sized drivers of slew or capacitance violators sized up to sg13g2_buf_16"
}

# Detailed routing in explicit steps. The router's own schedule turns to
# its guide-tiles flow once fewer than about a hundred violations are left
# after its third iteration, and on the top that flow stalled for over half
# an hour in the setup of one worker, at 7.7 GB (run record eco-stall-1).
# The steps are the router's first three iterations, then repair
# iterations with marker costs, then wider and costlier ones, and they end
# as soon as no violation is left.
proc route_in_steps {} {
  set shape 8
  set marker 32
  detailed_route -single_step_dr -verbose 1
  set steps [list \
    [list 7 0 3 $shape 0 $shape 0.95 1 1] \
    [list 7 -2 3 $shape $shape $shape 0.95 1 1] \
    [list 7 -5 3 $shape $shape $shape 0.95 1 1]]
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend steps [list 7 $offset 8 $shape $marker $shape 0.95 0 1]
  }
  lappend steps \
    [list 5 -4 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {8 * $shape}] 0.99 2 0] \
    [list 7 -5 8 [expr {16 * $shape}] [expr {4 * $marker}] [expr {16 * $shape}] 0.99 2 0] \
    [list 3 0 12 [expr {8 * $shape}] [expr {2 * $marker}] [expr {8 * $shape}] 0.99 1 0] \
    [list 3 -1 12 [expr {8 * $shape}] [expr {2 * $marker}] [expr {8 * $shape}] 0.99 1 0] \
    [list 3 -2 12 [expr {8 * $shape}] [expr {2 * $marker}] [expr {8 * $shape}] 0.99 1 0] \
    [list 7 -4 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
    [list 9 -5 8 [expr {32 * $shape}] [expr {8 * $marker}] [expr {32 * $shape}] 0.99 2 0] \
    [list 11 -7 12 [expr {64 * $shape}] [expr {16 * $marker}] [expr {64 * $shape}] 0.99 2 0] \
    [list 11 -8 12 [expr {128 * $shape}] [expr {32 * $marker}] [expr {128 * $shape}] 0.995 2 0]
  foreach offset {-6 -5 -4 -3 -2 -1 0} {
    lappend steps [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0]
  }
  set step_count 0
  foreach step $steps {
    if {$step_count >= 3 && [detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr {*}$step
    incr step_count
    utl::info FLW 79 "routing step $step_count ($step): [detailed_route_num_drvs] violations"
  }
  drt::step_end
}

# Detailed routing. On a routed database the router can stop on a pin
# without an access point (DRT-1231), also on a net that the ECO did not
# touch. That net's wire is destroyed and the routing runs again.
proc route_detailed {{steps_allowed 1}} {
  global build
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {$steps_allowed && [info exists ::eco_route_in_steps] && $::eco_route_in_steps} {
      set command route_in_steps
    } else {
      set command [list detailed_route -verbose 1]
    }
    set status [catch {tee -file $build/logs/eco_detailed_route.log $command} message]
    if {!$status} {
      return
    }
    set file [open $build/logs/eco_detailed_route.log]
    set log [read $file]
    close $file
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
      stage_failed "detailed routing failed: $message"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      stage_failed "detailed routing failed on $name/$pin, which has no net to route again"
    }
    set net [[$inst findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 71 "$name/$pin has no access point, so [$net getName] is routed again"
  }
}

set route_markers [check_saved_database $build/route.odb eco_start]
report_timing_views eco_start
report_corner_slacks eco_start
lassign [count_misses "routed database" $route_markers] misses antennas

# With nothing to repair, the routed database goes on unchanged. The
# copies are dated now, so that make takes the stage as done.
if {$misses == 0 && $antennas == 0} {
  foreach suffix {odb sdc v} {
    file copy -force $build/route.$suffix $build/eco.$suffix
    file mtime $build/eco.$suffix [clock seconds]
  }
  utl::info FLW 72 "nothing to repair, so eco.odb is route.odb unchanged"
  exit
}

# Global routing as in the route stage, with the router's ceiling
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[info exists metal3_adjustment] ? $metal3_adjustment : 0.5}]
set_global_routing_layer_adjustment Metal4-$top_signal_layer [expr {[info exists upper_adjustment] ? $upper_adjustment : 0.15}]
set global_layers [list -signal $signal_layers -clock $clock_layers]
if {[info exists router_ceiling]} {
  set global_layers [list -signal [lindex [split $signal_layers -] 0]-$router_ceiling \
    -clock [lindex [split $clock_layers -] 0]-$router_ceiling]
  set_global_routing_layer_adjustment $router_ceiling 1.0
  set_global_routing_layer_adjustment $top_signal_layer 0.0
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair rounds. Repair sees the extracted parasitics on the nets that it
# leaves alone and none on the nets that it makes (EST-0027, wire load
# models), so each round is routed and extracted before the next one
# judges it. The third round only sizes up the drivers of what is left:
# on the top, the second round's repair_design put a sg13g2_buf_1 in the
# strip to drive three of the upper kernel SRAM's address pins 700 um
# away (1.42 ns against 0.595), which looked sound until it was routed.
# A round after that repairs hold alone, where misses are left: in run
# release-9 the top's size-up round took the upper kernel SRAM's address
# pin A_ADDR[2] from +0.031 to -0.002 ns of hold at the fast corner once
# its net was routed again (a hold delay cell and a buffer sized up to
# sg13g2_buf_16 drive it), which no round was left to see.
set rounds 4
set last_round $rounds
for {set round 1} {$round <= $rounds && $misses > 0} {incr round} {
  array unset pins_before
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }
  array unset masters_before
  foreach inst [$block getInsts] {
    set masters_before([$inst getName]) [[$inst getMaster] getName]
  }

  # Antennas on the routed wires first, so that their nets are routed
  # with the repair's. repair_antennas destroys the wires that it mends.
  remove_fillers
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -iterations 1
  }

  # Slew, capacitance, setup and hold. A wire-length limit is left out: on
  # the routed top it buffered 689 bus nets again that missed nothing.
  set_routing_layers {*}$global_layers
  global_route -start_incremental
  if {$round < $last_round - 1} {
    repair_design -slew_margin 35 -cap_margin 10
  }
  if {$round != $last_round} {
    size_up_violators
  }
  if {$round < $last_round - 1} {
    repair_timing -setup -repair_tns 100 -setup_margin 0.02
  }
  if {$round != $last_round - 1} {
    repair_hold -hold_margin $eco_hold_margin -max_buffer_percent 2
  }

  # Only new and resized cells move
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists masters_before($name)]} {
      incr added
    } elseif {$masters_before($name) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  legalize
  foreach entry $locked {
    lassign $entry inst location orient
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      stage_failed "legalization moved [$inst getName], which the repair left alone"
    }
  }

  # Nets whose pins changed or moved are routed again
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  utl::info FLW 73 "round $round: $added cells added, $rerouted nets to route again"
  # No congestion report here: with -end_incremental this build writes it
  # under a garbled name in the working folder.
  if {[catch {global_route -end_incremental} message]} {
    stage_failed "incremental global routing failed: $message"
  }

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  set_routing_layers -signal $signal_layers -clock $clock_layers
  route_detailed

  write_db $build/eco_round.odb
  set markers [check_saved_database $build/eco_round.odb eco_round$round]
  file delete $build/eco_round.odb
  report_corner_slacks eco_round$round
  lassign [count_misses "round $round" $markers] misses antennas

  # The last round's hold cells can leave a long net over its slew limit,
  # as on release 2.1's top, where a buffer that a hold cell fed drove the
  # kernel SRAMs' A_DIN[25] at 0.602 ns against 0.595 at sign-off. One more
  # round then sizes up the drivers of what is left and repairs hold again.
  if {$round == $last_round && $rounds == $last_round
      && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    incr rounds
    utl::info FLW 78 "slew or capacitance violators left after round $round, so round $rounds sizes up their drivers"
  }
}

# Antennas that the last routing made: diodes where fill gives way, and
# the touched nets routed again. The router's own schedule routes only
# those nets. The explicit steps route every net again, and on the top in
# run release-18 each of three such rounds left a new violation elsewhere
# (one net at a ratio of 311 against 200 after the last). On that database
# the router's own schedule took 111 s and left no violation.
for {set round 1} {$round <= 3 && $antennas > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  route_detailed 0
  set antennas [check_antennas]
}

check_antennas -report_file $build/reports/eco_antennas.txt
check_supplies
report_utilization eco
save_stage eco

# Router markers, which must not outnumber the routed database's
set markers [check_saved_database $build/eco.odb eco]
if {$markers > $route_markers} {
  stage_failed "the ECO leaves $markers router markers, more than the routed database's $route_markers"
}
report_timing_views eco
report_corner_slacks eco
lassign [count_misses "after the ECO" $markers] misses antennas
set metrics [open $build/reports/eco.metrics a]
puts $metrics "drc $markers"
puts $metrics "antennas $antennas"
close $metrics
if {$misses > 0 || $antennas > 0} {
  utl::warn FLW 75 "the ECO leaves $misses setup, hold, slew or capacitance misses and $antennas antenna violations"
}
