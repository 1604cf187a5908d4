# eaves_dhr hand-off views: the abstract LEF, then (with CORNER set) one
# corner's timing view a session
source $::env(FLOW)/stage.tcl

set views $build/views
file mkdir $views
read_db $build/final.odb
set ::clock_tree_built 1

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $views/abstract.lef

  # The notch is the DRAM controller's, so no obstruction may cover it.
  # Each rectangle is cut into the parts outside the notch, and the L
  # itself goes on the overlap layer, so that a placer can put the
  # controller's block into the notch.
  lassign $notch notch_left notch_bottom notch_right notch_top
  set file [open $views/abstract.lef]
  set lines [split [read $file] \n]
  close $file
  set output {}
  set cut 0
  set in_obstructions 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
      lappend output $line
      lappend output "    LAYER OVERLAP ;" "      POLYGON [join $die_area] ;"
      continue
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
      lappend output $line
      continue
    }
    if {$right <= $notch_left || $left >= $notch_right || $top <= $notch_bottom || $bottom >= $notch_top} {
      lappend output $line
      continue
    }
    incr cut
    set pieces {}
    if {$bottom < $notch_bottom} {
      lappend pieces [list $left $bottom $right $notch_bottom]
    }
    if {$top > $notch_top} {
      lappend pieces [list $left $notch_top $right $top]
    }
    set low [expr {max($bottom, $notch_bottom)}]
    set high [expr {min($top, $notch_top)}]
    if {$left < $notch_left} {
      lappend pieces [list $left $low $notch_left $high]
    }
    if {$right > $notch_right} {
      lappend pieces [list $notch_right $low $right $high]
    }
    foreach piece $pieces {
      lappend output "${indent}RECT [join $piece] ;"
    }
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $output \n]
  close $file
  file delete $views/abstract.lef
  utl::info FLW 22 "abstract of $level written, $cut obstructions cut out of the notch"
} else {
  # One corner: with several loaded, every view would get the slow
  # corner's clock-to-output
  set corner $::env(CORNER)
  read_liberty $cell_libs($corner)
  read_liberty $sram_libs($corner)
  read_liberty $partition_views/eaves_recon_$corner.lib
  read_constraints
  read_spef $build/final_$corner.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    $views/${level}_$corner.lib
  utl::info FLW 23 "$corner timing view of $level written"
}
