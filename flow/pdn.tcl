# ==========================================================================
# pdn.tcl : power grid, SRAM straps and supply taps
# ==========================================================================

source flow/setup.tcl
read_db $build/3_scan.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
# VDDARRAY! of every SRAM is tied to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Straps alternate VDD and VSS at half the pitch on both top metals. The
# TopMetal1 pitch sets the length of Metal1 rail that each via stack
# feeds, and the rails are the first elements over their current limit.
set rail_width   0.44
set top1_width   8.0
set top1_pitch   37.8
set top2_width   8.0
set top2_pitch   75.6
set top1_spacing [expr {$top1_pitch / 2 - $top1_width}]
set top2_spacing [expr {$top2_pitch / 2 - $top2_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -spacing $top1_spacing -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -spacing $top2_spacing -offset 10.0
# A rail carries at most 0.26 mA, which four cuts a level carry with room
# to spare. Wider stacks only take Metal2 and Metal4 tracks from the router.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------
# Metal5 straps cross the upright Metal4 supply pins of each macro and
# reach TopMetal1 above.
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Rows stop 2 um from a macro (floorplan.tcl), but the rail on a row's
# edge reaches 0.22 um further. A 2 um halo above or below a macro covered
# the first rail by up to 0.12 um, and pdngen dropped every stack on it.
# The halo there is 1.5 um, inside the 1.78 um that such a rail leaves.
# The side halo stays at the rows' 2 um.
set sram_halo_side 2.0
set sram_halo_end  1.5

define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
    -halo [list $sram_halo_side $sram_halo_end $sram_halo_side $sram_halo_end]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Rail stacks under the SRAM grid's TopVia1
# --------------------------------------------------------------------------
# Where a TopMetal1 strap crosses a macro side edge, pdngen stretches the
# SRAM grid's Metal5 strap out to it and joins the two with a TopVia1
# array. A rail that ends under that strap also gets the core's stack,
# whose TopVia1 cuts then stand within the cut spacing of the array or on
# it (TV1.b). Such a stack keeps Via1 to Via4, which land in the SRAM
# strap of its own net, and only its TopVia1 is removed.
proc via_shapes {box layer_name} {
    set shapes {}
    lassign [$box getViaXY] x y
    foreach shape [[$box getBlockVia] getBoxes] {
        if {[[$shape getTechLayer] getName] eq $layer_name} {
            lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                                 [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
    }
    return $shapes
}

proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
    return [expr {hypot($dx, $dy)}]
}

proc overlapping {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# SRAM cuts are kept in 10 um buckets, since the block has some 20,000
# rail stacks.
set bucket_size [ord::microns_to_dbu 10.0]

proc bucket_of {x y} {
    return [list [expr {$x / $::bucket_size}] [expr {$y / $::bucket_size}]]
}

# A full stack whose Metal5 landing stops short of an SRAM strap of its
# net by less than the Metal5 spacing (M5.b) is joined to the strap by a
# patch as wide as the landing, where pdngen left no fill.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set joints 0

proc join_landing {box landing straps} {
    lassign $landing lx0 ly0 lx1 ly1
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set run [expr {min($lx1, $sx1) - max($lx0, $sx0)}]
        set gap [expr {max($sy0 - $ly1, $ly0 - $sy1)}]
        if {$run <= 0 || $gap <= 0 || $gap >= [$::metal5 findV55Spacing [expr {$sy1 - $sy0}] $run]} {
            continue
        }
        set y0 [expr {$sy0 > $ly1 ? $ly1 : $sy1}]
        set y1 [expr {$sy0 > $ly1 ? $sy0 : $ly0}]
        odb::dbSBox_create [$box getSWire] $::metal5 [expr {max($lx0, $sx0)}] $y0 [expr {min($lx1, $sx1)}] $y1 DRCFILL
        incr ::joints
    }
}

set cut_spacing [[[ord::get_db_tech] findLayer TopVia1] getSpacing]
set bridges 0
foreach net_name {VDD VSS} {
    set sram_arrays [dict create]
    set rail_arrays {}
    set rail_landings [dict create]
    set sram_straps [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "Metal5" && [$box getWireShapeType] eq "STRIPE"} {
                    dict lappend sram_straps [expr {[$box yMin] / $bucket_size}] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [string match via4_5_*_440_* [$via getName]]} {
                dict set rail_landings [$box getViaXY] [lindex [via_shapes $box Metal5] 0]
            }
            if {$via eq "NULL" || ![string match via5_6_* [$via getName]]} {
                continue
            }
            if {[string match via5_6_*_440_* [$via getName]]} {
                lappend rail_arrays $box
            } else {
                foreach cut [via_shapes $box TopVia1] {
                    dict lappend sram_arrays [bucket_of {*}[lrange $cut 0 1]] $cut
                }
            }
        }
    }

    foreach box $rail_arrays {
        set clash 0
        foreach cut [via_shapes $box TopVia1] {
            lassign [bucket_of {*}[lrange $cut 0 1]] bx by
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                    if {![dict exists $sram_arrays $key]} {
                        continue
                    }
                    foreach sram_cut [dict get $sram_arrays $key] {
                        if {[box_gap $cut $sram_cut] < $cut_spacing} {
                            set clash 1
                        }
                    }
                }
            }
        }
        set landing [lindex [via_shapes $box Metal5] 0]
        set near_straps {}
        set row [expr {[lindex $landing 1] / $bucket_size}]
        foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {[dict exists $sram_straps $key]} {
                lappend near_straps {*}[dict get $sram_straps $key]
            }
        }
        if {!$clash} {
            join_landing $box $landing $near_straps
            continue
        }
        set joined 0
        foreach strap $near_straps {
            if {[dict exists $rail_landings [$box getViaXY]]
                && [overlapping [dict get $rail_landings [$box getViaXY]] $strap]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            utl::error FLW 40 [format "%s rail stack at (%.2f, %.2f) meets an SRAM TopVia1 array but not its strap" \
                $net_name {*}[lmap value [$box getViaXY] {ord::dbu_to_microns $value}]]
        }
        odb::dbSBox_destroy $box
        incr bridges
    }
}
utl::report "grid: $bridges rail stacks end in the SRAM grid's Metal5 strap, $joints joined to it on Metal5"

# --------------------------------------------------------------------------
# Supply taps
# --------------------------------------------------------------------------
# Each rail enters at five TopMetal2 taps: the die centre and the centres
# of its four quadrants. A VDD tap sits on the VDD strap nearest its point
# and the VSS tap on the VSS strap next above it.
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set tap_length 20.0
set tap_points [list \
    [list [expr {$die_width / 2}] [expr {$die_height / 2}]] \
    [list [expr {$die_width / 4}] [expr {$die_height / 4}]] \
    [list [expr {3 * $die_width / 4}] [expr {$die_height / 4}]] \
    [list [expr {$die_width / 4}] [expr {3 * $die_height / 4}]] \
    [list [expr {3 * $die_width / 4}] [expr {3 * $die_height / 4}]]]

proc strap_centres {net_name layer_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $centres]
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

proc add_tap {bterm layer x y width length} {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer \
        [ord::microns_to_dbu [expr {$x - $length / 2}]] [ord::microns_to_dbu [expr {$y - $width / 2}]] \
        [ord::microns_to_dbu [expr {$x + $length / 2}]] [ord::microns_to_dbu [expr {$y + $width / 2}]]
    $bpin setPlacementStatus FIRM
}

set top2       [[ord::get_db_tech] findLayer TopMetal2]
set vdd_straps [strap_centres VDD TopMetal2]
set vss_straps [strap_centres VSS TopMetal2]

foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
}

foreach point $tap_points {
    lassign $point x y
    set vdd_y [nearest $vdd_straps $y]
    set vss_y [nearest $vss_straps [expr {$vdd_y + $top2_pitch / 2}]]
    add_tap [$block findBTerm VDD] $top2 $x $vdd_y $top2_width $tap_length
    add_tap [$block findBTerm VSS] $top2 $x $vss_y $top2_width $tap_length
    utl::report [format "grid taps at x %.2f: VDD y %.2f, VSS y %.2f" $x $vdd_y $vss_y]
}

# --------------------------------------------------------------------------
# Grid check
# --------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supply

write_db $build/4_pdn.odb
write_def $build/4_pdn.def
