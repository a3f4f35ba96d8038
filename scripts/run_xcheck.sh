#!/usr/bin/env bash
# Four-state check of the control outputs after reset, in Icarus Verilog
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${XCHECK_BUILD:-build/bench_xcheck}
rm -rf "$build"
mkdir -p "$build"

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
sources+=(models/sram/*.v tb/cells/*.v tb/xcheck_tb.sv)

echo "compiling with iverilog -g2012"
if ! iverilog -g2012 -s xcheck_tb -o "$build/xcheck.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v '^\s*$' "$build/compile.log" | head -n 40
  echo "XCHECK FAIL: the design does not compile in Icarus, see $build/compile.log"
  exit 1
fi

echo "simulating"
timeout 300 vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1
code=$?
grep -v '^VCD' "$build/sim.log" | grep -v 'finish called' | head -n 60
if [ $code -ne 0 ] || [ "$(grep -c '^XCHECK PASS$' "$build/sim.log")" -ne 1 ] || grep -q '^ERROR' "$build/sim.log"; then
  echo "xcheck failed (exit $code)"
  exit 1
fi
echo "xcheck passed"
