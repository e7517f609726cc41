# ============================================================================
# darkhan_mbx_grid.tcl : top power grid, M6 and M7 straps, M8 and M9 mesh
# ============================================================================

source flow/setup.tcl
load_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# M5 straps pick up the rails between the macros and stop at the partitions,
# whose own M5 straps the top's M6 straps cross. M9 keeps the 35 um bump
# pitch for each rail with VSS halfway, so the 16 um pads of the two rails
# never touch, and VDD comes first to stand 6.5 um from the east edge by the
# PCIe FIFO macros. M8 runs every 8.75 um for each rail at its widest strap,
# so every macro taller than 11 um is crossed by both rails.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 2.375 -pitch 8.75 -offset 8.75 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 15.5  -pitch 35.0 -offset 8.75 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# M8 to M9 vias at the default pitch break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------------
# Each partition ends in M5 straps, which the M6 straps cross.
define_pdn_grid -name partitions -macro -cells mbx_port
add_pdn_connect -grid partitions -layers {M5 M6}

# The SRAMs' supply pins run on M4 across the macro; M5 straps over each
# macro carry them up to M6.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo 2.0
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The state and PCIe FIFO macros draw about 2.5 times the ring banks' power
# density. Their grid carries its own M6 and M7 straps at a quarter of the
# core pitch up to the M8 mesh, because the core's M6 and M7 straps alone
# gave these macros the top's worst drop.
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo 2.0
add_pdn_stripe -grid register_files -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 1.0
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7  -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_grid
