# eaves_recon memory BIST mode
set timing_mode mbist
set sdc_folder [file dirname [info script]]
source $sdc_folder/clocks.tcl

# Test pins
# A BIST run is functional use of the chip, with scan_mode and scan_enable
# held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# Banks
# During a run the BIST port owns all four banks, so A_BIST_EN is held high
# at their pins. The macro's Liberty has no arc from A_BIST_EN, so this
# states the mode and removes no timed path.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist" *] -filter "name == A_BIST_EN"]

source $sdc_folder/ports.tcl
