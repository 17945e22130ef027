#!/usr/bin/env bash
# Memory BIST against a stuck BIST write enable
# Usage: bist_write_on_read.sh base|eco SOURCE_COPY NETLIST [MACRO...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:?base or eco}
copy=${2:?source copy from eco_source.sh}
netlist=${3:?final netlist}
shift 3
macros=("$@")
[ ${#macros[@]} -gt 0 ] || macros=(u_rate1 u_cal_tail)
build=${BIST_ESCAPE_BUILD:-$root/build/bist_escape/$mode}
all_macros=(u_rate0 u_rate1 u_rate2 u_rate3 u_param0 u_param1 u_param2 u_param3 u_cal_head u_cal_tail)

finish() {
  echo "bist_write_on_read: $1"
  echo "BIST WRITE ON READ $2"
  if [ "$2" = PASS ]; then
    exit 0
  fi
  exit 1
}

case $mode in
  base) echo "bist_write_on_read: base, BIST must miss the fault on every macro" ;;
  eco) echo "bist_write_on_read: eco, BIST must flag the faulty macro and no other" ;;
  *) finish "unknown mode $mode" FAIL ;;
esac

# Check that the copy holds the cases and the patched bench
for file in scripts/bench.sh scripts/bist_final.sh tb/abr_tb.sv tests/cases/bist_write_on_read.sv \
    tests/cases/bist_write_on_read_final.sv; do
  [ -f "$copy/$file" ] || finish "$copy/$file is missing" FAIL
done
grep -q BENCH_CASE "$copy/scripts/bench.sh" || finish "$copy has no test patch (bench.sh takes no case)" FAIL
grep -q bist_fail_mask "$copy/tb/abr_tb.sv" || finish "$copy has no test patch (the bench expects no fail)" FAIL
[ -f "$netlist" ] || finish "no netlist at $netlist" FAIL
netlist=$(realpath "$netlist")
copy=$(realpath "$copy")
mkdir -p "$build"
build=$(realpath "$build")
echo "bist_write_on_read: source $copy, netlist $netlist, macros ${macros[*]}"

# Give each macro its fail mask
declare -A masks
for macro in "${macros[@]}"; do
  masks[$macro]=
  for index in "${!all_macros[@]}"; do
    if [ "${all_macros[$index]}" = "$macro" ]; then
      masks[$macro]=$(printf '%03x' $((1 << index)))
    fi
  done
  [ -n "${masks[$macro]}" ] || finish "unknown macro $macro" FAIL
done

misses=0

# Run the RTL bench once for each macro
runs=()
for macro in "${macros[@]}"; do
  runs+=("+test=bist +bist_write_on_read=$macro +bist_fail_mask=${masks[$macro]}")
done
echo "bist_write_on_read: RTL bench in $build/bench"
start=$SECONDS
rm -f "$build"/bench/test=bist,bist_write_on_read=*.log
BENCH_BUILD=$build/bench BENCH_JOBS=${BENCH_JOBS:-4} BENCH_CASE=tests/cases/bist_write_on_read.sv \
  bash "$copy/scripts/bench.sh" "${runs[@]}" 2>&1 | tee "$build/bench.log" |
  grep --line-buffered -E '^bench: (build|run |test=)' || true
echo "bist_write_on_read: RTL bench took $((SECONDS - start)) s"

# Judge each bench run by its fault counts, its flags and its verdict
for macro in "${macros[@]}"; do
  log=$build/bench/test=bist,bist_write_on_read=$macro,bist_fail_mask=${masks[$macro]}.log
  if [ ! -f "$log" ]; then
    echo "bist_write_on_read: bench $macro  MISS, no log"
    misses=$((misses + 1))
    continue
  fi
  in_place=no
  if grep -q "^bist_case: $macro 2560 of 2560 BIST reads wrote through" "$log" &&
      [ "$(grep -c -E '^bist_case: u_[a-z_0-9]+ 0 of 2560 BIST reads wrote through' "$log")" = 9 ]; then
    in_place=yes
  fi
  flagged=$(sed -n 's/^INFO bist: flagged macros: //p' "$log" | head -1)
  verdict=FAIL
  if grep -q -E "^bench: test=bist,bist_write_on_read=$macro,.* PASS " "$build/bench.log"; then
    verdict=PASS
  fi
  expected=$([ "$mode" = eco ] && echo "$macro PASS" || echo "none FAIL")
  if [ "$in_place" = yes ] && [ "${flagged:-unread} $verdict" = "$expected" ]; then
    result=expected
  else
    result=MISS
    misses=$((misses + 1))
  fi
  echo "bist_write_on_read: bench $macro  fault in place $in_place, flagged ${flagged:-unread}, bench $verdict  $result"
done

# Run the final netlist once for each macro
for macro in "${macros[@]}"; do
  echo "bist_write_on_read: final netlist, $macro in $build/final"
  start=$SECONDS
  set +e
  (cd "$copy" && BIST_BUILD=$build/final bash scripts/bist_final.sh --case tests/cases/bist_write_on_read_final.sv \
    --fail "$macro" "$netlist" "+bist_write_on_read=$macro") 2>&1 | tee "$build/final_$macro.log" |
    grep --line-buffered -E "^bist_final: (build|built|running|simulated|/|bench |$macro )|flagged macros"
  status=${PIPESTATUS[0]}
  set -e
  others=$(grep -c -E '^bist_final: u_[a-z_0-9]+ .* PASS$' "$build/final_$macro.log" || true)
  result=MISS
  if [ "$mode" = eco ]; then
    if [ "$status" -eq 0 ] && grep -q '^BIST FINAL PASS' "$build/final_$macro.log" &&
        grep -q -E "^bist_final: $macro .* FAIL as expected" "$build/final_$macro.log" && [ "$others" = 9 ]; then
      result=expected
    fi
  elif [ "$status" -ne 0 ] && grep -q -E "^bist_final: $macro .* MISSED, BIST_RESULT flag 0" "$build/final_$macro.log" &&
      grep -q '^INFO bist: flagged macros: none' "$build/final_$macro.log" && [ "$others" = 9 ]; then
    result=expected
  fi
  [ "$result" = expected ] || misses=$((misses + 1))
  echo "bist_write_on_read: final $macro  exit status $status, $others other macros passed, $((SECONDS - start)) s  $result"
done

# Report
cases=$((2 * ${#macros[@]}))
if [ "$misses" -ne 0 ]; then
  finish "$misses of $cases cases not as expected in mode $mode" FAIL
elif [ "$mode" = eco ]; then
  finish "BIST flagged the faulty macro alone in all $cases cases" PASS
else
  finish "BIST missed the fault in all $cases cases, as expected on the base" PASS
fi
