#!/usr/bin/env bash
# Reset split capture runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${SPLIT_BUILD:-$root/build/split}
rtl_root=$root
expect_failure=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_root=$(cd "$2" && pwd); shift 2 ;;
    --expect-failure) expect_failure=1; shift ;;
    *) echo "split: unknown option $1"; exit 1 ;;
  esac
done
mkdir -p "$build"
: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Declare the input pad's pad pin as an input, as scripts/bench.sh does.
sed '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\tinout pad;/\tinput pad;/' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/kit_io.v"

# design files from the RTL root's design.json, else this one
design=$root/design.json
[ -f "$rtl_root/design.json" ] && design=$rtl_root/design.json
mapfile -t design_files < <(jq -r '.files[]' "$design")
for index in "${!design_files[@]}"; do
  file=$rtl_root/${design_files[$index]}
  [ -f "$file" ] || { echo "split: missing $file"; exit 1; }
  design_files[$index]=$file
done

echo "split: building split_tb on the RTL in $rtl_root"
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module split_tb -Mdir "$build/obj" -o split \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$build/kit_io.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "${design_files[@]}" model/abr_model.sv tb/split_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "split: build failed"
  exit 1
}
echo "split: built in $(( $(date +%s) - start )) s"

# One run. The split is a mask over the readers that differ, in the bench's
# order, each bit giving one its value from before the reset; "after" drops
# the reset just after the edge instead, with nothing injected.
differ=0
run() {
  local place=$1 offset=$2 mask=$3
  local log=$build/${place}_${offset}_${mask}.log
  local verdict last injected label
  local plusargs=("+place=$place" "+offset=$offset")
  if [ "$mask" = after ]; then
    plusargs+=(+after)
    label="reset after the edge"
  else
    plusargs+=("+split=$mask")
    label="split $mask"
  fi
  timeout 600 "$build/obj/split" "${plusargs[@]}" > "$log" 2>&1 || true
  differ=$(sed -n 's/^SPLIT differ //p' "$log" | tail -1)
  injected=$(sed -n 's/^SPLIT injected //p' "$log" | tail -1)
  differ=${differ:-0}
  injected=${injected:-0}
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "TEST PASS" ] && ! grep -q -E '^TEST FAIL|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf 'split: %-8s offset %2d  %-21s %d readers differ, %d split injected  %s\n' \
    "$place" "$offset" "$label" "$differ" "$injected" "$verdict"
  if [ "$verdict" = FAIL ]; then
    grep -E '^SPLIT (core|port)|^SPLIT .* takes|^ERROR' "$log" | head -8 | sed 's/^/    /'
    if [ "$injected" -gt 0 ]; then
      split_failed=$((split_failed + 1))
    else
      control_failed=$((control_failed + 1))
    fi
  fi
  place_splits=$((place_splits + injected))
  place_runs=$((place_runs + 1))
  grep -h '^SPLIT acted ' "$log" >> "$build/acted" || true
}

# Sweep the reset over the reader's edges after each place's anchor. Where
# readers differ, the reset is also dropped just after the edge, and every
# choice of readers to take their value from before the reset is run. The
# place's unit must take a new value at the edge inside the window in one
# of the runs at least, or the sweep missed it.
sweeps=("rx u_rx_dispatch 0 9" "tx u_utopia_tx 0 4" "builder u_tx_builder 0 3" "spi u_spi_bridge,u_host_regs 0 7")
total_failed=0
total_splits=0
total_missed=0
short=0
start=$(date +%s)
for sweep in "${sweeps[@]}"; do
  read -r place units first last <<< "$sweep"
  split_failed=0
  control_failed=0
  place_splits=0
  place_runs=0
  : > "$build/acted"
  for offset in $(seq "$first" "$last"); do
    run "$place" "$offset" 0
    count=$differ
    if [ "$count" -gt 0 ]; then
      run "$place" "$offset" after
      for mask in $(seq 1 $(( (1 << count) - 1 ))); do
        run "$place" "$offset" "$mask"
      done
    fi
  done
  missed=0
  for unit in ${units//,/ }; do
    if ! grep -q "^SPLIT acted $unit\." "$build/acted"; then
      echo "split: $place, $unit never took a new value at an edge inside the window, the sweep missed it"
      missed=1
    fi
  done
  echo "split: $place, $place_runs runs, $place_splits splits injected, $split_failed runs with a split failed," \
    "$control_failed without"
  total_failed=$((total_failed + split_failed + control_failed))
  total_missed=$((total_missed + missed))
  total_splits=$((total_splits + place_splits))
  if [ "$split_failed" -eq 0 ] || [ "$control_failed" -gt 0 ] || [ "$missed" -eq 1 ]; then
    short=$((short + 1))
  fi
done
echo "split: $total_splits splits injected, $total_failed runs failed, $total_missed sweeps missed their unit," \
  "$(( $(date +%s) - start )) s of runs"

# The RTL of a known fault must fail in every place on a split, and pass
# every run without one.
if [ "$expect_failure" -eq 1 ]; then
  if [ "$short" -eq 0 ]; then
    echo "split: PASS, every place failed on a split and passed without one"
    exit 0
  fi
  echo "split: FAIL, $short places did not fail on a split alone"
  exit 1
fi
[ "$total_failed" -eq 0 ] && [ "$total_missed" -eq 0 ]
