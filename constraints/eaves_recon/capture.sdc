# eaves_recon scan capture mode
set timing_mode capture
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# In the capture cycle scan_mode stays high and scan_enable is low, so the
# functional paths are timed at speed with the banks off. scan_capture_ports
# is left free, so that both the input registers holding their scanned
# values and the same registers loading their ports are timed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

source $sdc_folder/ports.tcl
