# eaves_recon scan capture mode
set timing_mode capture
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# scan_mode stays high, so the functional paths are timed at speed with the
# banks off. scan_enable falls between the last shift edge and the capture
# edge, one period later, so it is left free and timed to every scan flop
# at its port budget, with the chain paths that it opens timed at speed as
# well. scan_capture_ports is left free, so that both the input registers
# holding their scanned values and the same registers loading their ports
# are timed.
set_case_analysis 1 [get_ports scan_mode]

source $sdc_folder/ports.tcl
