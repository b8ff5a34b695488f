# ==========================================================================
# sdf.tcl : flat netlist and corner delays for simulation
# ==========================================================================

source flow/setup.tcl
set design $::env(SDF_DESIGN)
set out    $::env(SDF_OUT)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# A synthesized netlist is flattened here, so that every netlist the
# simulation sees has the instance names of the layout databases.
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    read_verilog $design
    link_design bhaktapur_eq
}
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/netlist.v

set block  [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set placed 1
        break
    }
}

# A clock tree is a buffer or inverter that drives a clock pin.
set clock_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
                incr clock_buffers
                break
            }
        }
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Port drivers and loads come from the functional constraints.
set ::clock_tree_built [expr {$clock_buffers > 0}]
read_mode func
if {$clock_buffers > 0} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The final stage writes each corner's scaled extraction beside its
# database. A placed database can take the flow's estimate instead, and a
# netlist has pin loads only. A unit-delay run needs no SDF.
set delays $::env(SDF_DELAYS)
set stem   [file rootname $design]
if {$delays eq "unit"} {
    utl::report "sdf delays: none written; placed $placed; clock buffers $clock_buffers"
    exit
}
if {$delays eq "extracted"} {
    if {$clock_buffers == 0} {
        utl::error FLW 50 "$design has no clock tree for extracted delays"
    }
    # Each SPEF is read without -name. A named set is not bound to the
    # corner, so the delay calculation would see pin loads only and the
    # SDF would carry no wire delays.
    foreach corner {slow fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }

    # A SPEF of another layout leaves most drivers unannotated. A tenth
    # is far above the few unrouted nets of a real extraction. The report
    # covers the command scene only, so each corner is made it in turn.
    set nets     [llength [$block getNets]]
    set coverage {}
    foreach corner {slow fast} {
        sta::set_cmd_scene [sta::find_scene $corner]
        utl::teeStringBegin
        report_parasitic_annotation
        set annotation [utl::teeStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
                || $unannotated > $nets / 10} {
            utl::error FLW 53 "${stem}_$corner.spef leaves drivers of $nets nets unannotated: $annotation"
        }
        lappend coverage "$corner $unannotated"
    }
    set source "extracted parasitics of each corner, unannotated drivers [join $coverage {, }]"
} elseif {$delays eq "placement"} {
    if {!$placed} {
        utl::error FLW 51 "$design is not placed"
    }
    source flow/wire_rc.tcl
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
} elseif {$delays eq "loads"} {
    set source "pin loads only, no wires"
} else {
    utl::error FLW 52 "unknown delays $delays"
}

# --------------------------------------------------------------------------
# Delays
# --------------------------------------------------------------------------
foreach corner {slow fast} {
    write_sdf -corner $corner -divider / -digits 4 -no_timestamp $out/$corner.sdf
}
utl::report "sdf delays: $source; placed $placed; clock buffers $clock_buffers"
