# ============================================================================
# darkhan_mbx_floorplan.tcl : top outline, macros, pins and taps
# ============================================================================

source flow/setup.tcl

foreach lef [concat $tech_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build/1_synth.v
link_design darkhan_mbx
read_flow_constraints
source $platform/setRC.tcl
set_dont_use $barred_cells

set block [ord::get_db_block]
set micron [$block getDefUnits]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($::micron)}] [expr {[$master getHeight] / double($::micron)}]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Instances of a master, as {name plain_name}: the database keeps the
# netlist's escapes before brackets.
proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] [string map {\\ ""} [$inst getName]]]
        }
    }
    lsort -index 1 $found
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two rows of four partitions with 10 um channels, the spine between them,
# the register block and clocks in a west strip and the PCIe side in an east
# strip. A 130 um spine holds the upright 84 um banks with room above and
# below for the column logic and hold buffers, and brings the die to about
# 2:1.
lassign [master_size mbx_port] port_width port_height
set channel      10.0
set west_strip   20.0
set east_strip   40.0
set spine_height 130.0
set edge_margin  2.16

set die_width  [snap [expr {$west_strip + 4 * $port_width + 3 * $channel + $east_strip}] 0.054]
set die_height [snap [expr {2 * ($port_height + $edge_margin) + $spine_height}] 0.27]
set core_margin 1.08

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um" $die_width $die_height]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Ports 0 to 3 form the north row, west to east, and ports 4 to 7 the south
# row. The south row is mirrored about x, so that every partition has its
# stream edge on the die edge and its beat edge on the spine.
proc port_column_x {column} {
    expr {$::west_strip + $column * ($::port_width + $::channel)}
}

foreach port {0 1 2 3 4 5 6 7} {
    set column [expr {$port % 4}]
    set x [snap [port_column_x $column] 0.054]
    if {$port < 4} {
        set y [snap [expr {$die_height - $edge_margin - $port_height}] 0.27]
        set orientation R0
    } else {
        set y [snap $edge_margin 0.27]
        set orientation MX
    }
    place_macro -macro_name u_port$port -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Ring banks
# ----------------------------------------------------------------------------
# Column k of the spine holds the banks of ports k and k + 4, under the
# partition column k. Each port's pair stands upright with the pins of both
# banks (all on the macro's west edge) facing a shared logic channel: the
# west bank is mirrored about y, the east bank is not. The pair of port k
# is west of the pair of port k + 4.
lassign [master_size fakeram_256x128] bank_width bank_height
set pair_channel 14.0
set pair_gap     4.0
set column_width [expr {4 * $bank_width + 2 * $pair_channel + $pair_gap}]
set spine_bottom [expr {$edge_margin + $port_height}]
set bank_y [snap [expr {$spine_bottom + ($spine_height - $bank_height) / 2}] 0.27]

foreach bank [instances_of fakeram_256x128] {
    lassign $bank bank plain
    regexp {g_column\[(\d)\]\.u_column\.g_side\[(\d)\]\.g_half\[(\d)\]} $plain -> column side half
    set left [expr {[port_column_x $column] + ($port_width - $column_width) / 2}]
    set pair_left [expr {$left + $side * (2 * $bank_width + $pair_channel + $pair_gap)}]
    set x [expr {$pair_left + $half * ($bank_width + $pair_channel)}]
    set orientation [expr {$half == 0 ? "MY" : "R0"}]
    place_macro -macro_name $bank -location [list [snap $x 0.054] $bank_y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# State and PCIe FIFO macros
# ----------------------------------------------------------------------------
# The two state macros stand at the spine centre, between ring columns 1 and
# 2, beside the arbiter and the channel-state pipeline. The four PCIe FIFO
# macros stand in the east strip by the PCIe pins, with their pins facing
# west.
lassign [master_size fakeregfile_128x64] state_width state_height
set spine_middle [expr {$spine_bottom + $spine_height / 2}]
set centre_x [expr {([port_column_x 1] + $port_width + [port_column_x 2]) / 2 - $state_width / 2}]
# The state macros stand on a 0.216 um grid, a multiple of both the site
# and the 0.072 um track pitch. Half a track off, the router broke the corner
# spacing rule at every pin beside the macro's supply rail ends.
# Both state macros are mirrored so that their pins face east. Facing west,
# the router left spacing faults at the ends of their pins, packed 0.144 um
# apart between the supply rails, and facing east it reached them all.
set state_macros {u_chan_state.u_state_ram.u_ram u_egress_sched.u_seq_ram.u_ram}
foreach macro $state_macros offset [list 2.0 [expr {-2.0 - $state_height}]] orientation {MY MY} {
    place_macro -macro_name $macro -location [list [snap $centre_x 0.216] [snap [expr {$spine_middle + $offset}] 0.27]] \
        -orientation $orientation
}

# Placement keeps 4 um clear of each state macro's pin edge. The
# channel-state logic otherwise packs against the pins, and the router leaves
# spacing faults at their ends. The keep-out is soft, since the row ends'
# fixed tap cells stand in it.
set pin_clearance 4.0
foreach macro $state_macros {
    set box [[$block findInst $macro] getBBox]
    set depth [expr {round($pin_clearance * $micron)}]
    if {[[$block findInst $macro] getOrient] eq "R0"} {
        set keep_out [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set keep_out [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    }
    $keep_out setSoft
}

# The FIFO macros are spread over the whole height of the east strip, one in
# each quarter, so that two of them use the strip's corners beside u_port3
# and u_port7. Stacked at the spine, their 6 mW on 8 x 118 um gave the top's
# worst supply drop.
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set fifo_x [expr {$die_width - $east_strip + 16.0}]
foreach fifo [instances_of fakeregfile_64x64] {
    lassign $fifo fifo plain
    regexp {g_data_ram\[(\d)\]} $plain -> index
    set y [expr {$die_height * (7 - 2 * $index) / 8.0 - $fifo_height / 2}]
    place_macro -macro_name $fifo -location [list [snap $fifo_x 0.054] [snap $y 0.27]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Clocks, clock selects, resets, the register port and the top's scan enter
# from the west, and the PCIe stream leaves to the east. Each port stream and
# its partition's four scan chain pins sit on the die edge right above or
# below the partition, which keeps the chain pins off a wire across the die.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# The regions take the partitions' placed edges, which stand on the
# placement grid, so that no pin falls beside its partition.
foreach port {0 1 2 3 4 5 6 7} {
    set box   [[$block findInst u_port$port] getBBox]
    set left  [expr {[$box xMin] / double($micron)}]
    set right [expr {[$box xMax] / double($micron)}]
    set edge  [expr {$port < 4 ? "top" : "bottom"}]
    set chain_pins {}
    foreach bit [list [expr {4 * $port}] [expr {4 * $port + 1}] [expr {4 * $port + 2}] [expr {4 * $port + 3}]] {
        lappend chain_pins "scan_in_port\[$bit\]" "scan_out_port\[$bit\]"
    }
    set_io_pin_constraint -pin_names [concat [port_names "rx${port}_*"] [port_names $chain_pins]] -region $edge:$left-$right
}
set_io_pin_constraint -pin_names [port_names {pcie_tx_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {core_pll core_aon pcie_clk scan_clk eth10g_clk_* eth1g_clk_*
    core_clk_sel port_clk_sel* *_rst_n* reg_* scan_en scan_mode scan_in_top* scan_out_top*}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# ----------------------------------------------------------------------------
# Taps and routing layers
# ----------------------------------------------------------------------------
# Rows keep 2 um from every macro, which leaves room at the bank pins for the
# hold buffers their inputs need.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

set_routing_layers -signal M2-M7 -clock M4-M7

save_stage 2_floorplan
