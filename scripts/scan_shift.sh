#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a stitched netlist
# ============================================================================

# usage: scan_shift.sh slice|top NETLIST [SLICE_NETLIST]

set -u
cd "$(dirname "$0")/.."

LEVEL=${1:-}
NETLIST=${2:-}
SLICE_NETLIST=${3:-}
OUT=${OUT:-build/checks/scan_$LEVEL}
CELL_LIBS=${CELL_LIBS:-}

fail() {
  echo "SCAN FAIL  $*"
  exit 1
}

case $LEVEL in
  slice) top=oht_slice; SLICE_NETLIST= ;;
  top)   top=oht_top ;;
  *)     fail "level must be slice or top, not '$LEVEL'" ;;
esac
[ -f "$NETLIST" ] || fail "netlist '$NETLIST' is missing"
if [ "$LEVEL" = top ]; then
  [ -f "$SLICE_NETLIST" ] || fail "slice netlist '$SLICE_NETLIST' is missing"
fi
[ -n "$CELL_LIBS" ] || fail "CELL_LIBS names no Liberty"

mkdir -p "$OUT"

# Copies are read, so that a flow run that rewrites the netlist meanwhile
# cannot mix two versions
cp "$NETLIST" "$OUT/netlist.v" || fail "cannot copy $NETLIST"
echo "Netlist: $NETLIST ($(date -r "$NETLIST" '+%Y-%m-%d %H:%M:%S'))"
NETLIST=$OUT/netlist.v
if [ "$LEVEL" = top ]; then
  cp "$SLICE_NETLIST" "$OUT/slice_netlist.v" || fail "cannot copy $SLICE_NETLIST"
  echo "Slice netlist: $SLICE_NETLIST ($(date -r "$SLICE_NETLIST" '+%Y-%m-%d %H:%M:%S'))"
  SLICE_NETLIST=$OUT/slice_netlist.v
fi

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

masters() {
  awk '$1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && $2 != "" && $3 ~ /^\(/ && $1 !~ /^(module|input|output|inout|wire)$/ {print $1}' "$@" | sort -u
}

sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$OUT/cells.v" | sort -u > "$OUT/modelled.txt"
models=$OUT/extra_cells.v
: > "$models"
for master in $(masters "$NETLIST" ${SLICE_NETLIST:+"$SLICE_NETLIST"} | comm -23 - "$OUT/modelled.txt"); do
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
# Chains from the netlist
# ----------------------------------------------------------------------------

# Builds, runs and judges one simulation: name, then tracer and Verilator
# arguments after a --
shift_run() {
  local name=$1
  shift
  local trace=()
  while [ "$1" != "--" ]; do
    trace+=("$1")
    shift
  done
  shift

  echo "=== $name"
  tclsh scripts/scan_shift.tcl "$OUT/$name.args" "$top" "${trace[@]}" | tee "$OUT/$name.trace"
  [ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

  # Build and run
  verilator --binary --timing -j 2 --top-module scan_shift_tb -Mdir "$OUT/$name.obj" \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique -CFLAGS -O1 \
    "$@" scripts/scan_shift.sv "$OUT/cells.v" "$models" model/macros/*.sv \
    > "$OUT/$name.build.log" 2>&1 \
    || fail "$name: Verilator could not build the simulation (log $OUT/$name.build.log)"

  timeout 600 "$OUT/$name.obj/Vscan_shift_tb" +verilator+rand+reset+2 $(cat "$OUT/$name.args") \
    > "$OUT/$name.run.log" 2>&1
  local status=$?
  grep -E "^(MISMATCH|SCAN|chain|[0-9])" "$OUT/$name.run.log"
  [ $status -eq 0 ] || fail "$name: the simulation stopped with exit $status (log $OUT/$name.run.log)"
  grep -q "^SCAN PASS" "$OUT/$name.run.log" || exit 1
}

if [ "$LEVEL" = slice ]; then
  shift_run slice "$NETLIST" -- "$NETLIST"
else
  shift_run top_own "$NETLIST" -- -DTOP_LEVEL -DSLICE_STUB "$NETLIST"
  shift_run top_whole "$NETLIST" "$SLICE_NETLIST" -- -DTOP_LEVEL "$NETLIST" "$SLICE_NETLIST"
fi
