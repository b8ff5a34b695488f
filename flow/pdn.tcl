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

define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Stacks beside the SRAM grid
# --------------------------------------------------------------------------
# Where a TopMetal1 strap crosses a macro edge, the SRAM grid joins its
# Metal5 strap to it with a TopVia1 array while the core grid drops a
# rail stack into the same strap a few tenths of a micron away, and the
# two arrays break the TopVia1 size and spacing rules (TV1.a, TV1.b) and
# the Metal5 spacing. Such a rail stack is removed: the rail ends at the
# macro halo and is fed from its other straps.
proc sbox_um {box} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc boxes_near {a b distance} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 + $distance && $bx0 < $ax1 + $distance
                  && $ay0 < $by1 + $distance && $by0 < $ay1 + $distance}]
}

set sram_straps {}
set rail_stacks [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "Metal5" && [$box getWireShapeType] eq "STRIPE"} {
                    lappend sram_straps [sbox_um $box]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![regexp {^via[1-5]_[2-6]_[0-9]+_440_} [$via getName]]} {
                continue
            }
            lassign [sbox_um $box] x0 y0 x1 y1
            set key [format "%s %.3f %.3f" $net_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            dict lappend rail_stacks $key $box
        }
    }
}

set removed 0
set removed_boxes {}
dict for {key boxes} $rail_stacks {
    set clash 0
    foreach box $boxes {
        if {![string match "via5_6_*" [[$box getBlockVia] getName]]} {
            continue
        }
        foreach strap $sram_straps {
            if {[boxes_near [sbox_um $box] $strap 0.5]} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        foreach box $boxes {
            lappend removed_boxes [sbox_um $box]
            odb::dbSBox_destroy $box
        }
        incr removed
    }
}

# Metal5 fill that pdngen laid between such a stack and the strap would
# be left floating.
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
                continue
            }
            foreach removed_box $removed_boxes {
                if {[boxes_near [sbox_um $box] $removed_box 0.0]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
utl::report "grid: $removed rail stacks removed beside the SRAM grid"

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
