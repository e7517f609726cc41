# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set nldm    $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# RVT first: it sets the units and gives the flops and clock gates.
foreach vt {RVT LVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, so flops stay DFFHQN for the swap to SDFH. Scan
# flops and clock gates come only from the RTL and the scan step. The
# fractional drive strengths crowd the pins.
set_dont_use {DFFHQx4* DFFLQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use [lsearch -all -inline -not {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6_ASAP7_75t_R ICGx8_ASAP7_75t_R ICGx10_ASAP7_75t_R} $env(SYNTH_CLOCK_GATE)]

# ----------------------------------------------------------------------------
# Design rules, before the outline is frozen
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Registers that share an enable take a clock gate in place of their hold
# multiplexers, where the level asks for it.
if {$env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
}
set_reset_inputs $env(SYNTH_RESETS)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out/stages
report_results        > $out/synth_results.txt
report_cell_usage     > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/1_synth.v
