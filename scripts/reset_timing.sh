#!/usr/bin/env bash
# scripts/reset_timing.sh [RTL_DIR]
# trial timing of the divider, the reset copies and the AXI slave, on ideal clocks at the slow corner
# A path group with no path fails, so that a missing figure is never read as slack.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${RESET_TIMING_OUT:-$root/build/reset_timing}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"
export TMPDIR=/tmp

# slow libraries, regular threshold for mapping
libs=""
for group in SIMPLE AO OA INVBUF; do
  zcat "$lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2"*.lib.gz > "$out/lib/$group.lib"
  libs="$libs $out/lib/$group.lib"
done
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/lib/SEQ.lib"
libs="$libs $out/lib/SEQ.lib"

# wrapper, wired as in the top
cat > "$out/jmx_reset_trial.sv" <<'SV'
module jmx_reset_trial (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aresetn,
  input  logic        test_mode,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        div_phase,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [9:0]  read_address,
  output logic        read_take,
  input  logic [31:0] read_data
);
  logic south_rst_n;
  logic register_rst_n;
  logic part_rst_n;
  logic north_rst_n;
  logic clk_axi;
  logic axi_hold;
  logic axi_idle;

  jmx_reset_pipe u_reset (.clk, .rst_n, .div_phase, .south_rst_n, .register_rst_n, .part_rst_n, .north_rst_n);
  jmx_clock_divider u_clock_divider (.clk, .rst_n, .axi_aresetn, .axi_idle, .test_mode, .clk_axi, .div_phase, .axi_hold);
  jmx_axi_slave u_axi_slave (.clk_axi, .axi_aresetn, .axi_hold, .idle (axi_idle), .core_ready (register_rst_n),
    .axi_awvalid, .axi_awready, .axi_awaddr, .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb,
    .axi_bvalid, .axi_bready, .axi_bresp, .axi_arvalid, .axi_arready, .axi_araddr,
    .axi_rvalid, .axi_rready, .axi_rdata, .axi_rresp,
    .write_valid, .write_address, .write_data, .read_address, .read_take, .read_data);
endmodule
SV

liberty_args=""
for lib in $libs; do liberty_args="$liberty_args -liberty $lib"; done
# the clock gate cell stays a black box from its Liberty view
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $out/lib/SEQ.lib
  read_slang $rtl/jmx_reset_pipe.sv $rtl/jmx_clock_gate.sv $rtl/jmx_clock_divider.sv $rtl/jmx_axi_slave.sv $out/jmx_reset_trial.sv --top jmx_reset_trial
  synth -flatten -top jmx_reset_trial
  chformal -remove
  delete t:\$print
  dfflibmap -liberty $out/lib/SEQ.lib -dont_use DFFHQx4*
  opt
  abc $liberty_args -D 853
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
  write_verilog -noattr $out/jmx_reset_trial.v
  stat $liberty_args
" > /dev/null

# budgets and margins of the top's constraints, func mode
cat > "$out/trial.tcl" <<TCL
foreach lib {$libs} { read_liberty \$lib }
read_verilog $out/jmx_reset_trial.v
link_design jmx_reset_trial

create_clock -name clk -period 853 [get_ports clk]
set clock_gate [get_cells -filter "ref_name =~ ICG*" u_clock_divider.u_clock_gate.*]
set clock_gate_output [get_pins -of_objects \$clock_gate -filter "direction == output"]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \$clock_gate_output
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock clk -max 426.5 [get_ports rst_n]
set_output_delay -clock clk -min 0 [get_ports div_phase]
set_output_delay -clock clk -max 426.5 [get_ports div_phase]
set axi_inputs [get_ports {axi_aresetn axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay -clock clk_axi -min 0 \$axi_inputs
set_input_delay -clock clk_axi -max 853 \$axi_inputs
set_output_delay -clock clk_axi -min 0 \$axi_outputs
set_output_delay -clock clk_axi -max 853 \$axi_outputs

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack {*}\$args]
  if {[llength \$paths] == 0} {
    puts "\$label: no path"
    return
  }
  set path [lindex \$paths 0]
  set endpoint [get_property \$path endpoint]
  set clock [get_property [get_property \$path endpoint_clock] name]
  puts [format "%s: %.1f ps" \$label [get_property \$path slack]]
  puts "  at [get_full_name \$endpoint] on \$clock"
}

worst "from axi_aresetn" -from [get_ports axi_aresetn]
worst "from rst_n" -from [get_ports rst_n]
# all_registers -clock clk also returns the registers of the generated clock
set axi_pins [all_registers -clock clk_axi -data_pins]
set axi_names [lmap pin \$axi_pins {get_full_name \$pin}]
set core_pins {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_full_name \$pin] ni \$axi_names} { lappend core_pins \$pin }
}
worst "into clk registers" -to \$core_pins
worst "into clk_axi registers" -to \$axi_pins
worst "clk_axi to clk" -from [get_clocks clk_axi] -to [get_clocks clk]
worst "all paths"
report_checks -path_delay max -from [get_ports axi_aresetn] -format full -digits 1
report_checks -path_delay max -format full -digits 1
TCL
sta -no_init -no_splash -exit "$out/trial.tcl" > "$out/sta.log" 2>&1
grep -E '^[a-z_ ]+(: no path|: -?[0-9.]+ ps)$|^  at ' "$out/sta.log" | tee "$out/slack.txt"
[ "$(wc -l < "$out/slack.txt")" -eq 12 ] || { echo "reset_timing: slack lines missing, see $out/sta.log"; exit 1; }
