# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on
# its M6 straps, where the top's grid lands on them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The macros' supply pins are M4 bars across their width. M5 straps over
# each macro, at twice the core pitch, tie every bar to the M6 straps.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen
