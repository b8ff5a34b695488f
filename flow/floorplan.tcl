# ==========================================================================
# floorplan.tcl : outline, macros, pins and keep-outs
# ==========================================================================

source flow/setup.tcl
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------------
# ABC's buffers are stripped here. The placer and repair_design rebuffer
# against real wire lengths.
remove_buffers
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Sized from the synthesis of the freeze netlist, for 56% of the core by
# cells and macros.
set die_width   2434.56
set die_height  1623.04
set core_left   10.08
set core_bottom 11.34

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] [expr {$die_height - $core_bottom}]] \
    -site CoreSite

# The platform's tracks miss the cells' pin grid on Metal2 and Metal4
# (0.42 um where the sites and pins step by 0.48 um). Upright tracks here
# follow the site pitch and level ones the 0.42 um row grid, as the
# technology LEF's pitches give; the top metals keep the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

set core       [$block getCoreArea]
set core_x0    [ord::dbu_to_microns [$core xMin]]
set core_y0    [ord::dbu_to_microns [$core yMin]]
set core_x1    [ord::dbu_to_microns [$core xMax]]
set core_y1    [ord::dbu_to_microns [$core yMax]]

# place_macro moves a macro by up to one track to align its pins, so the
# east and north columns keep one micron from the core edge.
set edge_clearance 1.0

# --------------------------------------------------------------------------
# Macro queries
# --------------------------------------------------------------------------
# Macros are found by master and by the generate index in their path.
proc find_macros {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]
            && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command compare_index $found]
}

proc compare_index {a b} {
    regexp {\[(\d+)\\?\]} [$a getName] -> index_a
    regexp {\[(\d+)\\?\]} [$b getName] -> index_b
    return [expr {$index_a - $index_b}]
}

proc place_at {inst x y orientation} {
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {round($y / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set sample_rams   [find_macros *_256x48_*]
set forward_rams  [find_macros *_256x64_*]
set param_ram     [find_macros *_64x64_*]
set ext_rams      [find_macros *_512x32_* *ext_ram*]
set apriori_rams  [find_macros *_512x32_* *apriori_ram*]

foreach {group count} {sample_rams 8 forward_rams 2 param_ram 1 ext_rams 2 apriori_rams 2} {
    if {[llength [set $group]] != $count} {
        utl::error FLW 10 "found [llength [set $group]] of $count macros for $group"
    }
}

# --------------------------------------------------------------------------
# Sample bank: west column
# --------------------------------------------------------------------------
# Pairs stack bottom to top as sample_ram 0-1, 2-3, gap, 4-5, 6-7. In each
# pair the lower macro is mirrored so that both face the shared channel.
set sample_height  118.78
set sample_channel 110.0
set back_gap       7.56
set pair_height    [expr {2 * $sample_height + $sample_channel}]
set sample_gap     [expr {$core_y1 - $core_y0 - 4 * $pair_height - 2 * $back_gap - $edge_clearance}]

set pair_bottoms [list \
    $core_y0 \
    [expr {$core_y0 + $pair_height + $back_gap}] \
    [expr {$core_y1 - 2 * $pair_height - $back_gap - $edge_clearance}] \
    [expr {$core_y1 - $pair_height - $edge_clearance}]]

set sample_channels {}
foreach bottom $pair_bottoms pair {0 1 2 3} {
    set lower [lindex $sample_rams [expr {2 * $pair}]]
    set upper [lindex $sample_rams [expr {2 * $pair + 1}]]
    place_at $lower $core_x0 $bottom MX
    place_at $upper $core_x0 [expr {$bottom + $sample_height + $sample_channel}] R0
    lappend sample_channels [expr {$bottom + $sample_height}]
}
set sample_right [expr {$core_x0 + 596.48}]

# --------------------------------------------------------------------------
# LLR bank: east column
# --------------------------------------------------------------------------
# Timeslot 0 sits south and timeslot 1 north. ext_ram is mirrored below
# apriori_ram, with the pins of both in the shared channel.
set llr_width    416.64
set llr_height   191.34
set llr_channel  80.0
set llr_left     [expr {$core_x1 - $llr_width - $edge_clearance}]
set llr_pair     [expr {2 * $llr_height + $llr_channel}]

set llr_bottoms [list $core_y0 [expr {$core_y1 - $llr_pair - $edge_clearance}]]
set llr_channels {}
foreach bottom $llr_bottoms slot {0 1} {
    place_at [lindex $ext_rams $slot]     $llr_left $bottom MX
    place_at [lindex $apriori_rams $slot] $llr_left [expr {$bottom + $llr_height + $llr_channel}] R0
    lappend llr_channels [expr {$bottom + $llr_height}]
}
set llr_gap_bottom [expr {$core_y0 + $llr_pair}]
set llr_gap_top    [expr {$core_y1 - $llr_pair - $edge_clearance}]

# --------------------------------------------------------------------------
# Forward metrics: north and south edges
# --------------------------------------------------------------------------
# forward_ram 0 stands at the north edge facing down, forward_ram 1 at the
# south edge mirrored to face up, so that both face the trellis between
# them and no net of one crosses the other.
set forward_width   784.48
set forward_height  118.78
set forward_left    [expr {($sample_right + $llr_left - $forward_width) / 2}]
set forward_top     [expr {$core_y1 - $forward_height - $edge_clearance}]
set forward_south   660.0

place_at [lindex $forward_rams 0] $forward_left $forward_top R0
place_at [lindex $forward_rams 1] $forward_south $core_y0 MX
set south_macro_right [expr {$forward_south + $forward_width}]

# --------------------------------------------------------------------------
# Parameter RAM: middle gap of the sample bank
# --------------------------------------------------------------------------
# param_ram sits on the back of sample_ram 3 with its pins up, and reaches
# past the column into the estimator. Its pin channel runs up to the back
# of sample_ram 4 and out to the east.
set param_height 64.36
set gap_bottom   [expr {$core_y0 + 2 * $pair_height + $back_gap}]
set gap_top      [expr {$gap_bottom + $sample_gap}]
set param_bottom [expr {$gap_bottom + $back_gap}]
set param_top    [expr {$param_bottom + $param_height}]
set param_right  [expr {$core_x0 + 784.48}]

place_at $param_ram $core_x0 $param_bottom MX

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# Pin channels keep a small share of their area for the tie cells at the
# pins and leave the rest of the tracks to the pins' nets. In the sample
# column any other cell there, and in the port strip of its middle gap,
# would reach the other channels only around the column, so those hold 3%
# and 1% while the global placer runs. Repair buffers may still be
# legalized into them (place.tcl).
set channel_density 10
set sample_density  3
set port_strip      25.0

foreach bottom $sample_channels {
    create_blockage -region [list $core_x0 $bottom $sample_right [expr {$bottom + $sample_channel}]] \
        -max_density $sample_density
}
foreach bottom $llr_channels {
    create_blockage -region [list $llr_left $bottom $core_x1 [expr {$bottom + $llr_channel}]] \
        -max_density $channel_density
}

# The middle gap of the sample bank holds param_ram, its pin channel and
# the port strip of the fe_ pins. The sliver under param_ram holds no
# useful rows.
create_blockage -region [list $core_x0 $gap_bottom $param_right $param_bottom]
create_blockage -region [list [expr {$core_x0 + $port_strip}] $param_top $sample_right $gap_top] \
    -max_density $sample_density
create_blockage -region [list $core_x0 $param_top [expr {$core_x0 + $port_strip}] $gap_top] -max_density 1

# The gap in the middle of the LLR bank lies behind the backs of two
# macros, so logic placed there reaches its SRAM pins only across a macro.
# It keeps a strip at the ports for the port buffers and holds no other
# cells.
create_blockage -region [list $llr_left $llr_gap_bottom [expr {$core_x1 - $port_strip}] $llr_gap_top]

# Slivers between the backs of two sample pairs hold no useful rows.
foreach bottom [list [expr {$core_y0 + $pair_height}] [expr {$core_y1 - $pair_height - $back_gap - $edge_clearance}]] {
    create_blockage -region [list $core_x0 $bottom $sample_right [expr {$bottom + $back_gap}]]
}

# The SRAM grid keeps a 2 um halo free of vias, so a row closer than that
# would have a rail fed only from its far end. Such rows are cut.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set west_pins  [ports_matching {fe_* clk_fe rst_fe_n}]
set east_pins  [ports_matching {dec_*}]
set south_pins [ports_matching {apb_* test_* clk_core rst_core_n clk_apb rst_apb_n}]

set_io_pin_constraint -pin_names $west_pins  -region "left:[expr {$param_top + 5}]-[expr {$gap_top - 5}]"
set_io_pin_constraint -pin_names $east_pins  -region "right:$llr_gap_bottom-$llr_gap_top"
set_io_pin_constraint -pin_names $south_pins -region "bottom:[expr {$south_macro_right + 10}]-[expr {$llr_left - 10}]"

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.0 -corner_avoidance 0

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::report [format "die %.2f x %.2f um, core %.3f mm2" $die_width $die_height [expr {$core_area / 1e6}]]
utl::report [format "cells %.3f mm2, macros %.3f mm2, utilization %.1f%%" \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/2_floorplan.odb
