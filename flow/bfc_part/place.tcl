# ================================================================
# place.tcl - lane partition after global placement
# ================================================================

source $::env(BFC_ROOT)/flow/common/scan.tcl

# Tile ring cells free again for repair and legalization. Timing-driven
# placement removes buffers, some of them held ones.
set block [ord::get_db_block]
foreach name $::bfc_held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
    if {[string match split_* $name]} {
      [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
  }
}

# One chain a scan_in port, all on clk, stitched by location
set chains [llength [lsearch -all -glob [lmap port [[ord::get_db_block] getBTerms] {$port getName}] {scan_in*}]]
bfc_stitch_chains [bfc_scan_flops] 0 $chains

# Density screen off before legalization
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 40} {
    odb::dbBlockage_destroy $blockage
  }
}
