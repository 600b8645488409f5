# ================================================================
# pdn.tcl - power grid of the top level
# ================================================================

# A mesh on M8 and M9 carries the supply from the bumps. It drops through
# M7 and M6 straps to the rails of the top's own cells and to each
# partition's M5 straps, and through M5 to the SRAMs' M4 bars. pdngen finds
# no via stack from M6 straight to M8, so M7 carries straps of its own.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 25.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider cut spacing than pdngen's default arrays between
# these layers.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: the M6 straps land on their M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bfc_part \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs: the M5 straps cross their M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
