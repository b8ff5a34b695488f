# ==========================================================================
# eco_check.tcl : figures of every class the ECO must not worsen
# ==========================================================================

# Mode, corner and scene of each timing view (read_modes)
set eco_scenes {
    func  slow func_slow
    func  fast func_fast
    shift slow shift_slow
    shift fast shift_fast
    bist  slow bist_slow
    bist  fast bist_fast
}

set fanout_limit     8
set clock_ports      {clk_core clk_fe clk_apb}

# A net that reaches over 500 um carries about 0.1 pF of wire at slow
# (wire_rc.tcl), on which a size-1 buffer's transition is about 0.7 ns
# against 0.2 ns for size 4.
set weak_drivers     {sg13g2_buf_1 sg13g2_inv_1}
set weak_reach_limit 500.0

# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------
proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Loads as the sign-off counts them: input pins and output ports, with the
# antenna diodes left out.
proc net_loads {net} {
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return $loads
}

# Half perimeter of the pins' bounding box, in microns.
proc net_reach {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] placed x y
        if {$placed} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Size-1 buffers and inverters that drive a net spread over more than the
# reach limit.
proc weak_driver_instances {} {
    set found {}
    foreach net [signal_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::weak_drivers
                && [net_reach $net] > $::weak_reach_limit} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

# The clock nets are followed from the clock ports through every cell that
# is not a register, latch or macro, as the clock check does, so that the
# nets behind clock gates are found too.
proc is_clock_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[^y])} [$master getName]]}]
}

proc clock_nets {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach port $::clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 46 "clock port $port has no net"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_clock_sink $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Driver pins that the parasitics of the slow functional scene leave out,
# whole or in part. A driver in the second list has a net in pieces.
proc parasitic_gaps {} {
    sta::set_cmd_scene [sta::find_scene func_slow]
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set lines [split [utl::teeStringEnd] "\n"]
    set section ""
    set counts {}
    set gaps(unannotated) {}
    set gaps(partial) {}
    foreach line $lines {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            dict set counts $section $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            dict set counts $section $count
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
            lappend gaps($section) $pin
        } elseif {$section eq "partial" && [llength $gaps(partial)] > 0 && [regexp {^  +\S+$} $line]} {
            # an unannotated load of the driver above
        }
    }
    foreach section {unannotated partial} {
        if {![dict exists $counts $section] || [dict get $counts $section] != [llength $gaps($section)]} {
            utl::error FLW 40 "parasitic annotation report unread: [join [lrange $lines 0 3] { / }]"
        }
    }
    return [list $gaps(unannotated) $gaps(partial)]
}

proc driver_db_net {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
        utl::error FLW 41 "no pin $pin_name in the netlist"
    }
    return [sta::sta_to_db_net [get_nets -of_objects $pin]]
}

# --------------------------------------------------------------------------
# Clock transitions
# --------------------------------------------------------------------------
# For each clock net, the largest transition on any of its pins and the
# pins over the limit, at the typical corner, where the sign-off holds
# clock pins to 150 ps.
set clock_transition_limit 0.150

proc clock_transitions {} {
    set scenes [list [sta::find_scene func_typ]]
    set transitions [dict create]
    foreach net [clock_nets] {
        set name [$net getName]
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} {
            utl::error FLW 47 "clock net $name is not in the timing netlist"
        }
        set worst 0.0
        set over 0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            set pin_worst 0.0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set pin_worst [expr {max($pin_worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
                }
            }
            set worst [expr {max($worst, $pin_worst)}]
            if {$pin_worst > $::clock_transition_limit} {
                incr over
            }
        }
        dict set transitions $name [list $worst $over]
    }
    return $transitions
}

proc write_clock_transitions {before after path} {
    set report [open $path w]
    puts $report [format "%-48s %10s %10s %6s" "clock net" "before ns" "after ns" "over"]
    foreach name [lsort [dict keys $before]] {
        set was [format %.4f [lindex [dict get $before $name] 0]]
        set now gone
        set over ""
        if {[dict exists $after $name]} {
            lassign [dict get $after $name] transition over
            set now [format %.4f $transition]
        }
        puts $report [format "%-48s %10s %10s %6s" $name $was $now $over]
    }
    close $report
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
# Each class as {name value better}, where better is high or low.
proc eco_figures {antenna_report} {
    set figures {}
    foreach {mode corner scene} $::eco_scenes {
        lappend figures [list "setup WNS $mode $corner (ns)" [sta::worst_slack -max -corner $scene] high]
        lappend figures [list "setup TNS $mode $corner (ns)" [sta::total_negative_slack -max -corner $scene] high]
    }
    foreach {mode corner scene} $::eco_scenes {
        lappend figures [list "hold WNS $mode $corner (ns)" [sta::worst_slack -min -corner $scene] high]
        lappend figures [list "hold TNS $mode $corner (ns)" [sta::total_negative_slack -min -corner $scene] high]
    }

    lappend figures [list "slew pins" [sta::max_slew_violation_count] low]
    lappend figures [list "capacitance pins" [sta::max_capacitance_violation_count] low]
    # OpenSTA's own fanout count crashes on this database (CheckFanouts).
    set over 0
    set unrouted 0
    foreach net [signal_nets] {
        if {[net_loads $net] > $::fanout_limit} {
            incr over
        }
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    lappend figures [list "fanout nets" $over low]
    lappend figures [list "size-1 drivers on long nets" [llength [weak_driver_instances]] low]
    set clock_pins_over 0
    foreach entry [dict values [clock_transitions]] {
        incr clock_pins_over [lindex $entry 1]
    }
    lappend figures [list "clock pins over 150 ps typical" $clock_pins_over low]

    lappend figures [list "antenna nets" [check_antennas -report_file $antenna_report] low]
    set category [[ord::get_db_block] findMarkerCategory DRC]
    lappend figures [list "router DRC" [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}] low]
    lappend figures [list "unrouted nets" $unrouted low]

    lassign [parasitic_gaps] unannotated partial
    lappend figures [list "open nets" [llength $partial] low]
    set broken {}
    foreach pin $partial {
        dict set broken [[driver_db_net $pin] getName] 1
    }
    set trunks 0
    set intact 0
    foreach net [signal_nets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            incr trunks
            if {[$net getWire] ne "NULL" && ![dict exists $broken [$net getName]]} {
                incr intact
            }
        }
    }
    lappend figures [list "trunk nets with the rule" $trunks high]
    lappend figures [list "trunk nets intact" $intact high]
    return $figures
}

proc format_figure {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    return [format %.3f $value]
}

proc report_figures {label figures} {
    foreach entry $figures {
        lassign $entry name value
        utl::report [format "eco %-7s %-32s %s" $label $name [format_figure $value]]
    }
}

# One class a line, as a Tcl list, so that a comparison can be run again
# from the files alone.
proc write_figures {figures path} {
    set file [open $path w]
    foreach entry $figures {
        puts $file [list {*}$entry]
    }
    close $file
}

proc read_figures {path} {
    if {![file readable $path]} {
        utl::error FLW 48 "cannot read figures $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set figures {}
    foreach line $lines {
        if {[catch {llength $line} count] || $count != 3
            || ![string is double -strict [lindex $line 1]] || [lindex $line 2] ni {high low}} {
            utl::error FLW 49 "unparsed line in $path: $line"
        }
        lappend figures $line
    }
    if {[llength $figures] == 0} {
        utl::error FLW 49 "no figures in $path"
    }
    return $figures
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------
# Timing is compared to the picosecond, and a slack counts only its miss,
# so a met path that loses margin is not a loss. The table goes to the
# log, and the classes that got worse are returned.
proc worse_figures {before after {labels {before after}}} {
    if {[llength $before] != [llength $after]} {
        utl::error FLW 42 "figures out of step: [llength $before] classes before, [llength $after] after"
    }
    set worse {}
    utl::report [format "eco %-32s %10s %10s" class {*}$labels]
    foreach old $before new $after {
        lassign $old name was better
        lassign $new other now
        if {$name ne $other} {
            utl::error FLW 42 "figures out of step: $name against $other"
        }
        set old_value [format_figure $was]
        set new_value [format_figure $now]
        if {[string match "* WNS *" $name] || [string match "* TNS *" $name]} {
            set old_value [expr {min($old_value, 0.0)}]
            set new_value [expr {min($new_value, 0.0)}]
        }
        set lost [expr {$better eq "high" ? $new_value < $old_value : $new_value > $old_value}]
        utl::report [format "eco %-32s %10s %10s %s" $name [format_figure $was] [format_figure $now] \
            [expr {$lost ? "worse" : ""}]]
        if {$lost} {
            lappend worse "$name [format_figure $was] to [format_figure $now]"
        }
    }
    return $worse
}

proc compare_figures {before after} {
    set worse [worse_figures $before $after]
    if {[llength $worse] > 0} {
        utl::error FLW 43 "worse after the ECO: [join $worse {; }]"
    }
}

# The checked database takes its final name only when no class is worse.
proc accept_eco {before_file after_file unchecked final} {
    compare_figures [read_figures $before_file] [read_figures $after_file]
    file rename -force $unchecked $final
    utl::report "eco: no class worse, [file tail $final] written"
}

# One column for each state the ECO reached, so that the kept state can be
# read against the rounds that were turned down.
proc write_round_table {states kept path} {
    set report [open $path w]
    set labels [lmap {label figures} $states {set label}]
    puts $report [format "%-32s%s" class [join [lmap label $labels {format %12s $label}] ""]]
    set rows [llength [lindex $states 1]]
    for {set row 0} {$row < $rows} {incr row} {
        set name [lindex $states 1 $row 0]
        set line [format %-32s $name]
        foreach {label figures} $states {
            append line [format %12s [format_figure [lindex $figures $row 1]]]
        }
        puts $report $line
    }
    puts $report "\nkept: $kept"
    close $report
}
