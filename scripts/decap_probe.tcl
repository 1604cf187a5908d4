# Decap cells in a level's fill, with their count, area and place
source $::env(FLOW)/stage.tcl

if {![info exists ::env(DECAP_START)] || ![file readable $::env(DECAP_START)]} {
  utl::error FLW 95 "DECAP_START names no readable database"
}
read_db $::env(DECAP_START)
set block [ord::get_db_block]
file mkdir $build/reports

# Fill again, decaps first (DECAP_REFILL=0 only reports). remove_fillers
# takes out the decaps too, since the kit's LEF makes them CORE SPACER.
# Nothing is routed here.
#
# filler_placement fills a gap greedily from the widest master and stops
# (DPL-0002) on a gap that its list cannot fill, so decaps alone fail, and
# sg13g2_fill_8 or fill_4 in the list would go in ahead of them. The two
# narrowest fill cells take the 1 to 3 sites that the decaps leave.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
if {[info exists ::env(DECAP_CELLS)]} {
  set decap_cells $::env(DECAP_CELLS)
}
set refill [expr {![info exists ::env(DECAP_REFILL)] || $::env(DECAP_REFILL)}]
if {$refill} {
  remove_fillers
  filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
  check_placement -verbose
  global_connect
  write_db $build/decap.odb
  write_def $build/decap.def
}

# Cells by kind
proc cell_kind {master} {
  global sram_cell
  set name [$master getName]
  if {$name eq $sram_cell} {
    return bank
  }
  if {[$master isBlock]} {
    return partition
  }
  if {[string match sg13g2_decap_* $name]} {
    return decap
  }
  if {[string match sg13g2_fill_* $name]} {
    return fill
  }
  if {$name eq "sg13g2_antennanp"} {
    return diode
  }
  return logic
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set counts {}
set areas {}
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $um2}]
  if {$kind eq "decap"} {
    lappend decaps $inst
    dict incr counts [$master getName]
  }
}
set report [open $build/reports/decap_probe.txt w]
puts $report "start [file normalize $::env(DECAP_START)]"
foreach kind {logic diode decap fill bank partition} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0}]
  puts $report [format "%-18s %8d cells %12.1f um2" $kind $count $area]
}
foreach name $decap_cells {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  puts $report [format "%-18s %8d cells" $name $count]
}

# Clock tree buffers, from every clock port through buffers and clock
# gates. A leaf buffer drives no other buffer of the tree.
set nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend nets $net
  }
}
set leaves {}
set tree_buffers 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name]} {
      set output [[$inst findITerm X] getNet]
    } elseif {[string match *lgcp* $name]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output eq "NULL"} {
      continue
    }
    lappend nets $output
    if {![string match sg13g2_buf_* $name]} {
      continue
    }
    incr tree_buffers
    set branch 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set branch 1
      }
    }
    if {!$branch} {
      lappend leaves $inst
    }
  }
}

# Decaps in 10 um bins, for the search around each leaf
proc box_distance {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {hypot($dx, $dy)}]
}
set reach [expr {10 * $dbu}]
set bins {}
foreach decap $decaps {
  set box [$decap getBBox]
  dict lappend bins "[expr {[$box xMin] / $reach}] [expr {[$box yMin] / $reach}]" $decap
}
set served 0
set decap_total 0
foreach leaf $leaves {
  set box [$leaf getBBox]
  set nearby 0
  for {set column [expr {[$box xMin] / $reach - 2}]} {$column <= [$box xMax] / $reach + 1} {incr column} {
    for {set row [expr {[$box yMin] / $reach - 2}]} {$row <= [$box yMax] / $reach + 1} {incr row} {
      if {![dict exists $bins "$column $row"]} {
        continue
      }
      foreach decap [dict get $bins "$column $row"] {
        if {[box_distance $box [$decap getBBox]] <= $reach} {
          incr nearby
        }
      }
    }
  }
  if {$nearby} {
    incr served
  }
  incr decap_total $nearby
}
set leaf_count [llength $leaves]
if {$leaf_count == 0} {
  utl::error FLW 96 "no clock tree leaf buffer found from the clock ports"
}
puts $report [format "clock tree buffers %8d, leaf buffers %d" $tree_buffers $leaf_count]
puts $report [format "leaf buffers with a decap within 10 um %d (%.1f%%), %.2f decaps a leaf on average" \
  $served [expr {$leaf_count ? 100.0 * $served / $leaf_count : 0}] \
  [expr {$leaf_count ? double($decap_total) / $leaf_count : 0}]]

# The banks' supply pins are Metal4 stripes along their pin edge (south
# in R0), so the band counted is the 20 um beyond that edge, halo included
set band [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "bank"} {
    continue
  }
  set bank [$inst getBBox]
  set left [$bank xMin]
  set right [$bank xMax]
  if {[$inst getOrient] in {MX R180}} {
    set edge north
    set bottom [$bank yMax]
    set top [expr {$bottom + $band}]
  } else {
    set edge south
    set top [$bank yMin]
    set bottom [expr {$top - $band}]
  }
  set band_area {decap 0 fill 0 logic 0 diode 0}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    set kind [cell_kind [$other getMaster]]
    if {$kind in {bank partition}} {
      continue
    }
    set overlap [expr {double(min([$box xMax], $right) - max([$box xMin], $left)) *
      (min([$box yMax], $top) - max([$box yMin], $bottom)) / $um2}]
    dict set band_area $kind [expr {[dict get $band_area $kind] + $overlap}]
  }
  puts $report [format "%-16s %s band: decap %7.1f um2, fill %7.1f um2, logic %7.1f um2, diode %5.1f um2" \
    [string map {\\ ""} [$inst getName]] $edge {*}[lmap kind {decap fill logic diode} {dict get $band_area $kind}]]
}
close $report
set file [open $build/reports/decap_probe.txt]
puts -nonewline [read $file]
close $file
