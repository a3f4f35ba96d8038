#!/usr/bin/env bash
# Own checks on their bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export GRADE_DIR=${GRADE_DIR:-build/grade}
export THREADS=2
work=${CHECKS_SELFTEST_OUT:-build/checks/selftest}
rm -rf "$work"
mkdir -p "$work"
missed=()

# Run a check that must fail, and the reason that it must give
# $1 case, $2 pattern of the reason, the rest the command
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "selftest: $name"
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  grep -E 'PASS|FAIL' "$work/$name.log" | tail -n 2 | sed 's/^/  /'
  if [ $code -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "selftest: $name fails as it must"
  else
    echo "selftest: $name did not fail for the planted fault (exit $code, see $work/$name.log)"
    missed+=("$name")
  fi
}

openroad_python() {
  openroad -python -exit "$@" 2>&1 | grep -E '^bad layouts' || true
}

# Take the latest of the databases that exist
latest() {
  local path
  for path in "$@"; do
    if [ -f "$path" ]; then
      echo "$path"
      return
    fi
  done
  echo "$1"
}
top_placed=$(latest build/bowfin_wcu/3_place.odb build/bowfin_wcu/3_1_global_place.odb)
slice_routed=$(latest build/wcu_slice/final.odb build/wcu_slice/5_route.odb)
# The placed top's timing reads the slice's placement view, or its routed slow view where only that was built
export VIEW_SLICE_LIBERTY=${VIEW_SLICE_LIBERTY:-$(latest build/wcu_slice/3_place_ss.lib build/wcu_slice/wcu_slice_slow.lib)}
echo "selftest: bases $top_placed, $slice_routed, $VIEW_SLICE_LIBERTY"

# Break the slice's chain: one flop in the middle takes its scan input from scan_in
openroad -no_splash -exit -threads 2 <(echo 'read_db build/wcu_slice/3_place.odb'; echo "write_verilog $work/wcu_slice.v") \
  > "$work/write_netlist.log" 2>&1
awk '/\.SI\(/ && ++count == 2000 { sub(/\.SI\([^)]*\)/, ".SI(scan_in)") } { print }' "$work/wcu_slice.v" \
  > "$work/wcu_slice_short_chain.v"
expect_fail scan 'scan shift: FAIL \(count\)' \
  python3 scripts/checks/scan_shift.py "$work/wcu_slice_short_chain.v" --top wcu_slice --chain clk:scan_in:scan_out \
  --build "$work/scan"

# Make about half of the slice's cells SLVT
awk '/^ [A-Za-z0-9]+_ASAP7_75t_L / && ++count <= 8000 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
  "$work/wcu_slice.v" > "$work/wcu_slice_slvt.v"
expect_fail slvt 'slvt share: FAIL \(SLVT' python3 scripts/checks/slvt_share.py "$work/wcu_slice_slvt.v" --module wcu_slice

# Crowd the placed slice past its utilization
openroad_python tests/checks/bad_layouts.py crowd build/wcu_slice/3_place.odb "$work/slice_crowded.odb"
expect_fail utilization 'utilization +FAIL' python3 flow/check_floorplan.py "$work/slice_crowded.odb" --outline-tolerance

# Leave an empty channel east of the placed top
openroad_python tests/checks/bad_layouts.py widen "$top_placed" "$work/top_wide.odb"
expect_fail channels 'top channels: FAIL \(u_slice' python3 scripts/checks/top_channels.py "$work/top_wide.odb"

# Route a clock trunk net of the routed slice on M3
openroad_python tests/checks/bad_layouts.py detour "$slice_routed" "$work/slice_detour.odb" clk
expect_fail clock_layers 'um on M3 at' \
  python3 scripts/checks/clock_layers.py "$work/slice_detour.odb" --clocks clk --layers M5 M6

# Time the placed levels flat: their clocks have no tree yet, so setup misses
VIEW_DESIGN=wcu_slice VIEW_DATABASE=build/wcu_slice/3_place.odb VIEW_OUT=$work \
  openroad -no_splash -exit -threads 2 tests/checks/placed_views.tcl > "$work/views_wcu_slice.log" 2>&1
VIEW_DESIGN=bowfin_wcu VIEW_DATABASE=$top_placed VIEW_OUT=$work \
  openroad -no_splash -exit -threads 2 tests/checks/placed_views.tcl > "$work/views_bowfin_wcu.log" 2>&1
expect_fail flat_slack 'flat timing: FAIL \(ss func\) \(worst setup -' \
  python3 scripts/checks/flat_timing.py --top-netlist "$work/bowfin_wcu.v" --slice-netlist "$work/wcu_slice.v" \
  --top-spef "$work/bowfin_wcu.spef" --slice-spef "$work/wcu_slice.spef" --corners ss --modes func --out "$work/flat"

# Drop every other net from the slice's parasitics
awk '/^\*D_NET/ { net++; skip = net % 2 } skip { if (/^\*END/) skip = 0; next } { print }' "$work/wcu_slice.spef" \
  > "$work/wcu_slice_half.spef"
expect_fail flat_parasitics 'nets without parasitics' \
  python3 scripts/checks/flat_timing.py --top-netlist "$work/bowfin_wcu.v" --slice-netlist "$work/wcu_slice.v" \
  --top-spef "$work/bowfin_wcu.spef" --slice-spef "$work/wcu_slice_half.spef" --corners ss --modes func \
  --out "$work/flat_half"

# Give a dummy clock load of the top a net without parasitics, beside one left open
awk '/^endmodule/ && !done {
    print " wire clkload_source;"
    print " wire clkload_probe;"
    print " BUFx2_ASAP7_75t_L clkload90000 (.A(clkload_source));"
    print " BUFx2_ASAP7_75t_L clkload90001 (.A(clkload_source), .Y(clkload_probe));"
    done = 1
  } { print }' "$work/bowfin_wcu.v" > "$work/bowfin_wcu_clock_load.v"
expect_fail flat_clock_load 'flat: ss func: 1 nets without parasitics, first clkload90001/Y' \
  python3 scripts/checks/flat_timing.py --top-netlist "$work/bowfin_wcu_clock_load.v" --slice-netlist "$work/wcu_slice.v" \
  --top-spef "$work/bowfin_wcu.spef" --slice-spef "$work/wcu_slice.spef" --corners ss --modes func \
  --out "$work/flat_clock_load"

# Tie the enable of one of the slice's clock gates high, which sta then takes for a gate without a rising arc
awk '/^ ICG/ && !done { tie = 1 } tie && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)"); tie = 0; done = 1 } { print }' \
  "$work/wcu_slice.v" > "$work/wcu_slice_gate_tied.v"
expect_fail flat_gate 'registers without a rising clock arrival' \
  python3 scripts/checks/flat_timing.py --top-netlist "$work/bowfin_wcu.v" --slice-netlist "$work/wcu_slice_gate_tied.v" \
  --top-spef "$work/bowfin_wcu.spef" --slice-spef "$work/wcu_slice.spef" --corners ss --modes func \
  --out "$work/flat_gate"

# Spread the top's port registers beyond their window
expect_fail skew 'clock skew: FAIL \(SS func clk ports\)' \
  python3 scripts/checks/clock_skew.py tests/checks/skew_spread.tsv --corners SS --modes func

# Leave the shift mode out of the latency table
expect_fail skew_sessions 'clock skew: FAIL \(SS shift missing\)' \
  python3 scripts/checks/clock_skew.py tests/checks/skew_one_session.tsv --corners SS --modes func shift

# Add two levels' drops past 2.5% on VDD
expect_fail ir 'ir sum: FAIL \(VDD\)' python3 scripts/checks/ir_sum.py tests/checks/ir_slice.json tests/checks/ir_top.json

# Add past 2.5% on VSS from a report whose figures are records
expect_fail ir_record 'ir sum: FAIL \(VSS\)' \
  python3 scripts/checks/ir_sum.py tests/checks/ir_slice.json tests/checks/ir_top_record.json

# Give the top's ir_drop_pct a shape that is neither a number nor a figure record
expect_fail ir_shape 'record without a plain value' \
  python3 scripts/checks/ir_sum.py tests/checks/ir_slice.json tests/checks/ir_top_shape.json

# A router violation report with a source that is neither a net nor an obstruction
expect_fail route_violations "unread violation source 'blockage:net9021'" \
  tclsh tests/checks/route_violations.tcl tests/checks/route_drc_unread.rpt

# The placed top without the path delay bound on rst_n
expect_fail constraints 'unconstrained endpoint u_ring_reset.meta' \
  env CHECK_DATABASE="$top_placed" CHECK_REPORT="$work/constraints_check.rpt" SLICE_LIB_SS=build/wcu_slice/wcu_slice_slow.lib \
  SLICE_LIB_FF=build/wcu_slice/wcu_slice_fast.lib openroad -no_splash -exit -threads 2 tests/checks/constraints_unbounded.tcl

# Leave the fetch response flag without its reset in a copy of the sources
mkdir -p "$work/xcheck_root"
cp -r rtl models tb scripts "$work/xcheck_root"
sed -i 's/fetch_rsp_valid <= 1.b0;/fetch_rsp_valid <= fetch_rsp_valid;/' "$work/xcheck_root/rtl/top/wcu_fetch.sv"
expect_fail xcheck 'xcheck failed' \
  env XCHECK_BUILD="$work/xcheck" bash "$work/xcheck_root/scripts/run_xcheck.sh"

if [ ${#missed[@]} -gt 0 ]; then
  echo "checks selftest: FAIL (${missed[*]})"
  exit 1
fi
echo "checks selftest: PASS (every check failed on its bad input)"
