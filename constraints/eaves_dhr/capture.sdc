# eaves_dhr scan capture mode
set timing_mode capture
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# scan_mode stays high, so the functional paths are timed at speed with the
# SRAMs off and the resets taken from their ports. The capture pulse comes
# one period after the last shift edge, and scan_enable falls in between,
# so scan_enable is left free and timed to every scan flop against the
# capture edge at its port budget. The chain paths that it also opens are
# timed at speed as well, which only adds checks.
set_case_analysis 1 [get_ports scan_mode]

source $sdc_folder/ports.tcl
source $sdc_folder/crossings.tcl
