#!/usr/bin/env bash
# ================================================================
# ci_flow.sh - partition through placement, with its checks
# ================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
placed=$build/bfc_part/3_place.odb

# Flow, to the legalized placement: the checks need cells off the macros
# and connected to the grid
make place-part BUILD="$build" NUM_CORES="${NUM_CORES:-4}"

# Constraints, floorplan and scan on the placed partition
make constraints-check BUILD="$build" PART_PLACED="$placed"
make floorplan-check-part BUILD="$build" PART_PLACED="$placed"

# Sign-off's early checks at both levels
signoff run signoff/bfc_part.toml --early "$placed"
if [ -f "$build/bfc_top/3_place.odb" ]; then
  signoff run signoff/bfc_top.toml --early "$build/bfc_top/3_place.odb"
else
  make synth-top BUILD="$build" NUM_CORES="${NUM_CORES:-4}"
  signoff run signoff/bfc_top.toml --early "$build/bfc_top/1_2_yosys.v"
fi
