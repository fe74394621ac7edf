source [file dirname [info script]]/../scripts/checks.tcl

read_db $::env(BANK_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M6 straps are the partition's supply pins, and the top joins them from M7
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams
# their supply rails run across the whole macro in M4, so the M5 straps over them land on every rail
define_pdn_grid -name sram -macro -cells fakeram_256x64 -orient {R0 MY MX R180} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply check
check_supply $block

write_db $::env(BANK_DIR)/3_pdn.odb
