# eaves_dhr hand-off views: the abstract LEF, then (with CORNER set) one
# corner's timing view a session
source $::env(FLOW)/stage.tcl

set views $build/views
file mkdir $views
read_db $build/final.odb
set ::clock_tree_built 1

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  utl::info FLW 22 "abstract of $level written"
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
