#!/bin/bash
# ================================================================
# run.sh - the pin comparison on its good and bad inputs
# ================================================================

# Usage: tests/cases/pins/run.sh <output folder>

set -u
out=$1
cases=tests/cases/pins
mkdir -p "$out"

# Base, narrower revision, expected exit code, a line the log must hold
expected=(
  "base.lef|narrow.lef|0|PASS pins: 5 pins identical"
  "base.lef|narrow_moved.lef|1|FAIL pin in_valid: base M4 (0.000 4.032 0.192 4.056), narrower M4 (0.000 4.080 0.192 4.104)"
  "base_strip.lef|narrow_strip.lef|1|FAIL pin out_ready: in the north strip (base"
  "base.pins|base.pins|0|PASS pins: 5 pins identical"
  "base.pins|narrow_moved.pins|1|FAIL pin in_valid: base M4"
)

passed=0
failed=0
for entry in "${expected[@]}"; do
  IFS='|' read -r base narrow code line <<< "$entry"
  log=$out/${narrow%.*}_$code.log
  python3 scripts/compare_pins.py "$cases/$base" "$cases/$narrow" > "$log" 2>&1
  status=$?
  if [ $status -eq "$code" ] && grep -qF -- "$line" "$log"; then
    echo "PASS $base against $narrow: exit $status"
    passed=$((passed + 1))
  else
    echo "FAIL $base against $narrow: exit $status, expected $code and '$line' ($log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
