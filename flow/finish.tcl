# Final database, DEF, netlist and parasitics of the routed partition
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

read_db $build/eco.odb
read_repair_views
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Decaps. The route stage filled every row, and the fill now gives way to
# the kit's decap cells wherever they fit, with the two narrowest fill cells
# in the one to three sites that they leave. A decap has no pin but its
# supplies, and routed Metal1 is only the via pads on the cells' own pins,
# so nothing is routed again. With the decaps in the fill before detailed
# routing, the top's ECO stage then made no progress in its detailed
# routing for over half an hour (run record decap-fill-1). The placer fills greedily from the widest cell, so
# sg13g2_fill_8 and fill_4 stay out of the list.
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_before
  }
}
remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decaps
    set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {$fill_before == 0 || $decaps == 0} {
  stage_failed "$fill_before fill cells before and $decaps decap cells after the refill"
}
utl::info FLW 19 [format "%d fill cells gave way to %d decap cells (%.0f um2)" $fill_before $decaps $decap_area]
check_placement -verbose
global_connect
check_supplies

# Products, written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

# Parasitics from the kit's extraction rules. The slow and fast corners
# take the nominal capacitance 12% up and down, which is how sign-off
# spreads these rules too.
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

report_utilization final
report_timing_views final
report_corner_slacks final
utl::redirectFileBegin $build/reports/final_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd
