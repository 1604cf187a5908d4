# Flat timing of eaves_dhr with its four copies of eaves_recon, one mode at
# one corner a session (sta -no_splash -exit scripts/flat_timing.tcl).
# A generated clock's latency mixes corners when several are loaded, so
# every corner gets a session of its own, as sign-off does.

proc flat_fail {message} {
  puts "FLAT FAIL $::mode $::corner: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    flat_fail "cannot read $path"
  }
  return $path
}

# A parasitics pattern names its corner by CORNER and may hold a wildcard
proc corner_file {pattern} {
  set pattern [string map [list CORNER $::corner] $pattern]
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    flat_fail "[llength $found] files match $pattern, want one"
  }
  return [readable [lindex $found 0]]
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/eaves_dhr/layout/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/signoff/eaves_recon/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/eaves_dhr/parasitics/*CORNER*.spef]
set partition_spef [setting FLAT_PARTITION_SPEF build/signoff/eaves_recon/parasitics/*CORNER*.spef]
set reports [setting FLAT_REPORTS build/checks/flat]
set copies {u_recon0 u_recon1 u_recon2 u_recon3}

if {[catch {
  # Liberty of the corner; the partition comes from its netlist, not its view
  set ::env(FLOW) [setting FLOW flow]
  source [readable $::env(FLOW)/kit.tcl]
  if {$corner ni {slow fast}} {
    flat_fail "corner must be slow or fast"
  }
  read_liberty [readable $cell_libs($corner)]
  read_liberty [readable $sram_libs($corner)]

  # Netlists, linked flat
  read_verilog [readable $partition_netlist]
  read_verilog [readable $top_netlist]
  link_design eaves_dhr
  set found [llength [get_cells -hierarchical $copies]]
  if {$found != 4} {
    flat_fail "found $found of the four copies after linking"
  }

  # Parasitics: the top's nets, then each copy's own
  read_spef [corner_file $top_spef]
  foreach copy $copies {
    read_spef -path $copy [corner_file $partition_spef]
  }

  # Constraints of the mode. The SDC propagates the clocks once the tree is
  # built; placed netlists are timed with ideal clocks.
  set ::clock_tree_built [expr {[setting FLAT_IDEAL_CLOCKS 0] ? 0 : 1}]
  read_sdc [readable constraints/eaves_dhr/$mode.sdc]

  # Every driver with a load needs parasitics. Estimates from a placed
  # database leave out the clock nets, which ideal clocks do not need.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    flat_fail "no parasitic annotation report"
  }
  set missing {}
  set ideal_clock_nets 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
    if {![llength $loads]} {
      continue
    }
    if {!$::clock_tree_built && [sta::is_clock [lindex $loads 0]]} {
      incr ideal_clock_nets
      continue
    }
    lappend missing $name
  }
  if {[llength $missing]} {
    flat_fail "[llength $missing] drivers without parasitics, such as [lrange $missing 0 4]"
  }
  if {$ideal_clock_nets} {
    puts "FLAT note $mode $corner: $ideal_clock_nets clock nets without parasitics, timed as ideal clocks"
  }
} message]} {
  flat_fail "setup: $message"
}

# Worst slack and the paths behind it
file mkdir $reports
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set report $reports/${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -violators -digits 3 >> $report
puts "FLAT clock latency begin"
report_clock_latency -include_internal_latency -digits 3
puts "FLAT clock latency end"

# Launch off shift. In capture mode scan_enable falls between the last
# shift edge and the capture edge, so every scan flop's enable must be
# reached by a timed path from the port. Spare cells are not on a chain.
set enable_note ""
if {$mode eq "capture"} {
  set enable_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
    if {![string match "*spare_*" [get_full_name $cell]]} {
      lappend enable_pins [get_pins -of_objects $cell -filter "name == SCE"]
    }
  }
  set timed [dict create]
  foreach path_end [find_timing_paths -from [get_ports scan_enable] -path_delay max \
                      -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint] {
    dict set timed [get_full_name [$path_end pin]] 1
  }
  set untimed {}
  foreach pin $enable_pins {
    if {![dict exists $timed [get_full_name $pin]]} {
      lappend untimed [get_full_name $pin]
    }
  }
  set enable_note [format "scan_enable timed to %d of %d scan flops" \
    [expr {[llength $enable_pins] - [llength $untimed]}] [llength $enable_pins]]
  puts "FLAT note $mode $corner: $enable_note"
}

# Bounds of a run's own targets (ns, taken to the picosecond), 0 by default
set bounds [dict create setup [setting FLAT_SETUP_MIN 0.0] hold [setting FLAT_HOLD_MIN 0.0]]
set verdict PASS
set notes {}
foreach {kind slack} [list setup $setup hold $hold] {
  set bound [dict get $bounds $kind]
  if {$slack > 1e20} {
    set verdict FAIL
    lappend notes "no $kind path was timed"
  } elseif {round($slack * 1e12) < round($bound * 1e3)} {
    set verdict FAIL
    lappend notes [format "%s slack under %.3f ns" $kind $bound]
  }
}
if {$mode eq "capture" && ([llength $enable_pins] == 0 || [llength $untimed])} {
  set verdict FAIL
  lappend notes "scan_enable is not timed to [llength $untimed] of [llength $enable_pins] scan flops, such as [lrange $untimed 0 2]"
}
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
puts [format "FLAT %s %s %s: setup %.3f ns, hold %.3f ns (%s; paths in %s) %s" \
  $verdict $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}] $clocks $report [join $notes ", "]]
if {$verdict ne "PASS"} {
  exit 1
}
exit 0
