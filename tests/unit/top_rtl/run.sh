#!/bin/bash
# ================================================================
# run.sh - unit tests of the top-level units
# ================================================================
# Usage: tests/unit/top_rtl/run.sh [build folder]
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/unit_top_rtl}
mkdir -p "$out"
threads=2
rtl=rtl
common="$rtl/bfc_pkg.sv sim/macros/*.v sim/cells/*.v $rtl/bfc_sram_*.sv $rtl/bfc_clock_gate.sv $rtl/bfc_sync.sv $rtl/bfc_reset_sync.sv"
status=0

build() {
  local name=$1
  local dir=$2
  shift 2
  if ! verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
       --Mdir "$out/$dir" $common "$@" tests/unit/top_rtl/$name.sv \
       --top-module $name -o $name > "$out/$dir.build.log" 2>&1; then
    echo "FAIL $dir: build, see $out/$dir.build.log"
    status=1
    return 1
  fi
}

verdict() {
  local dir=$1
  local name=$2
  shift 2
  "$out/$dir/$name" "$@" | grep -E "^(PASS|FAIL)"
}

check() {
  local name=$1
  shift
  local result
  result=$(verdict $name $name "$@")
  echo "${result:-FAIL $name: no verdict} ($*)"
  case "$result" in
    PASS*) ;;
    *) status=1 ;;
  esac
}

# Egress packing, back-pressure, chunk sizes up to 144 words, record
# words at one a cycle and stage reads without waits while the output is
# always ready, four encoders at one beat a cycle over 48 full tiles
if build tb_egress tb_egress $rtl/bfc_outlier.sv $rtl/bfc_egress.sv; then
  for seed in 1 2 3; do
    check tb_egress +verilator+seed+$seed
  done
  check tb_egress +verilator+seed+4 +slow0
  check tb_egress +verilator+seed+5 +fast +always_ready
  check tb_egress +verilator+seed+6 +always_ready
  check tb_egress +verilator+seed+7 +steady +always_ready
fi

# Ingress framing, marks, credits, enable
if build tb_ingress tb_ingress $rtl/bfc_ingress.sv; then
  for seed in 1 2 3; do
    check tb_ingress +verilator+seed+$seed
  done
fi

# Register port, also with clk slower than reg_clk
if build tb_regs tb_regs $rtl/bfc_regs.sv; then
  check tb_regs +verilator+seed+1
  check tb_regs +verilator+seed+2 +clk_half_period=5 +req_hold=2
fi

# Bad copies of bfc_regs.sv, each must make tb_regs fail
for bad in tests/cases/regs/*.patch; do
  dir=tb_regs_$(basename "$bad" .patch)
  if ! patch -o "$out/$dir.sv" $rtl/bfc_regs.sv "$bad" > "$out/$dir.patch.log" 2>&1; then
    echo "FAIL $dir: patch, see $out/$dir.patch.log"
    status=1
    continue
  fi
  build tb_regs $dir "$out/$dir.sv" || continue
  result=$(verdict $dir tb_regs +verilator+seed+1; verdict $dir tb_regs +verilator+seed+2 +clk_half_period=5 +req_hold=2)
  case "$result" in
    *FAIL*) echo "PASS $dir: bad copy caught, $(grep -c FAIL <<< "$result") of 2 runs fail" ;;
    *)      echo "FAIL $dir: bad copy not caught"
            status=1 ;;
  esac
done

exit $status
