# ==========================================================================
# clock_route.tcl : clock nets that the router detoured, routed again
# ==========================================================================
# The detailed route of run r25 took the leaf net clknet_leaf_32, a buf_4
# and two registers 110 um apart, round a detour of 1,302 um, and its
# extraction gave 349.5 ps of transition at the typical corner at a
# register clock pin, against 150 ps. Trunk nets of the repeaters were
# detoured by up to three times their half-perimeter. The ECO holds every
# clock wire, so this stage, on the ECO's result, takes the wires off each
# clock net whose route is more than 1.8 times its half-perimeter plus
# 20 um and longer than 300 um and which either has a pin over 150 ps at
# the typical corner on the ECO's own extraction (its clock transition
# report) or is a leaf whose register moves across a macro (below), holds
# every other clock wire, and routes those nets again. A load whose pin
# is over the limit on such a net first moves to a nearer net of the same
# level of the tree, where there is one (below). A detoured net
# within the limit keeps its route: in run r26, routing all eight detoured
# nets again brought clknet_2_3_0_param_clk back at 1,488 um for 690 um,
# left a short of clknet_clkbuf_repeat_26 to VSS on Metal4, and the global
# router dropped the trunk rule of three nets to ease congestion, while
# only one of the eight had a pin over the limit. The stage stops if a net
# ends unrouted or more than 5% longer than it was (the router's own
# spread: clknet_clkbuf_repeat_41 came back 3 um longer in trial cr), or
# with a routing violation.

# The libraries are read without corners, so that the typical corner's
# scene can be made below.
set timing_modes {func}
source flow/setup.tcl
set input  [expr {[info exists ::env(CLOCK_ROUTE_INPUT)] ? $::env(CLOCK_ROUTE_INPUT) : "9_eco2"}]
set transitions_report [expr {[info exists ::env(CLOCK_ROUTE_TRANSITIONS)] ? $::env(CLOCK_ROUTE_TRANSITIONS) : "$build/reports/eco2_clock_transitions.rpt"}]
set output [expr {[info exists ::env(CLOCK_ROUTE_OUTPUT)] ? $::env(CLOCK_ROUTE_OUTPUT) : "9_clock"}]
file delete -force $build/$output.odb
file mkdir $build/reports
read_db $build/$input.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Wire length
# --------------------------------------------------------------------------
# Sum of the wire shapes' lengths along their direction, vias left out.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                continue
            }
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            incr length [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return [ord::dbu_to_microns $length]
}

# set_wire_type: the detailed router neither rips up nor rewrites a FIXED
# wire.
source flow/wires.tcl

# --------------------------------------------------------------------------
# Detoured clock nets
# --------------------------------------------------------------------------
set clock_nets {}
set detoured {}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    lappend clock_nets $net
    set box [$net getTermBBox]
    set half_perimeter [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    set length [wire_length $net]
    if {$length > 300.0 && $length > 1.8 * ($half_perimeter + 20.0)} {
        lappend detoured $net
        dict set before [$net getName] [list $length $half_perimeter]
    }
}
utl::report "clock route: [llength $detoured] of [llength $clock_nets] clock nets detoured"

# Pins over the limit, per clock net, from the ECO's clock transition report
# (columns: net, before, after, pins over 150 ps after). Every line but the
# header must parse, and every clock net must be in it.
if {![file exists $transitions_report]} {
    utl::error FLW 73 "clock route: no clock transition report $transitions_report"
}
set over_limit [dict create]
set handle [open $transitions_report]
gets $handle header
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9]+)$} $line -> name - - over]} {
        utl::error FLW 74 "clock route: unparsed line in $transitions_report: $line"
    }
    dict set over_limit $name $over
}
close $handle
foreach net $clock_nets {
    if {![dict exists $over_limit [$net getName]]} {
        utl::error FLW 75 "clock route: [$net getName] is not in $transitions_report"
    }
}

# --------------------------------------------------------------------------
# Sinks across a macro from their leaf buffer
# --------------------------------------------------------------------------
# A leaf takes up to 8 registers sorted by x, which can put a register on
# the far side of a macro from its leaf buffer (clknet_leaf_32: the buffer
# above param_ram, u_trellis/rotate_sum[9] below it), and no route of the
# leaf is then short. Such a register moves to the nearest leaf of the
# same clock with fewer than 8 loads whose buffer it sees past no macro.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Whether either L between two points passes through a macro
proc crosses_macro {x0 y0 x1 y1} {
    foreach bend [list [list $x1 $y0] [list $x0 $y1]] {
        lassign $bend xb yb
        set blocked 0
        foreach segment [list [list $x0 $y0 $xb $yb] [list $xb $yb $x1 $y1]] {
            lassign $segment ax ay bx by
            foreach box $::macro_boxes {
                lassign $box mx0 my0 mx1 my1
                if {max($ax, $bx) > $mx0 && min($ax, $bx) < $mx1 && max($ay, $by) > $my0 && min($ay, $by) < $my1} {
                    set blocked 1
                }
            }
        }
        if {!$blocked} {
            return 0
        }
    }
    return 1
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock gate or port above a clock net, through buffers
proc clock_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^sg13g2_(s?df|dl[^y])} [[[$iterm getInst] getMaster] getName]]
            && ![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach net $clock_nets {
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] && [is_leaf $net]} {
        lappend leaves [list $net [clock_root $net] {*}[pin_point $driver]]
    }
}
set moved_from {}
set moved_to {}
foreach net $detoured {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_leaf $net]} {
        continue
    }
    lassign [pin_point $driver] dx dy
    set root [clock_root $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [pin_point $iterm] sx sy
        if {![crosses_macro $dx $dy $sx $sy]} {
            continue
        }
        set best ""
        set best_distance 1e18
        foreach leaf $leaves {
            lassign $leaf other other_root lx ly
            if {$other eq $net || $other_root ne $root || [llength [$other getITerms]] > 8} {
                continue
            }
            set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
            if {$distance < $best_distance && ![crosses_macro $lx $ly $sx $sy]} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 72 "clock route: no leaf of $root beside [[$iterm getInst] getName]"
        }
        utl::report [format "clock route: %s moves from %s to %s, %.0f um from its buffer" \
            [[$iterm getInst] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        $iterm disconnect
        $iterm connect $best
        lappend moved_from $net
        lappend moved_to $best
    }
}

# --------------------------------------------------------------------------
# Loads over the limit on a detoured trunk net
# --------------------------------------------------------------------------
# In run r27 the trunk net clknet_6_18__leaf_clk_core_regs, whose buf_16
# stands above param_ram near its east end, drove two leaf buffers beside
# it and clkbuf_leaf_27_clk_core_regs 327 um away below the macro's end.
# The detailed router took the net east round the crowded corridor at that
# end, 1,260 um for a half-perimeter of 572 um, and the routed extraction
# read 154.9 ps at the far leaf buffer's input at the typical corner. The
# same route again with the other clock wires held came back longer in
# run r26 (clknet_5_17_0_front_clk). A load of a detoured net whose pin is
# over the limit on the input's own typical extraction therefore moves to
# the net of the same clock root and the same number of buffers below it
# whose driver is nearest to it, if that driver is nearer than its own,
# has fewer than 8 loads and sees it past no macro. The tree keeps its
# depth, and the load's arrival moves by the difference of the two nets'
# arrivals, which the final stage times.
proc clock_depth {net} {
    set depth 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $depth
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return $depth
        }
        incr depth
        set net [[$inst findITerm A] getNet]
    }
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set over_nets {}
foreach net $detoured {
    if {[dict get $over_limit [$net getName]] > 0 && ![is_leaf $net]} {
        lappend over_nets $net
    }
}
if {[llength $over_nets] > 0} {
    # The input's extraction, in a session of its own (flow/eco.tcl)
    set ::env(EXTRACT_STAGE) $input
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl \
        >& $build/logs/extract_${input}_clock_route.log
    if {![file readable $build/$input.spef]} {
        utl::error FLW 76 "clock route: no extraction $build/$input.spef"
    }
    set ::clock_tree_built 1
    read_spef -name typ $build/$input.spef
    set_mode func
    define_scene func_typ -mode func -liberty [lmap file $liberty_files(typ) {file rootname [file tail $file]}] -spef typ
    sta::set_cmd_scene [sta::find_scene func_typ]
    read_mode func -mode func
    set_propagated_clock [all_clocks]
    set scenes [list [sta::find_scene func_typ]]
    set transition_limit 0.150

    set trunk_drivers {}
    foreach net $clock_nets {
        set driver [net_driver $net]
        if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            lappend trunk_drivers [list $net [clock_root $net] [clock_depth $net] {*}[pin_point $driver]]
        }
    }
    foreach net $over_nets {
        lassign [pin_point [net_driver $net]] dx dy
        set root [clock_root $net]
        set depth [clock_depth $net]
        set found 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                utl::error FLW 77 "clock route: pin $name is not in the timing netlist once"
            }
            set transition 0.0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set transition [expr {max($transition, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
                }
            }
            if {$transition <= $transition_limit} {
                continue
            }
            incr found
            lassign [pin_point $iterm] sx sy
            set own_distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
            set best ""
            set best_distance $own_distance
            foreach entry $trunk_drivers {
                lassign $entry other other_root other_depth lx ly
                if {$other eq $net || $other_root ne $root || $other_depth != $depth || [load_count $other] >= 8} {
                    continue
                }
                set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
                if {$distance < $best_distance && ![crosses_macro $lx $ly $sx $sy]} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                utl::warn FLW 78 [format "clock route: %s at %.1f ps on %s has no nearer net of its level; its net is routed again" \
                    $name [expr {$transition * 1e3}] [$net getName]]
                continue
            }
            utl::report [format "clock route: %s at %.1f ps typical moves from %s (%.0f um) to %s (%.0f um)" \
                $name [expr {$transition * 1e3}] [$net getName] [ord::dbu_to_microns $own_distance] \
                [$best getName] [ord::dbu_to_microns $best_distance]]
            $iterm disconnect
            $iterm connect $best
            lappend moved_from $net
            lappend moved_to $best
        }
        if {$found != [dict get $over_limit [$net getName]]} {
            utl::warn FLW 79 "clock route: [$net getName] has $found pins over the limit on this extraction,\
                [dict get $over_limit [$net getName]] in $transitions_report"
        }
    }
}
set rerouted {}
foreach net $detoured {
    set over [dict get $over_limit [$net getName]]
    if {$over > 0 || $net in $moved_from} {
        lappend rerouted $net
    } else {
        lassign [dict get $before [$net getName]] length half_perimeter
        utl::report [format "clock route: %-36s half-perimeter %6.0f um, route %6.0f um, no pin over the limit, kept" \
            [$net getName] $half_perimeter $length]
    }
}
set detoured $rerouted
utl::report "clock route: [llength $detoured] detoured nets with a pin over the limit or a moved register, routed again"
if {[llength $detoured] == 0} {
    write_db $build/$output.odb
    exit 0
}
foreach net $moved_to {
    if {$net ni $detoured} {
        lappend detoured $net
        dict set before [$net getName] [list [wire_length $net] 0]
    }
}
if {[info exists ::env(CLOCK_ROUTE_DRY)]} {
    utl::report "clock route: dry run, nothing routed"
    exit 0
}

# --------------------------------------------------------------------------
# Route again
# --------------------------------------------------------------------------
# Every other clock wire is held, and each trunk wire on Metal3 to Metal5
# is drawn as an obstruction of its own size, since the router takes a
# FIXED wire of the double-width rule at the default width (flow/eco.tcl).
foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
}
set held {}
set obstructions {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $clock_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set_wire_type $net FIXED
    lappend held $net
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal3 Metal4 Metal5}} {
                continue
            }
            lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
utl::report "clock route: [llength $held] clock nets held, [llength $obstructions] trunk wire obstructions"

global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $build/reports/clock_route_congestion.rpt
detailed_route -output_drc $build/reports/clock_route_drc.rpt -droute_end_iter 10 -or_seed 1 -verbose 1

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach net $held {
    set_wire_type $net ROUTED
}

# --------------------------------------------------------------------------
# Report and stop
# --------------------------------------------------------------------------
set worse 0
foreach net $detoured {
    lassign [dict get $before [$net getName]] length half_perimeter
    set after [wire_length $net]
    utl::report [format "clock route: %-36s half-perimeter %6.0f um, route %6.0f um before, %6.0f um after" \
        [$net getName] $half_perimeter $length $after]
    if {$after == 0 || ($half_perimeter > 0 && $after > 1.05 * $length)} {
        incr worse
    }
}
set violations 0
if {[file exists $build/reports/clock_route_drc.rpt]} {
    set handle [open $build/reports/clock_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
utl::report "clock route: $violations routing violations"
if {$worse > 0 || $violations > 0} {
    utl::error FLW 71 "clock route: $worse nets unrouted or longer, $violations routing violations"
}
check_antennas -report_file $build/reports/antenna_clock_route.rpt
write_db $build/$output.odb
