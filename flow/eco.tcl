# ==========================================================================
# eco.tcl : incremental repair of the routed block
# ==========================================================================

set timing_modes {func shift bist}
source flow/setup.tcl
source flow/eco_check.tcl
source flow/macro_diodes.tcl

# The stage runs twice (eco2.tcl): on the routed block, and again on its
# own result, whose extraction shows the pins that the first run's edits
# and reroutes moved over a limit. In r22 one SRAM input that had been
# 5 ps inside its slew limit was 5 ps over it after the first run.
if {![info exists eco_input]} {
    set eco_input  9_route
    set eco_output 9_eco
    set eco_name   eco
}

# A database left by an earlier run must not outlive a stop of this one.
file delete -force $build/$eco_output.odb $build/${eco_output}_unchecked.odb
file mkdir $build/reports $build/logs

if {$eco_input ne "9_route"} {
    set ::env(EXTRACT_STAGE) $eco_input
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl \
        >& $build/logs/extract_$eco_input.log
}
read_db $build/$eco_input.odb
set ::clock_tree_built 1
read_modes $timing_modes $build/$eco_input
foreach mode $timing_modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set_propagated_clock [all_clocks]
}
source flow/wire_rc.tcl
set block [ord::get_db_block]

set eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $eco_dont_use
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------------------
# Figures before
# --------------------------------------------------------------------------
set before [eco_figures $build/reports/antenna_${eco_name}_before.rpt]
write_figures $before $build/reports/${eco_name}_figures_before.txt
report_figures before $before
set clock_before [clock_transitions]

lassign [parasitic_gaps] unannotated partial
set unannotated_before [llength $unannotated]
set open_before [dict create]
foreach pin $partial {
    dict set open_before [[driver_db_net $pin] getName] 1
}

# --------------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------------
proc wire_codes {wire} {
    set codes {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        lappend codes [list [$wire getOpcode $index] [$wire getData $index]]
    }
    return $codes
}

# Two wires are the same route when they differ at most in the wire type
# bits of their path codes.
proc same_route {codes other} {
    if {[llength $codes] != [llength $other]} {
        return 0
    }
    foreach code $codes second $other {
        lassign $code opcode data
        lassign $second other_opcode other_data
        if {$data != $other_data || ($opcode & 0x1F) != ($other_opcode & 0x1F)} {
            return 0
        }
    }
    return 1
}

# Writes the wire of a net again with every path of the given type. The
# detailed router neither rips up nor rewrites a net whose wire is FIXED.
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0  { lappend steps [list path [$decoder getLayer]] }
            1  { lappend steps [list junction [$decoder getJunctionValue]] }
            2  { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]] }
            3  { lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer]] }
            4  { lappend steps [list point {*}[$decoder getPoint]] }
            5  { lappend steps [list extended {*}[$decoder getPoint_ext]] }
            6  { lappend steps [list via [$decoder getVia]] }
            7  { lappend steps [list tech_via [$decoder getTechVia]] }
            8  {
                # getRect has no Tcl binding, so the four offsets are read
                # from the codes, which start at the rectangle's own index.
                set start [$decoder getJunctionId]
                set offsets {}
                for {set k 0} {$k < 4} {incr k} {
                    lappend offsets [$wire getData [expr {$start + $k}]]
                }
                lappend steps [list rect {*}$offsets]
            }
            9  { lappend steps [list iterm [$decoder getITerm]] }
            10 { lappend steps [list bterm [$decoder getBTerm]] }
            11 { lappend steps [list rule [$decoder getRule]] }
            default { utl::error FLW 50 "net [$net getName]: wire code $op not known" }
        }
    }
    set codes [wire_codes $wire]

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
        set step [lindex $steps $index]
        set rule {}
        if {[lindex $steps $index+1 0] eq "rule"} {
            set rule [lindex $steps $index+1 1]
        }
        switch [lindex $step 0] {
            path {
                $encoder newPath [lindex $step 1] $type {*}$rule
            }
            junction {
                # The encoder writes the junction point itself, so the point
                # that follows the junction and its rule is skipped.
                set skip [expr {$index + ($rule eq "" ? 1 : 2)}]
                set point [lindex $steps $skip]
                if {[lindex $point 0] eq "extended"} {
                    $encoder newPathExt [lindex $step 1] [lindex $point 3] $type {*}$rule
                } else {
                    $encoder newPath [lindex $step 1] $type {*}$rule
                }
                set index $skip
                continue
            }
            short    { $encoder newPathShort [lindex $step 1] [lindex $step 2] $type {*}$rule }
            virtual  { $encoder newPathVirtualWire [lindex $step 1] [lindex $step 2] $type {*}$rule }
            point    { $encoder addPoint [lindex $step 1] [lindex $step 2] }
            extended { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
            via      { $encoder addVia [lindex $step 1] }
            tech_via { $encoder addTechVia [lindex $step 1] }
            rect     { $encoder addRect {*}[lrange $step 1 4] }
            iterm    { $encoder addITerm [lindex $step 1] }
            bterm    { $encoder addBTerm [lindex $step 1] }
            rule     { }
        }
        if {$rule ne ""} {
            incr index
        }
    }
    $encoder end

    if {![same_route $codes [wire_codes $wire]]} {
        utl::error FLW 51 "net [$net getName]: the wire written again is not the same route"
    }
}

# --------------------------------------------------------------------------
# Clock nets held
# --------------------------------------------------------------------------
# No repair may change a clock net, a cell that drives one or a register,
# so that every clock route stays as the route stage left it and no clock
# arrival that hold repair sees moves afterwards. Registers and macros
# take buffers at their data pins, which a dont_touch on them would
# refuse, so registers are kept from resizing by dont_use instead. The
# clock wires are kept FIXED while the ECO routes, and get their type
# back at the end.
set clock_net_list [clock_nets]
set clock_cells [dict create]
foreach net $clock_net_list {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_clock_sink $inst]} {
            dict set clock_cells [$inst getName] $inst
        }
    }
}
set registers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sg13g2_(s?df|dl[^y])} [$master getName]]} {
            lappend registers [$master getName]
        }
    }
}
set_dont_use $registers
set held_flags [dict create]
foreach object [concat $clock_net_list [dict values $clock_cells]] {
    dict set held_flags $object [$object isDoNotTouch]
}
set clock_wires [dict create]
foreach net $clock_net_list {
    if {[$net getWire] ne "NULL"} {
        dict set clock_wires [$net getName] [wire_codes [$net getWire]]
    }
}

proc hold_clock_nets {} {
    foreach object [dict keys $::held_flags] {
        $object setDoNotTouch 1
    }
    foreach net $::clock_net_list {
        if {[dict exists $::clock_wires [$net getName]]} {
            set_wire_type $net FIXED
        }
    }
}

proc release_clock_nets {} {
    foreach net $::clock_net_list {
        set name [$net getName]
        if {![dict exists $::clock_wires $name]} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 45 "clock net $name lost its route in the ECO"
        }
        set_wire_type $net ROUTED
        if {![same_route [dict get $::clock_wires $name] [wire_codes [$net getWire]]]} {
            utl::error FLW 45 "the ECO changed the route of clock net $name"
        }
    }
    dict for {object flag} $::held_flags {
        $object setDoNotTouch $flag
    }
}

hold_clock_nets
utl::report "eco: [llength $clock_net_list] clock nets and the [dict size $clock_cells] cells that drive them held"

# --------------------------------------------------------------------------
# Round procedures
# --------------------------------------------------------------------------
proc instance_state {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [instance_state $inst]
    }
    return $states
}

# A net is told by its pins and their shapes on the die, so that a cell
# resized in place to a master with the same pins leaves its nets' wires
# alone. A size-1 and a size-4 buffer have their pins in different places,
# so such a resize routes both nets again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$iterm getBBox]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $pins]
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [signal_nets] {
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

# Nets that gained, lost or moved a pin.
proc changed_nets {signatures} {
    set changed {}
    foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# Cells that the repair left alone are locked, so that only new and
# resized cells move.
proc legalize {states} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
            && [dict get $states $name] eq [instance_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[dict exists $::clock_wires [$net getName]]} {
            utl::error FLW 45 "the ECO would route clock net [$net getName] again"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The global router is not run incrementally: its incremental mode takes
# off the wires of every net whose pin access it sees updated, clock nets
# among them, and follows buffer insertions on routes that it rebuilds from
# the wires, which are incomplete (GRT-0703). A global route of the whole
# block routes only the nets without wires, counts the wires of the rest
# with the route stage's layer adjustments that the database keeps, and
# leaves every wire in place.
#
# The detailed router, started on a routed block, can stop on a pin
# without an access point (DRT-1231) on a net that was not touched. That
# net's wires are taken off too and the route is run once more.
# The router takes a FIXED wire of the trunk's double-width rule at the
# default width. In r22 it put two new wires 0.18 um from such a wire
# against the 0.21 um of Metal4 and Metal5, which the sign-off's routing
# and DRC checks found and the router's own count did not. While the ECO
# routes, each trunk wire on Metal3 to Metal5 is also drawn as an
# obstruction of its own size, which the router keeps its spacing from.
proc trunk_obstructions {} {
    set block [ord::get_db_block]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set obstructions {}
    foreach net $::clock_net_list {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal3 Metal4 Metal5}} {
                    continue
                }
                lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $obstructions
}

proc route_nets {nets label} {
    destroy_wires $nets
    utl::report "eco $label: [llength $nets] nets to route again"
    if {[llength $nets] == 0} {
        return
    }
    set obstructions [trunk_obstructions]
    utl::report "eco $label: [llength $obstructions] trunk wire obstructions"
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $::build/reports/${::eco_name}_${label}_congestion.rpt

    # Ten passes, half the route stage's guard: passes that no longer
    # lower the count run for long, and any violation left over the count
    # before the ECO stops the stage at the comparison.
    set arguments [list \
        -output_drc $::build/reports/eco_${label}_drc.rpt \
        -droute_end_iter 10 \
        -or_seed 1 \
        -verbose 1]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        foreach obstruction $obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        return
    }
    set lines [lsearch -all -inline $log *DRT-1231*]
    if {[llength $lines] == 0} {
        error $message $::errorInfo
    }
    set stuck {}
    foreach word [regexp -all -inline {\S+} [join $lines]] {
        set pin [get_pins -quiet [string trim $word {.,:;()}]]
        if {$pin ne ""} {
            lappend stuck [sta::sta_to_db_net [get_nets -of_objects $pin]]
        }
    }
    if {[llength $stuck] == 0} {
        utl::error FLW 52 "DRT-1231 names no pin: [join $lines]"
    }
    destroy_wires $stuck
    utl::report "eco $label: [llength $stuck] nets without access point routed again"
    global_route -congestion_iterations 10 -allow_congestion
    detailed_route {*}$arguments
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# Each round notes the cells and nets before repair, sets the parasitics
# source for the resizer again, since a route can change it, and routes
# again what changed.
proc begin_round {} {
    set ::states [instance_states]
    set ::signatures [net_signatures]
    est::set_parasitics_src placement
}

# The router may not move a clock wire, so a new or resized cell with a
# pin under a clock wire on Metal1 or Metal2 can't be reached without a
# short. Placement blockages over those wires, a site wider on each side,
# keep such cells away while they are legalized.
proc clock_wire_blockages {} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set margin [$site getWidth]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set blockages {}
    foreach net $::clock_net_list {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
                    continue
                }
                lappend blockages [odb::dbBlockage_create $block \
                    [expr {[$shape xMin] - $margin}] [$shape yMin] [expr {[$shape xMax] + $margin}] [$shape yMax]]
            }
        }
    }
    return $blockages
}

proc end_round {label} {
    pad_clock_buffers
    set blockages [clock_wire_blockages]
    legalize $::states
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    set changed [changed_nets $::signatures]
    route_nets $changed $label
    return $changed
}

# Extraction rewrites the router's patch wires, on which a later detailed
# route stops (DRT-1010), so each extraction runs in a session of its own
# on the database written here. Each scene then reads its corner's file
# anew. A read under the corner's name did not reach the scenes after a
# round's routes on the routed block: all but about 700 drivers, the nets
# that round had routed, were left without parasitics. A scene left with
# more drivers unannotated than before the ECO stops the stage.
proc extract_stage {stage} {
    write_db $::build/$stage.odb
    set ::env(EXTRACT_STAGE) $stage
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/extract.tcl \
        >& $::build/logs/extract_$stage.log
    foreach scene [sta::get_scenes *] {
        set corner [lindex [split $scene _] end]
        set file [expr {$corner eq "typ" ? "$::build/$stage.spef" : "$::build/${stage}_$corner.spef"}]
        read_spef -corner $scene $file
    }

    set unrouted 0
    foreach net [signal_nets] {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    set unannotated [llength [lindex [parasitic_gaps] 0]]
    if {$unannotated > $::unannotated_before + $unrouted} {
        utl::error FLW 53 "$stage: $unannotated drivers without parasitics, $::unannotated_before before the ECO"
    }
}

# A net that the router left in pieces, and that was whole before the
# ECO, is routed again and the round extracted once more.
proc mend_open_nets {stage} {
    set broken {}
    foreach pin [lindex [parasitic_gaps] 1] {
        set net [driver_db_net $pin]
        if {![dict exists $::open_before [$net getName]]} {
            lappend broken $net
        }
    }
    if {[llength $broken] == 0} {
        return
    }
    route_nets $broken ${stage}_open
    extract_stage ${stage}_mended
}

# repair_timing gives a routed block the parasitics of its detailed
# routes, under which the nets it makes have none and those it changes are
# estimated from global routes rebuilt from the wires, which miss pins
# (RSZ-0074). It is run with design_is_routed answering no, so that the
# placement source stays and every net it touches gets a Steiner estimate.
proc repair_timing_placed {args} {
    rename ::design_is_routed ::design_is_routed_by_wires
    proc ::design_is_routed {args} {
        return 0
    }
    try {
        repair_timing {*}$args
    } finally {
        rename ::design_is_routed {}
        rename ::design_is_routed_by_wires ::design_is_routed
    }
}

# The gate pins that a check_antennas report marks VIOLATED. The report
# lists every gate pin of a net over the ratio, and every net must have one
# such pin.
proc antenna_pins {report} {
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set pins [dict create]
    set nets {}
    set pin_name ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> net_name]} {
            lappend nets $net_name
            set pin_name ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> pin_name]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin_name eq ""} {
                utl::error FLW 54 "antenna report $report unread: a violation under no pin"
            }
            dict set pins $pin_name $net_name
        }
    }
    foreach net_name $nets {
        if {$net_name ni [dict values $pins]} {
            utl::error FLW 54 "antenna report $report unread: no violating pin on net $net_name"
        }
    }
    set iterms {}
    foreach pin_name [dict keys $pins] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            utl::error FLW 54 "antenna report names no pin of the netlist: $pin_name"
        }
        lappend iterms [sta::sta_to_db_pin $pin]
    }
    return $iterms
}

# A diode goes in beside each pin that check_antennas names, and beside
# each SRAM pin and SRAM-driven gate that the rule of macro_diodes.tcl
# finds without one (a repair buffer or hold buffer at an SRAM pin moves
# the pin to a new net), and its net is routed again. The global router's
# antenna repair is not used: on the routed block it took the wire off a
# clock leaf net that it did not repair. Clock nets are left as they are.
proc repair_antennas_by_diodes {label} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        set report $::build/reports/antenna_${::eco_name}_${label}_$pass.rpt
        check_antennas -report_file $report
        set over [antenna_pins $report]
        set macro_pins {}
        foreach fault [macro_diode_faults] {
            lappend macro_pins [lindex $fault 0]
        }
        set pins {}
        foreach iterm [lsort -unique [concat $over $macro_pins]] {
            set net [$iterm getNet]
            if {[dict exists $::clock_wires [$net getName]]} {
                utl::warn FLW 55 "clock net [$net getName] over the antenna ratio or without its SRAM pin diode left as it is"
            } else {
                lappend pins $iterm
            }
        }
        utl::report "eco $label antenna pass $pass: [llength $pins] pins, [llength $over] over the ratio and [llength $macro_pins] at SRAM pins without a diode"
        if {[llength $pins] == 0} {
            return
        }
        begin_round
        insert_macro_diodes $pins ${::eco_name}_diode
        end_round ${label}_antenna_$pass
        extract_stage ${::eco_output}_${label}_antenna_$pass
        mend_open_nets ${::eco_output}_${label}_antenna_$pass
    }
}

# repair_timing can string a chain of buffers ahead of a side load, each
# new one put in front of the last at the same point. In r18's first round
# 42 of them stood on one spot ahead of u_chest/u_whiten/det[14], which the
# repair timed at -0.095 ns, and legalization spread them up to 130 um, so
# extraction read -1.622 ns where the routed block had 2.062 ns of slack.
# A new buffer that drives only another new buffer on its own spot adds
# delay and nothing else, so every such follower is taken out. Repeaters
# spread along a long wire are not stacked and stay.
proc remove_stacked_buffers {old_names} {
    set new_buffers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $old_names [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            dict set new_buffers [$inst getName] $inst
        }
    }
    set removed {}
    dict for {name inst} $new_buffers {
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [$load getInst]
                    }
                }
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        if {[dict exists $new_buffers [$load getName]] && [$load getLocation] eq [$inst getLocation]} {
            lappend removed [$load getName]
        }
    }
    utl::report "eco: [llength $removed] new buffers stacked behind another taken out"
    if {[llength $removed] > 0} {
        # remove_buffers takes out every buffer of the block when given no
        # cell, so the cells are found first and counted. The timing netlist
        # names them without the database's escapes.
        set cells [get_cells -quiet [lmap name $removed {string map {\\ ""} $name}]]
        if {[llength $cells] != [llength $removed]} {
            utl::warn FLW 57 "[llength $removed] stacked buffers, [llength $cells] found in the timing netlist, none taken out"
            return
        }
        rsz::remove_buffers_cmd $cells
        set block [ord::get_db_block]
        set left [lmap name $removed {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
        if {[llength $left] > 0} {
            utl::warn FLW 57 "[llength $left] stacked buffers kept by remove_buffers, [lindex $left 0] first"
        }
    }
}

# --------------------------------------------------------------------------
# Electrical repair on the extraction
# --------------------------------------------------------------------------
# repair_design judges each net on its Steiner estimate, with the
# parasitics source set to placement. On r21 it found the extracted misses
# (trial e21b: 42 slew and 40 capacitance violations) but mended them on
# estimates that were within the limits: 3 buffers for 80 nets, and 36 slew
# and 7 capacitance pins were left. The pins over a limit are therefore read
# from the extracted timing of every scene before any edit, and each net is
# mended by rule:
#  - an SRAM input over its slew limit gets a size-4 buffer next to it, so
#    that the long wire ends at a standard cell, whose limit is 2.5 ns;
#  - a net driven by an SRAM output gets a size-4 buffer at that pin, which
#    then drives only the buffer;
#  - a net whose standard-cell driver misses a slew or capacitance limit
#    gets the smallest size of that cell with at least four times the drive,
#    or the largest there is. The capacitance limit of 300 fF at the slow
#    corner is that of the size-1 cells' Liberty, so size-up raises it;
#  - a driver that has no larger size gets a size-8 buffer at its pin.
# Splitting the loads was tried first (trial e22t2 on r21): the farther
# half of the loads behind a buffer at their centre. The drivers were
# size-1 buffers at one end of nets 600 to 700 um long, whose buffer then
# stood at the far end, so the driver's wire kept its length and three of
# the four split nets were extracted with more capacitance than before
# (u_sample_bank/place41629 328 fF to 370 fF).
# Clock nets and cells that may not be touched are left and named.
# New cells and nets are named apart (eco_pin and eco_pin_net): the
# buffer and net counters are shared, and where a net took the name of a
# new buffer, the SPEF reader read the net's nodes as pins of that buffer
# and left the net unannotated (trial e22t on r21, STA-1652).
set electrical_buffer sg13g2_buf_4
set electrical_driver_buffer sg13g2_buf_8

proc electrical_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set found [dict create]
    set kind ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
            continue
        }
        if {$line eq "max slew"} {
            set kind slew
            continue
        }
        if {$line eq "max capacitance"} {
            set kind capacitance
            continue
        }
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            if {$kind eq ""} {
                utl::error FLW 60 "electrical report: pin $pin before any check name"
            }
            dict set found [list $kind $pin] 1
            continue
        }
        utl::error FLW 60 "electrical report: line not understood: $line"
    }
    return [dict keys $found]
}

# A register has no stronger master here: a larger one moves its clock
# pin, and no clock net may be routed again (section "Clock nets held").
# Its net gets a buffer at the driver instead.
proc stronger_master {master} {
    if {[$master getName] in $::registers
        || ![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> stem size]} {
        return NULL
    }
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp {^(sg13g2_.+)_([0-9]+)$} [$other getName] -> other_stem other_size]
                && $other_stem eq $stem && $other_size > $size && [$other getName] ni $::eco_dont_use} {
                dict set sizes $other_size $other
            }
        }
    }
    if {[dict size $sizes] == 0} {
        return NULL
    }
    set ordered [lsort -integer [dict keys $sizes]]
    foreach other_size $ordered {
        if {$other_size >= 4 * $size} {
            return [dict get $sizes $other_size]
        }
    }
    return [dict get $sizes [lindex $ordered end]]
}

proc pin_microns {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The timing netlist names pins without the database's escapes.
proc sta_pin {iterm} {
    set name [string map {\\ ""} [iterm_name $iterm]]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        utl::error FLW 64 "pin $name is not in the timing netlist once"
    }
    return $pin
}

# Loads of a net without its antenna diodes, which stay where they are.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A buffer at the driver's pin takes over every load of the net.
proc buffer_at_driver {net driver cell} {
    set pins [lmap load [signal_loads $net] {sta_pin $load}]
    if {[llength $pins] == 0} {
        return 0
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [pin_microns $driver] \
        -buffer_name eco_drive -net_name eco_drive_net
    return 1
}

proc repair_extracted_electrical {violations label} {
    set per_net [dict create]
    foreach violation $violations {
        lassign $violation kind name
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::warn FLW 61 "electrical miss at port $name left to the port's buffer"
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL"} {
            utl::error FLW 62 "electrical miss at $name on no net"
        }
        dict lappend per_net [$net getName] [list $kind [sta::sta_to_db_pin $pin]]
    }
    set block [ord::get_db_block]
    set counts [dict create swapped 0 macro 0 driven 0 left 0]
    dict for {net_name misses} $per_net {
        set net [$block findNet $net_name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [dict exists $::clock_wires $net_name] || [$net isDoNotTouch]
            || [[$driver getInst] isDoNotTouch]} {
            utl::warn FLW 63 "electrical miss on net $net_name left: no cell driver, a clock net or not to be touched"
            dict incr counts left
            continue
        }
        set macro_pins {}
        foreach miss $misses {
            lassign $miss kind iterm
            if {$kind eq "slew" && [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                dict lappend macro_pins [[$iterm getInst] getName] $iterm
            }
        }
        set driver_master [[$driver getInst] getMaster]
        if {[llength $macro_pins] > 0} {
            dict for {inst_name iterms} $macro_pins {
                set pins [lmap iterm $iterms {sta_pin $iterm}]
                set xs [lmap iterm $iterms {lindex [pin_microns $iterm] 0}]
                set ys [lmap iterm $iterms {lindex [pin_microns $iterm] 1}]
                set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
                set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
                insert_buffer -buffer_cell $::electrical_buffer -load_pins $pins -location [list $x $y] \
                    -buffer_name eco_pin -net_name eco_pin_net
                dict incr counts macro
            }
            continue
        }
        if {[$driver_master isBlock]} {
            set cell $::electrical_buffer
        } else {
            set stronger [stronger_master $driver_master]
            if {$stronger ne "NULL"} {
                [$driver getInst] swapMaster $stronger
                dict incr counts swapped
                continue
            }
            set cell $::electrical_driver_buffer
        }
        if {[buffer_at_driver $net $driver $cell]} {
            dict incr counts driven
        } else {
            utl::warn FLW 63 "electrical miss on net $net_name left: no load to drive"
            dict incr counts left
        }
    }
    utl::report "eco $label: [dict size $per_net] nets over an electrical limit on the extraction:\
        [dict get $counts swapped] drivers sized up, [dict get $counts macro] buffers at SRAM inputs,\
        [dict get $counts driven] buffers at drivers, [dict get $counts left] left"
}

proc all_met {figures} {
    foreach entry $figures {
        lassign $entry name value
        if {([string match "setup WNS *" $name] && $value < 0.0)
            || ([string match "hold WNS *" $name] && $value < $::hold_target)
            || ($name in {"slew pins" "capacitance pins" "fanout nets"} && $value > 0)} {
            return 0
        }
    }
    return 1
}

# --------------------------------------------------------------------------
# Repair rounds
# --------------------------------------------------------------------------
# Nets that keep their wires keep their extracted parasitics. With the
# parasitics source set to placement, the resizer estimates every net that
# it makes or changes from its Steiner tree and the figures of wire_rc.tcl,
# so that no new net is timed without a wire.
#
# A round repairs setup, hold and the electrical classes together, since
# each detailed route of the whole block takes 10 to 25 minutes, however
# few nets it routes. Its extraction is then compared with the best state
# so far. A round that leaves any class worse is turned down and the stage
# ends on the best state, which is the routed input if no round was kept.
# A kept round is finished (clock wires released, fill) and written as
# 9_eco_unchecked.odb before the next round starts.
set_flow_routing_layers
remove_fillers

set strong_master(sg13g2_buf_1) [[ord::get_db] findMaster sg13g2_buf_4]
set strong_master(sg13g2_inv_1) [[ord::get_db] findMaster sg13g2_inv_4]
set delay_cell sg13g2_dlygate4sd3_1

set best_label   before
set best_figures $before
set best_clock   $clock_before
set states_seen  [list before $before]

# One round fits the hour that the flow gives this stage on the full block:
# on r18 the figures before took 13 minutes and the round with its antenna
# pass 38. A second round repairs on the extraction of the first.
set eco_rounds 1
set hold_target 0.020

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set label round_$round
    begin_round

    # Hold, the scan shift paths among them
    # Each endpoint within the hold target gets a delay cell in front of it,
    # where setup has room for one. The target leaves 10 ps at sign-off,
    # which read hold 2.7 ps below this stage's extraction in release 1.1
    # (so24 against eco2). repair_timing -hold is not used: with the
    # placement source it estimated every net again, and on r18 it read
    # 0.118 pF on a net extracted at 0.075 pF, timed the two hold misses at
    # apriori_ram[1] (-0.004 ns) as met and changed nothing. The misses are
    # read once, on the extracted timing before any other edit. Their names
    # are taken from every path before any other timing query. With a setup
    # query made while the hold paths were still being walked, the timer
    # stopped on an assertion in its vertex and edge tables (three runs on
    # r21), and the same queries made one after the other passed.
    set mended [dict create]
    set pins {}
    set names {}
    set missing [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
        lappend names [get_full_name [$path pin]]
        if {[get_property $path slack] < 0.0} {
            dict set missing [get_full_name [$path pin]] 1
        }
    }
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [dict exists $mended $name]} {
            continue
        }
        if {[get_property $pin slack_max] < 1.0} {
            utl::warn FLW 44 "hold miss at $name left, setup has no room for a delay cell"
            dict set mended $name 0
            continue
        }
        dict set mended $name 1
        lappend pins $pin
    }

    # Weak drivers
    # Only drivers within 1 ns of a setup miss are sized up. A size-up moves
    # the cell's pins and so routes both its nets again, and the 320 size-ups
    # of r18 made 640 of the 704 nets of its first round. They go in ahead of
    # repair, so that repair sees the larger input pins on their fan-in nets.
    set weak {}
    foreach inst [weak_driver_instances] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        set pin [get_pins -quiet $output]
        if {$pin eq ""} {
            utl::error FLW 58 "driver pin $output is not in the timing netlist"
        }
        if {[get_property $pin slack_max] < 1.0} {
            lappend weak $inst
        }
    }

    # Pins over a slew or capacitance limit on the extraction
    set electrical [electrical_violations]
    utl::report "eco $label: [llength $electrical] pins over an electrical limit on the extraction"

    # Edits after every timing read of the round's start
    foreach inst $weak {
        $inst swapMaster $strong_master([[$inst getMaster] getName])
    }
    utl::report "eco $label: [llength $weak] size-1 drivers of long nets within 1 ns of a setup miss sized up"
    foreach pin $pins {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    }
    utl::report "eco $label: [llength $pins] hold endpoints mended with $delay_cell, [dict size $missing] of [llength [lsort -unique $names]] below 0 and the rest within the [expr {$hold_target * 1000}] ps target"
    repair_extracted_electrical $electrical $label

    # Electrical and setup
    repair_design_without_diodes -slew_margin 10 -cap_margin 10
    set old_names [dict create]
    foreach inst [$block getInsts] {
        dict set old_names [$inst getName] 1
    }
    repair_timing_placed -setup -setup_margin 0.05 -skip_last_gasp
    remove_stacked_buffers $old_names


    # Route and extract
    end_round $label
    extract_stage ${eco_output}_$label
    mend_open_nets ${eco_output}_$label
    repair_antennas_by_diodes $label

    # Compare with the best state
    set figures [eco_figures $build/reports/antenna_${eco_name}_$label.rpt]
    write_figures $figures $build/reports/${eco_name}_figures_$label.txt
    lappend states_seen $label $figures
    set worse [worse_figures $best_figures $figures [list $best_label $label]]
    if {[llength $worse] > 0} {
        utl::warn FLW 56 "$label turned down, worse than $best_label: [join $worse {; }]"
        break
    }
    set best_label   $label
    set best_figures $figures
    set best_clock   [clock_transitions]
    utl::report "eco: $label kept"

    release_clock_nets
    filler_placement $fill_cells
    global_connect
    write_db $build/${eco_output}_unchecked.odb
    if {[all_met $figures] || $round == $eco_rounds} {
        break
    }
    remove_fillers
    hold_clock_nets
}

# --------------------------------------------------------------------------
# Figures after
# --------------------------------------------------------------------------
# The figures after are those of the kept state's own extraction, taken
# before fill, which touches no signal wire.
if {$best_label eq "before"} {
    utl::report "eco: no round kept, the routed input goes on unchanged"
    file copy -force $build/$eco_input.odb $build/${eco_output}_unchecked.odb
}
write_figures $best_figures $build/reports/${eco_name}_figures_after.txt
report_figures after $best_figures
write_round_table $states_seen $best_label $build/reports/${eco_name}_rounds.rpt
write_clock_transitions $clock_before $best_clock $build/reports/${eco_name}_clock_transitions.rpt
set worst_transition [tcl::mathfunc::max 0.0 {*}[lmap entry [dict values $best_clock] {lindex $entry 0}]]
utl::report [format "eco: %d clock nets, largest transition %.1f ps at typical (eco_clock_transitions.rpt)" \
    [dict size $best_clock] [expr {$worst_transition * 1000.0}]]
accept_eco $build/reports/${eco_name}_figures_before.txt $build/reports/${eco_name}_figures_after.txt \
    $build/${eco_output}_unchecked.odb $build/$eco_output.odb
