# ================================================================
# flat_design.tcl - top and partitions loaded flat in sta
# ================================================================

# Sourced by flat_timing.tcl and measure_clock_arrival.tcl. One corner a
# session: with several loaded, OpenSTA mixes their clock latencies.
#   FLAT_CORNER        slow or fast
#   FLAT_TOP_NETLIST   FLAT_TOP_SPEF    the top's final netlist and parasitics
#   FLAT_PART_NETLIST  FLAT_PART_SPEF   the partition's, read once for every copy
#   FLAT_SDC           the top's constraints
#   FLOW_HOME          the ORFS installation with the ASAP7 platform

set corner   $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set flat_files {}
foreach name {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL flat $corner: $name names no file ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
    exit 1
  }
  dict set flat_files $name [file normalize $::env($name)]
}
if {![dict exists {slow SS fast FF} $corner]} {
  puts "FAIL flat: unknown corner $corner"
  exit 1
}
set suffix [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

# The platform's NLDM sets of the three flavours, and the SRAMs' views,
# which exist for the typical corner only.
foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${suffix}_nldm_${version}.lib*]
    if {[llength $found] != 1} {
      puts "FAIL flat $corner: no single $family $flavour $suffix library ($found)"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram7_256x32 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$name.lib
}

# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------

# The partition's module comes from its netlist, never from its Liberty
# view, which is not read here.
read_verilog [dict get $flat_files FLAT_PART_NETLIST]
read_verilog [dict get $flat_files FLAT_TOP_NETLIST]
link_design -no_black_boxes bfc_top

set flat_partitions [lsort [lmap cell [get_cells -filter "ref_name == bfc_part" *] {get_full_name $cell}]]
if {[llength $flat_partitions] != 4} {
  puts "FAIL flat $corner: [llength $flat_partitions] partition instances in the top, four expected"
  exit 1
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

read_spef [dict get $flat_files FLAT_TOP_SPEF]
foreach instance $flat_partitions {
  read_spef -path $instance [dict get $flat_files FLAT_PART_SPEF]
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# As sign-off reads them: the mode's case analysis, and port delays at the
# mean arrival of the built tree, now over the partitions' registers too.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [dict get $flat_files FLAT_SDC]
set_propagated_clock [all_clocks]
