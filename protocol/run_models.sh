#!/bin/sh
# Protocol models

root=$(cd "$(dirname "$0")/.." && pwd)
work=${PROTOCOL_BUILD:-$root/build/protocol}
threads=${PROTOCOL_THREADS:-2}
limit=300
failures=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    echo "MODELS FAIL"
    exit 1
  fi
done
mkdir -p "$work" || { echo "MODELS FAIL"; exit 1; }

# Run one case: name, model, expected ("pass" or a pattern of the errors of its fault), sed edits
run_case() {
  name=$1
  model=$2
  expect=$3
  shift 3
  source_file=$root/protocol/$model.m
  case_file=$work/$name.m
  log=$work/$name.log
  echo "== $name ($model)"

  # Apply the switches of the case
  cp "$source_file" "$case_file" || { failures=$((failures + 1)); return; }
  for edit in "$@"; do
    sed -i "$edit" "$case_file"
  done

  # Generate and compile the checker
  if ! rumur --threads "$threads" --max-errors 1 --counterexample-trace diff \
       --output "$work/$name.c" "$case_file" >"$work/$name.rumur.log" 2>&1; then
    echo "   FAIL: rumur could not translate the model, see $work/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1; then
    echo "   FAIL: the checker did not compile, see $work/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  # Run it within the time limit
  start=$(date +%s)
  timeout $limit "$work/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | awk '{print $1}')

  if [ $status -eq 124 ]; then
    echo "   FAIL: no result within $limit s"
    failures=$((failures + 1))
  elif [ -z "$states" ]; then
    echo "   FAIL: the checker did not finish (exit $status), see $log"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "   pass: $states states in $seconds s"
    else
      echo "   FAIL: $(grep -m1 -E 'failed|error|not hit' "$log" | sed 's/^[[:space:]]*//')"
      echo "   trace in $log"
      failures=$((failures + 1))
    fi
  else
    found=$(grep -m1 -E "$expect" "$log" | sed 's/^[[:space:]]*//')
    if [ $status -ne 0 ] && [ -n "$found" ]; then
      echo "   pass: fails as expected ($found) after $states states in $seconds s"
      echo "   trace in $log"
    else
      echo "   FAIL: expected an error matching \"$expect\", see $log"
      failures=$((failures + 1))
    fi
  fi
}

no_liveness='/^liveness/,/;$/d'

# Check the ring crossing, then its faulty reset schemes
run_case ring_crossing ring_crossing pass
run_case ring_combined_reset ring_crossing "every waiting request is held by the station" \
  's/^  SCHEME : 0;/  SCHEME : 1;/'
run_case ring_own_reset ring_crossing \
  "request toggle while the core is busy|request carried out twice|response toggle with no request pending|response data of another request|stale response" \
  's/^  SCHEME : 0;/  SCHEME : 2;/'
run_case ring_short_core_reset ring_crossing "request carried out (twice|after its response)" \
  's/^  CORE_RESET_EDGES : 3;/  CORE_RESET_EDGES : 2;/'

# Check the earlier assertion at once of each crossing reset synchronizer
run_case ring_core_half_reset_at_once ring_crossing "request carried out (twice|after its response)" \
  's/^  CORE_SYNC_AT_EDGE : true;/  CORE_SYNC_AT_EDGE : false;/'
run_case ring_station_reset_at_once ring_crossing \
  "every waiting request is held by the station|one request in progress|second response for one request|request carried out (twice|after its response)|response toggle with no request pending|response data of another request|status 0 for a request that was not carried out" \
  's/^  RING_SYNC_AT_EDGE : true;/  RING_SYNC_AT_EDGE : false;/'

# Check that the model needs its clock ratio assumptions
run_case ring_reset_sampled_at_once ring_crossing "request carried out (twice|after its response)" \
  's/^  RING_RESET_LEAD : 1;/  RING_RESET_LEAD : 0;/'
run_case ring_fast_ring_clock ring_crossing "request carried out (twice|after its response)" \
  's/^  CORE_RESET_LEAD : 3;/  CORE_RESET_LEAD : 2;/'

# Check the fetch pipeline with three rows, and deadlock with two
run_case fetch_rewrite fetch_rewrite pass "$no_liveness"
run_case fetch_rewrite_deadlock fetch_rewrite pass 's/^  ROWS : 3;/  ROWS : 2;/'
run_case fetch_busy_bit fetch_rewrite "fetch misses a row taken before it|fetch shows part of a row" \
  's/^  SCOREBOARD : 0;/  SCOREBOARD : 1;/' "$no_liveness"
run_case fetch_early_merge fetch_rewrite \
  "drained bank matches the rows applied in order|fetch misses a row taken before it|fetch shows part of a row" \
  's/^  EARLY_MERGE : false;/  EARLY_MERGE : true;/' "$no_liveness"

if [ $failures -ne 0 ]; then
  echo "MODELS FAIL ($failures cases)"
  exit 1
fi
echo "MODELS PASS"
