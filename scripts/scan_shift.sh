#!/usr/bin/env bash
# scripts/scan_shift.sh part NETLIST [LENGTHS]
# scripts/scan_shift.sh top NETLIST PART_NETLIST [LENGTHS]
# Shifts a random pattern through every scan chain of a netlist (.v, or .odb
# to be written out first) in Icarus and checks that each scan_out repeats
# its scan_in after exactly the chain's length. LENGTHS lists the lengths
# from chain 0 up; by default they come from the stitching lines of the
# placement logs.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
level=${1:?part or top}
netlist=${2:?netlist}
shift 2
if [ "$level" = top ]; then
  part_netlist=${1:?partition netlist}
  shift
fi
lengths=${1:-}
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift/$level}
part_log=${PART_LOG:-$root/build/jmx_part/logs/asap7/jmx_part/base/3_3_place_gp.log}
top_log=${TOP_LOG:-$root/build/jmx_top/logs/asap7/jmx_top/base/3_3_place_gp.log}
mkdir -p "$work"

fail() {
  echo "scan_shift: $*"
  exit 1
}

# netlists from databases
write_netlist() {
  local source=$1 target=$2
  case $source in
    *.odb)
      echo "read_db $source
write_verilog $target" > "$work/write_$(basename "$target" .v).tcl"
      openroad -no_init -no_splash -threads 1 -exit "$work/write_$(basename "$target" .v).tcl" \
        > "$work/write_$(basename "$target" .v).log" 2>&1 || fail "could not write $target from $source"
      ;;
    *.v) cp "$source" "$target" ;;
    *) fail "$source is neither a netlist nor a database" ;;
  esac
}
[ -f "$netlist" ] || fail "no $netlist"
if [ "$level" = top ]; then
  [ -f "$part_netlist" ] || fail "no $part_netlist"
  write_netlist "$netlist" "$work/jmx_top.v"
  write_netlist "$part_netlist" "$work/jmx_part.v"
  design=jmx_top
else
  write_netlist "$netlist" "$work/jmx_part.v"
  design=jmx_part
fi

# expected lengths
# A chain through the partitions is the top's own flops on it plus one
# partition chain of the same index for each partition.
stitched() {
  grep -o "$1.*" "$2" | tail -1 | grep -o 'of [0-9, ]*' | head -1 | sed 's/^of //; s/,//g'
}
if [ -z "$lengths" ]; then
  [ -f "$part_log" ] || fail "no partition log $part_log"
  part_lengths=$(stitched 'scan flops stitched into' "$part_log")
  [ -n "$part_lengths" ] || fail "no stitching line in $part_log"
  if [ "$level" = top ]; then
    [ -f "$top_log" ] || fail "no top log $top_log"
    top_lengths=$(stitched 'top scan flops stitched into' "$top_log")
    [ -n "$top_lengths" ] || fail "no stitching line in $top_log"
    partitions=$(grep -c '^ *jmx_part ' "$work/jmx_top.v" || true)
    read -ra part_array <<< "$part_lengths"
    lengths=""
    index=0
    for count in $top_lengths; do
      if [ "$index" -lt "${#part_array[@]}" ]; then
        count=$((count + partitions * part_array[index]))
      fi
      lengths="$lengths $count"
      index=$((index + 1))
    done
  else
    lengths=$part_lengths
  fi
fi
read -ra length_array <<< "$lengths"
chains=${#length_array[@]}
[ "$chains" -gt 0 ] || fail "no chain lengths"

# cell models
# The platform's models are used as they are, but for four changes: the
# timing checks go, with the gates that only they read; the delayed copies of
# the inputs, which the checks would drive, follow the inputs; flop and latch
# outputs get 10 ps, so that a flop behind a clock gate does not capture the
# value its neighbour launched in the same time step; and the RVT models are
# copied under the LVT and SLVT names. The UDPs are kept once.
library=$work/cells.v
awk '/^primitive/ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$library"
for suffix in R L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v"; do
    awk '/^primitive/ || /\/\/ Timing/ || /^[ \t]*specify/ {skip = 1}
         /^endmodule/ {skip = 0}
         skip {if (/^endprimitive/ || /^[ \t]*endspecify/) skip = 0; next}
         /^[ \t]*wire delayed_/ {
           print
           line = $0
           sub(/^[ \t]*wire /, "", line)
           sub(/;.*/, "", line)
           count = split(line, names, /[ ,]+/)
           for (i = 1; i <= count; i++) {
             if (names[i] ~ /^delayed_/ && names[i] !~ /__/) {
               input = names[i]
               sub(/^delayed_/, "", input)
               print "\tassign " names[i] " = " input ";"
             }
           }
           next
         }
         {print}' "$file" |
      sed -e 's/^\([ \t]*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
          -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$suffix/g"
  done >> "$library"
done

# bench
longest=0
for length in "${length_array[@]}"; do
  [ "$length" -gt "$longest" ] && longest=$length
done
margin=200
{
  echo '`timescale 1ns/10ps'
  echo "module scan_shift_bench;"
  echo "  localparam int CHAINS = $chains;"
  echo "  localparam int MARGIN = $margin;"
  echo "  localparam int CYCLES = $((longest + margin));"
  echo "  logic clk = 1'b0;"
  echo "  logic [CHAINS-1:0] scan_in = '0;"
  echo "  wire [CHAINS-1:0] scan_out;"
  echo "  int length [CHAINS];"
  echo "  $design dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));"
  echo
  echo "  initial begin"
  for index in "${!length_array[@]}"; do
    echo "    length[$index] = ${length_array[index]};"
  done
  echo "  end"
  cat <<'BENCH'

  always #5 clk = ~clk;

  logic shifted [CHAINS][CYCLES];
  int errors [CHAINS];
  int from;
  int passed;

  // Inputs change after the falling edge and outputs are read at it.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 1000 == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        from = cycle - length[chain];
        if (from >= 0 && from < MARGIN && scan_out[chain] !== shifted[chain][from]) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: bit %0d read %b after %0d cycles, shifted in %b",
                     chain, from, scan_out[chain], length[chain], shifted[chain][from]);
          end
          errors[chain] = errors[chain] + 1;
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][cycle] = $random & 1;
        scan_in[chain] = shifted[chain][cycle];
      end
    end
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], MARGIN);
      if (errors[chain] == 0) begin
        passed = passed + 1;
      end
    end
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end
endmodule
BENCH
} > "$work/bench.sv"

# simulation
models=("$root/model/fakeram_256x128.sv" "$root/model/fakeregfile_32x46.sv")
sources=("$work/bench.sv" "$work/jmx_part.v")
[ "$design" = jmx_top ] && sources+=("$work/jmx_top.v")
iverilog -g2012 -o "$work/bench.vvp" -s scan_shift_bench "$library" "${models[@]}" "${sources[@]}" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile failed"; }
vvp -n "$work/bench.vvp" > "$work/shift.log" 2>&1 || { tail -20 "$work/shift.log"; fail "simulation failed"; }
cat "$work/shift.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/shift.log" | tail -1)
[ -n "$summary" ] || fail "no result line in $work/shift.log"
[ "$summary" = "$chains passed, 0 failed" ] || fail "$summary"
echo "scan_shift: $design, $chains chains of ${length_array[*]} flops shift through"
