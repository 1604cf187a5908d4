# Kernel SRAM read ECO on the routed top of release 1.1
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

set start $::env(ECO_START)
set start_build [file dirname $start]
set parasitics $::env(ECO_PARASITICS)
if {[catch {read_db $start} message]} {
  stage_failed "the start database does not read: $message"
}
read_repair_views
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Sign-off's own parasitics of the start, one file a corner
foreach corner {slow fast} {
  set files [glob -nocomplain $parasitics/${corner}_*.spef]
  if {[llength $files] != 1} {
    stage_failed "[llength $files] sign-off parasitics files for the $corner corner in $parasitics, want one"
  }
  utl::redirectStringBegin
  set status [catch {read_spef -corner $corner [lindex $files 0]} result]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status || [regexp {\[(WARNING|ERROR) } $log]} {
    stage_failed "the $corner corner's sign-off parasitics do not read cleanly: $result"
  }
}

# Rules
# A read bit's net longer than this runs across a macro (um)
set long_net_um 100
set strong_driver sg13g2_buf_8
# An SRAM clocked later than the mean of its capture registers by more than
# this takes its clock from earlier in the tree (ns)
set clock_late_limit 0.10
set tree_driver sg13g2_buf_16
set report_setup_below 0.150
set report_hold_below 0.050

proc um {value} {
  return [format %.1f [ord::dbu_to_microns $value]]
}

proc ns {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return "-"
  }
  return [format %.3f $value]
}

proc net_span {net} {
  set box [$net getTermBBox]
  return [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ ""} [pin_name $iterm]]]
}

# The kernel SRAMs: every instance of the kit's SRAM at this level
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  stage_failed "found [llength $srams] kernel SRAMs, want two"
}

proc read_pins {sram} {
  set pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins [$sram findITerm "A_DOUT\[$bit\]"]
  }
  return $pins
}

# The chain of single-load buffers and inverters behind a read pin, as
# pairs of net and driving instance, ending at the first net longer than
# long_net_um or at the first gate
proc read_chain {iterm} {
  global long_net_um
  set chain {}
  set net [$iterm getNet]
  set driver [$iterm getInst]
  for {set hop 0} {$net ne "NULL" && $hop < 6} {incr hop} {
    lappend chain [list $net $driver]
    set sinks [sink_iterms $net]
    if {[net_span $net] > $long_net_um || [llength $sinks] != 1} {
      break
    }
    set load [[lindex $sinks 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
      break
    }
    set driver $load
    set net [[output_iterm $load] getNet]
  }
  return $chain
}

proc long_net_of {chain} {
  global long_net_um
  set last [lindex $chain end]
  if {[net_span [lindex $last 0]] > $long_net_um} {
    return $last
  }
  return {}
}

# Worst read path of one pin: slack, capture register's clock pin and its
# arrival
proc read_path {iterm} {
  set paths [find_timing_paths -through [sta_pin $iterm] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set end [get_property $path endpoint]
  set clock_pin [get_property $path endpoint_clock_pin]
  return [list [get_property $path slack] [get_full_name $end] [get_property $clock_pin arrival_max_rise]]
}

proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# One line a read bit and one a macro, and the endpoints under the report
# bounds
proc report_reads {label} {
  global build srams report_setup_below report_hold_below
  set file [open $build/reports/kernel_read_$label.txt w]
  puts $file "# Kernel SRAM reads, $label: slow corner, func constraints"
  foreach sram $srams {
    set name [$sram getName]
    set captures {}
    set lines {}
    foreach iterm [read_pins $sram] {
      lassign [read_path $iterm] slack end capture
      if {$capture ne ""} {
        lappend captures $capture
      }
      set cells {}
      foreach link [lrange [read_chain $iterm] 1 end] {
        set inst [lindex $link 1]
        lassign [$inst getLocation] x y
        lappend cells "[$inst getName] [[$inst getMaster] getName] ([um $x], [um $y])"
      }
      set long [long_net_of [read_chain $iterm]]
      set long_text [expr {[llength $long] ? "[format %.0f [net_span [lindex $long 0]]] um from [[lindex $long 1] getName]" : "none"}]
      lappend lines [format "%-8s slack %7s capture %6s  long net %-32s chain %s" \
        [[$iterm getMTerm] getName] [ns $slack] [ns $capture] $long_text [join $cells ", "]]
    }
    set clock [clock_arrival [$sram findITerm A_CLK]]
    set mean [expr {[llength $captures] ? [tcl::mathop::+ {*}$captures] / [llength $captures] : ""}]
    puts $file "$name: A_CLK at [ns $clock] ns, capture registers at [ns $mean] ns on average"
    puts $file [join $lines \n]
  }
  close $file

  set file $build/reports/kernel_read_${label}_endpoints.txt
  utl::redirectFileBegin $file
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -corner slow -path_delay max -format end -slack_max $report_setup_below \
    -group_path_count 1000 -digits 3
  report_checks -corner fast -path_delay min -format end -slack_max $report_hold_below \
    -group_path_count 1000 -digits 3
  report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
  report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
  utl::redirectFileEnd
  utl::info FLW 80 [format "%s: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" \
    $label [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}

report_reads start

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
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
array set masters_before {}
foreach inst [$block getInsts] {
  set masters_before([$inst getName]) [[$inst getMaster] getName]
}

# Global routing as in the route stage, with the router's ceiling, so that
# the incremental router starts from the routed database's guides
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[info exists metal3_adjustment] ? $metal3_adjustment : 0.5}]
set_global_routing_layer_adjustment Metal4-$top_signal_layer [expr {[info exists upper_adjustment] ? $upper_adjustment : 0.15}]
proc global_layers {} {
  global router_ceiling signal_layers clock_layers top_signal_layer
  if {[info exists router_ceiling]} {
    set_routing_layers -signal [lindex [split $signal_layers -] 0]-$router_ceiling \
      -clock [lindex [split $clock_layers -] 0]-$router_ceiling
    set_global_routing_layer_adjustment $router_ceiling 1.0
    set_global_routing_layer_adjustment $top_signal_layer 0.0
  } else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}
global_layers
global_route -start_incremental

# Read drivers. The net that carries a read bit across the macros gets a
# strong buffer beside the pin. A buffer that drives it is sized up. Where
# an inverter at the pin drives it, a buffer goes in behind the inverter,
# so that the SRAM's output keeps its small load.
set eco_cells {}
set sized 0
set inserted 0
foreach sram $srams {
  set index [string index [regsub {\.u_macro$} [$sram getName] ""] end]
  foreach iterm [read_pins $sram] {
    set long [long_net_of [read_chain $iterm]]
    if {![llength $long]} {
      continue
    }
    lassign $long net driver
    set master [[$driver getMaster] getName]
    if {$master eq $strong_driver} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      replace_cell [$driver getName] $strong_driver
      lappend eco_cells [$driver getName]
      incr sized
      continue
    }
    if {![string match sg13g2_inv_* $master]} {
      stage_failed "[pin_name $iterm] reaches its long net through $master, which the ECO does not handle"
    }
    regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
    set name kernel_read_driver${index}_$bit
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $strong_driver] $name]
    set link [odb::dbNet_create $block ${name}_input]
    set output [output_iterm $driver]
    $output disconnect
    $output connect $link
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $buffer setOrient [$driver getOrient]
    $buffer setPlacementStatus PLACED
    lappend eco_cells $name
    incr inserted
  }
}
utl::info FLW 81 "read drivers: $sized buffers sized up to $strong_driver, $inserted inserted behind inverters"

# SRAM clocks. An SRAM that is clocked late against its capture registers
# takes its leaf buffer's input from the tree net higher up whose arrival,
# plus the leaf's own delay, comes closest to the registers' mean without
# passing it. The leaf moves beside that net's driver, so that the net
# gains one input pin and no wire, and the leaf's own net runs to the SRAM.
# Left in place, its 170 um input wire delayed the other sinks of that net
# by 31 ps. Even beside it, the pin delayed them by 9 ps, among them the
# height registers, which are the tree's latest sinks, so that net's driver
# goes up to the tree's larger buffer.
set reconnected {}
foreach sram $srams {
  set clock [$sram findITerm A_CLK]
  set captures {}
  foreach iterm [read_pins $sram] {
    set capture [lindex [read_path $iterm] 2]
    if {$capture ne ""} {
      lappend captures $capture
    }
  }
  if {![llength $captures]} {
    stage_failed "no read path of [$sram getName] is timed"
  }
  set target [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  set arrival [clock_arrival $clock]
  if {$arrival - $target <= $clock_late_limit} {
    continue
  }
  set leaf [[$clock getNet] getFirstOutput]
  set leaf_inst [$leaf getInst]
  if {![string match sg13g2_buf_* [[$leaf_inst getMaster] getName]] || [llength [sink_iterms [$clock getNet]]] != 2} {
    stage_failed "[$sram getName] is clocked through [pin_name $leaf], not a leaf buffer of its own"
  }
  set leaf_input [$leaf_inst findITerm A]
  set leaf_delay [expr {$arrival - [clock_arrival $leaf_input]}]
  set choice {}
  set driver [[$leaf_input getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set estimate [expr {[clock_arrival $driver] + $leaf_delay}]
    if {$estimate <= $target} {
      set choice [list [$driver getNet] $estimate]
      break
    }
  }
  if {![llength $choice]} {
    utl::warn FLW 82 "[$sram getName] is [format %.3f [expr {$arrival - $target}]] ns late, and no tree net lands it earlier"
    continue
  }
  lassign $choice net estimate
  set old_net [[$leaf_input getNet] getName]
  $leaf_input disconnect
  $leaf_input connect $net
  set parent [[$net getFirstOutput] getInst]
  lassign [$parent getLocation] x y
  $leaf_inst setLocation [expr {$x + [[$parent getMaster] getWidth]}] $y
  lappend eco_cells [$leaf_inst getName]
  if {[[$parent getMaster] getName] ne $tree_driver} {
    replace_cell [$parent getName] $tree_driver
    lappend eco_cells [$parent getName]
    utl::info FLW 90 "[$parent getName], which drives [$net getName], sized up to $tree_driver"
  }
  lappend reconnected [$leaf_inst getName]
  utl::info FLW 83 [format "%s: clock %.3f ns against its capture registers' %.3f ns, leaf %s moved from %s to %s (%.3f ns estimated)" \
    [$sram getName] $arrival $target [$leaf_inst getName] $old_net [$net getName] $estimate]
}

# A clean start goes on unchanged
if {![llength $eco_cells] && ![llength $reconnected]} {
  global_route -end_incremental
  foreach suffix {odb def v sdc} {
    file copy -force $start_build/final.$suffix $build/final.$suffix
  }
  foreach corner {slow fast typ} {
    file copy -force $start_build/final_$corner.spef $build/final_$corner.spef
  }
  utl::info FLW 84 "nothing to change, so the products are the start's"
  exit
}

# Only the new and resized cells move. Fill gives way around them and is
# placed again after legalization.
proc clear_fill {insts} {
  global block
  set reach [ord::microns_to_dbu 20]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set rows [expr {2 * [[$inst getMaster] getHeight]}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isFiller]} {
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) <= $reach && abs($other_y - $y) <= $rows} {
          odb::dbInst_destroy $other
        }
      }
    }
  }
}

proc lock_placed {free} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $free && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  return $locked
}

proc unlock_placed {locked} {
  foreach entry $locked {
    lassign $entry inst location orient
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      stage_failed "[$inst getName] moved, which the ECO left alone"
    }
  }
}

clear_fill [lmap name $eco_cells {$block findInst $name}]
set locked [lock_placed $eco_cells]
legalize
unlock_placed $locked
foreach name $eco_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  utl::info FLW 85 "[$inst getName] [[$inst getMaster] getName] at ([um $x], [um $y])"
}

# Nets whose pins changed or moved are routed again
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
utl::info FLW 86 "[llength $eco_cells] cells added or sized, [llength $reconnected] clock leaves moved,\
  [llength $rerouted] nets to route again: [lsort $rerouted]"
if {[catch {global_route -end_incremental} message]} {
  stage_failed "incremental global routing failed: $message"
}

filler_placement -prefix ECO_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers

# On a routed database the router can stop on a pin without an access
# point (DRT-1231), also on a net that the ECO did not touch. That net's
# wire is destroyed and the routing runs again.
proc route_detailed {} {
  global build block
  for {set attempt 1} {1} {incr attempt} {
    set status [catch {tee -file $build/logs/detailed_route.log [list detailed_route -verbose 1 \
      -output_drc $build/reports/eco_drc.rpt]} message]
    if {!$status} {
      return
    }
    set file [open $build/logs/detailed_route.log]
    set log [read $file]
    close $file
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
      stage_failed "detailed routing failed: $message"
    }
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 87 "$name/$pin has no access point, so [$net getName] is routed again"
  }
}
route_detailed

# Antennas of the rerouted nets: a diode beside each gate that the report
# names, with fill giving way around it, and its net routed again. The
# diodes are made here rather than by repair_antennas, whose diodes the
# router of this session could not find again once renamed.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
for {set round 1} {1} {incr round} {
  set report $build/reports/eco_antennas_$round.txt
  set antennas [check_antennas -report_file $report]
  if {!$antennas || $round > 3} {
    break
  }
  set file [open $report]
  set text [read $file]
  close $file
  set added {}
  set net NULL
  global_layers
  global_route -start_incremental
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin]} {
      set gate [$block findInst $inst_name]
      if {$gate eq "NULL" || $net eq "NULL"} {
        stage_failed "the antenna report names $inst_name/$pin, which is not in the database"
      }
      set name kernel_read_diode[expr {[llength $diodes] + 1}]
      set diode [odb::dbInst_create $block $diode_master $name]
      [$diode findITerm A] connect $net
      lassign [$gate getLocation] x y
      $diode setLocation $x $y
      $diode setOrient [$gate getOrient]
      $diode setPlacementStatus PLACED
      lappend diodes $name
      lappend added $diode
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  clear_fill $added
  set locked [lock_placed [lmap diode $added {$diode getName}]]
  legalize
  unlock_placed $locked
  if {[catch {global_route -end_incremental} message]} {
    stage_failed "incremental global routing failed: $message"
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  utl::info FLW 89 "antenna round $round: $antennas violations, diodes [join [lmap diode $added {$diode getName}] {, }]"
  filler_placement -prefix ECO_FILL_${round}_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  route_detailed
}

set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set file [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
utl::info FLW 88 "$markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
  stage_failed "the ECO's routing leaves $markers router markers and $antennas antenna violations"
}
check_supplies

# Products, written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

# Parasitics as in the finish stage: the kit's rules, with the slow and
# fast corners 12% up and down
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
set file [open $build/final.spef]
set nominal [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $nominal]} {
  stage_failed "the SPEF has no capacitance unit of 1 PF to scale"
}
foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
  set file [open $build/final_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $file
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
report_reads final
report_utilization eco
report_timing_views final
report_corner_slacks final
