# eaves_recon port drive, load and budgets for the mode in timing_mode

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Budgets count from the mean clock arrival at the partition's registers,
# so this comes after the clock, case analysis and loads.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port is registered at the boundary. The top's wiring gets 60% of
# the period and the partition 40%.
set outside [expr {0.6 * $core_period}]

# scan_capture_ports is set through the TAP before a pattern set and held,
# but it takes the full budget like the data inputs, so that no mode needs
# an exception for it.
set boundary_inputs [get_ports {rst_core_n tile_valid tile_first tile_data* kernel_valid kernel_data* phase_ready config_* bist_enable bist_read bist_write bist_address* bist_data scan_in* scan_capture_ports}]
set boundary_outputs [get_ports {tile_ready kernel_request phase_valid phase_data* bist_fail*}]
set_input_delay {*}$core -max $outside $boundary_inputs
set_input_delay {*}$core -min 0.0 $boundary_inputs
set_output_delay {*}$core -max $outside $boundary_outputs
set_output_delay {*}$core -min 0.0 $boundary_outputs

# scan_enable is budgeted like the other boundary inputs. It is held by case
# analysis in every mode but capture, where it falls before the capture
# edge.
set_input_delay {*}$core -max $outside [get_ports scan_enable]
set_input_delay {*}$core -min 0.0 [get_ports scan_enable]

# Each chain ends in a lockup latch that opens half a cycle after the last
# flop, so the partition keeps 70% of the period for its chain outputs.
set scan_outside [expr {0.3 * $core_period}]
set_output_delay {*}$core -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
