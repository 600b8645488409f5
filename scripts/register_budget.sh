#!/bin/sh
# ================================================================
# register_budget.sh - flops and cells of the merge and builder
# ================================================================

# Maps bfc_merge and bfc_huff to the ASAP7 RVT library at the slow corner,
# without sizing or buffering, with the build stores as black boxes, and
# prints Yosys's statistics per module. Usage: register_budget.sh FOLDER
set -e
out=${1:?usage: register_budget.sh FOLDER}
root=$(cd "$(dirname "$0")/.." && pwd)
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Liberty files, unpacked
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$lib/asap7sc7p5t_$name.lib.gz" > "$out/$name.lib"
done
cp "$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/SEQ_RVT_SS.lib"
libs=""
for name in SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 SEQ_RVT_SS; do
  libs="$libs -liberty $out/$name.lib"
done

# One run a top
rtl=$root/rtl
for top in bfc_merge bfc_huff; do
  if [ $top = bfc_merge ]; then
    files="$rtl/bfc_pkg.sv $rtl/bfc_clock_gate.sv $rtl/bfc_merge.sv"
  else
    files="$rtl/bfc_pkg.sv $rtl/bfc_clock_gate.sv $rtl/bfc_sram_fakeram7_256x32.sv $rtl/bfc_huff.sv \
           $rtl/bfc_huff_count.sv $rtl/bfc_huff_tree.sv $rtl/bfc_huff_depth.sv $rtl/bfc_huff_code.sv"
  fi
  yosys -q -l "$out/$top.log" -p "
    read_liberty -lib $out/SEQ_RVT_SS.lib
    read_liberty -lib $lib/fakeram7_256x32.lib
    read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top $files
    hierarchy -check -top $top
    synth -run coarse
    synth -run fine
    opt -purge
    techmap
    opt
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01
    techmap
    dfflibmap -liberty $out/SEQ_RVT_SS.lib
    abc $libs
    opt_clean
    tee -o $out/$top.stat stat $libs"
done

# Modules without the wrappers, then each top with its wrappers
cat "$out/bfc_merge.stat" "$out/bfc_huff.stat" |
  awk '/^=== /{keep = ($0 !~ /clock_gate|sram/)} keep && /^=== | cells$|DFFHQ/'
