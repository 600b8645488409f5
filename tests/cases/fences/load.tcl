# ================================================================
# load.tcl - a narrower floorplan's fences on a small top
# ================================================================

# Usage: CASE_FENCES=old|new CASE_OUT=<.odb> BFC_ROOT=<repository> FLOW_HOME=<flow>
#   openroad -exit -no_init tests/cases/fences/load.tcl

set here     [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/fakeram7_256x256.lef
read_lef $here/bfc_part.lef
read_def $here/bfc_top_narrow.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set top   [[$block getDieArea] yMax]

if {$::env(CASE_FENCES) eq "old"} {
  source $here/old_narrow.tcl
} else {
  source $::env(BFC_ROOT)/flow/common/top_fences.tcl
  bfc_top_fences [expr {$top / double($dbu)}]
}
write_db $::env(CASE_OUT)
