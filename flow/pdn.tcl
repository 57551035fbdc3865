# cabac_top power grid: M1 and M2 rails, M5, M6 and M7 straps, M5 across the SRAMs' M4 supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic grid
# The M7 straps are the block's supply pins, which the chip reaches from M8, because the abstract
# obstructs M1 to M7 over the whole core. Grid and pitches up to M6 are the platform's. The M6 to M7
# vias get a cut pitch of 78 nm, since pdngen's default array breaks the deck's V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# Each macro's supply pins are full-width M4 bars, so M5 straps run across them at twice the
# logic pitch and join the M6 straps above.
define_pdn_grid -name srams -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
