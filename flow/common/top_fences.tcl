# ================================================================
# top_fences.tcl - unit fences of the top, both revisions
# ================================================================

source $::env(BFC_ROOT)/flow/common/macros.tcl
source $::env(BFC_ROOT)/flow/common/fences.tcl

# Fences of the top's units from the core and the placed macros, from the
# core's south edge up to top (um). The base stops them at the north strip,
# the narrower revision at its die's north edge.
proc bfc_top_fences {top} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_left   [expr {[$core xMin] / double($dbu)}]
  set core_right  [expr {[$core xMax] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]

  # Column edges
  # The ingress's fence ends on the last site boundary west of the west
  # partitions. The partition grid puts them on a site boundary, and
  # place_macro then moves them onto their pins' tracks by less than a site.
  set west_edge  ""
  set east_edge  ""
  foreach inst [bfc_macros bfc_part] {
    set box [$inst getBBox]
    if {$west_edge eq "" || [$box xMin] < $west_edge} {
      set west_edge [$box xMin]
    }
    if {$east_edge eq "" || [$box xMax] > $east_edge} {
      set east_edge [$box xMax]
    }
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set west_x   [expr {([$core xMin] + ($west_edge - [$core xMin]) / $site * $site) / double($dbu)}]
  set column_x [expr {$east_edge / double($dbu)}]
  set sram_x   [expr {[[[lindex [bfc_macros fakeram7_256x256] 0] getBBox] xMin] / double($dbu)}]

  # Pass-through stages beside their pins. Placed freely, stage 2 spread
  # along the whole bus between the columns, and its paths to the east pins
  # (450 ps of the cycle) came out 157 ps short. Each stage is fenced into a
  # strip of 2.16 um, one flop a row, at the west edge and 12 um west of the
  # east SRAMs, and the bus between them keeps the full cycle. Strips of
  # 4 um were three quarters empty, and the east units need the rows.
  set stage_strip 2.16
  bfc_fence u_pass_west $core_left $core_bottom [expr {$core_left + $stage_strip}] $top

  # The ingress beside the first stage, between it and the west partitions.
  # Unfenced, its slots and tile records spread along the horizontal
  # channel, and a slot gate's copy then clocked flops 240 um apart (866 ps
  # of clock slew at sign-off).
  bfc_fence u_ingress [expr {$core_left + $stage_strip}] $core_bottom $west_x $top
  bfc_fence u_pass_east [expr {$sram_x - 12.0 - $stage_strip}] $core_bottom [expr {$sram_x - 12.0}] $top

  # The east units in the east column, on both sides of the second stage's
  # strip. Placed freely, their cells spread over the channels to the
  # partitions' east edges, and placed paths inside the egress and the
  # builder lost up to 1 ns to wire (runs/top-fifth-pass.rst).
  bfc_fence u_egress $column_x $core_bottom [expr {$sram_x - 12.0 - $stage_strip}] $top
  set east_group [$block findGroup u_egress]
  odb::dbBox_create [$east_group getRegion] [expr {round(($sram_x - 12.0) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
  foreach prefix {u_huff u_merge u_outlier u_regs} {
    set count 0
    foreach inst [$block getInsts] {
      if {[string first "$prefix." [$inst getName]] == 0 || [string first "$prefix/" [$inst getName]] == 0} {
        $east_group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "no cells of $prefix to fence"
    }
    puts "Floorplan: $count cells of $prefix fenced with u_egress"
  }

  # Top-level cells between east units
  # Synthesis leaves some logic at the top level, outside every unit. In the
  # thirteenth pass 270 such cells of the register port's and the egress's
  # nets stood in the band below u_part3, west of the column, where global
  # routing overflowed by 923 units (runs/top-twelfth-pass.rst). A fence of
  # every top-level cell took the west column's few along too, and their
  # paths lost 169 ps. Only the cells whose every net stays within the east
  # units join the column's fence.
  set east_units {u_egress u_huff u_merge u_outlier u_regs}
  set glue 0
  foreach inst [$block getInsts] {
    if {[regexp {[./]} [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set units {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[regexp {^(u_[a-z_0-9]+)[./]} [[$other getInst] getName] - unit]} {
          dict set units $unit 1
        }
      }
    }
    set units [dict keys $units]
    if {[llength $units] == 0} continue
    set outside 0
    foreach unit $units {
      if {$unit ni $east_units} {
        set outside 1
      }
    }
    if {!$outside} {
      $east_group addInst $inst
      incr glue
    }
  }
  puts "Floorplan: $glue top-level cells between east units fenced with u_egress"
}
