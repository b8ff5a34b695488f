# ==========================================================================
# bad_clock.tcl : builds a clock tree that breaks every checked rule
# ==========================================================================

# The placed block gets a tree that breaks each rule of flow/check_clock.tcl
# once, as listed below.
#   fanout           small roots left driving 16 clusters, without the split
#   trunk_rule       the root net of clk_core left on the default rule
#   insertion        eight delay cells ahead of one register's clock pin
#   skew             the same register against the rest of the tree
#   clock_pins       A_BIST_CLK of param_ram left off the tree
#   leaf_only        one register moved from its leaf net onto the branch above
#   tree_transition  the root buffer of clk_core shrunk to a buf_1
#   trunk_wires      a default-width Metal2 wire on the root buffer's output

source flow/setup.tcl
read_db $build/6_place.odb
read_mode func
source flow/wire_rc.tcl
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -apply_ndr none

# --------------------------------------------------------------------------
# Trunk rule on every trunk net but the root
# --------------------------------------------------------------------------
create_ndr -name clock_trunk -width *2 -spacing *2
set root [[$block findBTerm clk_core] getNet]
set queue [list $root]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set trunk 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {$trunk && $net ne $root} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# --------------------------------------------------------------------------
# Late register
# --------------------------------------------------------------------------
set register [$block findInst {u_control/tr_start$_DFF_PN0_}]
if {$register eq "NULL"} {
    utl::error FLW 30 "register u_control/tr_start is missing"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
lassign [$register getLocation] x y
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 8} {incr index} {
    set delay [odb::dbInst_create $block $delay_master bad_clock_delay_$index]
    set output [odb::dbNet_create $block bad_clock_delay_net_$index]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $output
}
$clock_pin disconnect
$clock_pin connect $net

# --------------------------------------------------------------------------
# Register on a branch net
# --------------------------------------------------------------------------
set register [$block findInst {u_control/tr_present$_DFFE_PN0P_}]
if {$register eq "NULL"} {
    utl::error FLW 31 "register u_control/tr_present is missing"
}
set clock_pin [$register findITerm CLK]
set leaf_driver ""
foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    utl::error FLW 32 "u_control/tr_present has no leaf buffer"
}
set branch [[$leaf_driver findITerm A] getNet]
$clock_pin disconnect
$clock_pin connect $branch

# --------------------------------------------------------------------------
# Weak root
# --------------------------------------------------------------------------
set root_buffer ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq ""} {
    utl::error FLW 33 "clk_core has no root buffer"
}
$root_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]

# --------------------------------------------------------------------------
# Narrow wire on a trunk net
# --------------------------------------------------------------------------
set trunk_net [[$root_buffer findITerm X] getNet]
lassign [[$root_buffer findITerm X] getAvgXY] found x y
set wire [odb::dbWire_create $trunk_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20000}]
$encoder end

# --------------------------------------------------------------------------
# Loose SRAM clock pin
# --------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[string match *param_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
        [$inst findITerm A_BIST_CLK] disconnect
    }
}

global_connect
detailed_placement

file mkdir build/cases
write_db build/cases/bad_clock.odb

# The whole-tree transition is judged on an extraction only, so the
# placement estimate stands in for one here.
estimate_parasitics -placement -spef_file build/cases/bad_clock.spef
