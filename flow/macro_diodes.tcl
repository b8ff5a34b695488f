# ==========================================================================
# macro_diodes.tcl : antenna diodes at the SRAMs' pins
# ==========================================================================
# The SRAMs' abstracts give each input a gate area but not the metal inside
# the macro, and an output's driver inside the macro joins its pin only
# through the macro's own wiring. check_antennas therefore passes nets that
# break the kit's ratio once the macro's metal and gates are counted, as
# the GDS check of the datasheet's physical-verification section does. An
# SRAM's own wire can take up to 41% of the ratio on an input.
#
# Rule: every input pin of a hardened block, and every gate pin that a
# hardened block drives, has an sg13g2_antennanp on its net within
# macro_diode_radius of the pin. A diode joins its net on Metal1 or Metal2
# beside the pin, so it protects the gate from the first metal up.
#
# macro_diode_faults lists the pins that break the rule; insert_macro_diodes
# puts a diode beside each of them, unplaced legally, for the caller's
# detailed_placement and routing.

# Microns between a pin's centre and its diode's centre. The rows nearest
# an SRAM edge start 2 um from it, and the legalizer spreads the diodes of
# a dense pin group along the edge and over several rows of the channel:
# on run r28's tree database the 3,210 SRAM inputs had their diodes 4 to
# 36 um away, most of them 8 to 16 um, and the 704 gates that the SRAMs
# drive 2 to 26 um.
set ::macro_diode_radius 40.0

proc macro_diode_is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc macro_diode_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Diode centres on a net, in database units.
proc macro_diode_centres {net} {
    set centres {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[macro_diode_is_diode $inst] && [$inst isPlaced]} {
            lappend centres [macro_diode_centre [$inst getBBox]]
        }
    }
    return $centres
}

proc macro_diode_signal {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# The pins that the rule covers: {iterm kind} with kind "input" for a
# block's input and "driven" for a gate pin on a net that a block drives.
proc macro_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![macro_diode_signal $iterm]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend pins [list $iterm input]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [[$iterm getNet] getITerms] {
                    set load_inst [$load getInst]
                    if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![macro_diode_is_diode $load_inst]} {
                        lappend pins [list $load driven]
                    }
                }
            }
        }
    }
    return $pins
}

# Pins without a diode within the radius: {iterm kind distance_um}, the
# distance to the nearest diode of the net, or -1 where the net has none.
proc macro_diode_faults {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set radius [expr {$::macro_diode_radius * $dbu}]
    set faults {}
    foreach pin [macro_diode_pins] {
        lassign $pin iterm kind
        lassign [macro_diode_centre [$iterm getBBox]] px py
        set nearest -1
        foreach centre [macro_diode_centres [$iterm getNet]] {
            lassign $centre dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest < 0 || $nearest > $radius} {
            lappend faults [list $iterm $kind [expr {$nearest < 0 ? -1 : $nearest / double($dbu)}]]
        }
    }
    return $faults
}

# Where a pin's diode goes before legalization: for a block's pin, just
# outside the block edge that the pin lies on, past the 2 um the rows keep
# from it; for a gate pin, on its cell.
proc macro_diode_location {iterm master} {
    set inst [$iterm getInst]
    lassign [macro_diode_centre [$iterm getBBox]] px py
    set width  [$master getWidth]
    set height [$master getHeight]
    if {![[$inst getMaster] isBlock]} {
        return [list [expr {$px - $width / 2}] [expr {$py - $height / 2}]]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set clear [expr {round(2.0 * $dbu)}]
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set edges [list \
        bottom [expr {[$pin yMin] - [$box yMin]}] \
        top    [expr {[$box yMax] - [$pin yMax]}] \
        left   [expr {[$pin xMin] - [$box xMin]}] \
        right  [expr {[$box xMax] - [$pin xMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    switch $edge {
        bottom { return [list [expr {$px - $width / 2}] [expr {[$box yMin] - $clear - $height}]] }
        top    { return [list [expr {$px - $width / 2}] [expr {[$box yMax] + $clear}]] }
        left   { return [list [expr {[$box xMin] - $clear - $width}] [expr {$py - $height / 2}]] }
        right  { return [list [expr {[$box xMax] + $clear}] [expr {$py - $height / 2}]] }
    }
}

# A diode for each listed pin, named PREFIX_N, placed (not yet legally)
# beside it and joined to its net. Returns the new instances.
proc insert_macro_diodes {iterms prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        utl::error FLW 80 "no sg13g2_antennanp master"
    }
    set diodes {}
    foreach iterm $iterms {
        set name ${prefix}_[incr ::macro_diode_count]
        while {[$block findInst $name] ne "NULL"} {
            set name ${prefix}_[incr ::macro_diode_count]
        }
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation {*}[macro_diode_location $iterm $master]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
    }
    return $diodes
}

# One line for the log: pins under the rule, faults, and the farthest
# diode that still counts.
proc report_macro_diodes {label} {
    set pins [macro_diode_pins]
    set inputs 0
    foreach pin $pins {
        if {[lindex $pin 1] eq "input"} {
            incr inputs
        }
    }
    set faults [macro_diode_faults]
    set names {}
    foreach fault [lrange $faults 0 9] {
        lassign $fault iterm kind distance
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind, [expr {$distance < 0 ? {no diode} : [format %.1f $distance]}])"
    }
    utl::report "macro diodes $label: [llength $pins] pins ($inputs block inputs, [expr {[llength $pins] - $inputs}] driven gates), [llength $faults] without a diode within $::macro_diode_radius um [join $names {, }]"
    return [llength $faults]
}
