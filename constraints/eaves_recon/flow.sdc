# eaves_recon constraints for placement, tree and routing
set timing_mode flow
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# No case analysis here. The flow then times the functional, capture and
# shift paths together at the functional period, so that repair buffers
# scan_mode and scan_enable like any other net and the chain hops get hold
# repair. Sign-off holds scan_mode by case analysis in every mode, and
# scan_enable in every mode but capture.

source $sdc_folder/ports.tcl

# scan_mode is set before a test starts and held through it, so it has no
# share of the top's cycle to give up. Its paths start at the clock edge.
set_input_delay {*}$core 0.0 [get_ports scan_mode]
