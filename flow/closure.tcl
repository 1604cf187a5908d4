# Procedures shared by the stages after placement: scan, tree, routing and
# finishing

# Slow and fast only: the tree and the repairs need no typical corner.
# A top reads its partitions' views as well.
proc read_repair_views {} {
  global cell_libs sram_libs partition_views
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_libs($corner)
    read_liberty -corner $corner $sram_libs($corner)
    foreach lib [glob -nocomplain $partition_views/*_$corner.lib] {
      read_liberty -corner $corner $lib
    }
  }
}

# Layer estimates for global-route parasitics: the LEF's resistance on every
# signal layer and the same 0.17 fF/um as the placement estimate
proc set_route_estimates {} {
  set_wire_estimates
  foreach name {Metal2 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set resistance [expr {[$layer getResistance] / [ord::dbu_to_microns [$layer getWidth]] / 1000.0}]
    set_layer_rc -layer $name -resistance $resistance -capacitance 1.7e-4
  }
}

# Hold repair. Where the settings name ports in hold_repair_trunks, the
# trunk of each such port's buffered net is kept out of the repair: every
# net from the port down to the last one before the flops, the nets into
# partition pins included. A delay cell on the trunk would slow every flop
# behind it, so the repair has to put it on a branch next to the flops
# that need it.
proc trunk_nets {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set trunk {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set buffers {}
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        lappend buffers [$iterm getInst]
      } elseif {![$master isBlock]} {
        set flops 1
      }
    }
    if {$flops} {
      continue
    }
    lappend trunk $net
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return $trunk
}

proc repair_hold {args} {
  global hold_repair_trunks
  set kept {}
  if {[info exists hold_repair_trunks]} {
    foreach port $hold_repair_trunks {
      foreach net [trunk_nets $port] {
        if {![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend kept $net
        }
      }
    }
    utl::info FLW 42 "hold repair keeps off [llength $kept] trunk nets of $hold_repair_trunks"
  }
  repair_timing -hold {*}$args
  foreach net $kept {
    $net setDoNotTouch 0
  }
}

# Buffers that hold repair adds are named hold*, delay cells included
proc hold_buffer_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# Worst slacks at each corner into the stage's metrics, beside the report
proc report_corner_slacks {stage} {
  global build
  set metrics [open $build/reports/$stage.metrics a]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts $metrics "setup_${corner}_ns [format %.3f $setup]"
    puts $metrics "hold_${corner}_ns [format %.3f $hold]"
    utl::info FLW 40 [format "%s corner: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  }
  set hold_area [hold_buffer_area]
  puts $metrics "hold_buffer_area_um2 [format %.1f $hold_area]"
  close $metrics
  utl::info FLW 41 [format "hold buffers %.0f um2, %.1f%% of the cell area" \
    $hold_area [expr {100.0 * $hold_area / [cell_area]}]]
}
