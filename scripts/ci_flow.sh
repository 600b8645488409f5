#!/usr/bin/env bash
# ================================================================
# ci_flow.sh - partition through placement, with its checks
# ================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
cores=${NUM_CORES:-4}
placed=$build/bfc_part/3_place.odb

# Partition views from its floorplan, for the top's synthesis
make abstract-part BUILD="$build" NUM_CORES="$cores" PART_VIEWS=floorplan

# The top's synthesis runs beside the partition's placement.
make synth-top BUILD="$build" NUM_CORES=2 TOP_DEPS=none PART_VIEWS=floorplan > "$build/ci_synth_top.log" 2>&1 &
top=$!

# Flow, to the legalized placement: the checks need cells off the macros
# and connected to the grid
make place-part BUILD="$build" NUM_CORES="$cores"

# Constraints, floorplan and scan on the placed partition
make constraints-check BUILD="$build" PART_PLACED="$placed"
make floorplan-check-part BUILD="$build" PART_PLACED="$placed"

# Sign-off's early checks at both levels
signoff run signoff/bfc_part.toml --early "$placed"
if ! wait $top; then
  tail -40 "$build/ci_synth_top.log"
  exit 1
fi
signoff run signoff/bfc_top.toml --early "$build/bfc_top/1_2_yosys.v" -D views=$build/bfc_part/views_floorplan
