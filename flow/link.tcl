# Synthesized netlist into a database, with the constraints checked on it
source $::env(FLOW)/stage.tcl

read_views
read_verilog $build/synth.v
link_design $level
read_constraints
check_constraints
save_stage synth
