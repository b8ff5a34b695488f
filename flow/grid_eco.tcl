# ==========================================================================
# grid_eco.tcl : rail stacks in the SRAM channels, metal only
# ==========================================================================

set timing_modes {func shift bist}
source flow/setup.tcl
source flow/eco_check.tcl
source flow/held_routes.tcl

set eco_input  9_final
set eco_output 10_final
file delete -force $build/$eco_output.odb $build/${eco_output}_unchecked.odb
file mkdir $build/reports $build/logs

read_db $build/$eco_input.odb
set ::clock_tree_built 1
read_modes $timing_modes $build/$eco_input
foreach mode $timing_modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set_propagated_clock [all_clocks]
}
source flow/wire_rc.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {microns} {
    return [expr {int(round($microns * $::dbu))}]
}

# --------------------------------------------------------------------------
# Clock transitions at every corner
# --------------------------------------------------------------------------
# The sign-off judges clock slew at register and macro clock pins. The
# whole tree is read here, buffer inputs and the clock ports' nets too.
proc clock_tree_transitions {} {
    set found {}
    foreach corner {slow typ fast} {
        set scenes [list [sta::find_scene func_$corner]]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach net [clock_nets] {
            foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
                set pin_worst 0.0
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set pin_worst [expr {max($pin_worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
                    }
                }
                if {$pin_worst > $::clock_transition_limit} {
                    incr over
                }
                if {$pin_worst > $worst} {
                    set worst $pin_worst
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        lappend found [list $corner $worst $worst_pin $over]
    }
    return $found
}

proc write_clock_tree_transitions {label transitions path} {
    set report [open $path a]
    foreach entry $transitions {
        lassign $entry corner worst pin over
        puts $report [format "%-7s %-5s %8.1f ps  %5d pins over 150 ps  worst at %s" \
            $label $corner [expr {$worst * 1000.0}] $over $pin]
    }
    close $report
}

# --------------------------------------------------------------------------
# Figures before
# --------------------------------------------------------------------------
# Each A_DOUT bit of an LLR macro drives two registers up to 1 mm apart,
# which waits for a base-layer release. The worst setup slack through
# those pins is noted at the slow corner.
proc llr_read_slack {label} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_1P_512x32* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
                lappend pins [get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            }
        }
    }
    foreach mode {func bist} {
        set path [lindex [find_timing_paths -through $pins -path_delay max -sort_by_slack \
            -group_path_count 1 -corner ${mode}_slow] 0]
        utl::report [format "grid_eco %s: LLR read setup slack %s slow %.3f ns through %d A_DOUT pins, to %s" \
            $label $mode [get_property $path slack] [llength $pins] [get_full_name [$path pin]]]
    }
}

set before [eco_figures $build/reports/antenna_grid_eco_before.rpt]
write_figures $before $build/reports/grid_eco_figures_before.txt
report_figures before $before
file delete -force $build/reports/grid_eco_clock_tree.rpt
write_clock_tree_transitions before [clock_tree_transitions] $build/reports/grid_eco_clock_tree.rpt
llr_read_slack before

# --------------------------------------------------------------------------
# Grid as released
# --------------------------------------------------------------------------
# Rails are the Metal1 follow-pin wires, a stack is any via from Metal1
# up, and straps are the stripes on Metal5 (over the SRAMs) and TopMetal1.
set rails   {}
set stacks  [dict create]
set special {}
foreach net_name {VDD VSS} {
    set straps($net_name,Metal5)    {}
    set straps($net_name,TopMetal1) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set lower [[$via getBottomLayer] getName]
                set upper [[$via getTopLayer] getName]
                lappend special [list $net_name $lower $corners] [list $net_name $upper $corners]
                if {$upper eq "TopMetal1"} {
                    lappend special [list $net_name TopVia1 $corners]
                }
                if {$lower eq "Metal1"} {
                    dict lappend stacks "$net_name [expr {([$box yMin] + [$box yMax]) / 2}]" \
                        [list [$box xMin] [$box xMax]]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            lappend special [list $net_name $layer $corners]
            if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list $net_name {*}$corners]
            } elseif {$layer in {Metal5 TopMetal1} && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps($net_name,$layer) $corners
            }
        }
    }
}

proc stack_between {net_name y x0 x1} {
    if {![dict exists $::stacks "$net_name $y"]} {
        return 0
    }
    foreach span [dict get $::stacks "$net_name $y"] {
        lassign $span sx0 sx1
        if {$sx0 < $x1 && $sx1 > $x0} {
            return 1
        }
    }
    return 0
}

# --------------------------------------------------------------------------
# Places for new stacks
# --------------------------------------------------------------------------
# Full stack: a TopMetal1 strap of the rail's net crosses the rail and no
# stack stands there. pdngen makes none where a rail reaches into an SRAM
# grid's 2 um halo, even by 0.04 um, which leaves three VSS rails without
# stacks along the sample column and one VDD rail along the LLR column.
#
# Bridge: a rail ends beside an SRAM, under an SRAM grid Metal5 strap of its
# own net that reaches over the rail's end. Its stack was taken out at the
# grid stage, where its TopVia1 stood a few tenths of a micron from the
# SRAM grid's TopVia1 array (TV1.a, TV1.b). The bridge stops on Metal4 and
# joins the Metal5 strap with Via4 cuts, so it has no TopVia1.
set bridge_reach [dbu 1.5]
set bridge_span  [dbu 1.5]
set places {}
foreach rail $rails {
    lassign $rail net_name x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach strap $straps($net_name,TopMetal1) {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1 && ![stack_between $net_name $y $sx0 $sx1]} {
            lappend places [list full $net_name [expr {($sx0 + $sx1) / 2}] $y $strap]
        }
    }
    foreach strap $straps($net_name,Metal5) {
        lassign $strap sx0 sy0 sx1 sy1
        set gap [expr {max($sy0 - $y1, $y0 - $sy1, 0)}]
        set ox0 [expr {max($x0, $sx0)}]
        set ox1 [expr {min($x1, $sx1)}]
        if {$gap > $bridge_reach || $ox1 - $ox0 < $bridge_span || ($ox0 != $x0 && $ox1 != $x1)} {
            continue
        }
        if {![stack_between $net_name $y $ox0 $ox1]} {
            lappend places [list bridge $net_name [expr {($ox0 + $ox1) / 2}] $y $strap [list $ox0 $ox1]]
        }
    }
}
utl::report "grid_eco: [llength $places] places for new stacks"

# --------------------------------------------------------------------------
# Stack shapes
# --------------------------------------------------------------------------
# Cut arrays follow the via rules that pdngen used for the core stacks.
# Via1 to Via4 take 0.19 um cuts at 0.22 um, TopVia1 0.42 um cuts at
# 0.42 um. Three cuts is the least on Via2, below which the Metal3 landing
# is under the 0.144 um2 minimum area.
set via_rules {
    Metal1 Via1    Metal2    via1Array 0.19 0.22 {0.05 0.125} {0.005 0.05}
    Metal2 Via2    Metal3    via2Array 0.19 0.22 {0.005 0.05} {0.05 0.005}
    Metal3 Via3    Metal4    via3Array 0.19 0.22 {0.05 0.005} {0.005 0.05}
    Metal4 Via4    Metal5    via4Array 0.19 0.22 {0.005 0.05} {0.05 0.005}
    Metal5 TopVia1 TopMetal1 viagen56  0.42 0.42 {0.1 0.1}    {0.42 0.42}
}

proc array_width {cut spacing cuts} {
    return [expr {$cuts * $cut + ($cuts - 1) * $spacing}]
}

# One via of the stack: the via's lower layer, cut count and centre, and
# the boxes of its cuts and its two metals.
proc stack_via {lower cuts x y} {
    foreach {bottom cut top rule size spacing below above} $::via_rules {
        if {$bottom ne $lower} {
            continue
        }
        set half_x [expr {[dbu [array_width $size $spacing $cuts]] / 2}]
        set half_y [expr {[dbu $size] / 2}]
        set shapes {}
        foreach layer [list $bottom $top] enclosure [list $below $above] {
            lassign $enclosure ex ey
            lappend shapes [list $layer [expr {$x - $half_x - [dbu $ex]}] [expr {$y - $half_y - [dbu $ey]}] \
                [expr {$x + $half_x + [dbu $ex]}] [expr {$y + $half_y + [dbu $ey]}]]
        }
        lappend shapes [list $cut [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
        return [list $lower $cuts $x $y $shapes]
    }
    utl::error FLW 80 "no via rule above $lower"
}

# The block via of a lower layer and cut count, made when first used.
proc block_via {lower cuts} {
    foreach {bottom cut top rule size spacing below above} $::via_rules {
        if {$bottom ne $lower} {
            continue
        }
        set name grid_eco_[string tolower $cut]_$cuts
        set via [$::block findVia $name]
        if {$via ne "NULL"} {
            return $via
        }
        set via [odb::dbVia_create $::block $name]
        $via setViaGenerateRule [$::tech findViaGenerateRule $rule]
        set params [odb::dbViaParams]
        $params setBottomLayer [$::tech findLayer $bottom]
        $params setCutLayer [$::tech findLayer $cut]
        $params setTopLayer [$::tech findLayer $top]
        $params setXCutSize [dbu $size]
        $params setYCutSize [dbu $size]
        $params setXCutSpacing [dbu $spacing]
        $params setYCutSpacing [dbu $spacing]
        $params setXBottomEnclosure [dbu [lindex $below 0]]
        $params setYBottomEnclosure [dbu [lindex $below 1]]
        $params setXTopEnclosure [dbu [lindex $above 0]]
        $params setYTopEnclosure [dbu [lindex $above 1]]
        $params setNumCutRows 1
        $params setNumCutCols $cuts
        $via setViaParams $params
        return $via
    }
    utl::error FLW 80 "no via rule above $lower"
}

# A full stack: Via1 to Via4 and TopVia1 at one point of the rail. The core
# stacks have four cuts on every level, as wide as the strap. Narrower ones
# block fewer signal wires. Each stays at its strap's centre: a stack moved
# along its strap in the stage's second run of r24 left gaps of up to
# 42.1 um between stacks, against the 37.8 um pitch.
proc full_stack {x y cuts top_cuts} {
    set vias {}
    foreach lower {Metal1 Metal2 Metal3 Metal4} {
        lappend vias [stack_via $lower $cuts $x $y]
    }
    lappend vias [stack_via Metal5 $top_cuts $x $y]
    return [list $vias {}]
}

# A bridge: Via1 to Via3 on the rail, a Metal4 landing up or down to the
# Metal5 strap, and Via4 inside the strap.
proc bridge_stack {x y cuts strap} {
    lassign $strap sx0 sy0 sx1 sy1
    set inset [dbu 0.3]
    set strap_y [expr {min(max($y, $sy0 + $inset), $sy1 - $inset)}]
    set vias {}
    foreach lower {Metal1 Metal2 Metal3} {
        lappend vias [stack_via $lower $cuts $x $y]
    }
    set top [stack_via Metal4 $cuts $x $strap_y]
    lappend vias $top
    set landing {}
    if {$strap_y != $y} {
        set half [expr {([dbu [array_width 0.19 0.22 $cuts]] + [dbu 0.01]) / 2}]
        set reach [dbu 0.145]
        lappend landing [list Metal4 [expr {$x - $half}] [expr {min($y, $strap_y) - $reach}] \
            [expr {$x + $half}] [expr {max($y, $strap_y) + $reach}]]
    }
    return [list $vias $landing]
}

proc stack_shapes {stack} {
    lassign $stack vias landing
    set shapes $landing
    foreach via $vias {
        lappend shapes {*}[lindex $via 4]
    }
    return $shapes
}

# Candidate stacks for a place, best first: the core's own stack at the
# strap centre, then narrower ones, and for a bridge the same along the
# rail's end.
proc candidates {place} {
    lassign $place kind net_name x y strap span
    set found {}
    if {$kind eq "full"} {
        lappend found [full_stack $x $y 4 4]
        foreach cuts {4 3} {
            lappend found [full_stack $x $y $cuts 2]
        }
        return $found
    }
    lassign $span ox0 ox1
    set step [dbu 0.24]
    for {set shift 0} {$shift <= $ox1 - $ox0} {incr shift $step} {
        foreach side {1 -1} {
            if {$shift == 0 && $side < 0} {
                continue
            }
            set bridge_x [expr {$x + $side * $shift}]
            foreach cuts {4 3} {
                set half [expr {[dbu [array_width 0.19 0.22 $cuts]] / 2 + [dbu 0.1]}]
                if {$bridge_x - $half >= $ox0 && $bridge_x + $half <= $ox1} {
                    lappend found [bridge_stack $bridge_x $y $cuts $strap]
                }
            }
        }
    }
    return $found
}

# --------------------------------------------------------------------------
# Clearance
# --------------------------------------------------------------------------
# Every shape of a candidate is widened by the spacing margin and tested
# against the supply shapes, the macros and the signal wires on its layer.
# The margin covers the 0.24 um spacing of wide Metal2 to Metal5 and the
# TopVia1 spacing.
set margin [dbu 0.42]
set bucket [dbu 4.0]

proc buckets {x0 y0 x1 y1} {
    set keys {}
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
            lappend keys "$bx $by"
        }
    }
    return $keys
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc widened {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $::margin}] [expr {$y0 - $::margin}] [expr {$x1 + $::margin}] [expr {$y1 + $::margin}]]
}

# Index of the widened candidate shapes, so that each wire shape of the
# block is tested against the few candidates near it.
set candidate_list {}
set shape_index [dict create]
foreach place $places {
    set options [candidates $place]
    lappend candidate_list $options
    set place_number [expr {[llength $candidate_list] - 1}]
    set option_number 0
    foreach option $options {
        foreach shape [stack_shapes $option] {
            set layer [lindex $shape 0]
            set box [widened [lrange $shape 1 4]]
            foreach key [buckets {*}$box] {
                dict lappend shape_index "$layer $key" [list $place_number $option_number $box]
            }
        }
        incr option_number
    }
}

proc hits {layer box} {
    set found {}
    lassign $box x0 y0 x1 y1
    foreach key [buckets $x0 $y0 $x1 $y1] {
        if {![dict exists $::shape_index "$layer $key"]} {
            continue
        }
        foreach entry [dict get $::shape_index "$layer $key"] {
            lassign $entry place_number option_number widened_box
            if {[overlaps $widened_box $box]} {
                lappend found "$place_number $option_number"
            }
        }
    }
    return [lsort -unique $found]
}

# Supply shapes: a shape of the other net near a candidate shape, or one
# of the same net that it does not touch, rules the candidate out. Macros
# block Metal1 to Metal4.
set ruled_out [dict create]
foreach entry $special {
    lassign $entry net_name layer box
    foreach hit [hits $layer $box] {
        lassign $hit place_number option_number
        set place_net [lindex $places $place_number 1]
        if {$place_net ne $net_name} {
            dict set ruled_out $hit "$net_name $layer"
            continue
        }
        set touches 0
        set option [lindex $candidate_list $place_number $option_number]
        foreach shape [stack_shapes $option] {
            if {[lindex $shape 0] eq $layer && [overlaps [lrange $shape 1 4] $box]} {
                set touches 1
            }
        }
        if {!$touches} {
            dict set ruled_out $hit "$net_name $layer near"
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    foreach layer {Metal2 Metal3 Metal4} {
        foreach hit [hits $layer $box] {
            dict set ruled_out $hit "macro [$inst getName]"
        }
    }
}

# Signal wires: every net with a shape near a candidate. A clock wire rules
# the candidate out, since clock routes stay as released.
set clock_names [dict create]
foreach net [clock_nets] {
    dict set clock_names [$net getName] 1
}

# Signal nets kept as released, each with the reason, found by earlier
# runs of this stage. Like a clock wire, each rules a candidate out.
set nets_kept {
    {u_trellis/g_ram\[1\].u_forward_ram/net41462}
        "its new route broke the antenna ratio at forward_ram[1] A_BIST_WEN (Metal4 cumulative 246 against 200)"
}
set blocked [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shape_count 0
foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set name [$net getName]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            incr shape_count
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                foreach hit [hits $layer $box] {
                    if {[dict exists $clock_names $name]} {
                        dict set ruled_out $hit "clock net $name"
                    } elseif {[dict exists $nets_kept $name]} {
                        dict set ruled_out $hit "net $name kept: [dict get $nets_kept $name]"
                    } else {
                        dict set blocked $hit $name 1
                    }
                }
            }
        }
    }
}
utl::report "grid_eco: $shape_count signal wire shapes read"

# Timing near its limit
# A blocked net counts as a thousand others when it ends a path near a
# timing limit, feeds the cell that drives such a net, or runs within a
# micron of such a net on the same layer, since its new route changes
# that net's coupling too. Hold at the fast corner was met by 0.3 ps in
# release 1.0. In a trial of this stage on r24's first routed database, a
# rerouted net moved from 0.28 um to 2.2 um beside the A_DIN[9] net of
# apriori_ram[1], which lost 22 fF and 8 ps of hold.
set hold_guard     0.020
set setup_guard    0.030
set coupling_reach [dbu 1.0]

proc limit_nets {} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_guard -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [get_full_name [$path pin]]
    }
    foreach path [find_timing_paths -path_delay max -slack_max $::setup_guard -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [get_full_name [$path pin]]
    }
    set found [dict create]
    foreach name [lsort -unique $ends] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL"} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                set input_net [$input getNet]
                if {[$input isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
                    dict set found [$input_net getName] $input_net
                }
            }
        }
    }
    return $found
}

proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

set limit [limit_nets]
set limit_index [dict create]
dict for {name net} $limit {
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        foreach key [buckets $x0 $y0 $x1 $y1] {
            dict lappend limit_index "$layer $key" [list $name $x0 $y0 $x1 $y1]
        }
    }
}

set critical [dict create]
foreach name [lsort -unique [concat {*}[lmap entry [dict values $blocked] {dict keys $entry}]]] {
    dict set critical $name [expr {[dict exists $limit $name] ? $name : ""}]
    if {[dict get $critical $name] ne ""} {
        continue
    }
    foreach box [wire_boxes [$block findNet $name]] {
        lassign $box layer x0 y0 x1 y1
        set reach [list [expr {$x0 - $coupling_reach}] [expr {$y0 - $coupling_reach}] \
                        [expr {$x1 + $coupling_reach}] [expr {$y1 + $coupling_reach}]]
        foreach key [buckets {*}$reach] {
            if {![dict exists $limit_index "$layer $key"]} {
                continue
            }
            foreach entry [dict get $limit_index "$layer $key"] {
                if {[lindex $entry 0] ne $name && [overlaps $reach [lrange $entry 1 4]]} {
                    dict set critical $name [lindex $entry 0]
                }
            }
        }
    }
}
set near_limit [llength [lsearch -all -not [dict values $critical] ""]]
utl::report "grid_eco: [dict size $limit] nets within $hold_guard ns of hold or $setup_guard ns of setup,\
    [dict size $critical] signal nets near a candidate, $near_limit of them near a limit or beside such a net"

# --------------------------------------------------------------------------
# Choice and insertion
# --------------------------------------------------------------------------
# Each place takes the candidate with the lowest cost, the earlier one on a
# tie. A place whose every candidate would route again a net near a timing
# limit, or that has no candidate left, keeps release 1.0's grid and is
# reported with the nets or with what ruled out its core stack.
set critical_cost 1000

# Places kept as released after a run of this stage, each with x and y in
# um and the reason.
set places_kept {}

proc kept_reason {x y} {
    foreach entry $::places_kept {
        lassign $entry kept_x kept_y reason
        if {abs([um $x] - $kept_x) < 0.01 && abs([um $y] - $kept_y) < 0.01} {
            return $reason
        }
    }
    return ""
}

proc cost {nets} {
    set total 0
    foreach name $nets {
        incr total [expr {[dict get $::critical $name] ne "" ? $::critical_cost : 1}]
    }
    return $total
}

set swires [dict create]
foreach net_name {VDD VSS} {
    dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set reroute [dict create]
set stack_report [open $build/reports/grid_eco_stacks.rpt w]
puts $stack_report [format "%-6s %-4s %10s %10s %5s %5s %8s %5s  %s" kind net "x (um)" "y (um)" cuts top blocked cost "nets or reason"]
set added 0
set skipped 0
set place_number 0
foreach place $places options $candidate_list {
    lassign $place kind net_name x y strap
    set best ""
    set best_count 0
    set option_number 0
    foreach option $options {
        set hit "$place_number $option_number"
        if {![dict exists $ruled_out $hit]} {
            set count [expr {[dict exists $blocked $hit] ? [cost [dict keys [dict get $blocked $hit]]] : 0}]
            if {$best eq "" || $count < $best_count} {
                set best $option_number
                set best_count $count
            }
        }
        incr option_number
    }
    set kept [kept_reason $x $y]
    if {$kept ne ""} {
        set reason $kept
        set best ""
    } elseif {$best ne "" && $best_count >= $critical_cost} {
        set names [dict keys [dict get $blocked "$place_number $best"]]
        set reason "would route again [join [lmap name $names {
            expr {[dict get $critical $name] eq "" ? $name : "$name (near [dict get $critical $name])"}}] {, }]"
        set best ""
    } elseif {$best eq ""} {
        set reason [expr {[dict exists $ruled_out "$place_number 0"] ? [dict get $ruled_out "$place_number 0"] : "no candidate fits"}]
    }
    if {$best eq ""} {
        puts $stack_report [format "%-6s %-4s %10.2f %10.2f %5s %5s %8s %5s  %s" $kind $net_name [um $x] [um $y] - - - - $reason]
        incr skipped
        incr place_number
        continue
    }
    set option [lindex $options $best]
    lassign $option vias landing
    set swire [dict get $swires $net_name]
    foreach via $vias {
        lassign $via lower via_cuts via_x via_y
        odb::dbSBox_create $swire [block_via $lower $via_cuts] $via_x $via_y STRIPE
    }
    foreach shape $landing {
        lassign $shape layer lx0 ly0 lx1 ly1
        odb::dbSBox_create $swire [$tech findLayer $layer] $lx0 $ly0 $lx1 $ly1 STRIPE
    }
    set nets {}
    if {[dict exists $blocked "$place_number $best"]} {
        set nets [dict keys [dict get $blocked "$place_number $best"]]
        foreach name $nets {
            dict set reroute $name 1
        }
    }
    set cuts [lindex $vias 0 1]
    set top_cuts [expr {$kind eq "full" ? [lindex $vias end 1] : "-"}]
    set stack_x [lindex $vias 0 2]
    puts $stack_report [format "%-6s %-4s %10.2f %10.2f %5s %5s %8d %5d  %s" $kind $net_name [um $stack_x] [um $y] \
        $cuts $top_cuts [llength $nets] $best_count [join $nets " "]]
    incr added
    incr place_number
}
close $stack_report
utl::report "grid_eco: $added stacks added, $skipped places left (grid_eco_stacks.rpt), [dict size $reroute] signal nets to route again"
global_connect

# --------------------------------------------------------------------------
# Blocked nets routed again
# --------------------------------------------------------------------------
# Every other net keeps its wire. The shapes of each wire are noted first,
# so that any route the router changed beside the blocked nets is found
# and named. The router writes every wire of the block back, so the wire
# codes change where the shapes do not.
proc wire_geometry {wire} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
    return [zlib crc32 [join [lsort -unique $shapes] ";"]]
}

proc wire_signatures {} {
    set found [dict create]
    foreach net [signal_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set found [$net getName] [wire_geometry $wire]
        }
    }
    return $found
}

set signatures_before [wire_signatures]
set held [hold_clock_wires [clock_nets]]
utl::report "grid_eco: $held clock nets held"
set_flow_routing_layers
set reroute_nets [lmap name [dict keys $reroute] {$block findNet $name}]
route_without_wires $reroute_nets grid_eco $build/reports/grid_eco_route
release_clock_wires

set changed {}
dict for {name signature} $signatures_before {
    if {[dict exists $reroute $name]} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_geometry $wire] != $signature} {
        lappend changed $name
    }
}
utl::report "grid_eco: [llength $changed] other nets changed by the router (grid_eco_other_nets.rpt)"
set changed_report [open $build/reports/grid_eco_other_nets.rpt w]
puts $changed_report [join $changed "\n"]
close $changed_report

# --------------------------------------------------------------------------
# Extraction and figures after
# --------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which rewrites the
# router's patch wires. Extraction runs in a session of its own, and each
# scene reads its corner's file anew.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_supply
write_db $build/${eco_output}_unchecked.odb
write_def $build/${eco_output}_unchecked.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/${eco_output}_unchecked.v
set ::env(EXTRACT_STAGE) ${eco_output}_unchecked
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl \
    >& $build/logs/extract_${eco_output}.log
foreach scene [sta::get_scenes *] {
    set corner [lindex [split $scene _] end]
    set file [expr {$corner eq "typ" ? "$build/${eco_output}_unchecked.spef" : "$build/${eco_output}_unchecked_$corner.spef"}]
    read_spef -corner $scene $file
}

set after [eco_figures $build/reports/antenna_grid_eco_after.rpt]
write_figures $after $build/reports/grid_eco_figures_after.txt
report_figures after $after
write_clock_tree_transitions after [clock_tree_transitions] $build/reports/grid_eco_clock_tree.rpt
llr_read_slack after
foreach corner {slow fast} {
    report_checks -path_delay max -corner func_$corner -group_path_count 5 -format end
    report_checks -path_delay min -corner func_$corner -group_path_count 5 -format end
}

# --------------------------------------------------------------------------
# Final database
# --------------------------------------------------------------------------
# The DEF, netlist and parasitics take their final names with the
# database, once no class is worse. The netlist is the released one,
# written again from this database.
accept_eco $build/reports/grid_eco_figures_before.txt $build/reports/grid_eco_figures_after.txt \
    $build/${eco_output}_unchecked.odb $build/$eco_output.odb
foreach suffix {.def .v .spef _slow.spef _fast.spef} {
    file rename -force $build/${eco_output}_unchecked$suffix $build/$eco_output$suffix
}
