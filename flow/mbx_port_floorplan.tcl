# ============================================================================
# mbx_port_floorplan.tcl : partition outline, pins and taps
# ============================================================================

source flow/setup.tcl

foreach lef $tech_lefs {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design mbx_port
read_flow_constraints
source $platform/setRC.tcl
set_dont_use $barred_cells

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was set at the RTL freeze, with 58% of its core holding the
# synthesized cells and the plan's 116 x 63 um shape, which keeps the stream
# edge long and the column under the partition narrow. It is held since, so
# that the top's floorplan does not move, and later RTL changes fill it.
set die_width   121.292
set die_height  66.861
set core_margin 1.08

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
puts [format "outline %.3f x %.3f um" \
    [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The stream faces the partition's die edge, beat and configuration pins face
# the spine, and clocks, resets and scan enter from the west, where the top
# brings them in. South-row copies are mirrored about x, so the same view
# serves both rows.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set stream_pins [port_names {rx_t*}]
set spine_pins  [port_names {beat_* cfg_* wake}]
set west_pins   [port_names {core_clk port_clk port_rst_n core_rst_n core_release scan_*}]

set_io_pin_constraint -pin_names $stream_pins -region top:*
set_io_pin_constraint -pin_names $spine_pins  -region bottom:*
set_io_pin_constraint -pin_names $west_pins   -region left:*
set_io_pin_constraint -pin_names [port_names {beat_data*}] -group -order
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# ----------------------------------------------------------------------------
# Taps and routing layers
# ----------------------------------------------------------------------------
# Taps every 25 um keep each cell within 12.5 um of one, well inside the
# 30 um rule.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

set_routing_layers -signal M2-M5 -clock M4-M5

save_stage 2_floorplan
