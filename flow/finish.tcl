# Final database, DEF, netlist and parasitics of the routed partition
source $::env(FLOW)/stage.tcl
source $::env(FLOW)/closure.tcl

read_db $build/eco.odb
read_repair_views
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Fill: the route stage filled every row before detailed routing, so a
# second pass must find no gap
filler_placement -prefix FINAL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set late_fill 0
foreach inst [$block getInsts] {
  if {[string match FINAL_* [$inst getName]]} {
    incr late_fill
  }
}
if {$late_fill} {
  stage_failed "$late_fill fill cells were still missing after routing"
}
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
