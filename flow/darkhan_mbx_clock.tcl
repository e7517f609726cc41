# ============================================================================
# darkhan_mbx_clock.tcl : clock root placement and port clock trunks
# ============================================================================

# Placement calls place_clock_roots before global placement. The clock tree
# stage calls build_clock_trunks after the first tree and builds the tap
# nets that it lists.

set root_cells      {ICG* AND2* OR2*}
set root_masters    {ICG ICGx2_ASAP7_75t_L AND2 AND2x4_ASAP7_75t_L OR2 OR2x6_ASAP7_75t_L}
set trunk_buffer    BUFx16f_ASAP7_75t_L

# Repeater spacing in um. For BUFx16f on double-width M6 and M7 at SS the
# delay per um is nearly flat from 100 to 200 um; the shorter end keeps the
# edges sharp.
set trunk_step      110.0

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc database_units {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [microns $x] [microns $y]
}

# Cells of a root: its gates, AND and OR cells, found by the root's instance
# name, without its flops and tie cells.
proc root_gates {root} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "$root.*" [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        foreach pattern $::root_cells {
            if {[string match $pattern $master]} {
                lappend gates $inst
                break
            }
        }
    }
    return $gates
}

# Root whose cell drives a net, by the name of the driving instance.
proc root_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(u_[a-z_]*root[0-9]*)\.} [[$iterm getInst] getName] -> root]} {
            return $root
        }
    }
    error "no clock root drives net [$net getName]"
}

# ----------------------------------------------------------------------------
# Legal sites beside a point
# ----------------------------------------------------------------------------
# Cells are set in a row from x westwards, on the row that holds y, clear of
# the taps and of every block with its 2 um halo.
proc fixed_boxes {x y reach} {
    set boxes {}
    set window [list [database_units [expr {$x - $reach}]] [database_units [expr {$y - $reach}]] \
        [database_units [expr {$x + $reach}]] [database_units [expr {$y + $reach}]]]
    set halo [database_units 2.0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set box [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        lassign $box x0 y0 x1 y1
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
        lappend boxes $box
    }
    return $boxes
}

proc place_row {insts x y} {
    set target [database_units $y]
    set rows [lsort -integer -index 1 [lmap row [[ord::get_db_block] getRows] { list $row [lindex [$row getOrigin] 1] }]]
    set index [lsearch -integer -sorted -index 1 -bisect $rows $target]
    set boxes [fixed_boxes $x $y 30.0]
    set start [database_units $x]
    set span  [database_units 5.0]

    # A cell that would leave the span or meet a block moves to the next
    # row out, alternately below and above the first.
    set step 0
    set cursor $start
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        while 1 {
            set row [lindex $rows [expr {$index + ($step % 2 ? -($step + 1) / 2 : $step / 2)}] 0]
            lassign [$row getOrigin] origin_x row_y
            set site_width [[$row getSite] getWidth]
            set row_height [[$row getSite] getHeight]
            set left [expr {$origin_x + (($cursor - $width - $origin_x) / $site_width) * $site_width}]
            set clash ""
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_y + $row_height > $y0} {
                    set clash $x0
                    break
                }
            }
            if {$clash eq "" && $left >= $start - $span} break
            if {$clash ne "" && $clash >= $start - $span} {
                set cursor $clash
                continue
            }
            incr step
            set cursor $start
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend boxes [list $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]
        set cursor $left
    }
}

# ----------------------------------------------------------------------------
# Root placement
# ----------------------------------------------------------------------------
# Each port root stands in the channel beside its partition's port_clk pin,
# so that the root drives the pin through a few microns of wire and the
# top adds no tree to the port clock.
proc set_root_masters {gates} {
    foreach inst $gates {
        set master [[$inst getMaster] getName]
        foreach {prefix wanted} $::root_masters {
            if {[string match $prefix* $master]} {
                $inst swapMaster [[ord::get_db] findMaster $wanted]
            }
        }
    }
}

proc place_clock_roots {} {
    set block [ord::get_db_block]
    set placed {}

    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "mbx_port"} continue
        set pin  [$partition findITerm port_clk]
        set root [root_of_net [$pin getNet]]
        lassign [pin_point $pin] x y
        set gates [root_gates $root]
        set_root_masters $gates
        place_row $gates [expr {$x - 2.5}] $y
        lappend placed $root [llength $gates] [format "%.1f %.1f" $x $y]
    }

    foreach {root count point} $placed {
        puts [format "clock root %-14s %d cells placed west of %s" $root $count $point]
    }
}

# ----------------------------------------------------------------------------
# Port clock trunks
# ----------------------------------------------------------------------------
# Each port clock runs from its west pin to its root as a chain of large
# buffers on M6 and M7 at double width and spacing. The chain
# keeps to the free bands between the ring banks and the partition rows,
# where its buffers find rows, and climbs to the root in the channel beside
# the partition. The last buffer drives the root's leg gate alone. The other
# sinks of the clock (the root's synchronizers and the clock watch's
# divider) hang on a tap net of their own, whose buffer stands beside the
# first trunk buffer, so that they load neither the trunk nor the gate's
# clock. Only the tap nets get a tree. Their sinks are clocked up to 250 ps
# ahead of the leg gate, which hold repair makes up on the enable paths.
proc trunk_bands {} {
    set block [ord::get_db_block]
    set banks {}
    set partitions {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            lappend banks [$inst getBBox]
        } elseif {$master eq "mbx_port"} {
            lappend partitions [$inst getBBox]
        }
    }
    set bank_top    [tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]]
    set bank_bottom [tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]]
    set north [tcl::mathfunc::min {*}[lmap box $partitions { expr {[$box yMin] > $bank_top ? [$box yMin] : 1e12} }]]
    set south [tcl::mathfunc::max {*}[lmap box $partitions { expr {[$box yMax] < $bank_bottom ? [$box yMax] : -1e12} }]]
    list [microns [expr {($bank_top + $north) / 2}]] [microns [expr {($bank_bottom + $south) / 2}]] \
        [microns [expr {($bank_top + $bank_bottom) / 2}]]
}

# Points every step along a path of corners, the path's end included.
proc points_along {corners step} {
    set points {}
    set carried 0.0
    set count [expr {[llength $corners] / 2}]
    for {set i 0} {$i < $count - 1} {incr i} {
        lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 3}]] x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set at [expr {$step - $carried}]
        while {$at < $length} {
            set share [expr {$at / $length}]
            lappend points [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
            set at [expr {$at + $step}]
        }
        set carried [expr {$length - ($at - $step)}]
    }
    lappend points {*}[lrange $corners end-1 end]
    return $points
}

proc new_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # A Verilog module keeps nets and instances in one name space, so the
    # output net takes a name of its own.
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Moves a sink to another net. The placed root gates are dont_touch, which
# is lifted for the move alone.
proc move_sink {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect $net
    }
    $inst setDoNotTouch $kept
}

# Buffers that an earlier tree hung on a net are taken out, and their sinks
# joined to the net again.
proc strip_buffers {net} {
    set leaves  {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    foreach iterm $leaves {
        move_sink $iterm ""
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    foreach iterm $leaves {
        move_sink $iterm $net
    }
}

proc build_clock_trunks {} {
    set block [ord::get_db_block]
    lassign [trunk_bands] north_band south_band middle
    create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

    set trunk_nets {}
    set tap_nets {}
    foreach bterm [$block getBTerms] {
        set clock [$bterm getName]
        if {![regexp {^eth(10|1)g_clk_[0-9]+$} $clock]} continue
        set source [$bterm getNet]
        strip_buffers $source
        set bpin [lindex [$bterm getBPins] 0]
        set pin_x [microns [[$bpin getBBox] xMax]]
        set pin_y [microns [[$bpin getBBox] yMin]]

        # The trunk ends at the farthest root gate that the clock feeds.
        set reach -1.0
        foreach iterm [$source getITerms] {
            set inst [$iterm getInst]
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            lassign [pin_point $iterm] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
                set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                lassign [list $x $y] root_x root_y
                regexp {^(u_[a-z_]*root[0-9]*)\.} [$inst getName] -> root
            }
        }

        # The leg gate hangs on the trunk's end, the rest on a tap by the pin.
        set far {}
        set near {}
        foreach iterm [$source getITerms] {
            if {[string match "$root.*" [[$iterm getInst] getName]] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend far $iterm
            } else {
                lappend near $iterm
            }
        }
        foreach iterm [concat $far $near] {
            move_sink $iterm ""
        }

        set band [expr {$root_y > $middle ? $north_band : $south_band}]
        set start_x [expr {$pin_x + 1.5}]
        set path [list $start_x $pin_y $start_x $band [expr {$root_x - 2.5}] $band [expr {$root_x - 2.5}] $root_y]

        set net $source
        lappend trunk_nets $source
        set index 0
        foreach {x y} [concat [list $start_x $pin_y] [points_along $path $::trunk_step]] {
            set net [new_buffer clock_trunk_${clock}_$index $x $y $net]
            lappend trunk_nets $net
            incr index
        }
        set trunk_nets [lrange $trunk_nets 0 end-1]
        foreach iterm $far {
            move_sink $iterm $net
        }

        if {[llength $near]} {
            set tap [new_buffer clock_near_$clock $start_x $pin_y $source]
            foreach iterm $near {
                move_sink $iterm $tap
            }
            lappend tap_nets $tap
        }
        puts [format "trunk %-14s %d buffers to %s at %.1f %.1f, %d sinks on the tap" \
            $clock $index $root $root_x $root_y [llength $near]]
    }

    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set ::trunk_nets [lmap net $trunk_nets { $net getName }]
    set ::tap_nets   [lmap net $tap_nets { $net getName }]
    set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
    set_dont_touch [get_nets $::trunk_nets]
    set_dont_touch [get_cells clock_trunk_*]
}

# ----------------------------------------------------------------------------
# Core clock head in SLVT
# ----------------------------------------------------------------------------
# The core clock's latest sinks are the write builder's flops at the east
# end, so the whole core tree is balanced to that branch. The buffers from
# the core_pll and core_aon pins to the core root and the root's functional
# leg gates take SLVT. The root's last OR and everything below it also carry
# scan_clk in shift, so they keep their flavour, and the skew between the
# partitions' clock pins in shift stays as the partition was built for.
proc slvt_master {inst} {
    set name [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no SLVT twin of [[$inst getMaster] getName] for [$inst getName]"
    }
    $inst swapMaster $master
    $inst setDoNotTouch 1
}

proc speed_core_clock_head {} {
    set block [ord::get_db_block]
    set cells {}
    foreach clock {core_pll core_aon} {
        set pending [list [[$block findBTerm $clock] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                lappend cells $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    foreach pattern {u_core_root.u_leg_gate_* u_core_root.u_leg_release_* u_core_root.g_alternate.*} {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [regexp {^(ICG|AND2|OR2)} [[$inst getMaster] getName]]} {
                lappend cells $inst
            }
        }
    }
    foreach inst $cells {
        slvt_master $inst
    }
    puts "core clock head: [llength $cells] cells in SLVT"
}

# ----------------------------------------------------------------------------
# Port clock segments
# ----------------------------------------------------------------------------
# Late rising arrival at the root's leg gate, at the root's output and at
# the partition pin, at the slow corner, for the clock that the loaded
# constraints select.
proc late_arrival {pin pattern} {
    set scope [expr {[llength $::corners] > 1 ? [list -scene [lindex $::corners 0]] : {}}]
    with_output_to_variable text {report_arrival {*}$scope -digits 1 $pin}
    foreach {- clock late} [regexp -all -inline {\(([^ ]+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        if {[string match $pattern $clock]} {
            return $late
        }
    }
    return -
}

proc report_port_clock_segments {} {
    puts [format "%-8s %-14s %10s %10s %10s %10s" partition clock "to root" root "top tree" "at pin"]
    foreach partition [lsort -dictionary [lmap inst [get_cells * -filter "ref_name == mbx_port"] { get_full_name $inst }]] {
        set pin [get_pins $partition/port_clk]

        # Back from the pin through any tree buffers to the root's output
        set merge [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        while {[string match BUF* [get_property [get_cells -of_objects $merge] ref_name]]} {
            set input [get_pins [get_full_name [get_cells -of_objects $merge]]/A]
            set merge [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        }
        regexp {^(u_[a-z_]*root[0-9]*)\.} [get_full_name $merge] -> root
        set clock eth*_clk_[string range $root end end]
        set at_pin   [late_arrival $pin $clock]
        set at_merge [late_arrival $merge $clock]
        set at_gate  -
        foreach gate [get_cells $root.*u_leg_gate* -filter "ref_name =~ ICG*"] {
            set late [late_arrival [get_pins [get_full_name $gate]/CLK] $clock]
            if {$late ne "-"} {
                set at_gate $late
            }
        }
        if {$at_gate eq "-" || $at_merge eq "-" || $at_pin eq "-"} {
            puts [format "%-8s %-14s no arrival" $partition $clock]
            continue
        }
        puts [format "%-8s %-14s %10.1f %10.1f %10.1f %10.1f" $partition $clock $at_gate \
            [expr {$at_merge - $at_gate}] [expr {$at_pin - $at_merge}] $at_pin]
    }
}
