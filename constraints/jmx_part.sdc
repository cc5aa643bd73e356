# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads this file
# without it and then leaves scan_en free, so that repair also sees the paths
# that only shift uses.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set period [dict get {flow 853 func 853 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a single typical view for every corner, so its own delays carry
# a derate of 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan enable
# Held low in functional operation and high while the chains shift. In shift
# the case goes on the scan enables of the scan flops and not on the port. On
# the port it would reach the test enable of every clock gate, and OpenSTA
# passes no clock edge through a gate whose test enable is held at 1, so the
# gated registers would have no clock. A netlist before scan insertion has no
# scan enable to hold.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
  }
}

# drivers, loads and slew
# Below the cells' own limit of 320 ps, the slew limit makes placement put
# repeaters on long nets. Without it the scan_en tree began with 100 um of
# unbuffered wire.
set driven [all_inputs]
if {[info exists ::env(PART_VIEWS)]} {
  # The views leave the clock undriven, because write_timing_model would
  # count its driving cell into every arc of the model.
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]
set_max_transition 200 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set requests [get_ports {rst_n wr_valid wr_row* wr_half hrd_* crd_*}]
set write_data [get_ports wr_data*]
set taps [get_ports tap_data*]
set lines [get_ports line_*]
set results [get_ports res_*]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  # every port at half the shift period
  # The inputs from hub registers keep the 50 ps that the top holds in func,
  # since the same wires carry them while the chains shift.
  set inputs [concat $requests $write_data $taps $test_inputs]
  set outputs [concat $lines $results $test_outputs]
  set_input_delay {*}$outside -max 5000 $inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_input_delay {*}$outside -min 50 [concat $requests $write_data $taps]
  set_output_delay {*}$outside -max 5000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # The flow repairs hold for both modes at once, so the test inputs take
  # the shift mode's minimum of 0 there. With 15 ps a scan_in path kept 7 ps
  # of hold slack in the flow and missed by 8 ps in shift (part-route-1).
  set test_min [expr {$mode eq "flow" ? 0 : 15}]

  # requests, write data and taps from hub registers
  # Every one of these pins is reached over at least half the spine's width,
  # so the top holds their data for 50 ps and adds any hold buffer on its own
  # shorter paths. At a minimum of 0 the partition put four hold buffers, some
  # 150 ps at SS, on each of its 1,024 tap inputs (part-route-8), in front of
  # the top's longest crossings.
  set_input_delay {*}$outside -max 345 [concat $requests $write_data $taps]
  set_input_delay {*}$outside -min 50 [concat $requests $write_data $taps]

  # line out and results into hub or station registers
  set_output_delay {*}$outside -max 305 [concat $lines $results]
  set_output_delay {*}$outside -min -16 [concat $lines $results]

  # test ports, on the data budgets
  set_input_delay {*}$outside -max 345 $test_inputs
  set_input_delay {*}$outside -min $test_min $test_inputs
  set_output_delay {*}$outside -max 305 $test_outputs
  set_output_delay {*}$outside -min -16 $test_outputs
}
