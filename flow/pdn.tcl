# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 to M7, a mesh on M8 and M9 with
# the block's supply pins on M9. With M7 and M8 at the M9 pitch of 21.6 um,
# run full_aac10d4 dropped 3.9% (VDD) and 4.3% (VSS) at the pool SRAMs on the
# east edge, mostly in M6 and M8. Rebuilt on that layout at the same feed
# points and power (OpenROAD analyze_power_grid), M8 straps of 2.0 um every
# 10.8 um with M7 every 21.6 um dropped 2.99% and 3.41%, with M7 every 10.8 um
# 2.00% and 1.83%, and with M7 every 5.4 um 1.79% and 1.45%. M7 every 5.4 um
# took 16% of M7's tracks and spread the placement (run full_8efff6b), so M7
# is at 10.8 um. M8 lies above the signal layers and costs no tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 3.228
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V7 cuts 78 nm apart and the V8 cuts 114 nm, because pdngen's
# default arrays break the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps over each macro reach its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_256x34 fakeram7_128x64} \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
