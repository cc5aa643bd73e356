# The flow's own synthesis, with clock gating ahead of flop mapping.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse and fine synthesis, flat
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# adders, when a map is given
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# clock gating
# Every set of at least CLOCK_GATE_MIN_FLOPS enabled flops shares one gate.
# Smaller sets keep their feedback mux, which is cheaper than a gate.
set gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
set gate_pins [lrange $::env(CLOCK_GATE_CELL) 1 3]
clockgate -pos $gate_cell [join $gate_pins :] \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# test enable of every gate on the scan enable port
# Left unconnected by clockgate, the pin is joined here by name so that the
# netlist already holds the test path that sign-off times in shift mode.
set test_pin [lindex $::env(CLOCK_GATE_CELL) 4]
set scan_enable $::env(SCAN_ENABLE_PORT)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  connect -port [lindex [split $gate /] end] $test_pin $scan_enable
}
yosys cd ..

# flops and logic
# SYNTH_DONT_USE_CELLS keeps cells out of mapping only, so that repair can
# still take them where a path needs them.
foreach cell [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend lib_dont_use_args -dont_use $cell
  lappend abc_args -dont_use $cell
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
