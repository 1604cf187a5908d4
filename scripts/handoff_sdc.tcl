# One mode's constraints of a level as the timing tool resolves them on
# the final database, written to stand alone, or (with SDC_CHECK set) the
# written file read back in a session of its own. Both print the worst
# slacks, which must agree.
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

set mode $::env(MODE)
set written $::env(SDC_OUT)

# The slow and fast corners with their parasitics, as sign-off times them,
# so that the port budgets take the same reference registers
read_db $build/final.odb
read_repair_views
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
set ::clock_tree_built 1

proc print_slacks {source} {
  global level mode
  foreach corner {slow fast} {
    puts [format "SDC %s %s %s setup %.4f hold %.4f" $level $mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

if {![info exists ::env(SDC_CHECK)]} {
  read_constraints
  print_slacks project
  write_sdc -no_timestamp -digits 4 $written
  utl::info FLW 50 "$mode constraints of $level written to $written"
  exit
}

# The file may name nothing outside itself
set file [open $written]
set text [read $file]
close $file
foreach pattern {{^\s*source\s} {/opt/} {/work/} {/var/} {\$::env} {\[file }} {
  if {[regexp -line -- $pattern $text line]} {
    utl::error FLW 51 "$written refers outside itself: $line"
  }
}
set ::env(SDC) $written
read_constraints
print_slacks written
