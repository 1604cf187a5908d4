# eaves_recon scan shift mode
set timing_mode shift
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# The tester holds scan_mode and scan_enable high while it shifts, so every
# scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

source $sdc_folder/ports.tcl
