# ==========================================================================
# place.tcl : detailed placement, electrical repair and timing
# ==========================================================================

source flow/setup.tcl
read_db $build/5_spares.odb
read_mode func
source flow/wire_rc.tcl
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Legalization and repair
# --------------------------------------------------------------------------
# The detailed placer treats a partial blockage as a full one and can't
# legalize the tie cells at the SRAM pins. The channel blockages are made
# soft here, after global placement has spread the cells to their density.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        $blockage setSoft
    }
}

detailed_placement
estimate_parasitics -placement

# The scan enable is constant under the functional case analysis, and
# repair_design leaves a constant net alone. It is freed here so that its
# 7,700 loads get a buffer tree within the fanout limit of 8.
buffer_ports
unset_case_analysis [get_ports test_scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_scan_en]

# --------------------------------------------------------------------------
# Reset trees
# --------------------------------------------------------------------------
# repair_design buffers each reset for slew alone, with size-1 and size-2
# buffers on nets of up to 0.5 pF. In shift mode the core reset port drives
# all 7,700 core flops past its synchronizer within the ports' 6 ns bound,
# and in run r14 that path missed recovery by 4.9 ns. Every buffer of a
# reset tree is therefore sized for the load it drives, estimated from its
# pins and the half-perimeter of its net.
set reset_buffers [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]
            || [dict exists $reset_buffers [$driver getName]]} {
            break
        }
        dict set reset_buffers [$driver getName] $driver
        set net [[$driver findITerm A] getNet]
    }
}

set resized 0
foreach buffer [dict values $reset_buffers] {
    set net [[$buffer findITerm X] getNet]
    set loads 0
    set box ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    lassign $box x0 y0 x1 y1
    set load_ff [expr {4.0 * $loads + 0.2 * [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]}]
    if {$load_ff < 40.0} {
        set size 2
    } elseif {$load_ff < 100.0} {
        set size 4
    } elseif {$load_ff < 250.0} {
        set size 8
    } else {
        set size 16
    }
    set master [[ord::get_db] findMaster sg13g2_buf_$size]
    if {[[$buffer getMaster] getName] ne [$master getName]} {
        $buffer swapMaster $master
        incr resized
    }
}
utl::report "reset trees: [dict size $reset_buffers] buffers, $resized resized to their loads"

detailed_placement

# Sizing and pin swaps fix the weak drivers that repair_design leaves on
# wide fan-outs. The resizer's buffer move is left out: it strings size-1
# rebuffer cells in series on the branches it isolates from a critical
# net. In run p17 it added 324 such cells (321 of size 1), one chain of 46
# put 4.6 ns on a whitening product path, and setup read -1.933 ns after
# legalization where the repair had reported -0.375 ns. Hold is repaired
# after the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -sequence "unbuffer,sizeup,swap"

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS
check_supply

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
estimate_parasitics -placement

set cells 0
set spares 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        if {[string match spare_* [$inst getName]]} {
            incr spares
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
utl::report [format "placed %d cells, %d of them spare, %.3f mm2, utilization %.1f%%" $cells $spares [expr {$area / 1e6}] \
    [expr {100 * ([rsz::utilization])}]]

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -corner slow

write_db $build/6_place.odb
