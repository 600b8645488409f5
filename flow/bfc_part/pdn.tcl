# ================================================================
# pdn.tcl - power grid of the lane partition
# ================================================================

# Rails on M1 and M2, straps on M5 that also serve as the partition's supply
# pins. The top joins them from its M6 straps. Nothing goes above M5.

# Row pieces narrower than the strap pitch
# The macro halos leave pieces 2.4 um wide in the north row's channel
# mouths. One of them lay between two straps, so its rails and the cells
# on them were cut off from the grid (PSM-0069 in the final report). Such
# pieces go, with their taps and end caps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 5.4 * $dbu} continue
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "Floorplan: $removed row pieces under 5.4 um removed"

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 \
  -extend_to_boundary

# Second strap pair over each line buffer
# With one pair over a line buffer, its current went through one V4 cut a
# supply bar, and line buffer 1 dropped 7.65 mV (1.09%). A second pair half
# a pitch from the regular ones, nearest the macro's middle, halves that
# current. It is a full strap and a pin like the others.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_left}]
  set step [expr {round(($middle - 3.0) / 5.4)}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {3.0 + 5.4 * $step}] -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid: the M5 straps cross each macro's M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
