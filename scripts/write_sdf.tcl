# One corner's SDF of a level's final database, for annotated simulation
source $::env(FLOW)/stage.tcl

set corner $::env(CORNER)
read_db $build/final.odb
read_liberty $cell_libs($corner)
read_liberty $sram_libs($corner)
if {$partition_views ne ""} {
  read_liberty $partition_views/eaves_recon_$corner.lib
}
set ::clock_tree_built 1
read_constraints
read_spef $build/final_$corner.spef

write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_FILE)
utl::info FLW 40 "$corner SDF of $level written to $::env(SDF_FILE)"
