#!/usr/bin/env bash
# Build the Bowfin-WCU testbench with Verilator and run every bench run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}

# Runs, as design.json lists them
runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=hazard"
  "+test=credit"
  "+test=merge"
  "+test=ring"
  "+test=reset_ring"
  "+test=reset_core"
  "+test=reset_min +seed=3"
  "+test=cases"
  "+test=stress +seed=4"
)
period_ns=0.943

# Collect sources, packages first
sources=()
for file in rtl/common/*_pkg.sv rtl/slice/*_pkg.sv rtl/top/*_pkg.sv; do
  [ -f "$file" ] && sources+=("$file")
done
for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) [ -f "$file" ] && sources+=("$file") ;;
  esac
done
sources+=(models/sram/*.v tb/cells/*.v tb/wcu_tb_checker.sv tb/wcu_tb_ring_checker.sv tb/bowfin_wcu_tb.sv)

# Line and branch coverage on request, one data file per run
coverage=()
if [ "${BENCH_COVERAGE:-0}" = 1 ]; then
  coverage=(--coverage-line --coverage-toggle)
fi

# Build
echo "building the bench in $build"
rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module bowfin_wcu_tb -Mdir "$build" "${coverage[@]}" ${BENCH_VERILATOR_FLAGS:-} \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs//+/}" | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/Vbowfin_wcu_tb" $plusargs "+period_ns=$period_ns" \
    "+verilator+coverage+file+$build/$name.dat" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Drop the simulator's own report after $finish
  last=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %6.1f s  exit %d, see %s\n' "$name" "$seconds" "$code" "$log"
    grep -m 5 'ERROR\|Error\|error' "$log" | sed 's/^/      /'
  fi
done

# Merge and annotate the coverage of every run
if [ "${BENCH_COVERAGE:-0}" = 1 ]; then
  verilator_coverage --write "$build/coverage.dat" "$build"/test=*.dat > /dev/null
  rm -rf "$build/annotated"
  verilator_coverage --annotate "$build/annotated" --annotate-min 1 "$build/coverage.dat" | tail -n 1
  echo "coverage merged in $build/coverage.dat, annotated sources in $build/annotated"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
