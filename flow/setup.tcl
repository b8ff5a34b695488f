# ==========================================================================
# setup.tcl : libraries, corners and constraint checks for each stage
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build        $::env(BUILD_DIR)

set srams {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
set liberty_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set liberty_files(typ)  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach sram $srams {
    lappend liberty_files(slow) $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    lappend liberty_files(fast) $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
    lappend liberty_files(typ)  $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}

# A session that times several modes at once (timing_modes) reads the
# libraries without corners, and read_modes makes its scenes.
if {[info exists timing_modes]} {
    foreach corner {slow fast typ} {
        foreach file $liberty_files($corner) {
            read_liberty $file
        }
    }
} else {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file $liberty_files($corner) {
            read_liberty -corner $corner $file
        }
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# OpenSTA only warns about a name that matches nothing, so the messages are
# caught and turned into an error to stop the flow.
proc read_constraints {mode files args} {
    utl::teeStringBegin
    foreach file $files {
        read_sdc {*}$args $file
    }
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|matches no|no match).*$} $messages line]} {
        utl::error FLW 1 "constraints of mode $mode name nothing: $line"
    }
}

proc read_mode {mode args} {
    read_constraints $mode [list constraints/$mode.sdc constraints/ports.sdc] {*}$args
}

# A multi-mode session has a scene for each mode and corner, MODE_slow
# and MODE_fast, and the first mode also one at the typical corner,
# MODE_typ, where the sign-off judges clock-pin transitions. The
# parasitics of each corner are read once, under the corner's name, and
# shared by the scenes of every mode, so they are read before the scenes
# are made. Constraints go into the mode of the command scene, whatever
# mode read_sdc names, so each mode's own scene is made the command scene
# first. The port-budget helper keeps one list of input delays with a
# reference pin for the whole session, and it is emptied for each mode,
# whose ports have none yet.
proc read_modes {modes parasitics} {
    read_spef -name slow ${parasitics}_slow.spef
    read_spef -name fast ${parasitics}_fast.spef
    read_spef -name typ ${parasitics}.spef
    foreach mode $modes {
        set_mode $mode
    }
    set scenes {}
    foreach mode $modes {
        lappend scenes $mode slow $mode fast
    }
    lappend scenes [lindex $modes 0] typ
    foreach {mode corner} $scenes {
        set libraries [lmap file $::liberty_files($corner) {file rootname [file tail $file]}]
        define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
    }
    foreach mode $modes {
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        if {[namespace exists ::clock_arrival]} {
            set ::clock_arrival::referenced {}
        }
        read_mode $mode -mode $mode
    }
}

# Every endpoint must be timed. check_setup also lists endpoints that only
# a set_max_delay from an asynchronous input reaches, so those are let pass
# when the timer finds a bounded path to them.
proc check_constraints {mode} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    set problem ""
    foreach line [split $messages "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> problem]} {
            continue
        }
        if {$problem eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        if {[string match *unconstrained* $problem]} {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set paths [find_timing_paths -to $pin -path_delay max]
                if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 1e6} {
                    continue
                }
            }
        }
        utl::error FLW 2 "mode $mode: $problem $name"
    }
}

# --------------------------------------------------------------------------
# Supply
# --------------------------------------------------------------------------
# check_power_grid only sees shapes, so a supply pin left off its net would
# pass it. Every supply pin is checked for its net here, and every macro for
# Via4 cuts of both nets from the Metal5 straps onto its Metal4 pins.
proc check_supply {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose] > 0} {
        utl::error FLW 3 "[llength $loose] supply pins are off their net: [lrange $loose 0 4]"
    }

    foreach net_name {VDD VSS} {
        set cuts($net_name) {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                set via [expr {[$box isVia] ? [$box getBlockVia] : "NULL"}]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal4"} {
                    lappend cuts($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        foreach net_name {VDD VSS} {
            set found 0
            foreach cut $cuts($net_name) {
                lassign $cut x0 y0 x1 y1
                if {$x0 >= [$bbox xMin] && $x1 <= [$bbox xMax] && $y0 >= [$bbox yMin] && $y1 <= [$bbox yMax]} {
                    incr found
                }
            }
            if {$found == 0} {
                utl::error FLW 4 "macro [$inst getName] has no $net_name via onto its Metal4 pins"
            }
        }
    }
}

# --------------------------------------------------------------------------
# Routing layers and clock buffer padding
# --------------------------------------------------------------------------
# Clock nets run on Metal3 to Metal5, and Metal1 and Metal2 carry their
# pin access only. Trunk buffers and clock gates are padded so that the
# trunk's double-width stubs on Metal2 fit among the neighbours' pins.
proc set_flow_routing_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
}

# The placer's padding is not kept in the database, so every stage that
# legalizes pads the drivers and buffer loads of the trunk nets again.
proc pad_clock_buffers {} {
    set buffers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|s?lgcp_)} [[$inst getMaster] getName]]} {
                dict set buffers [$inst getName] $inst
            }
        }
    }
    foreach inst [dict values $buffers] {
        dpl::set_padding_inst $inst 2 2
    }
    utl::report "clock padding: [dict size $buffers] trunk buffers and clock gates padded by two sites each side"
}

# Antenna diodes count as loads in repair_design's fanout check, not in the
# sign-off's (IHP: at most 8 loads, antenna diodes aside). Nets that are
# over the limit only by their diodes are held from repair_design, which
# would otherwise split them with size-1 buffers (28 such nets in the ECO
# of run r14, up to 1.2 pF each).
proc diode_only_fanout_nets {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
            continue
        }
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$diodes > 0 && $loads <= 8 && $loads + $diodes > 8} {
            lappend held $net
        }
    }
    return $held
}

proc repair_design_without_diodes {args} {
    set held [diode_only_fanout_nets]
    utl::report "repair_design: [llength $held] nets over the fanout limit only by their antenna diodes held"
    foreach net $held {
        $net setDoNotTouch 1
    }
    repair_design {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
}
