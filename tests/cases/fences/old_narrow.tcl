# ================================================================
# old_narrow.tcl - narrower revision fences with 4 um strips
# ================================================================

# Reads block, dbu, core and top (the die's north edge in dbu) from the
# caller.

source $::env(BFC_ROOT)/flow/common/macros.tcl
source $::env(BFC_ROOT)/flow/common/fences.tcl
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die_top     [expr {$top / double($dbu)}]
set west_x   [expr {[[[lindex [bfc_macros bfc_part] 0] getBBox] xMin] / double($dbu)}]
set column_x [expr {[[[lindex [bfc_macros bfc_part] 1] getBBox] xMax] / double($dbu)}]
set sram_x   [expr {[[[lindex [bfc_macros fakeram7_256x256] 0] getBBox] xMin] / double($dbu)}]

bfc_fence u_pass_west $core_left $core_bottom [expr {$core_left + 4.0}] $die_top
bfc_fence u_ingress [expr {$core_left + 4.0}] $core_bottom $west_x $die_top
bfc_fence u_pass_east [expr {$sram_x - 16.0}] $core_bottom [expr {$sram_x - 12.0}] $die_top
bfc_fence u_egress $column_x $core_bottom [expr {$sram_x - 16.0}] $die_top
set east_group [$block findGroup u_egress]
odb::dbBox_create [$east_group getRegion] [expr {round(($sram_x - 12.0) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] $top
foreach prefix {u_huff u_merge u_outlier u_regs} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 || [string first "$prefix/" [$inst getName]] == 0} {
      $east_group addInst $inst
      incr count
    }
  }
  puts "Narrow: $count cells of $prefix fenced with u_egress"
}
