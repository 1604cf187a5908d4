# eaves_dhr functional mode
set timing_mode func
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# scan_mode and scan_enable are held low in functional use, so no scan
# path or scan bypass is timed here.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

source $sdc_folder/ports.tcl
source $sdc_folder/crossings.tcl
