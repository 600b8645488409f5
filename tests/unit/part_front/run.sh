#!/bin/sh
# ================================================================
# run.sh - unit tests of the partition front end
# ================================================================
# Usage: run.sh [test ...]   (default: all). Build output goes under
# BUILD (default build/part_front/unit). Exit status is nonzero on failure.

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE="$ROOT/tests/unit/part_front"
BUILD=${BUILD:-$ROOT/build/part_front/unit}
mkdir -p "$BUILD"

MODELS="$ROOT/sim/cells/ICGx1_ASAP7_75t_R.v $ROOT/sim/macros/fakeregfile_64x64.v $ROOT/sim/macros/fakeregfile_128x64.v"
COMMON="$ROOT/rtl/bfc_clock_gate.sv $ROOT/rtl/bfc_sram_fakeregfile_64x64.sv $ROOT/rtl/bfc_sram_fakeregfile_128x64.sv"

run_one() {
  name=$1
  shift
  dir="$BUILD/$name"
  rm -rf "$dir"
  verilator --binary -j 1 --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --top-module "tb_$name" -Mdir "$dir" -o sim \
    $MODELS $COMMON "$@" "$HERE/tb_$name.sv" > "$dir.build.log" 2>&1 || {
      echo "FAIL $name (build, see $dir.build.log)"
      return 1
    }
  "$dir/sim" +vectors="$BUILD/$name.hex" > "$dir.log" 2>&1
  grep -E "^(PASS|FAIL|MISMATCH)" "$dir.log" | tail -12
  grep -q "^PASS" "$dir.log"
}

status=0
tests=${*:-"quant predict hist ingress pack chain"}
for test in $tests; do
  case $test in
    quant)
      python3 "$HERE/quant_vectors.py" 20000 1 > "$BUILD/quant.hex" 2>/dev/null
      run_one quant "$ROOT/rtl/bfc_quant.sv" || status=1 ;;
    predict)
      run_one predict "$ROOT/rtl/bfc_predict.sv" || status=1 ;;
    hist)
      run_one hist "$ROOT/rtl/bfc_hist.sv" "$ROOT/rtl/bfc_hist_merge.sv" || status=1 ;;
    ingress)
      run_one ingress "$ROOT/rtl/bfc_part_ingress.sv" || status=1 ;;
    pack)
      run_one pack "$ROOT/rtl/bfc_outlier_pack.sv" || status=1 ;;
    chain)
      run_one chain "$ROOT/rtl/bfc_part_ingress.sv" "$ROOT/rtl/bfc_quant.sv" "$ROOT/rtl/bfc_predict.sv" \
        "$ROOT/rtl/bfc_hist.sv" "$ROOT/rtl/bfc_hist_merge.sv" "$ROOT/rtl/bfc_outlier_pack.sv" || status=1 ;;
    *)
      echo "unknown test $test"; status=1 ;;
  esac
done
exit $status
