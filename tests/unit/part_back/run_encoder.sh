#!/bin/bash
# ================================================================
# run_encoder.sh - build and run the encoder unit test
# ================================================================
# usage: run_encoder.sh BUILD_DIR [seeds...]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${1:?build directory}
shift
seeds=${*:-"$(seq -s " " 1 24)"}
mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_encoder \
  -Mdir obj_encoder -o tb_encoder \
  "$repo/rtl/bfc_pkg.sv" "$repo/rtl/bfc_clock_gate.sv" "$repo/rtl/bfc_sram_fakeram_256x128.sv" \
  "$repo/rtl/bfc_sram_fakeregfile_128x64.sv" "$repo/rtl/bfc_tile_buffer.sv" "$repo/rtl/bfc_codebook.sv" \
  "$repo/rtl/bfc_encoder.sv" "$repo/sim/macros/fakeram_256x128.v" "$repo/sim/macros/fakeregfile_128x64.v" \
  "$repo/sim/cells/ICGx1_ASAP7_75t_R.v" "$here/tb_encoder.sv" > build.log 2>&1 || { tail -30 build.log; exit 1; }

status=0
for seed in $seeds; do
  python3 "$here/encoder_cases.py" --seed "$seed" --tiles 40 "cases_$seed"
  out=$(./obj_encoder/tb_encoder +cases="cases_$seed" +seed="$seed" $(cat "cases_$seed/counts.txt") | grep -v '^- ')
  echo "seed $seed: $(echo "$out" | grep -E '^(PASS|FAIL)')"
  echo "$out" | grep -q '^PASS' || { echo "$out" | head -20; status=1; }
done

# Reset while the encoder is stalled in the middle of a tile
for at in 700 1500; do
  out=$(./obj_encoder/tb_encoder +cases=cases_1 +seed=1 +reset_at=$at $(cat cases_1/counts.txt) | grep -v '^- ')
  echo "reset at $at: $(echo "$out" | grep -E '^(PASS|FAIL|NOTE)' | tr '\n' ' ')"
  echo "$out" | grep -q '^PASS' || { echo "$out" | head -20; status=1; }
done

# The check must fail on a corrupted expectation
python3 "$here/encoder_cases.py" --seed 1 --tiles 40 --corrupt cases_bad
out=$(./obj_encoder/tb_encoder +cases=cases_bad +seed=1 $(cat cases_bad/counts.txt) | grep -v '^- ')
if echo "$out" | grep -q '^FAIL'; then
  echo "corrupted expectation: failed as it should"
else
  echo "corrupted expectation: NOT detected"
  status=1
fi
exit $status
