#!/bin/bash
# ================================================================
# run_part.sh - build and run the partition smoke test
# ================================================================
# usage: run_part.sh BUILD_DIR [seed]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${1:?build directory}
seed=${2:-1}
mkdir -p "$build"
cd "$build"

sources=$(ls "$repo"/rtl/bfc_*.sv | grep -v bfc_pkg.sv)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_part \
  -Mdir obj_part -o tb_part "$repo/rtl/bfc_pkg.sv" $sources "$repo"/sim/macros/*.v \
  "$repo/sim/cells/ICGx1_ASAP7_75t_R.v" "$here/tb_part.sv" > build_part.log 2>&1 || { tail -30 build_part.log; exit 1; }

python3 "$here/part_cases.py" --seed "$seed" "part_$seed"
./obj_part/tb_part +cases="part_$seed" +seed="$seed" $(cat "part_$seed/counts.txt") | grep -v '^- ' | tail -20
tiles=$(sed 's/.*+tiles=\([0-9]*\).*/\1/' "part_$seed/counts.txt")
beats=$(sed 's/.*+beats=\([0-9]*\).*/\1/' "part_$seed/counts.txt")
status=0
python3 "$here/part_check.py" "part_$seed" "$tiles" "$beats" || status=1

# The stream check must fail on a damaged chunk word
mkdir -p part_bad
cp part_$seed/*.txt part_$seed/*.log part_bad/
python3 - part_bad/enc.log <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
last, bits, data = lines[len(lines) // 2].split()
lines[len(lines) // 2] = "%s %s %032x" % (last, bits, int(data, 16) ^ 1)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
if python3 "$here/part_check.py" part_bad "$tiles" "$beats" > part_bad/check.txt; then
  echo "damaged chunk word: NOT detected"
  status=1
else
  echo "damaged chunk word: failed as it should"
fi
exit $status
