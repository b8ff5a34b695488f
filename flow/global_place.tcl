# ==========================================================================
# global_place.tcl : global placement and scan stitching
# ==========================================================================

source flow/setup.tcl
read_db $build/4_pdn.odb
read_mode func
source flow/wire_rc.tcl

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Macro read registers
# --------------------------------------------------------------------------
# Each A_DOUT bit of a macro feeds one pin register. Each macro's registers are placed and fixed first, in the two
# rows nearest its pin edge, each as close to its pin as the row allows.
# Left to the placer, most sample registers would land a channel east of
# the column at the channels' 3% density. A fixed register keeps the long
# wire of a read, such as forward_ram[1] to the trellis, out of the access
# cycle.
proc rows_along {macro {count 2}} {
    set box [$macro getBBox]
    set facing_up [expr {[$macro getOrient] eq "MX"}]
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set overlap [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
        if {$overlap <= 0} {
            continue
        }
        if {$facing_up && [$row_box yMin] >= [$box yMax]} {
            set distance [expr {[$row_box yMin] - [$box yMax]}]
        } elseif {!$facing_up && [$row_box yMax] <= [$box yMin]} {
            set distance [expr {[$box yMin] - [$row_box yMax]}]
        } else {
            continue
        }
        if {![dict exists $rows $distance] || [lindex [dict get $rows $distance] 0] < $overlap} {
            dict set rows $distance [list $overlap $row]
        }
    }
    set nearest {}
    foreach distance [lrange [lsort -integer [dict keys $rows]] 0 [expr {$count - 1}]] {
        lappend nearest [lindex [dict get $rows $distance] 1]
    }
    if {[llength $nearest] < $count} {
        utl::error FLW 40 "no $count rows along the pin edge of [$macro getName]"
    }
    return $nearest
}

# Cells sorted by target x are dealt alternately to two rows along a
# macro's pin edge, each as close to its target as the cells before it
# allow. A row that runs past the macro's far end is pushed back from there.
proc place_in_rows {macro cells rows} {
    set site_width [ord::microns_to_dbu 0.48]
    set origins [list [[[lindex $rows 0] getBBox] xMin] [[[lindex $rows 1] getBBox] xMin]]
    set cursor $origins
    set placed [list {} {}]
    set index 0
    foreach entry [lsort -integer -index 0 $cells] {
        lassign $entry target inst
        set side [expr {$index % 2}]
        set origin [lindex $origins $side]
        set width [[$inst getMaster] getWidth]
        set x [expr {max([lindex $cursor $side], $target - $width / 2)}]
        set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
        lset cursor $side [expr {$x + $width}]
        lset placed $side [concat [lindex $placed $side] [list [list $x $inst]]]
        incr index
    }

    set count 0
    foreach side {0 1} row $rows {
        set row_box [$row getBBox]
        set limit [expr {min([$row_box xMax], [[$macro getBBox] xMax])}]
        foreach entry [lreverse [lindex $placed $side]] {
            lassign $entry x inst
            set width [[$inst getMaster] getWidth]
            set x [expr {min($x, $limit - $width)}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
            set limit $x
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}

set fixed_registers 0
set macro_registers [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        set register [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
            utl::error FLW 41 "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one register"
        }
        set pin_box [$iterm getBBox]
        lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
    }
    dict set macro_registers [$macro getName] $registers

    incr fixed_registers [place_in_rows $macro $registers [rows_along $macro]]
}
utl::report "macro read registers: $fixed_registers fixed along the macros' pin edges"

# --------------------------------------------------------------------------
# Macro tie cells
# --------------------------------------------------------------------------
# Tie cells of macro pins (bit masks, BIST masks, delay select) and of the
# pin registers' resets go in the two rows behind the pin registers, or
# next to the pin edge of a macro without them, and are fixed. Left to the
# placer at the channels' 3% density, 130 of the 290 ties of sample_ram 4
# and 5 landed east of the column in run p17, and their nets crossed the
# channel's 110 um mouth beside the macros' own: 378 nets against about
# 430 level tracks on Metal3 and Metal5, where the global route overflowed.
proc tie_target {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] != 1
        || ![regexp {^sg13g2_tie(hi|lo)$} [[$driver getMaster] getName]]} {
        return {}
    }
    set box [[lindex $loads 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] $driver]
}

set fixed_ties 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set ties {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set tie [tie_target [$iterm getNet]]
            if {$tie ne {}} {
                lappend ties $tie
            }
        }
    }
    set rows [rows_along $macro 2]
    if {[dict exists $macro_registers [$macro getName]]} {
        foreach entry [dict get $macro_registers [$macro getName]] {
            foreach iterm [[lindex $entry 1] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set tie [tie_target [$iterm getNet]]
                    if {$tie ne {}} {
                        lappend ties $tie
                    }
                }
            }
        }
        set rows [lrange [rows_along $macro 4] 2 3]
    }
    incr fixed_ties [place_in_rows $macro $ties $rows]
}
utl::report "macro tie cells: $fixed_ties fixed behind the macros' pin edges"

# Timing-driven mode takes about 15 minutes here against 4.5 without it,
# but without it repair_design later added 8,687 buffers and setup repair
# started from -13.4 ns, against 1,000 buffers and -1.5 ns with it.
global_placement -routability_driven -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
source flow/stitch.tcl
global_connect
check_supply

check_constraints func

write_db $build/5_global_place.odb
