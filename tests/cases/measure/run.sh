#!/bin/bash
# ================================================================
# run.sh - the measurement scripts on their bad inputs
# ================================================================

# Usage: tests/cases/measure/run.sh <output folder>
# Every measurement must exit non-zero here and print the FAIL lines
# listed below; anything else ends with exit code 1.

set -u
out=$1
cases=tests/cases/measure
mkdir -p "$out"

CASE_OUT=$out openroad -exit -no_init -no_splash $cases/load.tcl > "$out/load.log" 2>&1 || {
  cat "$out/load.log"
  exit 1
}

flat="FLAT_TOP_NETLIST=$cases/flat/bfc_top.v FLAT_PART_NETLIST=$cases/flat/bfc_part.v \
  FLAT_TOP_SPEF=$cases/flat/bfc_top.spef FLAT_PART_SPEF=$cases/flat/bfc_part.spef \
  FLAT_SDC=$cases/flat/bfc_top.sdc FLAT_DIR=$out/flat FLAT_CORNERS=slow"
floorplan="MEASURE_PART=$out/bfc_part.odb MEASURE_TOP=$out/bfc_top.odb"

# Target, its variables, and the FAIL lines it must print
expected=(
  "measure-utilization|$floorplan|FAIL utilization bfc_part:|FAIL utilization bfc_top base:"
  "measure-channels|$floorplan|FAIL orientation u_part2:|FAIL vertical channel, north row:|FAIL north edge pins:|FAIL north strip:"
  "measure-slvt|$floorplan|FAIL slvt bfc_part:|FAIL slvt bfc_top:"
  "measure-clock-arrival|$flat|FAIL clock arrival slow u_part0:|FAIL clock arrival slow spread:"
  "flat-timing|$flat|FAIL hold slow:|FAIL hold slow top to partition:"
)

passed=0
failed=0
for entry in "${expected[@]}"; do
  IFS='|' read -r -a fields <<< "$entry"
  target=${fields[0]}
  log=$out/$target.log
  if eval make --no-print-directory "$target" "${fields[1]}" > "$log" 2>&1; then
    echo "FAIL $target: passed on its bad input ($log)"
    failed=$((failed + 1))
    continue
  fi
  missing=()
  for line in "${fields[@]:2}"; do
    grep -qF -- "$line" "$log" || missing+=("$line")
  done
  if [ ${#missing[@]} -eq 0 ]; then
    echo "PASS $target: failed as expected, $(grep -c '^FAIL' "$log") FAIL lines"
    passed=$((passed + 1))
  else
    echo "FAIL $target: failed without ${missing[*]} ($log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
