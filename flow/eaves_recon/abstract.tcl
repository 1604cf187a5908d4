# eaves_recon views for the top: the abstract LEF, then (with CORNER set)
# one corner's timing view a session
source $::env(FLOW)/stage.tcl

set source $::env(ABSTRACT_SOURCE)
set views $build/abstract
read_db $build/$source.odb
if {$source in {cts route final}} {
  set ::clock_tree_built 1
}
set block [ord::get_db_block]
set die [$block getDieArea]

if {![info exists ::env(CORNER)]} {
  # LEF: the tool's pins, and obstructions of our own. Metal1 to Metal5 are
  # closed over the whole outline except a window of one pitch around each
  # pin, so the top routes over the partition on TopMetal1 alone and
  # reaches the pins from outside. TopMetal1 carries only the supply pins.
  write_abstract_lef $views/pins.lef
  set obstructions "  OBS\n"
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set clearance [$layer getPitch]
    set windows {}
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          if {[$box yMin] != [$die yMin]} {
            stage_failed "pin [$bterm getName] is not on the south edge"
          }
          lappend windows [list [expr {[$box xMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
    set rects {}
    set band [$die yMin]
    foreach window $windows {
      set band [expr {max($band, [lindex $window 2])}]
    }
    if {[llength $windows]} {
      set x [$die xMin]
      foreach window [lsort -integer -index 0 $windows] {
        lassign $window left right
        if {$left > $x} {
          lappend rects [list $x [$die yMin] $left $band]
        }
        set x [expr {max($x, $right)}]
      }
      lappend rects [list $x [$die yMin] [$die xMax] $band]
    }
    if {$layer_name ne "Metal5"} {
      lappend rects [list [$die xMin] $band [$die xMax] [$die yMax]]
    } else {
      # Metal5 stays open in the feedthrough band, except for the grid's
      # via pads there
      lassign [lmap value $feedthrough_band {ord::microns_to_dbu $value}] band_bottom band_top
      lappend rects [list [$die xMin] $band [$die xMax] $band_bottom]
      lappend rects [list [$die xMin] $band_top [$die xMax] [$die yMax]]
      set pads 0
      foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
              set via [$box getBlockVia]
              if {$via eq "NULL"} {
                set via [$box getTechVia]
              }
              lassign [$box getViaXY] x y
              foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $layer} {
                  lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                    [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                }
              }
            } elseif {[$box getTechLayer] eq $layer} {
              lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
              lassign $shape left bottom right top
              if {$top > $band_bottom && $bottom < $band_top} {
                lappend rects [list $left [expr {max($bottom, $band_bottom)}] $right [expr {min($top, $band_top)}]]
                incr pads
              }
            }
          }
        }
      }
      utl::info FLW 24 "$pads grid shapes on Metal5 in the feedthrough band"
      if {$pads == 0} {
        stage_failed "no grid shape found on Metal5 in the feedthrough band"
      }
    }
    append obstructions "    LAYER $layer_name ;\n"
    foreach rect $rects {
      set microns {}
      foreach value $rect {
        lappend microns [ord::dbu_to_microns $value]
      }
      append obstructions "      RECT $microns ;\n"
    }
  }
  append obstructions "  END\n"

  set file [open $views/pins.lef]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    stage_failed "the abstract has no obstruction section"
  }
  set text [string replace $text [expr {[lindex $span 0] + 1}] [lindex $span 1] $obstructions]
  set file [open $views/$level.lef w]
  puts -nonewline $file $text
  close $file
  file delete $views/pins.lef

  # Constraints for the timing views, without driving cells and without
  # case analysis, so that every arc, scan arcs too, is in each view
  read_timing_views
  read_constraints
  write_sdc -no_timestamp $views/constraints.sdc
  set file [open $views/constraints.sdc]
  set lines [split [read $file] \n]
  close $file
  set file [open $views/views.sdc w]
  foreach line $lines {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
      puts $file $line
    }
  }
  close $file
  file delete $views/constraints.sdc
  utl::info FLW 20 "abstract of $level written from $source"
} else {
  # One corner: with several loaded, every view would get the slow
  # corner's clock-to-output and hide hold misses at the top
  set corner $::env(CORNER)
  read_liberty $cell_libs($corner)
  read_liberty $sram_libs($corner)
  read_sdc $views/views.sdc
  set spef $build/${source}_$corner.spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    set_wire_estimates
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    $views/${level}_$corner.lib
  utl::info FLW 21 "$corner timing view of $level written from $source"
}
