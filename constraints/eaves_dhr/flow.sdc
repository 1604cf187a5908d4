# eaves_dhr constraints for scan stitching, tree and routing
set timing_mode flow
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# No case analysis here. The flow then times the functional, capture and
# shift paths together at the functional periods, so that repair buffers
# scan_mode and scan_enable like any other net and the chain hops get hold
# repair. Sign-off holds scan_mode by case analysis in every mode, and
# scan_enable in every mode but capture.

source $sdc_folder/ports.tcl
set_input_delay {*}$core 0.0 [get_ports scan_mode]

source $sdc_folder/crossings.tcl
