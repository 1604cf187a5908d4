# eaves_dhr asynchronous inputs and clock-domain crossings

# Each crossing is bounded by set_max_delay without clock latency and has no
# hold check. Every handshake gives its data at least two capture-clock
# cycles after the toggle arrives, so the 10 ns bound leaves margin.
set crossing_delay 10.0

# Core reset
# rst_core_n is asynchronous. In functional use it reaches only the core's
# reset synchronizer, and in scan mode it goes straight to every register.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The synchronized core reset clears the fabric's and the TAP's handshake
# flops through their own reset synchronizers.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_core_reset.stage2*] -to [get_clocks {ahb_hclk jtag_tck}]
set_false_path -hold -from [get_cells u_core_reset.stage2*] -to [get_clocks {ahb_hclk jtag_tck}]

# Fabric and core. While shifting, both clocks come from one tester source
# and are timed together, so these apply only at functional speed.
if {$timing_mode ne "shift"} {
  # The fabric reset reaches the core's side of the AHB handshake from an
  # ahb_hclk register, through the core's reset synchronizer.
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_ahb_bridge.fabric_reset_held_n*] -to [get_clocks clk_core]
  set_false_path -hold -from [get_cells u_ahb_bridge.fabric_reset_held_n*] -to [get_clocks clk_core]

  # AHB request toggle into its core synchronizer
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_ahb_bridge.request_toggle*] -to [get_cells u_ahb_bridge.u_request_sync.stage1*]
  set_false_path -hold -from [get_cells u_ahb_bridge.request_toggle*] -to [get_cells u_ahb_bridge.u_request_sync.stage1*]

  # The held address, direction and write data are taken by the core only
  # after the request toggle has passed its synchronizer.
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {u_ahb_bridge.fabric_address* u_ahb_bridge.fabric_write*}] -to [get_clocks clk_core]
  set_false_path -hold -from [get_cells {u_ahb_bridge.fabric_address* u_ahb_bridge.fabric_write*}] -to [get_clocks clk_core]

  # AHB acknowledge toggle into its fabric synchronizer
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_ahb_bridge.acknowledge_toggle*] -to [get_cells u_ahb_bridge.u_acknowledge_sync.stage1*]
  set_false_path -hold -from [get_cells u_ahb_bridge.acknowledge_toggle*] -to [get_cells u_ahb_bridge.u_acknowledge_sync.stage1*]

  # The held read data and error flag are taken by the fabric only after
  # the acknowledge toggle has passed its synchronizer.
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {u_ahb_bridge.core_read_data* u_ahb_bridge.core_error*}] -to [get_clocks ahb_hclk]
  set_false_path -hold -from [get_cells {u_ahb_bridge.core_read_data* u_ahb_bridge.core_error*}] -to [get_clocks ahb_hclk]
}

# Test clock and core, in every mode since TCK is never scanned
# The TAP reset clears the MBIST start handshake from a TCK register,
# through a core reset synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells tap_reset_held_n*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells tap_reset_held_n*] -to [get_clocks clk_core]

# MBIST start and mismatch clear toggles into their core synchronizers
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {u_tap.mbist_start_toggle* u_tap.scan_clear_toggle*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_tap.mbist_start_toggle* u_tap.scan_clear_toggle*}] -to [get_clocks clk_core]

# The copy select, compare enable and port capture are written through the
# TAP only while the scan clock is stopped between patterns, so they are
# static in the core and in the copies.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {u_tap.scan_copy_select* u_tap.scan_compare_enable* u_tap.scan_capture_ports*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_tap.scan_copy_select* u_tap.scan_compare_enable* u_tap.scan_capture_ports*}] -to [get_clocks clk_core]

# MBIST and scan status into the TAP's synchronizers, one for each bit.
# The fail flags and the mismatch flags are sticky and are read once the
# run or the comparison has stopped.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {u_mbist_controller.mbist_active* u_mbist_controller.mbist_done* u_mbist_controller.mbist_fail* u_scan_comparator.scan_mismatch*}] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_cells {u_mbist_controller.mbist_active* u_mbist_controller.mbist_done* u_mbist_controller.mbist_fail* u_scan_comparator.scan_mismatch*}] -to [get_clocks jtag_tck]
