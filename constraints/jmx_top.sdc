# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads this file
# without it and then leaves scan_en and test_mode free, so that repair also
# sees the paths that only shift uses.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set core_period [expr {$mode eq "shift" ? 10000.0 : 853.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# divided clock
# clk_axi is the output of the divider's clock gate, which passes every second
# clk pulse: it rises at every second clk edge and falls with clk, hence edges
# 1, 2 and 5 of clk. The gate is found as the ICG cell of the divider's
# wrapper, whatever its drive. In shift no clk_axi is made, and clk passes the
# open gate to the AXI registers.
if {$mode ne "shift"} {
  set clock_gate [get_cells -filter "ref_name =~ ICG*" u_clock_divider.u_clock_gate.*]
  if {[llength $clock_gate] != 1} {
    error "[llength $clock_gate] clock gates found for clk_axi"
  }
  set clock_gate_output [get_pins -of_objects $clock_gate -filter "direction == output"]
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $clock_gate_output
  set_clock_uncertainty -setup 26 [get_clocks clk_axi]
  set_clock_uncertainty -hold 8 [get_clocks clk_axi]
}

# clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test ports
# Functional operation holds scan_en and test_mode low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# With scan_en low a partition's scan inputs reach only the SI pins of its
# scan flops, which the partition check's scan_inputs rule holds, so no
# register takes them. The partition's Liberty view cannot carry that case,
# and the paths into those pins of the hardened partitions are cut.
set partition_scan_inputs {}
foreach pin [get_pins -quiet u_part_*/scan_in*] {
  if {![get_property $pin is_hierarchical]} {
    lappend partition_scan_inputs $pin
  }
}
if {$mode eq "func" && [llength $partition_scan_inputs]} {
  set_false_path -to $partition_scan_inputs
}
# Shift holds scan_en high, on the scan enables of the scan flops and not on
# the port. OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, and scan_en reaches the test enable of every inferred
# gate. test_mode, high in shift, is left free for the same reason, because
# it drives the test enable of the divider's clock gate. Free, it lets clk
# through the gate to the AXI registers, as test_mode high does.
if {$mode eq "shift"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
  }
}
# Shift also holds rst_n high, as the tester does. The readies' reset gating
# passes the rst_n pin straight to axi_awready, axi_wready and axi_arready,
# and the half-period port budgets of shift leave that path no time.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports rst_n]
}
# The flow leaves scan_en free for the hold repair of the shift paths, but it
# switches only in test, where the clock runs at 10 ns. Its setup paths get
# four cycles of the capturing clock, still tighter than shift needs. Both
# counts are on the capturing clock, since clk_axi registers capture it too.
if {$mode eq "flow"} {
  set_multicycle_path -setup -end 4 -from [get_ports scan_en]
  set_multicycle_path -hold -end 3 -from [get_ports scan_en]
}
# The same holds for the paths into the partitions' scan inputs, which only
# shift uses. Timed at 853 ps they held the setup repair after global routing
# at -193.0 ps on u_part_r0/scan_in[1] (top-grt-22). Their hold stays at the
# launching edge.
if {$mode eq "flow" && [llength $partition_scan_inputs]} {
  set_multicycle_path -setup -end 4 -to $partition_scan_inputs
  set_multicycle_path -hold -end 3 -to $partition_scan_inputs
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The context stores have a typical view alone, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# board
set driven [all_inputs]
if {[info exists ::env(TOP_VIEWS)]} {
  # The views leave the clock undriven, because write_timing_model would
  # count its driving cell into every arc of the model.
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]
  set_input_delay {*}$core_outside -max 5000 [all_inputs -no_clocks]
  set_output_delay {*}$core_outside -min 0 [all_outputs]
  set_output_delay {*}$core_outside -max 5000 [all_outputs]
  return
}

# packet input
set_input_delay {*}$core_outside -min 0 [get_ports {pkt_valid pkt_data[*]}]
set_input_delay {*}$core_outside -max 384 [get_ports {pkt_valid pkt_data[*]}]

# candidates
set_input_delay {*}$core_outside -min 0 [get_ports {cand_valid cand_hist[*] cand_head[*]}]
set_input_delay {*}$core_outside -max 341 [get_ports {cand_valid cand_hist[*] cand_head[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports cand_ready]
set_output_delay {*}$core_outside -max 341 [get_ports cand_ready]

# matches
set_input_delay {*}$core_outside -min 0 [get_ports match_ready]
set_input_delay {*}$core_outside -max 341 [get_ports match_ready]
set_output_delay {*}$core_outside -min 0 [get_ports {match_valid match_start[*] match_offset[*] match_len[*]}]
set_output_delay {*}$core_outside -max 341 [get_ports {match_valid match_start[*] match_offset[*] match_len[*]}]

# reset, test and divider phase
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {div_phase scan_out[*]}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 426.5 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 426.5 $core_outputs

# AXI4-Lite on clk_axi
set axi_outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_input_delay {*}$axi_outside -max 853 $axi_inputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_output_delay {*}$axi_outside -max 853 $axi_outputs

# The readies fall with a core reset, within the clk cycle after a clk_axi
# edge from the rst_n pin, and then hold through the clk edge between clk_axi
# edges, where the register block's reset copy takes over with the same
# value. Launched at that edge, nothing changes them, which a simulation
# check in jmx_top asserts, so the paths from clk launch points to the
# readies count from the clk edge before it.
set axi_readies [get_ports {axi_awready axi_wready axi_arready}]
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $axi_readies
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to $axi_readies
