# ================================================================
# fences.tcl - placement fences for global placement only
# ================================================================

# Cells of a unit (instance names starting with the prefix) go into a fence
# for global placement. The global placer keeps every other cell out of a
# fence (GPL-0301 on large ones), so fences are kept small.
proc bfc_fence {prefix x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $prefix]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $prefix]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 || [string first "$prefix/" [$inst getName]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $prefix to fence"
  }
  puts "Floorplan: $count cells of $prefix fenced"
}

# Fences go once global placement has used them. The legalizer's region
# check fails on cells at a fence's edge (DPL-0008).
proc bfc_drop_fences {} {
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}
