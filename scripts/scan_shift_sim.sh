#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scripts/scan_shift_sim.sh LEVEL}
build=${BUILD:-build}
threads=${THREADS:-3}
seed=${SCAN_SEED:-1}
work=build/dft/sim/$level${SCAN_BREAK:+_broken}
cells=build/dft/sim/cells
mkdir -p "$work" "$cells"
rm -f "$work"/*.v "$work"/*.physical

fail() {
  echo "FAIL $level: $*"
  exit 1
}

# STITCHED LEVELS
# The top's partitions are macros in its netlist, so their own stitched netlists are
# simulated with it and every chain is flushed whole.
partitions=""
if [ "$level" = rpe_top ]; then
  partitions=$(echo 'source flow/rpe_top/setup.tcl; puts $black_boxes' | tclsh)
fi
report=$build/$level/reports/scan_chains.txt
[ -f "$report" ] || fail "no chain report $report"
for name in $level $partitions; do
  [ -f "$build/$name/3_2_scan.odb" ] || fail "no stitched database $build/$name/3_2_scan.odb"
done
if grep -q '^chain.*:unknown' "$report"; then
  fail "$report has partitions without a chain report"
fi
awk '$1 == "chain" { print $2, $3, $4 }' "$report" > "$work/chains.txt"

# CELL MODELS
# Yosys writes every cell from its Liberty function, mapped to simple gates and muxes,
# which Verilator builds in half the time of the sum-of-products form. It skips the clock
# gates, whose state table it cannot read, so they get a latch model of their own.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*)")
  done
done
commands=""
for lib in "${libs[@]}"; do
  commands+="read_liberty -ignore_miss_func $lib; "
done
commands+="opt -purge; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; opt_clean -purge; "
stamp=$(echo "$commands" | sha256sum | cut -c1-16)
exec 9> "$cells/lock"
flock 9
if [ ! -s "$cells/asap7_cells.v" ] || [ "$(cat "$cells/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$cells/stamp" "$cells/asap7_icg.v"
  yosys -q -l "$cells/yosys.log" -p "$commands write_verilog -noattr $cells/asap7_cells.v" \
    || fail "cell models from Liberty"
  echo "$stamp" > "$cells/stamp"
fi
if [ ! -s "$cells/asap7_icg.v" ]; then
  for lib in "${libs[@]}"; do
    zcat -f "$lib" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p'
  done | sort -u | while read -r cell; do
    cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done > "$cells/asap7_icg.v"
fi
flock -u 9

# NETLISTS
for name in $level $partitions; do
  broken=""
  if [ "$name" = "$level" ]; then
    broken=${SCAN_BREAK:-}
  fi
  SCAN_DB=$build/$name/3_2_scan.odb SCAN_NETLIST=$work/$name.v SCAN_BREAK=$broken \
    openroad -no_init -exit scripts/scan_netlist.tcl > "$work/$name.netlist.log" 2>&1 \
    || { tail -n 5 "$work/$name.netlist.log"; fail "netlist of $name"; }
  grep -h 'FLW-011[12]' "$work/$name.netlist.log" || true
done

# Taps and other cells without a signal pin
cat "$work"/*.physical | sort -u | sed -n 's/^\(.\+\)$/module \1 (); endmodule/p' > "$work/physical_cells.sv"

# Scan enable is held at 1 for the whole run.
cat > "$work/scan_bench.sv" <<EOF
module scan_bench (
  input  logic        clk,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
  $level u_design (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
endmodule
EOF

# BUILD AND SHIFT
start=$(date +%s)
verilator --cc --exe --build -j "$threads" --top-module scan_bench -Mdir "$work/obj" -o scan_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-LATCH \
  -Wno-COMBDLY -Wno-MODDUP --x-assign unique --x-initial unique -CFLAGS -O0 \
  "$cells/asap7_cells.v" "$cells/asap7_icg.v" models/*.sv "$work"/*.v "$work/physical_cells.sv" \
  "$work/scan_bench.sv" scripts/scan_shift_sim.cpp > "$work/verilator.log" 2>&1 \
  || { grep -m 20 '%Error' "$work/verilator.log"; fail "Verilator build, see $work/verilator.log"; }
echo "$level: simulation built in $(( $(date +%s) - start )) s"

start=$(date +%s)
status=0
"$work/obj/scan_sim" "$work/chains.txt" "$seed" | tee "$work/shift.log" || status=$?
echo "$level: shift simulated in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "scan shift, see $work/shift.log"
