#!/bin/sh
# ============================================================================
# run_smoke.sh  Whole estimator against the model, one case at a time
# ============================================================================
set -eu

# Usage: run_smoke.sh [MODE [FRAMES [LANES [corrupt]]]]
#        run_smoke.sh case NAME [LANES [corrupt]]
# The first form writes a fresh guard of one mode; the second plays the
# committed case tests/cases/NAME, written for 12 lanes. A last argument
# "corrupt" damages one expected tap and passes only if the testbench
# reports it. RTL_DIR selects another RTL folder (default rtl/).
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL_DIR:-$ROOT/rtl}
PDK=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

if [ "${1:-}" = case ]; then
    CASE=${2:?case name}
    LANES=${3:-12}
    CORRUPT=${4:-}
    OUT=${OUT_DIR:-$ROOT/build/rtl_data}/unit_smoke_case_${CASE}_${LANES}
    PLUSARGS=+committed
else
    MODE=${1:-1}
    FRAMES=${2:-1}
    LANES=${3:-16}
    CORRUPT=${4:-}
    OUT=${OUT_DIR:-$ROOT/build/rtl_data}/unit_smoke_${MODE}_${LANES}
    PLUSARGS=
fi

mkdir -p "$OUT"
rm -f "$OUT/run.log" "$OUT"/case.*
if [ -n "$PLUSARGS" ]; then
    for part in frames smp exp; do
        cp "$ROOT/tests/cases/$CASE.$part.hex" "$OUT/case.$part.hex" \
            || { echo "FAIL no committed case $CASE"; exit 1; }
    done
else
    python3 -B "$ROOT/tests/unit/smoke_case.py" --mode "$MODE" --frames "$FRAMES" --lanes "$LANES" "$OUT/case"
fi
if [ "$CORRUPT" = corrupt ]; then
    awk 'NR == 5 { $0 = (substr($0, 1, 1) == "f" ? "0" : "f") substr($0, 2) } { print }' \
        "$OUT/case.exp.hex" > "$OUT/case.exp.tmp"
    mv "$OUT/case.exp.tmp" "$OUT/case.exp.hex"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= \
    -GLANES="$LANES" --top-module tb_smoke \
    --Mdir "$OUT/obj" -o tb_smoke \
    "$PDK/primitives.v" "$PDK/sky130_fd_sc_hd.v" \
    "$RTL"/models/*.v "$RTL"/*.v "$ROOT/tests/unit/tb_smoke.sv" \
    > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; echo "FAIL build"; exit 1; }

"$OUT/obj/tb_smoke" +case="$OUT/case" $PLUSARGS > "$OUT/run.log" 2>&1 || true
cat "$OUT/run.log"

if [ "$CORRUPT" = corrupt ]; then
    grep -q "^FAIL smoke.*mismatches" "$OUT/run.log"
    echo "PASS the damaged expectation was reported"
else
    grep -q "^PASS" "$OUT/run.log"
fi
