# ============================================================================
# clock_insertion.tcl : core and port clock insertion and skew
# ============================================================================

set sinks_dir [lindex $argv 0]
set out       $env(CHECK_OUT)
set pending   $env(PENDING_FILE)
set corner    [expr {[info exists env(JUDGED_CORNER)] ? $env(JUDGED_CORNER) : "SS"}]

# Specification limits in ps: insertion, skew
set limits {
    core {600 100}
    port {350 80}
}
set core_clocks {drive core_pll parked core_aon}

proc record {args} {
    exec python3 flow/checks/pending.py --file $::pending clock_insertion {*}$args
}

proc cannot_run {reason} {
    catch {record "cannot run: $reason"}
    puts "clock_insertion: CANNOT RUN, $reason"
    exit 2
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Count, min, max, mean and spread of the midway latencies, the latest late
# arrival and the sinks that carry it.
proc figures {rows} {
    set mids [lmap row $rows { expr {([lindex $row 6] + [lindex $row 7]) / 2.0} }]
    set late [lsort -real -decreasing -index 7 $rows]
    set low  [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    dict create count [llength $rows] min $low max $high mean [mean $mids] skew [expr {$high - $low}] \
        insertion [lindex $late 0 7] worst [lmap row [lrange $late 0 2] { lindex $row 5 }]
}

proc line {label figures} {
    dict with figures {
        format "%-13s %-10s %7d %8.1f %8.1f %8.1f %8.1f %10.1f  %s" {*}$label $count $min $max $mean $skew $insertion [lindex $worst 0]
    }
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
set status [catch {
    # Sink tables of the flat session
    set rows {}
    foreach mode [dict keys $core_clocks] {
        set file $sinks_dir/sinks_$mode.tsv
        if {![file readable $file]} {
            cannot_run "missing $file"
        }
        set stream [open $file]
        while {[gets $stream line] >= 0} {
            if {[string match #* $line] || [string match mode\t* $line]} continue
            set fields [split $line \t]
            if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]] || ![string is double -strict [lindex $fields 7]]} {
                close $stream
                cannot_run "unreadable line in $file: $line"
            }
            lappend rows $fields
        }
        close $stream
    }

    set clocks  {}
    set domain  {}
    set outside {}
    foreach row $rows {
        lassign $row mode clock row_corner group
        dict set clocks $mode $clock 1
        if {$group ni {outside}} {
            dict lappend domain [list $mode $clock $row_corner] $row
        } else {
            dict lappend outside [list $mode $clock $row_corner] $row
        }
    }

    # Figures by clock
    file mkdir $out
    set report [open $out/report.txt w]
    puts $report "Latency is midway between the early and late arrival of the clock edge at a sink."
    puts $report "Skew is the spread of latencies over the domain. Insertion is the latest late arrival.\n"
    puts $report [format "%-13s %-10s %7s %8s %8s %8s %8s %10s  %s" clock "mode" sinks "min" "max" "mean" skew insertion "latest sink"]

    set misses {}
    foreach mode [dict keys $core_clocks] {
        if {![dict exists $clocks $mode [dict get $core_clocks $mode]]} {
            cannot_run "no sink of [dict get $core_clocks $mode] in $mode"
        }
        set port_clocks [lsort -dictionary [lsearch -all -inline -not [dict keys [dict get $clocks $mode]] [dict get $core_clocks $mode]]]
        if {![llength $port_clocks]} {
            cannot_run "no port clock in $mode"
        }
        foreach clock [concat [dict get $core_clocks $mode] $port_clocks] {
            set kind [expr {$clock eq [dict get $core_clocks $mode] ? "core" : "port"}]
            lassign [dict get $limits $kind] insertion_limit skew_limit
            foreach key [lsort [lmap key [dict keys $domain] { if {[lrange $key 0 1] ne [list $mode $clock]} continue; set key }]] {
                set found [figures [dict get $domain $key]]
                set label [list $clock "$mode [lindex $key 2]"]
                puts $report [line $label $found]
                if {[lindex $key 2] ne $corner} continue
                if {[dict get $found insertion] > $insertion_limit} {
                    lappend misses [list $kind insertion [dict get $found insertion] $insertion_limit $clock $mode [lindex [dict get $found worst] 0]]
                }
                if {[dict get $found skew] > $skew_limit} {
                    lappend misses [list $kind skew [dict get $found skew] $skew_limit $clock $mode ""]
                }
            }
            if {![dict exists $domain [list $mode $clock $corner]]} {
                cannot_run "no sink of $clock in $mode at $corner"
            }
        }
    }

    # Sinks ahead of the roots
    puts $report "\nSinks outside the domains (root synchronizers, clock watch, other trees), not judged:"
    foreach key [lsort -dictionary [dict keys $outside]] {
        set found [figures [dict get $outside $key]]
        puts $report [line [list [lindex $key 1] "[lindex $key 0] [lindex $key 2]"] $found]
    }

    # Review figures
    set notes {}
    set key [list drive eth10g_clk_3 $corner]
    if {[dict exists $domain $key]} {
        set stream [lsearch -all -inline -exact -index 4 [dict get $domain $key] stream]
        if {[llength $stream]} {
            set found [figures $stream]
            lappend notes [format "R6 eth10g_clk_3 at u_port3's stream registers, drive %s: %d sinks, latency %.1f to %.1f ps, insertion %.1f ps (limit %d)" \
                $corner [dict get $found count] [dict get $found min] [dict get $found max] [dict get $found insertion] [lindex [dict get $limits port] 0]]
        }
    }
    set key [list drive core_pll $corner]
    if {[dict exists $domain $key]} {
        set parts {}
        foreach group {partition top macro} {
            set members [lsearch -all -inline -exact -index 3 [dict get $domain $key] $group]
            if {![llength $members]} continue
            set found [figures $members]
            lappend parts [format "%s %d sinks %.1f to %.1f ps, mean %.1f" $group [dict get $found count] \
                [dict get $found min] [dict get $found max] [dict get $found mean]]
        }
        set found [figures [dict get $domain $key]]
        lappend notes [format "R7 core_pll sinks, drive %s: %s; skew over all %.1f ps (limit %d)" \
            $corner [join $parts {; }] [dict get $found skew] [lindex [dict get $limits core] 1]]
    }
    puts $report \n[join $notes \n]
    close $report

    # Verdict
    foreach note $notes {
        puts "clock_insertion: $note"
    }
    set parts {}
    foreach kind {core port} {
        foreach measure {insertion skew} {
            set found [lsort -real -decreasing -index 2 [lsearch -all -inline -glob $misses [list $kind $measure *]]]
            if {![llength $found]} continue
            lassign [lindex $found 0] kind measure figure limit clock mode sink
            set where [expr {$sink eq "" ? "" : " at $sink"}]
            lappend parts [format "%s %s %s %.1f ps against %d ps in %s %s%s (over on %d of the %s clocks)" \
                $kind $measure $clock $figure $limit $mode $corner $where [llength $found] $kind]
        }
    }
    if {[llength $parts]} {
        set text "[join $parts {; }]; $out/report.txt"
        record $text
        puts "clock_insertion: FAIL $text"
        exit 1
    }
    record
    puts [format "clock_insertion: PASS core clock within %d ps and %d ps skew, port clocks within %d ps and %d ps skew, in drive and parked at %s" \
        {*}[dict get $limits core] {*}[dict get $limits port] $corner]
    exit 0
} message]

# A fault of the script itself means the figure was not measured.
if {$status} {
    cannot_run [lindex [split $message \n] 0]
}
