# ==========================================================================
# check_clock.tcl : clock insertion, skew, transition, fanout and trunk rule
# ==========================================================================

set timing_modes {func}
source flow/setup.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# CHECK_SPEF names the base of an extraction's three files (BASE_slow.spef,
# BASE_fast.spef and BASE.spef at the typical corner). Without it every
# corner takes the placement estimate. A missing file or a net of the
# extraction that the database lacks stops the check.
set corners {slow fast typ}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef_base $::env(CHECK_SPEF)
    set spef_files [dict create slow ${spef_base}_slow.spef fast ${spef_base}_fast.spef typ ${spef_base}.spef]
    dict for {corner file} $spef_files {
        if {![file readable $file]} {
            utl::error FLW 60 "extraction $file is missing"
        }
        utl::teeStringBegin
        read_spef -name $corner $file
        set messages [utl::teeStringEnd]
        if {[regexp -line {^.*(not found|Warning).*$} $messages line]} {
            utl::error FLW 61 "extraction $file does not match the database: $line"
        }
    }
    set parasitics "extracted, $spef_base"
} else {
    set parasitics "placement estimate"
}
set_mode func
foreach corner $corners {
    set libraries [lmap file $liberty_files($corner) {file rootname [file tail $file]}]
    if {[info exists spef_files]} {
        define_scene func_$corner -mode func -liberty $libraries -spef $corner
    } else {
        define_scene func_$corner -mode func -liberty $libraries
    }
}
sta::set_cmd_scene [sta::find_scene func_slow]
read_mode func -mode func
source flow/wire_rc.tcl
if {![info exists spef_files]} {
    estimate_parasitics -placement
}
puts "parasitics: $parasitics"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

set insertion_limit  3.0
set skew_limit       0.6
set fanout_limit     8
set transition_limit 0.150

proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------
# Nets are followed from each clock port through every standard cell that
# is not a register, so that a sink behind a delay cell or a gate is still
# found. Registers, latches and macros are the sinks of the tree. Antenna
# diodes (the SRAM clock pins have one each, macro_diodes.tcl) are neither
# sinks nor tree cells, and count in no fanout, as in the sign-off's rule.
proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[^y])} [$master getName]]}]
}

proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc clock_network {port} {
    set nets {}
    set sinks {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_diode $inst]} {
                continue
            }
            if {![is_sink $inst]} {
                set drives_tree 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
        lappend nets [list $net $drives_tree]
    }
    return [list $nets $sinks]
}

lassign [clock_network clk_core] core_nets core_sinks

# Every flop and SRAM clock pin must hang on one of the three trees, so a
# pin left off the tree can't pass unseen.
set reached {}
foreach port {clk_core clk_fe clk_apb} {
    foreach iterm [lindex [clock_network $port] 1] {
        dict set reached $iterm 1
    }
}
# The spare flops (spare_*) clock nothing: their clock pin is tied low by
# their group's tie cell (spares.tcl), and the floorplan check's spares
# rule holds them to it. A spare flop clocked from anything else is loose.
set loose {}
set clock_pins 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set names {A_CLK A_BIST_CLK}
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        set names {CLK}
        set clock_net [[$inst findITerm CLK] getNet]
        if {[string match spare_* [$inst getName]] && $clock_net ne "NULL"
            && [string match spare_*_low_* [$clock_net getName]]} {
            incr spare_flops
            continue
        }
    } else {
        continue
    }
    foreach name $names {
        set iterm [$inst findITerm $name]
        incr clock_pins
        if {![dict exists $reached $iterm]} {
            lappend loose "[$inst getName]/$name"
        }
    }
}
verdict clock_pins [expr {[llength $loose] == 0 && $clock_pins > 0}] \
    "[expr {$clock_pins - [llength $loose]}] of $clock_pins flop and SRAM clock pins on a tree, $spare_flops spare flops tied off [lrange $loose 0 4]"

# --------------------------------------------------------------------------
# Insertion delay and skew
# --------------------------------------------------------------------------
# Late rising arrival at each register clock pin and SRAM clock pin, at
# the slow corner with propagated clocks.
proc late_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ func_slow \S+ clk_core \^} [$path tag]]} {
            continue
        }
        set time [$path arrival]
        if {$worst eq "" || $time > $worst} {
            set worst $time
        }
    }
    $paths finish
    return $worst
}

# The path iterator reads arrivals that only a timing update fills in.
sta::worst_slack -max

set arrivals {}
set unclocked {}
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set is_register [string match sg13g2_*df* [$master getName]]
    if {!$is_register && ![$master isBlock]} {
        continue
    }
    set time [late_arrival $pin_name]
    if {$time eq ""} {
        lappend unclocked $pin_name
        continue
    }
    lappend arrivals [list [expr {$time * 1e9}] $pin_name [expr {[$master isBlock] ? "sram" : "register"}]]
}

verdict clock_reach [expr {[llength $unclocked] == 0 && [llength $arrivals] > 0}] \
    "[llength $arrivals] sinks timed, [llength $unclocked] without a clk_core arrival [lrange $unclocked 0 4]"

if {[llength $arrivals] > 0} {
    set sorted    [lsort -real -index 0 $arrivals]
    set earliest  [lindex $sorted 0]
    set latest    [lindex $sorted end]
    set insertion [lindex $latest 0]
    set skew      [expr {$insertion - [lindex $earliest 0]}]
    foreach kind {register sram} {
        set times {}
        foreach entry $arrivals {
            if {[lindex $entry 2] eq $kind} {
                lappend times [lindex $entry 0]
            }
        }
        if {[llength $times] > 0} {
            puts [format "clk_core %-8s %5d pins, arrival %.3f to %.3f ns" $kind [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
    verdict insertion [expr {$insertion <= $insertion_limit}] \
        [format "%.3f ns at %s (limit %.1f ns)" $insertion [lindex $latest 1] $insertion_limit]
    verdict skew [expr {$skew <= $skew_limit}] \
        [format "%.3f ns, %s at %.3f ns to %s at %.3f ns (limit %.1f ns)" $skew \
            [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] $insertion $skew_limit]
}

# --------------------------------------------------------------------------
# Transition over the whole tree
# --------------------------------------------------------------------------
# Every pin of every clock net, from the ports through the root and trunk
# buffers and clock gates to the register and SRAM clock pins. The limit
# holds at the typical corner, and the slow and fast corners are reported.
# It is judged on an extraction only. On trunk nets the placement estimate
# read two to three times release 1.1's extraction (clknet_read_12: 381 ps
# against 133 ps), since it knows neither the trunk rule's width nor the
# route, so on the estimate the figures are printed and not judged.
set tree_pins {}
foreach port {clk_core clk_fe clk_apb} {
    foreach entry [lindex [clock_network $port] 0] {
        set net [lindex $entry 0]
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            lappend tree_pins [list [$net getName] $pin]
        }
    }
}
foreach corner $corners {
    set scenes [list [sta::find_scene func_$corner]]
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach entry $tree_pins {
        lassign $entry net_name pin
        set transition 0.0
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set transition [expr {max($transition, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
            }
        }
        if {$transition > $transition_limit} {
            lappend over [list $transition "[get_full_name $pin] ($net_name)"]
        }
        if {$transition > $worst} {
            set worst $transition
            set worst_pin "[get_full_name $pin] ($net_name)"
        }
    }
    set worst_at($corner) $worst
    set over_at($corner) [lsort -real -decreasing -index 0 $over]
    puts [format "clock tree %-4s %6d pins, worst %5.1f ps at %s, %d over %.0f ps" $corner \
        [llength $tree_pins] [expr {$worst * 1e3}] $worst_pin [llength $over] [expr {$transition_limit * 1e3}]]
}
set listed [lmap entry [lrange $over_at(typ) 0 9] {format "%s %.1f ps" [lindex $entry 1] [expr {[lindex $entry 0] * 1e3}]}]
if {![info exists spef_files]} {
    puts [format "NOTE tree_transition: not judged on the placement estimate; %.1f ps typical worst over %d clock tree pins" \
        [expr {$worst_at(typ) * 1e3}] [llength $tree_pins]]
} else {
    verdict tree_transition [expr {[llength $tree_pins] > 0 && $worst_at(typ) > 0.0 && $worst_at(typ) <= $transition_limit}] \
        [format "%.1f ps typical worst over %d clock tree pins, %s (limit %.0f ps) %s" [expr {$worst_at(typ) * 1e3}] \
            [llength $tree_pins] $parasitics [expr {$transition_limit * 1e3}] [join $listed ", "]]
}

# --------------------------------------------------------------------------
# Fanout
# --------------------------------------------------------------------------
set over {}
set clock_net_count 0
set widest 0
foreach port {clk_core clk_fe clk_apb} {
    lassign [clock_network $port] nets sinks
    foreach entry $nets {
        set net [lindex $entry 0]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
                incr loads
            }
        }
        incr clock_net_count
        set widest [expr {max($widest, $loads)}]
        if {$loads > $fanout_limit} {
            lappend over "[$net getName] ($loads)"
        }
    }
}
verdict fanout [expr {[llength $over] == 0}] \
    "$clock_net_count clock nets, largest fanout $widest (limit $fanout_limit) [lrange $over 0 9]"

# --------------------------------------------------------------------------
# Buffer levels
# --------------------------------------------------------------------------
# Reported, not judged: for each tree, the buffers and inverters between
# each register or macro clock pin and the tree's own root, a clock port or
# the output of a clock gate (datasheet, section 10.6.2).
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set levels [dict create]
foreach port {clk_core clk_fe clk_apb} {
    foreach sink [lindex [clock_network $port] 1] {
        set net [$sink getNet]
        set count 0
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                set root $port
                break
            }
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]} {
                set root "[$net getName] ([[$inst getMaster] getName])"
                break
            }
            incr count
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq ""} {
                utl::error FLW 62 "clock buffer [$inst getName] has no input net"
            }
            set net $input
        }
        dict lappend levels $root $count
    }
}
dict for {root counts} $levels {
    puts [format "levels %-44s %5d sinks, %d to %d buffers" $root [llength $counts] \
        [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}

# --------------------------------------------------------------------------
# Trunk rule
# --------------------------------------------------------------------------
# Every core clock net that drives a buffer or a clock gate must carry a
# rule of at least twice the minimum width and spacing on Metal1 to Metal5,
# every layer it can use, and no register or macro clock pin.
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set trunk_count 0
set trunk_nets {}
set bare {}
set branch_sinks {}
foreach entry $core_nets {
    lassign $entry net drives_tree
    if {!$drives_tree} {
        continue
    }
    incr trunk_count
    lappend trunk_nets $net
    set rule [$net getNonDefaultRule]
    set ok [expr {$rule ne "NULL"}]
    foreach layer_name $routing_layers {
        if {!$ok} {
            break
        }
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        set ok [expr {$layer_rule ne "NULL"
            && [$layer_rule getWidth] >= 2 * [$layer getWidth]
            && [$layer_rule getSpacing] >= 2 * [$layer getSpacing]}]
    }
    if {!$ok} {
        lappend bare [$net getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_sink [$iterm getInst]]} {
            lappend branch_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict trunk_rule [expr {$trunk_count > 0 && [llength $bare] == 0}] \
    "$trunk_count trunk nets, [llength $bare] without twice width and spacing [lrange $bare 0 9]"

# --------------------------------------------------------------------------
# Trunk wires as routed
# --------------------------------------------------------------------------
# The router may narrow a rule's wire to the default width where it meets a
# pin, so every routed segment of a trunk net is measured on every layer.
# A segment narrower than twice the layer's minimum width is single width.
# Its driver stub, the narrow segment nearest the driving pin, carries the
# whole net's charging current, C V f at 1.32 V and 120 MHz with the slow
# corner's capacitance (125 C), held against 60% of the layer's LEF
# DCCURRENTDENSITY. On a database without routing the rule is not judged.
set tech_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef sg13g2_tech.lef]
set current_density [dict create]
set lef [open $tech_lef]
set layer_name ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        continue
    }
    if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;} $line -> density]} {
        dict set current_density $layer_name $density
    }
}
close $lef
foreach layer_name $routing_layers {
    if {![dict exists $current_density $layer_name]} {
        utl::error FLW 64 "$tech_lef gives no DCCURRENTDENSITY for $layer_name"
    }
}

set dbu [$block getDbUnitsPerMicron]
set routed 0
set narrow_length [dict create]
set narrow_nets [dict create]
set worst_stub ""
set worst_share 0.0
foreach layer_name $routing_layers {
    dict set narrow_length $layer_name 0.0
}
foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found driver_x driver_y
    } else {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found driver_x driver_y
    }
    set nearest ""
    set nearest_distance 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set layer_name [$layer getName]
            if {$layer_name ni $routing_layers} {
                utl::error FLW 63 "trunk net [$net getName] has wire on $layer_name"
            }
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {$width >= 2 * [$layer getWidth]} {
                continue
            }
            set length [expr {max([$shape getDX], [$shape getDY])}]
            dict set narrow_length $layer_name [expr {[dict get $narrow_length $layer_name] + double($length) / $dbu}]
            dict set narrow_nets [$net getName] 1
            set box [$shape getBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x)
                + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [list $layer_name $width]
                set nearest_distance $distance
            }
        }
    }
    if {$nearest eq ""} {
        continue
    }
    lassign $nearest layer_name width
    set capacitance [expr {[sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene func_slow] max]}]
    set current [expr {$capacitance * 1.32 * 120e6}]
    set limit [expr {0.6 * [dict get $current_density $layer_name] * 1e-3 * double($width) / $dbu}]
    set share [expr {$current / $limit}]
    if {$share > $worst_share} {
        set worst_share $share
        set worst_stub [format "%s on %s, %.3f um wide, %.1f uA against %.1f uA (%.0f%%)" [$net getName] $layer_name \
            [expr {double($width) / $dbu}] [expr {$current * 1e6}] [expr {$limit * 1e6}] [expr {$share * 100}]]
    }
}
set lengths [lmap layer_name $routing_layers {format "%s %.1f um" $layer_name [dict get $narrow_length $layer_name]}]
if {$routed == 0} {
    puts "NOTE trunk_wires: not judged, no trunk net is routed"
} else {
    verdict trunk_wires [expr {$routed == $trunk_count && [dict size $narrow_nets] == 0}] \
        "$routed of $trunk_count trunk nets routed, [dict size $narrow_nets] with single-width wire; single width by layer: [join $lengths {, }]; worst driver stub: [expr {$worst_stub eq {} ? {none} : $worst_stub}]"
}

verdict leaf_only [expr {$trunk_count > 0 && [llength $branch_sinks] == 0}] \
    "[llength $branch_sinks] register or macro clock pins on trunk nets [lrange $branch_sinks 0 9]"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_clock: $failures rules failed"
    exit 1
}
puts "check_clock: all rules passed"
