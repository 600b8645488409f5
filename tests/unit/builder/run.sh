#!/bin/sh
# ================================================================
# run.sh - histogram merge and Huffman builder unit test
# ================================================================
# Build output goes under BUILD (default build/builder/unit). Exit status is
# nonzero on failure.

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE="$ROOT/tests/unit/builder"
CASES="$ROOT/tests/cases/builder/tiles.hex"
BUILD=${BUILD:-$ROOT/build/builder/unit}
mkdir -p "$BUILD"

# The committed cases must match their generator
python3 "$HERE/make_cases.py" "$BUILD/tiles.hex" || exit 1
if ! cmp -s "$BUILD/tiles.hex" "$CASES"; then
  echo "FAIL cases (tests/cases/builder/tiles.hex differs from make_cases.py)"
  exit 1
fi

verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module tb_builder -Mdir "$BUILD/obj" -o sim \
  "$ROOT/rtl/bfc_pkg.sv" "$ROOT/sim/cells/ICGx1_ASAP7_75t_R.v" "$ROOT/sim/macros/fakeram7_256x32.v" \
  "$ROOT/rtl/bfc_clock_gate.sv" "$ROOT/rtl/bfc_sram_fakeram7_256x32.sv" \
  "$ROOT/rtl/bfc_merge.sv" "$ROOT/rtl/bfc_huff_count.sv" "$ROOT/rtl/bfc_huff_tree.sv" \
  "$ROOT/rtl/bfc_huff_depth.sv" "$ROOT/rtl/bfc_huff_code.sv" "$ROOT/rtl/bfc_huff.sv" \
  "$HERE/tb_builder.sv" > "$BUILD/build.log" 2>&1 || {
    echo "FAIL build (see $BUILD/build.log)"
    exit 1
  }

"$BUILD/obj/sim" +cases="$CASES" > "$BUILD/sim.log" 2>&1
grep -E "^(single|back-to-back|crowded|builder|PASS|FAIL|ERROR)" "$BUILD/sim.log" | head -20
grep -q "^PASS" "$BUILD/sim.log"
