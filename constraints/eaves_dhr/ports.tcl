# eaves_dhr port drive, load and budgets for the mode in timing_mode

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Budgets count from the mean clock arrival at each domain's registers, so
# this comes after the clocks, case analysis and loads.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival ahb_hclk]
set test [at_mean_arrival jtag_tck]

# Outside share of each interface. While shifting, every port but the test
# port gets half the period and the scan pins 40%.
if {$timing_mode eq "shift"} {
  set pixel_budget [expr {0.5 * $core_period}]
  set height_budget [expr {0.5 * $core_period}]
  set fabric_budget [expr {0.5 * $fabric_period}]
  set scan_share 0.4
} else {
  set pixel_budget 5.0
  set height_budget 4.0
  set fabric_budget 9.0
  set scan_share 0.5
}
set test_budget [expr {0.45 * $test_period}]

# Pixel stream
set pixel_inputs [get_ports {pixel_phase pixel_valid pixel_first pixel_data*}]
set_input_delay {*}$core -max $pixel_budget $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max $pixel_budget [get_ports pixel_ready]
set_output_delay {*}$core -min 0.0 [get_ports pixel_ready]

# Height stream
set height_outputs [get_ports {height_valid height_last height_data*}]
set_output_delay {*}$core -max $height_budget $height_outputs
set_output_delay {*}$core -min 0.0 $height_outputs
set_input_delay {*}$core -max $height_budget [get_ports height_ready]
set_input_delay {*}$core -min 0.0 [get_ports height_ready]

# AHB-Lite, with ahb_hresetn timed as an input of the fabric domain
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Test port. TMS and TDI are sampled on the rising edge and TDO is taken by
# the tester on the next rising edge after it changes on the falling one.
set_input_delay {*}$test -max $test_budget [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$test -max $test_budget [get_ports jtag_tdo]
set_output_delay {*}$test -min 0.0 [get_ports jtag_tdo]

# jtag_trst_n is an input of the TCK domain like TMS, and its release meets
# recovery at the rising edge.
set_input_delay {*}$test -max $test_budget [get_ports jtag_trst_n]
set_input_delay {*}$test -min 0.0 [get_ports jtag_trst_n]

# Scan chains. The fabric's flops close the last chain, so scan_out[3]
# leaves on an ahb_hclk lockup latch and is timed on that clock.
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$fabric -max [expr {$scan_share * $fabric_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[3]}]

# scan_enable gets the scan pins' budget. It is held by case analysis while
# shifting, in functional use and in BIST, and falls before the capture
# edge. scan_mode is set before a test starts and held through it, so its
# paths start at the clock edge.
set_input_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports scan_enable]
set_input_delay {*}$core -min 0.0 [get_ports scan_enable]
