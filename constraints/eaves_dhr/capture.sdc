# eaves_dhr scan capture mode
set timing_mode capture
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# In the capture cycle scan_mode stays high and scan_enable is low, so the
# functional paths are timed at speed with the SRAMs off and the resets
# taken from their ports.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

source $sdc_folder/ports.tcl
source $sdc_folder/crossings.tcl
