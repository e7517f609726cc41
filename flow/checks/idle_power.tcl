# ============================================================================
# idle_power.tcl : power of the linked design from bench activity
# ============================================================================

set platform $env(FLOW_HOME)/platforms/asap7
set port_dir $env(PORT_DIR)
set top_dir  $env(TOP_DIR)
set out_dir  $env(OUT_DIR)
set corner   [expr {[info exists env(CORNER)] ? $env(CORNER) : "TT"}]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAM views exist at one corner only, and serve every corner.
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach sram {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# ----------------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------------
read_verilog $port_dir/final.v
read_verilog $top_dir/final.v
link_design darkhan_mbx -hier

set ::clock_tree_built 1
read_sdc constraints/darkhan_mbx_drive.sdc
set_propagated_clock [all_clocks]

read_spef $top_dir/final.spef
foreach partition [lsort [lmap cell [get_cells -filter "ref_name == mbx_port" *] { get_full_name $cell }]] {
    read_spef -path $partition $port_dir/final.spef
}

# ----------------------------------------------------------------------------
# Power by activity file
# ----------------------------------------------------------------------------
# Fill, decap and tap cells have no function and no Liberty view, so they are
# left out of the instance list.
set physical_only "ref_name !~ FILLER* && ref_name !~ DECAP* && ref_name !~ TAPCELL* && ref_name != mbx_port"
set cells [get_cells -hierarchical -filter $physical_only *]
puts "power cells [llength $cells]"

foreach {name saif} [list idle $env(IDLE_SAIF) load $env(LOAD_SAIF)] {
    read_saif -scope darkhan_mbx_tb/dut $saif
    report_activity_annotation > $out_dir/${name}_annotation.txt
    report_power -digits 4 > $out_dir/${name}_groups.txt
    report_power -instances $cells -digits 4 -format json > $out_dir/${name}_instances.json
}
puts "power done"
