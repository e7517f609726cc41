# ============================================================================
# flat_timing.tcl : top and partition netlists timed as one
# ============================================================================

# With MODE set, the layout tool times that mode and writes its figures.
# Without it, any Tcl shell judges the figures of every mode.

set out     $env(CHECK_OUT)
set modes   [expr {[info exists env(MODES)] ? $env(MODES) : "drive parked shift"}]
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : "SS FF"}]

# ----------------------------------------------------------------------------
# Verdict over the modes
# ----------------------------------------------------------------------------
proc record {args} {
    exec python3 flow/checks/pending.py --file $::env(PENDING_FILE) flat_timing {*}$args
}

proc cannot_judge {reason} {
    catch {record "cannot run: $reason"}
    puts "flat_timing: CANNOT RUN, $reason"
    exit 2
}

proc judge_modes {} {
    set figures {}
    set failed {}
    foreach mode $::modes {
        set file $::out/$mode/figures.tsv
        if {[file readable $file]} {
            set stream [open $file]
            dict set figures $mode [lmap line [split [string trim [read $stream]] \n] { split $line \t }]
            close $stream
        } elseif {[file readable $::out/$mode/failed.txt]} {
            set stream [open $::out/$mode/failed.txt]
            lappend failed "$mode: [string trim [read $stream]]"
            close $stream
        } else {
            lappend failed "$mode: no figures in $::out/$mode"
        }
    }
    if {[llength $failed]} {
        cannot_judge [join $failed {; }]
    }

    set summary [open $::out/summary.txt w]
    puts $summary "Slack in ps over all paths, and over the paths across partition pins alone.\n"
    puts $summary [format "%-7s %-6s %9s %11s %6s %9s %11s %6s %9s %9s" mode corner setup tns ends hold tns ends \
        "across" "across"]
    puts $summary [format "%-7s %-6s %9s %11s %6s %9s %11s %6s %9s %9s" "" "" "" "" "" "" "" "" setup hold]
    set misses {}
    set notes {}
    dict for {mode rows} $figures {
        foreach corner $::corners {
            set line [format "%-7s %-6s" $mode $corner]
            foreach {kind side} {slack setup slack hold across setup across hold} {
                set row [lsearch -inline -exact -all -index 2 [lsearch -inline -all -exact -index 1 \
                    [lsearch -inline -all -exact -index 0 $rows $kind] $corner] $side]
                if {[llength $row] != 1} {
                    cannot_judge "no $side figures of $mode at $corner"
                }
                lassign [lindex $row 0] kind corner side wns tns count start finish owners
                if {$kind eq "across"} {
                    append line [format " %9s" $wns]
                    continue
                }
                append line [format " %9s %11.1f %6d" $wns $tns $count]
                if {[string is double -strict $wns] && $wns < 0} {
                    lappend misses [list $side $wns $mode $corner $count $start $finish $owners]
                }
            }
            puts $summary $line
        }
        set loose [lsearch -inline -exact -index 0 $rows unconstrained]
        lappend notes "R10 $mode: [lindex $loose 1] unconstrained of [lindex $loose 3] endpoints that the timer lists\
            ($::out/$mode/unconstrained.txt)"
        if {[lindex $loose 1] > 0} {
            lappend misses [list unconstrained [lindex $loose 1] $mode [lindex $loose 2]]
        }
        foreach row [lsearch -inline -all -exact -index 0 $rows stream] {
            lappend notes "R4 $mode [lindex $row 1]: [lindex $row 2]"
        }
    }
    puts $summary \n[join $notes \n]
    close $summary

    set parts {}
    foreach side {setup hold} {
        set found [lsort -real -index 1 [lsearch -all -inline -exact -index 0 $misses $side]]
        if {[llength $found]} {
            lassign [lindex $found 0] side wns mode corner count start finish owners
            lappend parts "$side $wns ps in $mode $corner ($count endpoints, $start to $finish, $owners)"
        }
    }
    foreach found [lsearch -all -inline -exact -index 0 $misses unconstrained] {
        lassign $found kind count mode first
        lappend parts "$count unconstrained endpoints in $mode ($first)"
    }

    foreach note $notes {
        puts "flat_timing: $note"
    }
    if {[llength $parts]} {
        set text "[join $parts {; }]; limit no negative slack and no unconstrained endpoint; $::out/summary.txt"
        record $text
        puts "flat_timing: FAIL $text"
        exit 1
    }
    record
    puts "flat_timing: PASS no negative setup or hold slack and no unconstrained endpoint in [join $::modes {, }] at [join $::corners {, }]"
    exit 0
}

if {![info exists env(MODE)] && [catch judge_modes message]} {
    cannot_judge [lindex [split $message \n] 0]
}

# ----------------------------------------------------------------------------
# Session of one mode
# ----------------------------------------------------------------------------
set mode      $env(MODE)
set platform  $env(FLOW_HOME)/platforms/asap7
set top_dir   $env(TOP_DIR)
set port_dir  $env(PORT_DIR)
set clock_out $env(CLOCK_OUT)
set extra_sdc [expr {[info exists env(EXTRA_SDC)] ? $env(EXTRA_SDC) : ""}]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

proc text_of {command} {
    with_output_to_variable text $command
    return $text
}

# Name of a path's clock; an unclocked end, such as an asynchronous input
# bounded by set_max_delay, has none.
proc clock_label {clock} {
    expr {[llength $clock] ? [get_name $clock] : "none"}
}

# Partition instance that owns a pin, or top.
proc owner {name} {
    expr {[regexp {^(u_port[0-9]+)/} $name -> instance] ? $instance : "top"}
}

# ----------------------------------------------------------------------------
# Worst paths of one side at one corner
# ----------------------------------------------------------------------------
# Returns {wns tns count rows}. A row holds slack, clocks, the levels of
# the path's start and end (top or a partition instance), start and end. With a list of partition pins, only
# paths through them are kept, which only this flat run times in full. Their
# total is not summed, since every such path is among all paths too.
proc worst_paths {side corner report {through {}}} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
        -group_path_count 10 -endpoint_path_count 1 {*}[expr {[llength $through] ? [list -through $through] : ""}]]
    set ends [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    set rows {}
    foreach item [lrange $ends 0 9] {
        lassign $item slack end
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set owners [lsort -unique [list [owner $start] [owner $finish]]]
        if {[llength $owners] > 1} {
            set owners [list [owner $start] [owner $finish]]
        }
        set clocks "[clock_label [get_property $end startpoint_clock]] > [clock_label [get_property $end endpoint_clock]]"
        lappend rows [list $slack $clocks [join $owners " > "] $start $finish]
        report_checks -path_delay $side -scenes $corner -from [get_property $end startpoint] \
            -to [get_property $end endpoint] -format full_clock_expanded -fields {net cap slew} \
            -digits 1 >> $report
    }

    set wns [expr {[llength $rows] ? [format %.1f [lindex $rows 0 0]] : "-"}]
    set tns 0.0
    set count 0
    if {[llength $rows] && [lindex $rows 0 0] < 0 && ![llength $through]} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                         -group_path_count 200000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        dict for {name slack} $worst {
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr count
            }
        }
    }
    list $wns $tns $count $rows
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Every endpoint that the timer lists, with its standing. One that a
# set_max_delay path reaches is constrained. One held constant by the mode's
# case analysis, and an input port that no cell reads, have nothing to time.
# The rest are unconstrained.
proc unconstrained_endpoints {} {
    set listed {}
    foreach line [split [text_of {check_setup -verbose -unconstrained_endpoints}] \n] {
        if {![string match "  *" $line]} continue
        set name [string trim $line]
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {![llength $object]} {
            set standing "unconstrained, not found by name"
        } elseif {[llength [get_ports -quiet $name]] && [get_property $object direction] eq "input"
                  && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]]} {
            set standing "unread input"
        } elseif {[regexp {^\S+\s+([01])\s} [string trim [lindex [split [string trim [text_of [list report_constant $object]]] \n] end]] -> value]} {
            set standing "held at $value"
        } elseif {[llength [find_timing_paths -path_delay min_max -to $object]]} {
            set standing "bounded by set_max_delay"
        } else {
            set standing unconstrained
        }
        lappend listed [list $name $standing]
    }
    return $listed
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# One row per register or macro clock pin of the mode's core and port clocks,
# with its early and late arrival at each corner. The domain is every sink of
# the clock inside the partitions, and at the top every sink that the tree
# behind the clock root's leg gates reaches (the fanout walk stops at the
# partition pins). The root's own synchronizers and the clock watch sample
# the source ahead of the root and are marked outside. A cell whose output
# carries the clock on (a clock gate) is a node of the tree, not a sink.
proc write_clock_sinks {file} {
    set core  [dict get {drive core_pll parked core_aon} $::mode]
    set speed [dict get {drive eth10g parked eth1g} $::mode]
    set trees [list $core u_core_root]
    foreach instance $::partitions {
        regexp {([0-9]+)$} $instance -> port
        lappend trees ${speed}_clk_$port u_port_root$port
    }

    set stream {}
    foreach instance $::partitions {
        regexp {([0-9]+)$} $instance -> port
        set inputs [get_ports "rx${port}_tdata* rx${port}_tkeep* rx${port}_tvalid rx${port}_tlast rx${port}_tuser"]
        foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
            # Only paths that end at a register pin name a stream register.
            set finish [get_property $end endpoint]
            if {![llength $finish] || [llength [get_ports -quiet [get_full_name $finish]]]} {
                continue
            }
            set cell [get_property $finish instance]
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                dict set stream [get_full_name $pin] 1
            }
        }
    }

    set table [open $file w]
    puts $table [join {mode clock corner group role pin early_ps late_ps} \t]
    foreach {clock root} $trees {
        set gates [get_cells -hierarchical "${root}*" -filter "ref_name =~ ICG*"]
        set reached {}
        foreach pin [get_fanout -from [get_pins -of_objects $gates -filter "direction == output"]] {
            dict set reached [get_full_name $pin] 1
        }
        foreach {edge mark} {rise ^ fall v} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                set cell [get_property $pin instance]
                set onward [lmap output [get_pins -of_objects $cell -filter "direction == output"] {
                    get_property $output is_clock
                }]
                if {1 in $onward} continue
                set name [get_full_name $pin]
                if {[owner $name] ne "top"} {
                    set group partition
                } elseif {![dict exists $reached $name]} {
                    set group outside
                } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                    set group macro
                } else {
                    set group top
                }
                set role [expr {[dict exists $stream $name] ? "stream" : "-"}]
                foreach corner $::corners {
                    set text [text_of [list report_arrival -scene $corner -digits 2 $pin]]
                    set head "($clock $mark) r "
                    set at [string first $head $text]
                    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] "%s f %s" rise fall] != 2} {
                        error "no arrival of $clock at $name"
                    }
                    lassign [split [expr {[string match ---* $rise] ? $fall : $rise}] :] early late
                    puts $table [join [list $::mode $clock $corner $group $role $name $early $late] \t]
                }
            }
        }
    }
    close $table
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
file mkdir $out/$mode $clock_out
file delete $out/$mode/figures.tsv $out/$mode/failed.txt $clock_out/sinks_$mode.tsv

set status [catch {
    foreach file [list $top_dir/final.v $top_dir/final.spef $port_dir/final.v $port_dir/final.spef] {
        if {![file readable $file]} {
            error "missing $file"
        }
    }

    # Libraries, all three thresholds, one set per corner
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {RVT LVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
            }
        }
        foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }

    # Netlists, each partition copy linked to the partition's routed netlist
    read_verilog $top_dir/final.v
    read_verilog $port_dir/final.v
    link_design darkhan_mbx
    set partitions [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == mbx_port"] { get_full_name $cell }]]
    if {![llength $partitions]} {
        error "the top netlist holds no mbx_port instance"
    }

    # Parasitics, each partition copy under its instance path
    set files [list $top_dir/final.spef {}]
    foreach instance $partitions {
        lappend files $port_dir/final.spef [list -path $instance]
    }
    foreach corner $corners {
        foreach {file path} $files {
            if {[catch {read_spef -corner $corner {*}$path $file} message]} {
                error "$file could not be read ($message)"
            }
        }
    }

    # A driver without parasitics is allowed only where its net has no load
    # (unused adder carries and macro outputs).
    set missing {}
    foreach line [split [text_of {report_parasitic_annotation -report_unannotated}] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $pin] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    }

    # Constraints of the mode against the built trees. As in the flow, the
    # register port counts from a register of the register block, since the
    # layout tool's search for the mean arrival of its clock also finds
    # registers behind held-off root legs, with no arrival of that clock.
    set ::clock_tree_built 1
    set ::aon_reference [lindex [get_pins -hierarchical {u_reg_block.request_we*/CLK}] 0]
    read_sdc constraints/darkhan_mbx_$mode.sdc
    foreach file $extra_sdc {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # The SDC asked for arrivals before its set_load, and the timer keeps the
    # nets that it reduced then, so the top's parasitics are read again.
    foreach corner $corners {
        read_spef -corner $corner $top_dir/final.spef
    }

    # Slack, worst paths and totals, then paths across partition pins
    set boundary {}
    foreach pin [get_pins -of_objects [get_cells $partitions]] {
        if {![regexp {/(port_clk|core_clk)$} [get_full_name $pin]]} {
            lappend boundary $pin
        }
    }
    set figures {}
    foreach corner $corners {
        foreach side {max min} {
            set label [dict get {max setup min hold} $side]
            foreach {kind through name} [list slack {} worst across $boundary across] {
                set report $out/$mode/${corner}_${label}_${name}_paths.txt
                file delete $report
                lassign [worst_paths $side $corner $report $through] wns tns count rows
                set table [open $out/$mode/${corner}_${label}_${name}.txt w]
                puts $table [format "%9s  %-30s  %-18s  %s" "slack ps" clocks partitions "startpoint > endpoint"]
                foreach row $rows {
                    lassign $row slack clocks owners start finish
                    puts $table [format "%9.1f  %-30s  %-18s  %s > %s" $slack $clocks $owners $start $finish]
                }
                close $table
                lassign [lindex $rows 0] slack clocks owners start finish
                lappend figures [list $kind $corner $label $wns [format %.1f $tns] $count $start $finish $owners]
            }
        }
    }

    # Endpoints left without a check
    set listed [unconstrained_endpoints]
    set stream [open $out/$mode/unconstrained.txt w]
    foreach item $listed {
        puts $stream [format "%-34s %s" [lindex $item 1] [lindex $item 0]]
    }
    close $stream
    set loose [lsearch -all -inline -glob -index 1 $listed unconstrained*]
    lappend figures [list unconstrained [llength $loose] [lindex $loose 0 0] [llength $listed]]

    # Stream of port 3 in the slower modes
    if {$mode in {parked shift}} {
        set inputs [get_ports {rx3_tdata* rx3_tkeep* rx3_tvalid rx3_tlast rx3_tuser}]
        set output [get_ports rx3_tready]
        foreach corner $corners {
            set parts {}
            foreach {label direction} [list "rx3_* inputs" [list -from $inputs] rx3_tready [list -to $output]] {
                set slacks {}
                foreach side {max min} {
                    set ends [find_timing_paths -path_delay $side -scenes $corner {*}$direction -sort_by_slack -group_path_count 1]
                    lappend slacks [expr {[llength $ends] ? [format "%.1f ps" [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]] : "no timed path"}]
                }
                lappend parts [format "%s setup %s, hold %s" $label {*}$slacks]
            }
            lappend figures [list stream $corner [join $parts {; }]]
        }
    }

    if {$mode in {drive parked}} {
        write_clock_sinks $clock_out/sinks_$mode.tsv
    }

    set stream [open $out/$mode/figures.tsv.new w]
    puts $stream [join [lmap row $figures { join $row \t }] \n]
    close $stream
    file rename -force $out/$mode/figures.tsv.new $out/$mode/figures.tsv
} message]

if {$status} {
    set stream [open $out/$mode/failed.txt w]
    puts $stream "[lindex [split $message \n] 0] (the session's log has the tool's messages)"
    close $stream
    puts "flat_timing: $mode cannot run, $message"
    exit 2
}
puts "flat_timing: $mode timed"
exit 0
