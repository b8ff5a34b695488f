# ==========================================================================
# check_floorplan.tcl : floorplan, pin, keep-out and scan rules
# ==========================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_area {x0 y0 x1 y1} {
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
# Cells only grow after synthesis, so the placed figure can't fall below
# the starting 56%. Above 72% the block is not expected to route.
# Fill cells of a routed database are not counted.
proc is_fill {master} {
    return [regexp {^sg13g2_(fill|decap)_} [$master getName]]
}

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $cell_area / [box_area $core_x0 $core_y0 $core_x1 $core_y1]}]
verdict utilization [expr {$utilization >= 55.5 && $utilization <= 72.0}] \
    [format "%.1f%% of the core (56%% to 72%% allowed)" $utilization]

set ratio [expr {$die_x1 / $die_y1}]
verdict outline [expr {abs($ratio - 1.5) < 0.01}] [format "%.2f x %.2f um, aspect %.3f" $die_x1 $die_y1 $ratio]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set bad_orientation {}
set outside {}
set loose {}
set overlaps {}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad_orientation "$name [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set b [$other getBBox]
        if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            lappend overlaps "$name [$other getName]"
        }
    }
}
verdict macro_count [expr {[llength $macros] == 15}] "[llength $macros] macros"
verdict macro_orientation [expr {[llength $bad_orientation] == 0}] \
    [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "all R0 or MX"}]
verdict macro_legal [expr {[llength $outside] + [llength $overlaps] + [llength $loose] == 0}] \
    "outside core: [llength $outside], overlapping pairs: [llength $overlaps], not fixed: [llength $loose] [concat $outside $overlaps $loose]"

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# Where two macros face each other with their pin edges, the channel
# between them must carry a placement blockage of at most 25% density,
# and the placed cells must respect it.
proc pin_edge {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        return [list top [$box yMax]]
    }
    return [list bottom [$box yMin]]
}

proc cell_area_in {x0 y0 x1 y1} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [is_fill [$inst getMaster]] || ![$inst isPlaced]} {
            continue
        }
        set b [$inst getBBox]
        set total [expr {$total + [box_area [expr {max($x0, [microns [$b xMin]])}] [expr {max($y0, [microns [$b yMin]])}] \
            [expr {min($x1, [microns [$b xMax]])}] [expr {min($y1, [microns [$b yMax]])}]]}]
    }
    return $total
}

set channels 0
foreach inst $macros {
    lassign [pin_edge $inst] side edge
    if {$side ne "bottom"} {
        continue
    }
    set box [$inst getBBox]
    foreach other $macros {
        lassign [pin_edge $other] other_side other_edge
        set b [$other getBBox]
        set gap [microns [expr {$edge - [$b yMax]}]]
        if {$other eq $inst || $gap <= 0 || $gap > 120 || [$b xMax] <= [$box xMin] || [$b xMin] >= [$box xMax]} {
            continue
        }
        if {$other_side ne "top" && [$other getOrient] ne "R0"} {
            continue
        }
        incr channels
        set x0 [microns [expr {max([$box xMin], [$b xMin])}]]
        set x1 [microns [expr {min([$box xMax], [$b xMax])}]]
        set y0 [microns [$b yMax]]
        set y1 [microns $edge]
        set covered 0
        foreach blockage [$block getBlockages] {
            set region [$blockage getBBox]
            if {[microns [$region xMin]] <= $x0 + 1 && [microns [$region xMax]] >= $x1 - 1
                && [microns [$region yMin]] <= $y0 + 1 && [microns [$region yMax]] >= $y1 - 1
                && [$blockage getMaxDensity] <= 25.0} {
                set covered 1
            }
        }
        set density [expr {100.0 * [cell_area_in $x0 $y0 $x1 $y1] / [box_area $x0 $y0 $x1 $y1]}]
        verdict keepout [expr {$covered && $density <= 30.0}] \
            [format "channel %s / %s: blockage %s, cells %.1f%%" [$inst getName] [$other getName] \
                [expr {$covered ? "present" : "missing"}] $density]
    }
}
verdict keepout [expr {$channels > 0}] "$channels pin channels found"

# --------------------------------------------------------------------------
# Macro read registers
# --------------------------------------------------------------------------
# Every A_DOUT bit of a macro drives one register within 50 um; its antenna
# diodes (macro_diodes.tcl) are no load.
set read_nets 0
set long_nets {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr read_nets
        set box [$iterm getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set loads 0
        set registers 0
        foreach other [[$iterm getNet] getITerms] {
            if {$other eq $iterm || ![$other isInputSignal]
                || [string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
                continue
            }
            incr loads
            if {[string match sg13g2_*df* [[[$other getInst] getMaster] getName]]} {
                incr registers
            }
            set b [$other getBBox]
            set x0 [expr {min($x0, [$b xMin])}]
            set y0 [expr {min($y0, [$b yMin])}]
            set x1 [expr {max($x1, [$b xMax])}]
            set y1 [expr {max($y1, [$b yMax])}]
        }
        incr loads [llength [[$iterm getNet] getBTerms]]
        set length [microns [expr {$x1 - $x0 + $y1 - $y0}]]
        if {$loads != 1 || $registers != 1 || $length > 50.0} {
            lappend long_nets [list $length [format "%s/%s (%d loads, %d registers, %.0f um)" \
                [$inst getName] [[$iterm getMTerm] getName] $loads $registers $length]]
        }
    }
}
set worst {}
foreach entry [lrange [lsort -real -decreasing -index 0 $long_nets] 0 4] {
    lappend worst [lindex $entry 1]
}
verdict macro_read [expr {$read_nets > 0 && [llength $long_nets] == 0}] \
    "$read_nets A_DOUT nets, [llength $long_nets] with other than one register load within 50 um $worst"

# --------------------------------------------------------------------------
# Macro tie cells
# --------------------------------------------------------------------------
# A tie cell of a macro pin or of a pin register lies within 50 um of its
# load, so that its net stays in the pin channel. The antenna diodes on
# the net are no load; macro_diodes.tcl holds them to their pins.
proc is_pin_register {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$data getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
            return 1
        }
    }
    return 0
}

set tie_nets 0
set far_ties {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set at_macro 0
        foreach other [[$iterm getNet] getITerms] {
            if {$other eq $iterm || [string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
                continue
            }
            set load [$other getInst]
            if {[[$load getMaster] isBlock] || [is_pin_register $load]} {
                set at_macro 1
            }
            set b [$other getBBox]
            set x0 [expr {min($x0, [$b xMin])}]
            set y0 [expr {min($y0, [$b yMin])}]
            set x1 [expr {max($x1, [$b xMax])}]
            set y1 [expr {max($y1, [$b yMax])}]
        }
        if {!$at_macro} {
            continue
        }
        incr tie_nets
        set length [microns [expr {$x1 - $x0 + $y1 - $y0}]]
        if {$length > 50.0} {
            lappend far_ties [list $length [format "%s (%.0f um)" [$inst getName] $length]]
        }
    }
}
set worst {}
foreach entry [lrange [lsort -real -decreasing -index 0 $far_ties] 0 4] {
    lappend worst [lindex $entry 1]
}
verdict macro_tie [expr {$tie_nets > 0 && [llength $far_ties] == 0}] \
    "$tie_nets tie nets at macro pins and pin registers, [llength $far_ties] longer than 50 um $worst"

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------
set sides {
    left   {fe_* clk_fe rst_fe_n}
    right  {dec_*}
    bottom {apb_* test_* clk_core rst_core_n clk_apb rst_apb_n}
}
set misplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [microns [$box xMin]]
            set y0 [microns [$box yMin]]
            set x1 [microns [$box xMax]]
            set y1 [microns [$box yMax]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {$layer ne "TopMetal2"} {
                    lappend misplaced "$name on $layer"
                }
                continue
            }
            set side [expr {$x0 <= 0.01 ? "left" : $x1 >= $die_x1 - 0.01 ? "right" : $y0 <= 0.01 ? "bottom" : $y1 >= $die_y1 - 0.01 ? "top" : "inside"}]
            set wanted ""
            dict for {edge patterns} $sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set wanted $edge
                    }
                }
            }
            if {$side ne $wanted || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
                lappend misplaced "$name on $side $layer (wanted $wanted)"
            }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every port on its edge, supply taps on TopMetal2"}]
verdict supply_taps [expr {$supply_pins == 10}] "$supply_pins supply tap shapes (5 per rail)"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set names {}
foreach level [list $min_layer $max_layer] {
    set layer [$tech findRoutingLayer $level]
    lappend names [expr {$layer eq "NULL" ? "unset" : [$layer getName]}]
}
verdict routing_layers [expr {$names eq {Metal2 Metal5}}] "signal routing [join $names -]"

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Each group of the table stands within its tolerance of its site, fixed,
# with every cell of the contents. Each input, a flop's clock included, is
# on a tie cell of its own group, each tie drives only its own group and
# every other output is open.
set table [expr {[info exists ::env(SPARE_SITES)] ? $::env(SPARE_SITES) : "flow/spare_sites.tcl"}]
if {[catch {source $table} message]} {
    verdict spares 0 "table $table not read: $message"
} else {
    set expected [dict create]
    foreach {group site_x site_y} $spare_groups {
        foreach {role master} $spare_contents {
            dict set expected spare_${group}_$role [list $group $role $master]
        }
    }
    set found [dict create]
    set unknown {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {[dict exists $expected $name]} {
            dict set found $name $inst
        } else {
            lappend unknown $name
        }
    }

    set missing {}
    set moved {}
    set connected {}
    set groups 0
    foreach {group site_x site_y} $spare_groups {
        set absent 0
        set farthest 0.0
        set loose 0
        foreach {role master} $spare_contents {
            set name spare_${group}_$role
            if {![dict exists $found $name] || [[[dict get $found $name] getMaster] getName] ne $master} {
                incr absent
                continue
            }
            set inst [dict get $found $name]
            set box [$inst getBBox]
            set distance [expr {hypot([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $site_x,
                                      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $site_y)}]
            set farthest [expr {max($farthest, $distance)}]
            if {![$inst isFixed]} {
                incr loose
            }

            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    if {$net eq "NULL"} {
                        continue
                    }
                    set loads [llength [$net getBTerms]]
                    foreach other [$net getITerms] {
                        if {$other eq $iterm} {
                            continue
                        }
                        if {![string match tie_* $role] || ![string match spare_${group}_* [[$other getInst] getName]]} {
                            incr loads
                        }
                    }
                    if {$loads > 0} {
                        lappend connected "$name/$pin drives $loads pins"
                    }
                } else {
                    set driver ""
                    if {$net ne "NULL"} {
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                set driver [[$other getInst] getName]
                            }
                        }
                    }
                    if {![string match spare_${group}_tie_* $driver]} {
                        lappend connected "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                    }
                }
            }
        }
        set cells [expr {[llength $spare_contents] / 2}]
        if {$absent == $cells} {
            lappend missing $group
        } elseif {$absent > 0} {
            lappend missing "$group ($absent of $cells cells)"
        }
        if {$farthest > $spare_tolerance || $loose > 0} {
            lappend moved [format "%s (%.1f um, %d not fixed)" $group $farthest $loose]
        }
        if {$absent < $cells} {
            incr groups
        }
    }

    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![is_fill [$inst getMaster]]} {
            incr placed
        }
    }
    set share [expr {$placed > 0 ? 100.0 * [dict size $found] / $placed : 0.0}]
    set faults [expr {[llength $missing] + [llength $moved] + [llength $connected] + [llength $unknown]}]
    set detail [format "%d of %d groups, %d cells, %.2f%% of %d placed cells" \
        $groups [expr {[llength $spare_groups] / 3}] [dict size $found] $share $placed]
    foreach {label list} [list missing $missing moved $moved connected $connected "not in the table" $unknown] {
        if {[llength $list] > 0} {
            append detail "; $label: [llength $list], [join [lrange $list 0 4] {, }]"
        }
    }
    verdict spares [expr {[llength $spare_groups] > 0 && $faults == 0}] $detail
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Each chain is traced from its scan input port through SCD and Q, or D
# and Q of a lockup latch, to its scan output port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops stand outside the chains.
set all_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr all_flops
    }
}

# Repair may put buffers and hold delay cells on a chain, so each hop is
# followed through them.
proc scan_hop {net index} {
    set loads {}
    set ended 0
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "test_scan_out\[$index\]"} {
                set ended 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dllr* $master] && $pin eq "D")} {
                lappend loads $inst
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $loads $ended]
}

set lengths {}
set chained 0
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "test_scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set domain ""
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        lassign [scan_hop $net $index] loads ended
        if {[llength $loads] > 1} {
            lappend chain_faults "chain $index forks after [expr {$last eq "" ? "its input" : [$last getName]}]"
        }
        if {[llength $loads] == 0} {
            break
        }
        set next [lindex $loads 0]
        set master [[$next getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set clock [clock_port [$next findITerm CLK]]
            if {$domain ne "" && $clock ne $domain && ![string match sg13g2_dllr* [[$last getMaster] getName]]} {
                lappend chain_faults "chain $index changes from $domain to $clock at [$next getName] without a lockup latch"
            }
            set domain $clock
            incr length
        }
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $index does not reach test_scan_out\[$index\]"
    }
    if {$last ne "" && [regexp {sync[^/]*[./]stage} [$last getName]]} {
        lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $chained == $all_flops && $all_flops > 0}] \
    "8 chains hold $chained of $all_flops scan flops [join $chain_faults {; }]"
verdict scan_balance [expr {$spread <= 10.0}] [format "lengths %s, spread %.1f%%" [join $lengths /] $spread]

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures rules failed"
    exit 1
}
puts "check_floorplan: all rules passed"
