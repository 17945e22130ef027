#!/usr/bin/env bash
# Memory BIST on the final netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BIST_BUILD:-$root/build/bist_final}
mkdir -p "$build"
: "${PDK_ROOT:?PDK_ROOT must point at the installed PDK}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# A fault case replaces the stuck-bit case, and --fail names the one macro
# that the case must make BIST flag
case_file=tests/cases/bist_stuck_bit.sv
expected_fail=
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_file=${2:?case file}; shift 2 ;;
    --fail) expected_fail=${2:?macro}; shift 2 ;;
    *) break ;;
  esac
done
if [ ! -f "$case_file" ]; then
  echo "bist_final: no case file $case_file"
  echo "BIST FINAL FAIL"
  exit 1
fi

netlist=${1:-${FLOW_BUILD:-build/flow}/final.v}
shift || true
run_args=("$@")
if [ ! -f "$netlist" ]; then
  echo "bist_final: no netlist at $netlist"
  echo "BIST FINAL FAIL"
  exit 1
fi

# March C- on 512 words: five writes and five reads of every address
words=512
expected_writes=$((5 * words))
expected_reads=$((5 * words))
macros=(u_rate0 u_rate1 u_rate2 u_rate3 u_param0 u_param1 u_param2 u_param3 u_cal_head u_cal_tail)

# Tell the bench which fail flag to expect
fail_index=-1
if [ -n "$expected_fail" ]; then
  for index in "${!macros[@]}"; do
    if [ "${macros[$index]}" = "$expected_fail" ]; then
      fail_index=$index
    fi
  done
  if [ "$fail_index" -lt 0 ]; then
    echo "bist_final: unknown macro $expected_fail"
    echo "BIST FINAL FAIL"
    exit 1
  fi
  run_args+=("+bist_fail_mask=$(printf '%x' $((1 << fail_index)))")
  echo "bist_final: case $case_file, expecting $expected_fail alone to fail"
fi

# Give every timing check's delayed signal its pin and drop the specify
# blocks. Verilator ignores specify, which would leave those signals
# undriven and no flop clocked.
awk '
/^[ \t]*specify/ { skip = 1 }
skip { if ($0 ~ /endspecify/) skip = 0; next }
/^[ \t]*wire delayed_/ {
  print
  names = $0
  sub(/^[ \t]*wire[ \t]+/, "", names)
  sub(/;.*/, "", names)
  count = split(names, list, /[ \t]*,[ \t]*/)
  for (i = 1; i <= count; i++) {
    pin = list[i]
    sub(/^delayed_/, "", pin)
    printf "\tassign %s = %s;\n", list[i], pin
  }
  next
}
{ print }' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells.v"

# Declare the input pad's pad pin as an input, as the RTL bench does
sed '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\tinout pad;/\tinput pad;/' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/kit_io.v"

# The bond pads have no model in the kit
printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > "$build/bondpad.v"

sources=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$build/kit_io.v"
  "$build/bondpad.v"
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  -v "$build/cells.v"
  rtl/pvt_monitor.sv
  "$netlist"
  model/abr_model.sv
  tb/abr_tb.sv
  tb/bist_final_tb.sv
  "$case_file"
)

# Build again only when a source has changed
files=()
for source in "${sources[@]}"; do
  [ "$source" = -v ] || files+=("$source")
done
digest=$(cat "${files[@]}" | sha256sum | cut -d' ' -f1)
start=$SECONDS
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/digest" 2> /dev/null)" = "$digest" ]; then
  echo "bist_final: $netlist unchanged since the last build"
else
  echo "bist_final: building $netlist with Verilator in $build"
  rm -f "$build/digest"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
      --timescale 1ns/1ps --top-module bist_final_tb -Mdir "$build/obj" -o bench \
      "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "bist_final: build failed"
    echo "BIST FINAL FAIL"
    exit 1
  fi
  echo "$digest" > "$build/digest"
  echo "bist_final: built in $((SECONDS - start)) s"
fi

# Run the bench's bist run
log=$build/bist${run_args:+_case}.log
if [ -n "$expected_fail" ]; then
  log=$build/bist_$(basename "$case_file" .sv)_$expected_fail.log
fi
period=$(jq -r '.clocks[0].period_ns' design.json)
echo "bist_final: running +test=bist ${run_args[*]:-}"
start=$SECONDS
status=0
timeout 3600 "$build/obj/bench" +test=bist "+period_ns=$period" "${run_args[@]}" > "$log" 2>&1 || status=$?
seconds=$((SECONDS - start))
simulated=$(sed -n 's/.*\$finish at \([0-9.]*[a-z]*\);.*/\1/p' "$log" | tail -1)
echo "bist_final: simulated ${simulated:-unknown time} in $seconds s (exit status $status)"
grep -E '^(INFO bist|bist_case|bist_final:)' "$log" || true

# Read the bench's verdict and the result register
bench=FAIL
last=$(grep -v -E '^(- |BIST_MACRO |\s*$)' "$log" | tail -1 || true)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|\$error' "$log"; then
  bench=PASS
fi
result=$(sed -n 's/^INFO bist: BIST_RESULT 0x\([0-9a-fA-F]\{8\}\) .*/\1/p' "$log" | head -1)
if [ -z "$result" ]; then
  echo "bist_final: the bench printed no BIST_RESULT"
  result_value=-1
else
  result_value=$((16#$result))
fi

# Judge each macro by its pins and by its fail flag
failed=0
printf 'bist_final: %-11s %6s %6s %9s %9s %6s %5s  %s\n' macro writes reads addresses compared errors flag result
for index in "${!macros[@]}"; do
  macro=${macros[$index]}
  line=$(grep "^BIST_MACRO $macro " "$log" || true)
  if [ -z "$line" ]; then
    printf 'bist_final: %-11s no report from its watcher  FAIL\n' "$macro"
    failed=$((failed + 1))
    continue
  fi
  read -r writes reads written read compared mismatches < <(echo "$line" |
    awk '{print $4, $6, $8, $10, $12, $14}')
  if [ "$result_value" -lt 0 ] || [ $((result_value >> 16 & 1)) -ne 1 ]; then
    flag=none
  else
    flag=$((result_value >> index & 1))
  fi
  # The faulty macro has A_BIST_WEN high on every access, so its watcher counts each read as a write
  if [ "$index" -eq "$fail_index" ]; then
    verdict=MISSED
    if [ "$writes" -ne $((expected_writes + expected_reads)) ] || [ "$reads" -ne 0 ]; then
      reason="fault not in place (expected $((expected_writes + expected_reads)) accesses, all with A_BIST_WEN high)"
    elif [ "$flag" != 1 ]; then
      reason="BIST_RESULT flag $flag, BIST missed the write on read"
    else
      verdict="FAIL as expected"
      reason="A_BIST_WEN high on every access and flagged"
    fi
    printf 'bist_final: %-11s %6d %6d %4d/%-4d %9d %6d %5s  %s, %s\n' "$macro" "$writes" "$reads" "$written" "$read" \
      "$compared" "$mismatches" "$flag" "$verdict" "$reason"
    if [ "$verdict" = MISSED ]; then
      failed=$((failed + 1))
    fi
    continue
  fi

  verdict=PASS
  reason=
  if [ "$writes" -ne "$expected_writes" ] || [ "$reads" -ne "$expected_reads" ] ||
      [ "$written" -ne "$words" ] || [ "$read" -ne "$words" ] || [ "$compared" -ne "$reads" ]; then
    verdict=FAIL
    reason="march not run to the end (expected $expected_writes writes and $expected_reads reads of $words words)"
  elif [ "$mismatches" -ne 0 ]; then
    verdict=FAIL
    reason="read data differs from what was written"
  elif [ "$flag" != 0 ]; then
    verdict=FAIL
    reason="BIST_RESULT flag $flag"
  fi
  printf 'bist_final: %-11s %6d %6d %4d/%-4d %9d %6d %5s  %s%s\n' "$macro" "$writes" "$reads" "$written" "$read" \
    "$compared" "$mismatches" "$flag" "$verdict" "${reason:+, $reason}"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done

if [ -n "$expected_fail" ]; then
  echo "bist_final: bench $bench, BIST_RESULT 0x${result:-none}, $failed of ${#macros[@]} macros not as expected"
else
  echo "bist_final: bench $bench, BIST_RESULT 0x${result:-none}, $failed of ${#macros[@]} macros failed"
fi
if [ "$bench" = PASS ] && [ "$failed" -eq 0 ]; then
  echo "BIST FINAL PASS"
  exit 0
fi
echo "BIST FINAL FAIL"
exit 1
