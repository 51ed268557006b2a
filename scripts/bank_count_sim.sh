#!/usr/bin/env bash
# Top-level testbench at bank counts other than the release's
# usage: scripts/bank_count_sim.sh [--counts "6 7"] [--tests NAME,...] [--work DIR]
#          [REPLACEMENT.sv ...]
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
counts="6 7"
tests=""
work=""
build_limit=${BANK_COUNT_BUILD_TIMEOUT:-1800}
run_limit=${BANK_COUNT_RUN_TIMEOUT:-300}
jobs=${BANK_COUNT_JOBS:-4}

fail() {
  echo "bank_count_sim: $*"
  echo "bank_count_sim: FAIL"
  exit 1
}

# options
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --counts) counts=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) replacements+=("$1"); shift ;;
  esac
done
[ -n "$counts" ] || fail "no bank count given"
for count in $counts; do
  [[ $count =~ ^[0-9]+$ ]] && [ "$count" -ge 6 ] && [ "$count" -le 8 ] \
    || fail "bank count $count is outside the legal range of 6 to 8"
done

for tool in verilator jq timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$design" model/fakeram_256x128.sv scripts/reset_xcheck_clock_gate.v; do
  [ -f "$file" ] || fail "no $file"
done

# RTL and bench lists, where a replacement file takes the place of the file that defines its module
mapfile -t files < <(jq -r '.files[]' "$design")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design")
bench_top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")
[ "${#files[@]}" -gt 0 ] || fail "no RTL files in $design"
[ "${#bench_files[@]}" -gt 0 ] || fail "no bench files in $design"

# the bench's runs, or one run for each named test
runs=()
if [ -n "$tests" ]; then
  for test in ${tests//,/ }; do
    runs+=("+test=$test")
  done
else
  mapfile -t runs < <(jq -r '.bench.plusargs[]' "$design")
fi
[ "${#runs[@]}" -gt 0 ] || fail "no runs to make"
for file in "${files[@]}" "${bench_files[@]}"; do
  [ -f "$file" ] || fail "no $file"
done
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "no $replacement"
  module=$(sed -n 's/^ *module \+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -n 1)
  [ -n "$module" ] || fail "no module in $replacement"
  replaced=0
  for index in "${!files[@]}"; do
    if grep -q "^ *module \+$module\b" "${files[$index]}"; then
      echo "bank_count_sim: $replacement in place of ${files[$index]}"
      files[$index]=$replacement
      replaced=1
    fi
  done
  [ "$replaced" = 1 ] || fail "no RTL file defines $module"
done

if [ -z "$work" ]; then
  work=$(mktemp -d "${TMPDIR:-/tmp}/bank_count_sim.XXXXXX")
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
root=$(pwd)
start=$(date +%s)

# Sets NUM_BANKS in a copy of a package and fails unless exactly one line took the count.
set_bank_count() {
  local file=$1 count=$2 found
  found=$(grep -c '^ *localparam int NUM_BANKS = [0-9]\+;' "$file" || true)
  [ "$found" = 1 ] || fail "$file has $found NUM_BANKS lines, expected 1"
  sed -i "s/^\( *localparam int NUM_BANKS = \)[0-9]\+;/\1$count;/" "$file"
  grep -q "^ *localparam int NUM_BANKS = $count;" "$file" \
    || fail "NUM_BANKS not set to $count in $file"
}

failed=0
for count in $counts; do
  folder=$work/banks_$count
  rm -rf "$folder"
  mkdir -p "$folder/src"

  # copies at this bank count
  sources=()
  for file in "${files[@]}" "${bench_files[@]}"; do
    copy=$folder/src/$(basename "$file")
    [ -e "$copy" ] && fail "two source files are named $(basename "$file")"
    cp "$file" "$copy"
    sources+=("$copy")
  done
  set_bank_count "$folder/src/adf_pkg.sv" "$count"
  set_bank_count "$folder/src/adf_model_pkg.sv" "$count"

  # build
  status=0
  timeout "$build_limit" verilator --binary --timing -j "$jobs" --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$bench_top" -Mdir "$folder/obj" -o bench \
    "$root/model/fakeram_256x128.sv" "$root/scripts/reset_xcheck_clock_gate.v" "${sources[@]}" \
    > "$folder/build.log" 2>&1 || status=$?
  if [ "$status" = 124 ]; then
    fail "the build at $count banks ran past $build_limit s"
  elif [ "$status" != 0 ]; then
    tail -n 20 "$folder/build.log"
    fail "verilator could not build the testbench at $count banks, see $folder/build.log"
  fi

  # runs, each named after its plusargs
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$folder/run.$name.log
    status=0
    (cd "$folder" && timeout "$run_limit" ./obj/bench $run "+period_ns=$period") \
      > "$log" 2>&1 || status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1 || true)
    if [ "$status" = 124 ]; then
      echo "bank_count_sim: $count banks, $name: ran past $run_limit s"
      failed=1
    elif [ "$last" = "BENCH PASS" ] && [ "$status" = 0 ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "bank_count_sim: $count banks, $name: BENCH PASS"
    else
      grep -m 5 "^ERROR" "$log" | sed "s/^/bank_count_sim: $count banks, /" || true
      echo "bank_count_sim: $count banks, $name: no BENCH PASS (exit code $status), see $log"
      failed=1
    fi
  done
done

echo "bank_count_sim: $(( $(date +%s) - start )) s"
[ "$failed" = 0 ] || fail "some runs did not pass"
echo "bank_count_sim: PASS"
