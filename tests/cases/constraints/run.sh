#!/bin/bash
# ================================================================
# run.sh - the constraints check on its bad SDC files
# ================================================================

# Usage: tests/cases/constraints/run.sh <output folder> <partition .odb> <top .odb>

set -u
out=$1
part_db=$2
top_db=$3
cases=tests/cases/constraints
mkdir -p "$out"

# Level, reading, SDC, hand-off, and the FAIL lines the log must hold
expected=(
  "bfc_part|shift|bfc_part.shift.sdc|0|clock gate inputs held at 1|scan flop data pins untimed|SI pins not timed for both setup and hold"
  "bfc_top|shift|bfc_top.shift.sdc|0|clock gate inputs held at 1|scan flop data pins untimed|SI pins not timed for both setup and hold"
  "bfc_top|flow|bfc_top.func.sdc|0|SI pins not timed for hold|chain ports without a hold path"
  "bfc_part|shift|bfc_part.shift.sdc|1|the SDC sources a file at line|the SDC reads a variable at|clock gate inputs held at 1"
  "bfc_top|func|bfc_top.func.sdc|1|the SDC sources a file at line|the SDC tests the environment at line|scan_en is not held at 0|test_mode is not held at 0"
)

passed=0
failed=0
for entry in "${expected[@]}"; do
  IFS='|' read -r -a fields <<< "$entry"
  level=${fields[0]}
  mode=${fields[1]}
  sdc=${fields[2]}
  handoff=${fields[3]}
  db=$part_db
  if [ "$level" = bfc_top ]; then
    db=$top_db
  fi
  name=$level.$mode
  if [ "$handoff" = 1 ]; then
    name=$name.handoff
  fi
  log=$out/$name.log
  if CHECK_DB=$db CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_SDC=$cases/$sdc CHECK_HANDOFF=$handoff \
     CHECK_LOG=$out/$name.sta.log \
     openroad -exit -no_init -threads "${NUM_CORES:-2}" scripts/check_constraints.tcl > "$log" 2>&1; then
    echo "FAIL $name: passed on its bad input ($log)"
    failed=$((failed + 1))
    continue
  fi
  missing=()
  for line in "${fields[@]:4}"; do
    grep -qF -- "$line" "$log" || missing+=("$line")
  done
  if [ ${#missing[@]} -eq 0 ]; then
    echo "PASS $name: failed as expected, $(grep -c '^FAIL' "$log") FAIL lines"
    passed=$((passed + 1))
  else
    echo "FAIL $name: failed without ${missing[*]} ($log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
