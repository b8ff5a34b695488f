# ==========================================================================
# spare_grid.tcl : writes the spare group table
# ==========================================================================

# Run on a build's global placement, from the project's root:
#   BUILD_DIR=build/pnr openroad -no_init -exit flow/spare_grid.tcl
read_db $::env(BUILD_DIR)/5_global_place.odb
set block [ord::get_db_block]
set table flow/spare_sites.tcl

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# --------------------------------------------------------------------------
# Group contents
# --------------------------------------------------------------------------
# Enough for one register field, state condition or datapath bit in a
# metal-only change. Gates of drive 1 and 2 and a buf_4 reach a load about
# 110 um away without a resize. Every input takes a tie cell, eight loads
# at most for the Liberty fanout limit.
set contents {
    inverter_0  sg13g2_inv_2
    inverter_1  sg13g2_inv_2
    nand_0      sg13g2_nand2_1
    nand_1      sg13g2_nand2_1
    nor_0       sg13g2_nor2_1
    nor_1       sg13g2_nor2_1
    and_or_0    sg13g2_a21oi_1
    and_or_1    sg13g2_a22oi_1
    or_and      sg13g2_o21ai_1
    mux         sg13g2_mux2_1
    xor         sg13g2_xor2_1
    buffer      sg13g2_buf_4
    flop_0      sg13g2_sdfrbpq_1
    flop_1      sg13g2_sdfrbpq_1
    tie_high    sg13g2_tiehi
    tie_low_0   sg13g2_tielo
    tie_low_1   sg13g2_tielo
    tie_low_2   sg13g2_tielo
    tie_low_3   sg13g2_tielo
    tie_low_4   sg13g2_tielo
}

# --------------------------------------------------------------------------
# Free row stretches
# --------------------------------------------------------------------------
# Rows are already cut around the macros and their halos. Every placement
# blockage, pin channels and port strips included, is taken out as well.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set stretches {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    set pieces [list [list [microns [$box xMin]] [microns [$box xMax]]]]
    foreach blocked $blockages {
        lassign $blocked bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1} {
            continue
        }
        set remaining {}
        foreach piece $pieces {
            lassign $piece px0 px1
            if {$bx1 <= $px0 || $bx0 >= $px1} {
                lappend remaining $piece
                continue
            }
            if {$bx0 > $px0} {
                lappend remaining [list $px0 $bx0]
            }
            if {$bx1 < $px1} {
                lappend remaining [list $bx1 $px1]
            }
        }
        set pieces $remaining
    }
    foreach piece $pieces {
        lappend stretches [list [expr {($y0 + $y1) / 2}] {*}$piece]
    }
}

# A site keeps 20 um from the end of its stretch, or stands in the middle
# of a shorter one such as a port strip, so that its group packs round it
# in the neighbouring rows.
proc nearest_site {x y} {
    set best ""
    set best_distance 1e9
    foreach stretch $::stretches {
        lassign $stretch row_y x0 x1
        set margin [expr {min(20.0, ($x1 - $x0) / 2)}]
        set site_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set distance [expr {hypot($site_x - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $site_x $row_y]
        }
    }
    return [list $best $best_distance]
}

# --------------------------------------------------------------------------
# Grid sites
# --------------------------------------------------------------------------
# The core is cut into equal cells no wider or taller than the pitch. A
# site whose cell centre has no free row within half a pitch is left out,
# and a site within half a pitch of one already taken is dropped.
set pitch 150.0
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $lines}]

set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
        set y [expr {$core_y0 + ($line + 0.5) * $step_y}]
        lassign [nearest_site $x $y] site distance
        if {$site eq "" || $distance > $pitch / 2} {
            continue
        }
        lassign $site site_x site_y
        set taken 0
        foreach other $sites {
            if {hypot([lindex $other 1] - $site_x, [lindex $other 2] - $site_y) < $pitch / 2} {
                set taken 1
            }
        }
        if {!$taken} {
            lappend sites [list grid_${column}_$line $site_x $site_y]
        }
    }
}

# --------------------------------------------------------------------------
# Control sites
# --------------------------------------------------------------------------
# A late control fix is most likely in the APB registers, the pass
# sequencer and the BIST controller, so each gets a group at the centre of
# its cells as globally placed.
set units {
    apb       {^u_control/(u_apb|u_regs)/}
    sequencer {^u_control/[^/]+$}
    bist      {^u_mbist/}
}
dict for {unit pattern} $units {
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            set x_sum [expr {$x_sum + [microns $x]}]
            set y_sum [expr {$y_sum + [microns $y]}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 80 "no cells of unit $unit found by $pattern"
    }
    lassign [nearest_site [expr {$x_sum / $count}] [expr {$y_sum / $count}]] site distance
    lappend sites [list $unit {*}$site]
    utl::report [format "spare site %s: %d cells, %.1f um from their centre" $unit $count $distance]
}

# --------------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------------
# Every free stretch is sampled every 5 um along its row.
set worst 0.0
set worst_manhattan 0.0
set worst_point ""
foreach stretch $stretches {
    lassign $stretch y x0 x1
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 5.0}]} {
        set nearest 1e9
        set nearest_manhattan 1e9
        foreach site $sites {
            lassign $site name site_x site_y
            set nearest [expr {min($nearest, hypot($site_x - $x, $site_y - $y))}]
            set nearest_manhattan [expr {min($nearest_manhattan, abs($site_x - $x) + abs($site_y - $y))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [format "%.1f %.1f" $x $y]
        }
        set worst_manhattan [expr {max($worst_manhattan, $nearest_manhattan)}]
    }
}
utl::report [format "spare sites: %d, grid %d x %d at %.1f x %.1f um, worst distance %.1f um at (%s), %.1f um Manhattan" \
    [llength $sites] $columns $lines $step_x $step_y $worst $worst_point $worst_manhattan]

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
set file [open $table w]
puts $file "# =========================================================================="
puts $file "# spare_sites.tcl : spare groups, written by flow/spare_grid.tcl"
puts $file "# =========================================================================="
puts $file ""
puts $file [format "# Grid of %d x %d cells at %.1f x %.1f um. The farthest free row point" $columns $lines $step_x $step_y]
puts $file [format "# lies %.1f um from a group (%.1f um Manhattan)." $worst $worst_manhattan]
puts $file "set spare_tolerance 30.0"
puts $file ""
puts $file "# Cell of each group, by role"
puts $file "set spare_contents {"
foreach {role master} $contents {
    puts $file [format "    %-11s %s" $role $master]
}
puts $file "}"
puts $file ""
puts $file "# Group, site x and y in um"
puts $file "set spare_groups {"
foreach site $sites {
    lassign $site name x y
    puts $file [format "    %-12s %8.2f %8.2f" $name $x $y]
}
puts $file "}"
close $file
utl::report "spare table written to $table"
