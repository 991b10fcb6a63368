#!/usr/bin/env bash
# ============================================================================
# fourstate_reset.sh  Four-state reset simulation of oht_top in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/.."

OUT=${OUT:-build/checks/fourstate}
CYCLES=${CYCLES:-3000}
KIT_CELLS=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "FOURSTATE FAIL  $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL list is the one of the top's design description. A -swap OLD=NEW
# argument replaces one file, which the self-test uses for its bad case.
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/oht_top.json"))["files"]))') \
  || fail "cannot read the file list of designs/oht_top.json"

while [ $# -gt 0 ]; do
  case $1 in
    -swap)
      old=${2%%=*}
      new=${2#*=}
      [ -f "$new" ] || fail "swap file $new is missing"
      case " $files " in
        *" $old "*) files=$(echo " $files " | sed "s# $old # $new #") ;;
        *) fail "swap target $old is not in the file list" ;;
      esac
      shift 2
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
done

for file in $files $KIT_CELLS; do
  [ -f "$file" ] || fail "source $file is missing"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$OUT"

# Assertions are left out because this Icarus release stops on concurrent
# assertions. The clock gate cell is read in place from the kit.
iverilog -g2012 -gno-assertions -o "$OUT/fourstate.vvp" -s fourstate_reset_tb \
  scripts/fourstate_reset.sv $files model/macros/*.sv -l "$KIT_CELLS" \
  > "$OUT/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E "error|assert|Abort|Segmentation|syntax" "$OUT/build.log" | head -20
  fail "iverilog could not build the simulation (exit $status, log $OUT/build.log)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 600 vvp -n "$OUT/fourstate.vvp" +cycles="$CYCLES" > "$OUT/run.log" 2>&1
status=$?
grep -E "^(UNKNOWN|FIGURE|FOURSTATE)" "$OUT/run.log"
[ $status -eq 0 ] || fail "vvp stopped with exit $status (log $OUT/run.log)"

verdict=$(grep -E "^FOURSTATE (PASS|FAIL)" "$OUT/run.log" | tail -n 1)
case $verdict in
  "FOURSTATE PASS"*) exit 0 ;;
  "FOURSTATE FAIL"*) exit 1 ;;
  *) fail "the simulation printed no verdict (log $OUT/run.log)" ;;
esac
