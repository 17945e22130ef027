#!/usr/bin/env bash
# Unit bench of the calendar and state access
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${UNIT_BUILD:-$root/build/unit}
mkdir -p "$build"
: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# build with the kit's SRAM models, the march checker bound to them and a fixed-latency rate engine stand-in
echo "unit: building core_tb in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module core_tb -Mdir "$build/obj" \
  rtl/abr_pkg.sv rtl/sync_bit.sv rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/table_init.sv rtl/state_access.sv \
  rtl/calendar.sv rtl/mem_bist.sv tb/unit/rate_stub.sv tb/unit/march_check.sv tb/unit/core_tb.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build.log" 2>&1 || {
  grep -E "%Error" "$build/build.log" | head -30
  echo "unit: build failed"
  exit 1
}

# run the tests named on the command line, else every test
if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=(init line intervals 7168 last6 last7 overload tokens interlock brm low tcr host hostlat bist fill bn0 carry stopped saturation reset)
fi
passed=0
failed=0
for test in "${tests[@]}"; do
  output=$(timeout 900 "$build/obj/Vcore_tb" "+test=$test" 2>&1 || true)
  echo "$output" | grep -E "^  |ERROR" | head -20 || true
  if echo "$output" | grep -q "TEST PASS"; then
    echo "unit: $test PASS"
    passed=$((passed + 1))
  else
    echo "unit: $test FAIL"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
