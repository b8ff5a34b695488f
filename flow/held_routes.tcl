# ==========================================================================
# held_routes.tcl : routing a few nets with clock wires held
# ==========================================================================
# The release 1.0 ECO stage (eco.tcl) carries its own copy of these
# procedures. It stays as released, so that release 1.0's layout can be
# rebuilt from the same flow, and the metal-only stages use this file.

# --------------------------------------------------------------------------
# Wire codes
# --------------------------------------------------------------------------
proc wire_codes {wire} {
    set codes {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend codes [list [$wire getOpcode $index] [$wire getData $index]]
    }
    return $codes
}

# Two wires are the same route when they differ at most in the wire type
# bits of their path codes.
proc same_route {codes other} {
    if {[llength $codes] != [llength $other]} {
        return 0
    }
    foreach code $codes second $other {
        lassign $code opcode data
        lassign $second other_opcode other_data
        if {$data != $other_data || ($opcode & 0x1F) != ($other_opcode & 0x1F)} {
            return 0
        }
    }
    return 1
}

# Writes the wire of a net again with every path of the given type. The
# detailed router neither rips up nor rewrites a net whose wire is FIXED.
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0  { lappend steps [list path [$decoder getLayer]] }
            1  { lappend steps [list junction [$decoder getJunctionValue]] }
            2  { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]] }
            3  { lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]] }
            4  { lappend steps [list point {*}[$decoder getPoint]] }
            5  { lappend steps [list extended {*}[$decoder getPoint_ext]] }
            6  { lappend steps [list via [$decoder getVia]] }
            7  { lappend steps [list tech_via [$decoder getTechVia]] }
            8  {
                # getRect has no Tcl binding, so the four offsets are read
                # from the codes, which start at the rectangle's own index.
                set start [$decoder getJunctionId]
                set offsets {}
                for {set k 0} {$k < 4} {incr k} {
                    lappend offsets [$wire getData [expr {$start + $k}]]
                }
                lappend steps [list rect {*}$offsets]
            }
            9  { lappend steps [list iterm [$decoder getITerm]] }
            10 { lappend steps [list bterm [$decoder getBTerm]] }
            11 { lappend steps [list rule [$decoder getRule]] }
            default { utl::error FLW 70 "net [$net getName]: wire code $op not known" }
        }
    }
    set codes [wire_codes $wire]

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
        set step [lindex $steps $index]
        set rule {}
        if {[lindex $steps $index+1 0] eq "rule"} {
            set rule [lindex $steps $index+1 1]
        }
        switch [lindex $step 0] {
            path {
                $encoder newPath [lindex $step 1] $type {*}$rule
            }
            junction {
                # The encoder writes the junction point itself, so the point
                # that follows the junction and its rule is skipped.
                set skip [expr {$index + ($rule eq "" ? 1 : 2)}]
                set point [lindex $steps $skip]
                if {[lindex $point 0] eq "extended"} {
                    $encoder newPathExt [lindex $step 1] [lindex $point 3] $type {*}$rule
                } else {
                    $encoder newPath [lindex $step 1] $type {*}$rule
                }
                set index $skip
                continue
            }
            short    { $encoder newPathShort [lindex $step 1] [lindex $step 2] $type {*}$rule }
            virtual  { $encoder newPathVirtualWire [lindex $step 1] [lindex $step 2] $type {*}$rule }
            point    { $encoder addPoint [lindex $step 1] [lindex $step 2] }
            extended { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
            via      { $encoder addVia [lindex $step 1] }
            tech_via { $encoder addTechVia [lindex $step 1] }
            rect     { $encoder addRect {*}[lrange $step 1 4] }
            iterm    { $encoder addITerm [lindex $step 1] }
            bterm    { $encoder addBTerm [lindex $step 1] }
            rule     { }
        }
        if {$rule ne ""} {
            incr index
        }
    }
    $encoder end

    if {![same_route $codes [wire_codes $wire]]} {
        utl::error FLW 71 "net [$net getName]: the wire written again is not the same route"
    }
}

# --------------------------------------------------------------------------
# Clock wires held
# --------------------------------------------------------------------------
# held_clock_wires records the route of every clock net and writes it
# FIXED. release_clock_wires gives the wires their type back and stops the
# stage if any route differs from the one recorded.
proc hold_clock_wires {nets} {
    set ::held_wires [dict create]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            dict set ::held_wires [$net getName] [list $net [wire_codes [$net getWire]]]
            set_wire_type $net FIXED
        }
    }
    return [dict size $::held_wires]
}

proc release_clock_wires {} {
    dict for {name entry} $::held_wires {
        lassign $entry net codes
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 72 "clock net $name lost its route"
        }
        set_wire_type $net ROUTED
        if {![same_route $codes [wire_codes [$net getWire]]]} {
            utl::error FLW 72 "the route of clock net $name changed"
        }
    }
}

# The router takes a FIXED wire of the trunk's double-width rule at the
# default width and spaces new wires from it as from a default wire
# (release 1.0, run r22). While it routes, each trunk wire on Metal3 to
# Metal5 is also drawn as an obstruction of its own size.
proc trunk_obstructions {} {
    set block [ord::get_db_block]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set obstructions {}
    dict for {name entry} $::held_wires {
        set net [lindex $entry 0]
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
    return $obstructions
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# A global route of the whole block routes only the nets without wires and
# leaves every other wire in place; its incremental mode would take the
# wires off every net whose pin access it sees updated, clock nets among
# them. The detailed router can stop on a pin without an access point
# (DRT-1231) on a net that was not touched: that net's wires are taken off
# too and the route runs once more.
proc route_without_wires {nets label report_prefix} {
    foreach net $nets {
        if {[dict exists $::held_wires [$net getName]]} {
            utl::error FLW 73 "clock net [$net getName] would be routed again"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::report "$label: [llength $nets] nets to route again"
    if {[llength $nets] == 0} {
        return
    }
    set obstructions [trunk_obstructions]
    utl::report "$label: [llength $obstructions] trunk wire obstructions"
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file ${report_prefix}_congestion.rpt

    set arguments [list \
        -output_drc ${report_prefix}_drc.rpt \
        -droute_end_iter 10 \
        -or_seed 1 \
        -verbose 1]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set lines [lsearch -all -inline $log *DRT-1231*]
        if {[llength $lines] == 0} {
            error $message $::errorInfo
        }
        set stuck {}
        foreach word [regexp -all -inline {\S+} [join $lines]] {
            set pin [get_pins -quiet [string trim $word {.,:;()}]]
            if {$pin ne ""} {
                lappend stuck [sta::sta_to_db_net [get_nets -of_objects $pin]]
            }
        }
        if {[llength $stuck] == 0} {
            utl::error FLW 74 "DRT-1231 names no pin: [join $lines]"
        }
        foreach net $stuck {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        utl::report "$label: [llength $stuck] nets without access point routed again"
        global_route -congestion_iterations 10 -allow_congestion
        detailed_route {*}$arguments
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
