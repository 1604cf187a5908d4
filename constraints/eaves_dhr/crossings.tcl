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

# Fabric and core. While shifting, both clocks come from one tester source
# and are timed together. The chains cross between them only through their
# lockup latches, which these exceptions leave timed. Every other path below
# ends at a synchronizer's first stage, which is on no chain, or at a scan
# flop's data input, which the flop ignores while shifting, so the same
# exceptions hold in every mode.

# The fabric and core reset notices of the AHB handshake, and their
# acknowledges, each into a two-stage synchronizer of the other domain
set fabric_core_notices [get_cells {u_ahb_bridge.u_fabric_notice.notice* u_ahb_bridge.u_fabric_notice.acknowledge$* u_ahb_bridge.u_core_notice.notice* u_ahb_bridge.u_core_notice.acknowledge$*}]
set fabric_core_notice_syncs [get_cells {u_ahb_bridge.u_fabric_notice.u_*_sync.stage1* u_ahb_bridge.u_core_notice.u_*_sync.stage1*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $fabric_core_notices -to $fabric_core_notice_syncs
set_false_path -hold -from $fabric_core_notices -to $fabric_core_notice_syncs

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

# Test clock and core, in every mode since TCK is never scanned
# The test and core reset notices of the TAP's toggles, and their
# acknowledges, each into a two-stage synchronizer of the other domain
set test_core_notices [get_cells {u_tap.u_tap_notice.notice* u_tap.u_tap_notice.acknowledge$* u_tap.u_core_notice.notice* u_tap.u_core_notice.acknowledge$*}]
set test_core_notice_syncs [get_cells {u_tap.u_tap_notice.u_*_sync.stage1* u_tap.u_core_notice.u_*_sync.stage1*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $test_core_notices -to $test_core_notice_syncs
set_false_path -hold -from $test_core_notices -to $test_core_notice_syncs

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
