# eaves_dhr clocks, uncertainty and on-chip variation for the mode in timing_mode

# Periods
if {$timing_mode eq "shift"} {
  set core_period 40.0
  set fabric_period 40.0
} else {
  set core_period 10.0
  set fabric_period 20.0
}
set test_period 50.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ahb_hclk -period $fabric_period [get_ports ahb_hclk]
create_clock -name jtag_tck -period $test_period [get_ports jtag_tck]

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks ahb_hclk]
set_clock_uncertainty -setup [expr {0.03 * $test_period}] [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core ahb_hclk jtag_tck}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
