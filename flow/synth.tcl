# Yosys synthesis of one level (yosys -c flow/synth.tcl)
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source $::env(FLOW)/kit.tcl
source $::env(FLOW)/$level/settings.tcl
set cell_lib $cell_libs(slow)
set sram_lib $sram_libs(slow)

# Cells that no tool may choose. The scan flops come in later by scan
# replacement, so that every flop keeps a scan twin of the same size family.
set dont_use_args {}
foreach cell [concat $kit_dont_use sg13g2_sdf*] {
  lappend dont_use_args -dont_use $cell
}

# Read
read_liberty -lib $cell_lib $sram_lib
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $level]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL)]]
hierarchy -check -top $level

# Elaborate and flatten the level
synth -flatten -top $level -run :fine

# Instances that stay off the scan chains, by the module they were made from
set exclude [open $build/scan_exclude.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set name [string range $scope [string length $level/] end]
  set module [lindex [split [rtlil::get_attr -string $level $name module] \$] 0]
  if {$module in $scan_exclude_modules} {
    puts $exclude "$name $module"
  }
}
close $exclude

# Map, with the slow corner's delays
set constr [open $build/synth.constr w]
puts $constr "set_driving_cell $port_buffer"
puts $constr "set_load 0.01"
close $constr
synth -top $level -run fine:
chformal -remove
delete t:\$print
renames -wire
opt -purge
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW)/synth.abc -liberty $cell_lib {*}$dont_use_args \
  -constr $build/synth.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_cells.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# A hardened block is linked by its LEF and Liberty, which have no
# parameters, and the netlist reader takes none on a cell: drop the values
# that the front end recorded on its instances.
if {[llength $synth_blackboxes]} {
  set file [open $build/synth.v]
  set netlist [read $file]
  close $file
  foreach module $synth_blackboxes {
    regsub -all "\n  $module #\\(\n.*?\n  \\) " $netlist "\n  $module " netlist
  }
  set file [open $build/synth.v w]
  puts -nonewline $file $netlist
  close $file
}
