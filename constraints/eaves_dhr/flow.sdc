# eaves_dhr constraints for scan stitching, tree and routing
set timing_mode flow
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# No case analysis here. The flow then times the functional, capture and
# shift paths together at the functional periods, so that repair buffers
# scan_mode and scan_enable like any other net and the chain hops get hold
# repair. Sign-off holds both pins by case analysis in each mode.

source $sdc_folder/ports.tcl

# scan_enable gets the scan pins' budget. scan_mode is set before a test
# starts and held through it, so its paths start at the clock edge.
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports scan_enable]
set_input_delay {*}$core -min 0.0 [get_ports scan_enable]
set_input_delay {*}$core 0.0 [get_ports scan_mode]

source $sdc_folder/crossings.tcl
