#!/usr/bin/env bash
# ============================================================================
# test.sh  Landing tests of both levels
# ============================================================================
# Each step runs to its end even when an earlier one failed, and the closing
# line counts them. A step that cannot run counts as failed.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
BUILD=${BUILD_DIR:-build}
OUT=$BUILD/test
mkdir -p "$OUT"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED (log: $OUT/$name.log)"
  fi
  tail -n 5 "$OUT/$name.log"
}

signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  if [ $status -ne 0 ]; then
    return $status
  fi
  if grep -q "SIGNOFF FAIL\|SIGNOFF ERROR" "$log.out"; then
    return 1
  fi
  return 0
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants, coverage, bench tests outside them
# ----------------------------------------------------------------------------

step slice_function signoff_step "$OUT/slice_function" run signoff/oht_slice.toml -j "$THREADS" \
  --only lock,design,bench,coverage --out "$BUILD/signoff/ci_slice_function"
step top_function signoff_step "$OUT/top_function" run signoff/oht_top.toml -j "$THREADS" \
  --only lock,design,bench,mutants,coverage --out "$BUILD/signoff/ci_top_function"

# The bench is built once, and each test of make's list is a step
bench_tests=$(make -s --no-print-directory bench-list 2>/dev/null)
if [ -z "$bench_tests" ]; then
  step bench_list sh -c 'echo "make bench-list names no bench test"; exit 1'
fi
step bench_build make THREADS="$THREADS" bench-build
for test in $bench_tests; do
  step "$test" make THREADS="$THREADS" bench-test BENCH_TEST="$test"
done

# The bench again at WINDOW 4, where the PM processor builds its
# second-check queue, and the self-test of its queue run
bench_tests_window4=$(make -s --no-print-directory bench-list BENCH_WINDOW=4 2>/dev/null)
if [ -z "$bench_tests_window4" ]; then
  step bench_list_window4 sh -c 'echo "make bench-list BENCH_WINDOW=4 names no bench test"; exit 1'
fi
step bench_build_window4 make THREADS="$THREADS" bench-build BENCH_WINDOW=4
for test in $bench_tests_window4; do
  step "${test}_window4" make THREADS="$THREADS" bench-test BENCH_WINDOW=4 BENCH_TEST="$test"
done
step bench_queue_selftest make THREADS="$THREADS" bench-queue-selftest

# ----------------------------------------------------------------------------
# Flow through global placement of the slice with its floorplan and scan
# checks, and the top's synthesis
# ----------------------------------------------------------------------------

step slice_flow make THREADS="$THREADS" ci-flow
step top_synth make THREADS="$THREADS" top-synth

# ----------------------------------------------------------------------------
# Early constraint checks of both levels
# ----------------------------------------------------------------------------

step slice_early signoff_step "$OUT/slice_early" run signoff/oht_slice.toml -j "$THREADS" \
  --early "$BUILD/oht_slice/5_1_global.odb"
step top_early signoff_step "$OUT/top_early" run signoff/oht_top.toml -j "$THREADS" \
  --early "$BUILD/oht_top/synth/oht_top.v"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
