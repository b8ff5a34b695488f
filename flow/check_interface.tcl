# ==========================================================================
# check_interface.tcl : ports, pins and outline against the released abstract
# ==========================================================================

read_db $::env(CHECK_ODB)
set reference $::env(CHECK_LEF)

set block    [ord::get_db_block]
set failures 0

proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

proc shape {layer x0 y0 x1 y1} {
    return [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
}

# --------------------------------------------------------------------------
# Released abstract
# --------------------------------------------------------------------------
# Only the macro's size and its pins are read. A line inside a pin that is
# not one of the forms below stops the check, so that a pin is never read
# in part.
if {![file readable $reference]} {
    puts "FAIL interface: cannot read $reference"
    exit 1
}
set file [open $reference]
set size ""
set pin ""
set layer ""
set lef_pins [dict create]
set lef_directions [dict create]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {$words eq {}} {
        continue
    }
    if {$pin eq ""} {
        switch -- [lindex $words 0] {
            SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN  { set pin [lindex $words 1]; dict set lef_pins $pin {} }
        }
        continue
    }
    switch -- [lindex $words 0] {
        DIRECTION { dict set lef_directions $pin [lindex $words 1] }
        USE - PORT - SHAPE - CLASS { }
        LAYER { set layer [lindex $words 1] }
        RECT {
            lassign [lrange $words 1 4] x0 y0 x1 y1
            dict lappend lef_pins $pin [shape $layer $x0 $y0 $x1 $y1]
        }
        END {
            if {[llength $words] == 2 && [lindex $words 1] eq $pin} {
                set pin ""
            }
        }
        default {
            puts "FAIL interface: unparsed line $line_number of $reference: $line"
            exit 1
        }
    }
}
close $file
if {$size eq "" || [dict size $lef_pins] == 0} {
    puts "FAIL interface: $reference holds no SIZE or no PIN"
    exit 1
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
set die [$block getDieArea]
set die_size [list [format %.3f [ord::dbu_to_microns [$die dx]]] [format %.3f [ord::dbu_to_microns [$die dy]]]]
set lef_size [lmap value $size {format %.3f $value}]
verdict outline [expr {$die_size eq $lef_size && [$die xMin] == 0 && [$die yMin] == 0}] \
    "die [join $die_size { x }] um at ([ord::dbu_to_microns [$die xMin]], [ord::dbu_to_microns [$die yMin]]), released [join $lef_size { x }] um"

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
set db_pins [dict create]
set db_directions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set db_directions $name [$bterm getIoType]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape [[$box getTechLayer] getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    dict set db_pins $name $shapes
}

set missing {}
set added {}
set turned {}
foreach name [dict keys $lef_pins] {
    if {![dict exists $db_pins $name]} {
        lappend missing $name
    } elseif {[dict get $db_directions $name] ne [dict get $lef_directions $name]} {
        lappend turned $name
    }
}
foreach name [dict keys $db_pins] {
    if {![dict exists $lef_pins $name]} {
        lappend added $name
    }
}
verdict ports [expr {$missing eq {} && $added eq {} && $turned eq {}}] \
    "[dict size $db_pins] ports, released [dict size $lef_pins]; missing [llength $missing] [lrange $missing 0 4], added [llength $added] [lrange $added 0 4], other direction [llength $turned] [lrange $turned 0 4]"

# --------------------------------------------------------------------------
# Pin shapes
# --------------------------------------------------------------------------
# Every shape of a port, supply straps included, must be the released one
# on the same layer, so that pin order on each edge follows as well.
set moved {}
set compared 0
foreach name [dict keys $lef_pins] {
    if {![dict exists $db_pins $name]} {
        continue
    }
    incr compared
    set released [lsort [dict get $lef_pins $name]]
    set built [lsort [dict get $db_pins $name]]
    if {$released ne $built} {
        lappend moved [format "%s (released %s; built %s)" $name [lindex $released 0] [lindex $built 0]]
    }
}
verdict pins [expr {$compared > 0 && $moved eq {}}] \
    "$compared ports compared shape by shape, [llength $moved] differ [lrange $moved 0 2]"

if {$failures > 0} {
    puts "FAIL interface: $failures rules failed"
    exit 1
}
puts "PASS interface: outline, ports and pins equal the released abstract"
