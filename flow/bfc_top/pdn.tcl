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
# The four partitions draw 162 mW each, 87% of the block's power, through
# their M5 pins. With M8 and M9 straps of 1.6 um every 25 um, M7 every
# 25 um and M6 every 10.8 um, sign-off read 12.2% of drop at the
# partitions, against the top's 2.2%. M8 and M9 now take 2 um straps (the
# widest the rules allow) every 6 um, M7 every 4 um, and the partitions
# get M6 straps of their own every 2.7 um (runs/top-seventh-pass.rst).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 4.0  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider cut spacing than pdngen's default arrays between
# these layers. With cuts every 78 nm both ways, 44 V6 spacing markers
# stood in the M6 to M7 arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M6 straps of their own land on the M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bfc_part \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.863
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps of their own cross the M4 supply bars. On the core's
# M5 straps alone, one or two a macro, an outlier store read 37 mV of drop
# with M7 held ideal.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.408 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
