# Global placement, electrical repair, legalization and first timing
source $::env(FLOW)/stage.tcl

read_db $build/floorplan.odb
read_timing_views
read_constraints
check_constraints
set_wire_estimates
set_dont_use $kit_dont_use

# Every port that switches gets its own buffer beside the pin
buffer_ports -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density
apply_guides
estimate_parasitics -placement

repair_design
legalize
estimate_parasitics -placement

# Setup only: hold waits for the clock tree
repair_timing -setup -repair_tns 100
legalize
check_placement -verbose
estimate_parasitics -placement

global_connect
check_macros
check_supplies
report_utilization place
report_timing_views place
utl::redirectFileBegin $build/reports/place_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd
save_stage place
