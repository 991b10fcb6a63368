#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, the sign-off and the own checks
# ============================================================================
# Every step runs even when an earlier one failed, and the closing lines
# list each failure. A step that cannot run counts as failed.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ownchecks/signoff
mkdir -p "$OUT"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name  $*"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s, log $OUT/$name.log)"
  fi
  if grep -q -E "(PASS|FAIL|OPEN)( |$)" "$OUT/$name.log"; then
    grep -E "(PASS|FAIL|OPEN)( |$)" "$OUT/$name.log" | grep -v "^ok " | tail -n 40
  else
    tail -n 5 "$OUT/$name.log"
  fi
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

# ----------------------------------------------------------------------------
# Both levels to GDS
# ----------------------------------------------------------------------------

step build make THREADS="$THREADS" signoff-build

# ----------------------------------------------------------------------------
# Sign-off of each level, the slice first
# ----------------------------------------------------------------------------

step signoff_slice signoff_run signoff/oht_slice.toml build/signoff/oht_slice
step signoff_top signoff_run signoff/oht_top.toml build/signoff/oht_top

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------

step power make power-workloads
step ir_workloads make ir-workloads
step ir_levels make ir-levels
step flat_timing make flat-timing
step floorplan make floorplan-final
step fourstate make fourstate
step scan make scan-final

# ----------------------------------------------------------------------------
# Each own check fails on its bad case
# ----------------------------------------------------------------------------

step selftests make -k signoff-selftest fourstate-selftest scan-shift-selftest vt-share-selftest

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
