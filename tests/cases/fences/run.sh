#!/bin/bash
# ================================================================
# run.sh - the floorplan check on old and shared narrower fences
# ================================================================

# Usage: tests/cases/fences/run.sh <output folder>

set -u
out=$1
cases=tests/cases/fences
mkdir -p "$out"

# Fences, expected exit code, lines the log must hold
expected=(
  "old|1|FAIL stage_strips:|{u_pass_west 4.000 um wide} {u_pass_east 4.000 um wide}|FAIL east_glue: 1 top-level cells between east units, 1 of them outside"
  "new|any|PASS fences:|PASS stage_strips:|PASS fence_edges:|PASS fence_members:|PASS east_glue:"
)

passed=0
failed=0
for entry in "${expected[@]}"; do
  IFS='|' read -r -a fields <<< "$entry"
  fences=${fields[0]}
  code=${fields[1]}
  log=$out/$fences.log
  if ! CASE_FENCES=$fences CASE_OUT=$out/$fences.odb BFC_ROOT=$PWD \
       openroad -exit -no_init -no_splash $cases/load.tcl > "$out/load_$fences.log" 2>&1; then
    echo "FAIL $fences fences: not drawn ($out/load_$fences.log)"
    failed=$((failed + 1))
    continue
  fi
  CHECK_DB=$out/$fences.odb CHECK_LEVEL=bfc_top_narrow \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$log" 2>&1
  status=$?

  # The small top fails the checks outside the fences, so only the old
  # fences' exit code is asserted.
  missing=()
  for line in "${fields[@]:2}"; do
    grep -qF -- "$line" "$log" || missing+=("$line")
  done
  if [ "$code" != any ] && [ $status -ne "$code" ]; then
    echo "FAIL $fences fences: exit $status, expected $code ($log)"
    failed=$((failed + 1))
  elif [ ${#missing[@]} -ne 0 ]; then
    echo "FAIL $fences fences: no line ${missing[*]} ($log)"
    failed=$((failed + 1))
  else
    echo "PASS $fences fences: exit $status, $(grep -c '^FAIL' "$log") FAIL lines"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
