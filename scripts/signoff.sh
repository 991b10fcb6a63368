#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, the sign-off and the own checks
# ============================================================================
# Every step runs even when an earlier one failed, and the closing lines
# list each failure. A step that cannot run or leaves no result counts as
# failed.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ownchecks/signoff
mkdir -p "$OUT"

# Each step leaves its log, its closing lines and its result in OUT, so that
# steps can run side by side
step() {
  local name=$1
  shift
  echo "=== $name  $*"
  local start=$SECONDS
  local result=FAILED
  if "$@" > "$OUT/$name.log" 2>&1; then
    result=passed
  fi
  {
    if [ $result = passed ]; then
      echo "--- $name passed ($((SECONDS - start)) s)"
    else
      echo "--- $name FAILED ($((SECONDS - start)) s, log $OUT/$name.log)"
    fi
    if grep -q -E "(PASS|FAIL|OPEN)( |$)" "$OUT/$name.log"; then
      grep -E "(PASS|FAIL|OPEN)( |$)" "$OUT/$name.log" | grep -v "^ok " | tail -n 40
    else
      tail -n 5 "$OUT/$name.log"
    fi
  } > "$OUT/$name.summary"
  cat "$OUT/$name.summary"
  echo $result > "$OUT/$name.result"
}

# Only SIGNOFF PASS signs a level off, so OPEN fails here too. Each level's
# figures go to runs/signoff.csv.
signoff_run() {
  local config=$1
  local out=$2
  signoff run "$config" -j "$THREADS" --out "$out" --record
  local status=$?
  [ $status -eq 0 ] || return $status
  [ -f "$out/report.json" ] || return 1
  grep -q '"verdict": "PASS"' "$out/report.json"
}

STEPS="build_slice build_top signoff_slice signoff_top power ir_workloads ir_levels flat_timing floorplan fourstate scan selftests"
for name in $STEPS; do
  rm -f "$OUT/$name.result" "$OUT/$name.summary"
done

# ----------------------------------------------------------------------------
# Both levels to GDS, the slice's sign-off beside the top's build
# ----------------------------------------------------------------------------

step build_slice make THREADS="$THREADS" slice-views
step signoff_slice signoff_run signoff/oht_slice.toml build/signoff/oht_slice &
step build_top make THREADS="$THREADS" top-final
wait

# ----------------------------------------------------------------------------
# The top's sign-off beside the own checks on the final layouts
# ----------------------------------------------------------------------------

# Both sign-offs append to runs/signoff.csv, so the top's starts after the
# slice's has ended
(
  step signoff_top signoff_run signoff/oht_top.toml build/signoff/oht_top
  step flat_timing make flat-timing
) &
step power make power-workloads
step ir_workloads make ir-workloads
step floorplan make floorplan-final
step fourstate make fourstate
step scan make scan-final
step selftests make -k signoff-selftest fourstate-selftest scan-shift-selftest vt-share-selftest
wait

# The sum of the levels' drops reads both sign-off reports
step ir_levels make ir-levels

# ----------------------------------------------------------------------------
# Results in a fixed order
# ----------------------------------------------------------------------------

passed=0
failed=0
echo
for name in $STEPS; do
  if [ "$(cat "$OUT/$name.result" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
