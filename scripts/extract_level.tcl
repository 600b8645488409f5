# ================================================================
# extract_level.tcl - netlist and parasitics of one level
# ================================================================

# Usage: MEASURE_DB=<.odb> EXTRACT_DIR=<folder> [EXTRACT_MODE=rcx|placement]
#   openroad -exit -no_init scripts/extract_level.tcl
# Writes LEVEL.v and LEVEL.spef. rcx extracts the routed wires with the
# platform's rules; placement writes placement estimates instead, for trial
# runs on a design that is not routed yet.

set database $::env(MEASURE_DB)
set out      $::env(EXTRACT_DIR)
set mode     [expr {[info exists ::env(EXTRACT_MODE)] ? $::env(EXTRACT_MODE) : "rcx"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow libraries, so that every cell links
foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_${version}.lib*] 0]
  }
}
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram7_256x32 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
file mkdir $out

# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

# Taps, fillers and decaps have no timing view and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $out $level.v]

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$mode eq "rcx"} {
  if {$routed == 0} {
    error "$database holds no routed wires; extraction needs a routed database"
  }
  # ASAP7 has one set of extraction rules, so one file serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file join $out $level.spef]
} elseif {$mode eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file [file join $out $level.spef]
} else {
  error "unknown EXTRACT_MODE $mode"
}
puts "Wrote [file join $out $level.v] and [file join $out $level.spef] ($mode, $routed routed nets)"
