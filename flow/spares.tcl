# ==========================================================================
# spares.tcl : spare cell groups at their table sites
# ==========================================================================

source flow/setup.tcl
read_db $build/5_global_place.odb
source flow/spare_sites.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Occupied stretches of each row
# --------------------------------------------------------------------------
# Only fixed cells and blockages count here. The globally placed cells are
# legalized round the spares in place.tcl.
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
set occupied [dict create]

proc occupy {x0 y0 x1 y1} {
    foreach row $::rows {
        set box [$row getBBox]
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
            continue
        }
        dict lappend ::occupied $row [list $x0 $x1]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free spot nearest the site, within the table's tolerance, which the
# floorplan check holds every spare cell to
proc place_near {inst site_x site_y} {
    set width [[$inst getMaster] getWidth]
    set reach [ord::microns_to_dbu $::spare_tolerance]
    set best ""
    set best_distance 1e18
    foreach row $::rows {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $site_y) > $reach} {
            continue
        }
        set site_width [$row getSpacing]
        set used {}
        if {[dict exists $::occupied $row]} {
            set used [lsort -integer -index 0 [dict get $::occupied $row]]
        }
        lappend used [list [$box xMax] [$box xMax]]
        set start [$box xMin]
        foreach interval $used {
            lassign $interval used_x0 used_x1
            set low  [expr {[$box xMin] + (($start - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {[$box xMin] + (($used_x0 - $width - [$box xMin]) / $site_width) * $site_width}]
            if {$high >= $low} {
                set x [expr {$site_x - $width / 2}]
                set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
                set x [expr {min(max($x, $low), $high)}]
                set distance [expr {abs($x + $width / 2 - $site_x) + abs($row_y - $site_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $row $x]
                }
            }
            set start [expr {max($start, $used_x1)}]
        }
    }
    if {$best eq "" || $best_distance > $reach} {
        utl::error FLW 81 "no free site within $::spare_tolerance um of the site of [$inst getName]"
    }
    lassign $best row x
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $row [list $x [expr {$x + $width}]]
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
# Every input is tied and every output left open. A flop's clock, data,
# scan input and scan enable are tied low, so that neither the tree builder
# nor the scan stitching takes it, and its reset is tied high, so that a
# fix can use it as a register without reset by its clock, data and output
# alone.
set spare_cells 0
set held {}
foreach {group site_x site_y} $spare_groups {
    set site_x [ord::microns_to_dbu $site_x]
    set site_y [ord::microns_to_dbu $site_y]
    set cells [dict create]
    foreach {role master_name} $spare_contents {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 82 "spare master $master_name not found"
        }
        dict set cells $role [odb::dbInst_create $block $master spare_${group}_$role]
    }

    set high [odb::dbNet_create $block spare_${group}_high]
    [[dict get $cells tie_high] findITerm L_HI] connect $high
    set low_nets {}
    foreach role [dict keys $cells tie_low_*] {
        set net [odb::dbNet_create $block spare_${group}_low_[llength $low_nets]]
        [[dict get $cells $role] findITerm L_LO] connect $net
        lappend low_nets $net
    }

    set low_loads 0
    dict for {role inst} $cells {
        if {[string match tie_* $role]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                $iterm connect $high
            } else {
                set tie [expr {$low_loads / 8}]
                if {$tie >= [llength $low_nets]} {
                    utl::error FLW 84 "spare group $group: more than [expr {8 * [llength $low_nets]}] tied-low inputs"
                }
                $iterm connect [lindex $low_nets $tie]
                incr low_loads
            }
        }
    }

    # Flops first, so that the small cells fill round them
    set order [lsort -command {apply {{a b} {
        expr {[[[lindex $b 1] getMaster] getWidth] - [[[lindex $a 1] getMaster] getWidth]}
    }}} [lmap {role inst} $cells {list $role $inst}]]
    foreach entry $order {
        place_near [lindex $entry 1] $site_x $site_y
    }

    lappend held {*}[dict values $cells] $high {*}$low_nets
    incr spare_cells [dict size $cells]
}

# global_connect skips a dont_touch cell, so the flag is set after it.
global_connect
foreach object $held {
    $object setDoNotTouch 1
}
check_supply

# check_constraints is not run again here: it takes a tied clock pin for
# an unclocked register, where sign-off's constrained check passes it.

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr placed
    }
}
utl::report [format "placed %d spare groups of %d cells, %d cells, %.2f%% of %d placed cells" \
    [expr {[llength $spare_groups] / 3}] [expr {[llength $spare_contents] / 2}] $spare_cells \
    [expr {100.0 * $spare_cells / $placed}] $placed]

write_db $build/5_spares.odb
