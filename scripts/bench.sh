#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/bench}
mkdir -p "$build"
: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Declare the input pad's pad pin as an input. The kit has it inout, which
# Verilator rejects where a top-level input drives it.
sed '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\tinout pad;/\tinput pad;/' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/kit_io.v"

# collect the sources from design.json
mapfile -t design_files < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
top=$(jq -r '.bench.top' design.json)

# Add the fault case named in BENCH_CASE. The case binds itself into the
# bench and stays idle unless its plusarg is given.
if [ -n "${BENCH_CASE:-}" ]; then
  [ -f "$BENCH_CASE" ] || { echo "bench: no case file $BENCH_CASE"; exit 1; }
  bench_files+=("$BENCH_CASE")
  echo "bench: case $BENCH_CASE"
fi
period=$(jq -r '.clocks[0].period_ns' design.json)
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# A netlist named in BENCH_NETLIST replaces the RTL, with the monitor's
# behavioural model because the netlist holds it as a black box, and an empty
# model of the bond pad, which the kit lacks. Verilator drives the delayed_
# nets of the kit's cell models from $setuphold but not from $recrem, which
# leaves every flop in reset, so a copy of the models without their timing
# checks is used. In that copy the flop primitive with reset becomes an
# always block, because Verilator lets a primitive flop take the new value of
# the flop ahead of it on the same edge. The latches and the flop with set
# and reset keep their primitives.
if [ -n "${BENCH_NETLIST:-}" ]; then
  printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > "$build/bondpad.v"
  sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_//g' "$cell_models" |
    sed -E 's/^\tihp_dff_r \((\w+), notifier, (\w+), (\w+), (\w+), \w+\);/\treg \1_q;\n\talways @(posedge \2 or posedge \4) \1_q <= \4 ? 1'"'"'b0 : \3;\n\tassign \1 = \1_q;/' \
    > "$build/kit_cells.v"
  cell_models=$build/kit_cells.v
  design_files=(rtl/pvt_monitor.sv "$build/bondpad.v" "$BENCH_NETLIST")
  echo "bench: netlist $BENCH_NETLIST"
fi

kit_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$build/kit_io.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$cell_models"
)

# runs from the command line, else from design.json
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)
fi

echo "bench: building $top with Verilator in $build"
verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module "$top" -Mdir "$build/obj" -o bench \
  "${kit_models[@]}" "${design_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "bench: build failed"
  exit 1
}

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9=,_]/_}.log"
  echo "bench: run $run"
  start=$(date +%s.%N)
  # split the entry into its plusargs on purpose
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E '^(FIGURE|ERROR)' "$log" | head -20 || true
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
    printf 'bench: %-24s PASS  %6.1f s\n' "$name" "$seconds"
  else
    printf 'bench: %-24s FAIL  %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: %d runs, %d failed, %.1f s in all\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
