# Clock figures of one routed level for scripts/check_targets.py
# (openroad -no_splash -exit scripts/check_targets.tcl)

proc target_fail {message} {
  puts "TARGET FAIL $message"
  exit 1
}

foreach name {TARGET_LEVEL TARGET_ODB TARGET_SPEF TARGET_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    target_fail "$name is not set"
  }
}
foreach name {TARGET_ODB TARGET_SPEF TARGET_SDC} {
  if {![file readable $::env($name)]} {
    target_fail "cannot read $::env($name)"
  }
}

read_db $::env(TARGET_ODB)

# Clock tree of this level alone, slow corner, functional mode
source $::env(FLOW)/kit.tcl
read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
if {[info exists ::env(TARGET_VIEWS)] && $::env(TARGET_VIEWS) ne ""} {
  foreach lib [glob -nocomplain $::env(TARGET_VIEWS)/*_slow.lib] {
    read_liberty $lib
  }
}
read_spef $::env(TARGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
puts "TARGET clock report begin"
report_clock_latency -include_internal_latency -digits 3
puts "TARGET clock report end"
exit 0
