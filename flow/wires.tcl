# ==========================================================================
# wires.tcl : wire codes and wire type of a routed net
# ==========================================================================
# The same procedures stand in flow/eco.tcl, whose stage this file would
# otherwise change; the next base-layer release sources this file there.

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
            default { utl::error FLW 50 "net [$net getName]: wire code $op not known" }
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
        utl::error FLW 51 "net [$net getName]: the wire written again is not the same route"
    }
}
