#!/usr/bin/env bash
# ============================================================================
# power_sim.sh  Gate-level activity of the power workloads
# ============================================================================

# usage: power_sim.sh TOP_NETLIST SLICE_NETLIST WORKLOAD...

set -u
cd "$(dirname "$0")/.."

TOP_NETLIST=${1:-}
SLICE_NETLIST=${2:-}
shift 2 2>/dev/null
WORKLOADS=${*:-}
OUT=${OUT:-build/power/workloads}
CELL_LIBS=${CELL_LIBS:-}
JOBS=${JOBS:-4}

fail() {
  echo "POWER FAIL  $*"
  exit 1
}

[ -f "$TOP_NETLIST" ] || fail "top netlist '$TOP_NETLIST' is missing"
[ -f "$SLICE_NETLIST" ] || fail "slice netlist '$SLICE_NETLIST' is missing"
[ -n "$WORKLOADS" ] || fail "no workload named"
[ -n "$CELL_LIBS" ] || fail "CELL_LIBS names no Liberty"
command -v verilator > /dev/null || fail "verilator is not on PATH"

mkdir -p "$OUT"
echo "Top netlist: $TOP_NETLIST ($(date -r "$TOP_NETLIST" '+%Y-%m-%d %H:%M:%S'))"
echo "Slice netlist: $SLICE_NETLIST ($(date -r "$SLICE_NETLIST" '+%Y-%m-%d %H:%M:%S'))"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functions come from the Liberty. read_liberty leaves out the clock gate,
# whose model is written here, and cells with no pins (taps, fill, decap).
commands=""
for lib in $CELL_LIBS; do
  [ -f "$lib" ] || fail "Liberty $lib is missing"
  commands="$commands read_liberty -ignore_miss_func $lib;"
done
yosys -q -l "$OUT/cells.log" -p "$commands write_verilog -noattr $OUT/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write cell models (log $OUT/cells.log)"

sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$OUT/cells.v" | sort -u > "$OUT/modelled.txt"
awk '$1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && $2 != "" && $3 ~ /^\(/ && $1 !~ /^(module|input|output|inout|wire)$/ {print $1}' \
  "$TOP_NETLIST" "$SLICE_NETLIST" | sort -u > "$OUT/masters.txt"

models=$OUT/extra_cells.v
: > "$models"
for master in $(comm -23 "$OUT/masters.txt" "$OUT/modelled.txt"); do
  case $master in
    ICG*)
      cat >> "$models" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
      ;;
    TAPCELL*|FILLER*|DECAP*)
      echo "module $master; endmodule" >> "$models"
      ;;
    oht_slice|fakeram*|fakeregfile*)
      ;;
    *)
      fail "no model for cell $master"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The package of the RTL is compiled only for the testbench's types. Cells
# named with a leading underscore are traced too. The C++ is built without
# optimisation, which takes a quarter of the time at this size, while the
# longest window (full) still simulates in about a minute.
verilator --binary --timing --trace-saif --trace-underscore -j "$JOBS" -Mdir "$OUT/obj" --top-module oht_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  rtl/common/oht_pkg.sv model/oht_ref_pkg.sv tb/oht_tb_pkg.sv tb/oht_tb.sv scripts/power_window.sv \
  "$OUT/cells.v" "$models" model/macros/*.sv "$SLICE_NETLIST" "$TOP_NETLIST" \
  -o Vpower > "$OUT/build.log" 2>&1 \
  || fail "Verilator could not build the simulation (log $OUT/build.log)"

# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

run_workload() {
  local workload=$1
  local log=$OUT/$workload.log
  local saif=$OUT/$workload.saif
  rm -f "$saif" "$OUT/$workload.window"
  timeout 1800 "$OUT/obj/Vpower" +test="$workload" +dump="$saif" \
    +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
  echo $? > "$OUT/$workload.status"
}

for workload in $WORKLOADS; do
  run_workload "$workload" &
done
wait

# Verilator writes the time of $finish as the SAIF duration, though it counts
# from $dumpvars. The duration is set to the window's own length here.
for workload in $WORKLOADS; do
  log=$OUT/$workload.log
  saif=$OUT/$workload.saif
  status=$(cat "$OUT/$workload.status")
  [ "$status" -eq 0 ] || fail "$workload: the simulation stopped with exit $status (log $log)"
  if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    grep -m 3 "BENCH FAIL\|%Error\|Assertion failed" "$log"
    fail "$workload: the testbench failed before the end of the window (log $log)"
  fi
  window=$(grep "^POWER WINDOW" "$log") || fail "$workload: the window never opened (log $log)"
  read -r from_ns to_ns bench_from_ns bench_to_ns <<< "$(echo "$window" | awk '{print $4, $6, $8, $10}')"
  [ -s "$saif" ] || fail "$workload: no activity was written"

  unit=$(sed -n '1,20s/^(TIMESCALE \([0-9]*\)\([a-z]*\))$/\1 \2/p' "$saif")
  case $unit in
    "1 ps") scale=1000 ;;
    "1 ns") scale=1 ;;
    *) fail "$workload: SAIF timescale '$unit' is not read" ;;
  esac
  duration=$(sed -n '1,20s/^(DURATION \([0-9]*\))$/\1/p' "$saif")
  [ "$duration" = "$((to_ns * scale))" ] \
    || fail "$workload: SAIF duration '$duration' is not the end of the window at $to_ns ns"
  sed -i "1,20s/^(DURATION [0-9]*)$/(DURATION $(((to_ns - from_ns) * scale)))/" "$saif"

  # The packages come out as further top instances, which OpenSTA's reader
  # stops at, so only the testbench's instance is kept.
  awk '/^ \(INSTANCE / {inside = 1; keep = ($2 == "oht_tb")} !inside || keep {print} /^ \)$/ {inside = 0}' \
    "$saif" > "$saif.tmp" && mv "$saif.tmp" "$saif"
  grep -q "^ (INSTANCE oht_tb$" "$saif" || fail "$workload: the SAIF holds no instance oht_tb"

  echo "$from_ns $to_ns $bench_from_ns $bench_to_ns" > "$OUT/$workload.window"
  echo "$workload: activity from $from_ns to $to_ns ns ($((to_ns - from_ns)) ns), bench window $bench_from_ns to $bench_to_ns ns, $(du -h "$saif" | cut -f1) of SAIF"
done
