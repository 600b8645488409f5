# ================================================================
# load.tcl - bad floorplans of the measurement scripts, as .odb
# ================================================================

# Usage: CASE_OUT=<folder> openroad -exit -no_init tests/cases/measure/load.tcl

set here     [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $::env(CASE_OUT)

foreach level {bfc_part bfc_top} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    odb::read_lef $db $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  odb::read_lef $db $here/bfc_part.lef
  odb::read_def [$db getTech] $here/$level.def
  odb::write_db $db [file join $::env(CASE_OUT) $level.odb]
  odb::dbDatabase_destroy $db
}
