# ==========================================================================
# cts.tcl : clock trees, trunk rule and post-tree repair
# ==========================================================================

source flow/setup.tcl
read_db $build/6_place.odb
read_mode func
source flow/wire_rc.tcl
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------
# The clock ports and the outputs of the four clock gates, before the tree
proc clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {clk_core clk_fe clk_apb} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    return $nets
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# The tree builder puts macro pins on a macro tree of their own, balanced
# only coarsely against the registers. The SRAM clock pins are therefore
# taken off before the tree and hung on the register tree after it.
set sram_pins {}
foreach net [clock_nets] {
    set registers {}
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend pins $iterm
        } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    foreach iterm $pins {
        dict lappend sram_pins [$iterm getInst] [list $iterm $registers [$net getName]]
        $iterm disconnect
    }
}

# --------------------------------------------------------------------------
# Macro read registers
# --------------------------------------------------------------------------
# The read registers of each sample, forward and parameter macro stand
# fixed in two rows along its pin edge (global_place.tcl). Left to the
# tree builder, the sample registers' leaves were driven from buffers that
# legalization had put in the next channel up, across two macros, and
# those trunk nets ran round the column's east end (run r15: global route
# stopped converging and dropped their rule); the parameter registers,
# still left to it in run r18, shared a leaf whose five loads spread over
# 200 x 446 um, and four of their clock pins saw 255 ps of slew at the
# typical corner (limit 150 ps). They are taken off before the tree and
# get a tree of their own along their pin edge, hung on the same branch as
# their macro's clock pins. A register on another clock than its macro
# stays with the tree builder.
set sram_clock [dict create]
dict for {macro entries} $sram_pins {
    dict set sram_clock $macro [lindex $entries 0 2]
}
set read_registers {}
foreach macro [$block getInsts] {
    set master [[$macro getMaster] getName]
    if {![string match *_256x48_* $master] && ![string match *_256x64_* $master]
        && ![string match *_64x64_* $master]} {
        continue
    }
    if {![dict exists $sram_clock $macro]} {
        continue
    }
    set macro_clock [dict get $sram_clock $macro]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set clock_pin [[$load getInst] findITerm CLK]
            if {[$load isInputSignal] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                if {[[$clock_pin getNet] getName] ne $macro_clock} {
                    utl::warn FLW 24 "[[$load getInst] getName] is clocked by [[$clock_pin getNet] getName], not by its macro's [set macro_clock]; left to the tree builder"
                    continue
                }
                dict lappend read_registers $macro $clock_pin
                $clock_pin disconnect
            }
        }
    }
}
dict for {macro pins} $read_registers {
    utl::info FLW 25 "[$macro getName]: [llength $pins] read registers taken off the tree builder"
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# Leaves take at most 8 sinks because of the Liberty fanout limit. The
# rule of the trunk is assigned below, so the builder's own is left off.
# Dummy loads are refused, because they are buffers with open outputs and
# made no measurable difference to the skew of this block.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# --------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# --------------------------------------------------------------------------
# Each macro gets a leaf buffer of its own beside its clock pins, driven
# from the branch that feeds the nearest register leaf of its clock. The
# leaves are full at 8 sinks, so the branch is taken instead of the leaf,
# or the next one up where the branch is full as well.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sram_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set read_root_master   [[ord::get_db] findMaster sg13g2_buf_16]
set read_leaf_master   [[ord::get_db] findMaster sg13g2_buf_8]
set sram_index 0
set gated_roots {}
dict for {macro entries} $sram_pins {
    set pin_box [[lindex $entries 0 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set candidates {}
    foreach register [lindex $entries 0 1] {
        if {[[$register findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set leaf_buffer [driver_of [[$register findITerm CLK] getNet]]
        if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
            continue
        }
        lassign [$leaf_buffer getLocation] x y
        lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf_buffer]
    }
    # A macro without read registers takes the branch, among those with
    # room that feed a leaf of its clock, whose driver is nearest its clock
    # pins. Chosen by the nearest leaf instead, ext_ram[1] hung on a branch
    # whose driver was 1 mm away, and its clock came 0.49 ns after its read
    # registers' (run c20).
    set branch ""
    if {![dict exists $read_registers $macro]} {
        set branches {}
        foreach candidate $candidates {
            set net [[[lindex $candidate 1] findITerm A] getNet]
            set branch_driver [driver_of $net]
            if {$branch_driver eq "" || [load_count $net] >= 8} {
                continue
            }
            lassign [$branch_driver getLocation] x y
            lappend branches [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
        }
        if {[llength $branches] > 0} {
            set branch [lindex [lsort -integer -index 0 $branches] 0 1]
        }
    }

    # A full branch passes the search one level up the tree. A macro with
    # read registers starts a level higher, since its channel root adds one.
    foreach candidate [lsort -integer -index 0 -unique $candidates] {
        set tree_buffer [lindex $candidate 1]
        if {[dict exists $read_registers $macro]} {
            set tree_buffer [driver_of [[$tree_buffer findITerm A] getNet]]
        }
        while {$branch eq "" && $tree_buffer ne "" && [$tree_buffer findITerm A] ne "NULL"} {
            set net [[$tree_buffer findITerm A] getNet]
            if {[load_count $net] < 8} {
                set branch $net
            }
            set tree_buffer [driver_of $net]
        }
        if {$branch ne ""} {
            break
        }
    }
    if {$branch eq ""} {
        utl::error FLW 20 "no branch of the register tree has room for [$macro getName]"
    }

    # A macro with read registers gets a channel root on the branch, which
    # drives its clock buffer and leaves of at most 8 registers sorted by x.
    if {[dict exists $read_registers $macro]} {
        set x_sum 0
        set y_sum 0
        set placed {}
        foreach clock_pin [dict get $read_registers $macro] {
            lassign [[$clock_pin getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
            lappend placed [list $x $clock_pin]
        }
        set count [llength $placed]
        set root [odb::dbInst_create $block $read_root_master clkbuf_read_$sram_index]
        set root_net [odb::dbNet_create $block clknet_read_$sram_index]
        $root_net setSigType CLOCK
        [$root findITerm A] connect $branch
        [$root findITerm X] connect $root_net
        # Beside a clock gate, which comes in one size only, the root
        # stands at the gate and drives the long wire itself.
        set branch_driver [driver_of $branch]
        if {$branch_driver ne "" && [string match sg13g2_*lgcp* [[$branch_driver getMaster] getName]]} {
            lassign [$branch_driver getLocation] root_x root_y
            lappend gated_roots $branch_driver
        } else {
            set root_x [expr {$x_sum / $count}]
            set root_y [expr {$y_sum / $count}]
        }
        $root setLocation $root_x $root_y
        $root setPlacementStatus PLACED
        set group 0
        set placed [lsort -integer -index 0 $placed]
        for {set first 0} {$first < $count} {incr first 8} {
            set members [lrange $placed $first [expr {$first + 7}]]
            set leaf_buffer [odb::dbInst_create $block $read_leaf_master clkbuf_read_${sram_index}_$group]
            set leaf_net [odb::dbNet_create $block clknet_read_${sram_index}_$group]
            $leaf_net setSigType CLOCK
            [$leaf_buffer findITerm A] connect $root_net
            [$leaf_buffer findITerm X] connect $leaf_net
            set x_sum 0
            set y_sum 0
            foreach member $members {
                set clock_pin [lindex $member 1]
                lassign [[$clock_pin getInst] getLocation] x y
                incr x_sum $x
                incr y_sum $y
                $clock_pin connect $leaf_net
            }
            $leaf_buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
            $leaf_buffer setPlacementStatus PLACED
            incr group
        }
        utl::info FLW 23 "[$macro getName]: $count read registers on $group leaves of clkbuf_read_$sram_index"
        set branch $root_net
    }

    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
    set leaf [odb::dbNet_create $block clknet_sram_$sram_index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach entry $entries {
        [lindex $entry 0] connect $leaf
    }
    utl::info FLW 21 "[$macro getName] on clkbuf_sram_$sram_index from [$branch getName]"
    incr sram_index
}

# --------------------------------------------------------------------------
# Delay buffers ahead of gated read trees
# --------------------------------------------------------------------------
# The tree builder delays a clock gate's input to match the shallow tree
# it built behind the gate. A read-register tree behind the gate adds two
# levels, so the delay buffers that feed only that gate are taken out
# (run c20: the parameter registers were clocked at 2.82 ns, against 2.2
# to 2.4 ns for most registers, and the skew was 0.75 ns).
set removed_delays 0
foreach gate [lsort -unique $gated_roots] {
    set gate_clock [$gate findITerm CLK]
    while {true} {
        set net [$gate_clock getNet]
        set buffer [driver_of $net]
        if {$buffer eq "" || ![regexp {(^|/)delaybuf_[0-9]+} [$buffer getName]] || [load_count $net] != 1} {
            break
        }
        set input [[$buffer findITerm A] getNet]
        $gate_clock disconnect
        $gate_clock connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed_delays
    }
}
utl::report "clock gates: $removed_delays delay buffers removed ahead of gated read trees"

# --------------------------------------------------------------------------
# Registers on leaf nets only
# --------------------------------------------------------------------------
# The builder can hang registers directly on a branch net beside the
# buffers it drives. In run r14 two whitening registers sat on a 530 um
# branch of front_clk (a buf_16 driving three leaf buffers, 343 fF) and
# saw 397 ps of clock slew at the typical corner, against 150 ps. Such
# registers are moved onto leaf buffers of their own, at most 8 a leaf.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc tree_loads {net} {
    set buffers {}
    set sinks {}
    foreach iterm [clock_loads $net] {
        if {[leaf_sink [$iterm getInst]]} {
            lappend sinks $iterm
        } else {
            lappend buffers $iterm
        }
    }
    return [list $buffers $sinks]
}

proc leaf_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[^y])} [$master getName]]}]
}

# A net's loads are cut in two along the longer side of their box until
# each group spans at most the limit. Registers on one branch net can lie
# far apart: in run r27's first tree a leaf took two registers of the
# stream skid buffer and one of sample_ram[0]'s BIST flags, 1,061 um apart.
proc load_groups {loads limit} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || $dx + $dy <= $limit} {
        return [list $loads]
    }
    set index [expr {$dx >= $dy ? 0 : 1}]
    set placed {}
    foreach iterm $loads {
        lappend placed [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set low  [lmap entry [lrange $placed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $placed $half end] {lindex $entry 1}]
    return [concat [load_groups $low $limit] [load_groups $high $limit]]
}

set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_span [ord::microns_to_dbu 100.0]
set branch_leaves 0
set queue [clock_nets]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [tree_loads $net] buffers sinks
    foreach iterm $buffers {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {[llength $buffers] == 0 || [llength $sinks] == 0} {
        continue
    }
    foreach group [load_groups $sinks $leaf_span] {
        set placed {}
        foreach iterm $group {
            lappend placed [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
        }
        set placed [lsort -integer -index 0 $placed]
        for {set first 0} {$first < [llength $placed]} {incr first 8} {
            set members [lrange $placed $first [expr {$first + 7}]]
            set buffer [odb::dbInst_create $block $leaf_master clkbuf_leaf_$branch_leaves]
            set leaf [odb::dbNet_create $block clknet_leaf_$branch_leaves]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            set x_sum 0
            set y_sum 0
            foreach member $members {
                set iterm [lindex $member 1]
                lassign [[$iterm getInst] getLocation] x y
                incr x_sum $x
                incr y_sum $y
                $iterm disconnect
                $iterm connect $leaf
            }
            $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
            $buffer setPlacementStatus PLACED
            incr branch_leaves
        }
    }
}
utl::report "clock leaves: $branch_leaves leaf buffers added for registers on branch nets"

# --------------------------------------------------------------------------
# Fanout of small roots
# --------------------------------------------------------------------------
# On a small tree the builder lets the root drive every cluster (16 on
# mbist_clk and clk_apb). Such a net is split by cloning its driver, each
# copy taking a band of at most 8 loads sorted by x.
set clone_index 0
set queue [clock_nets]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads [clock_loads $net]
    set driver [driver_of $net]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
    if {[llength $loads] <= 8 || $driver eq "" || [$driver findITerm A] eq "NULL"} {
        continue
    }
    set placed {}
    foreach iterm $loads {
        lappend placed [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set bands [expr {([llength $placed] + 7) / 8}]
    set band_size [expr {([llength $placed] + $bands - 1) / $bands}]
    set input [[$driver findITerm A] getNet]
    set input_driver [driver_of $input]
    set gate_fed [expr {$input_driver ne "" && [string match sg13g2_*lgcp* [[$input_driver getMaster] getName]]}]
    for {set band 1} {$band < $bands} {incr band} {
        set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$clone_index]
        set output [odb::dbNet_create $block clknet_split_$clone_index]
        $output setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $output
        set x_sum 0
        set y_sum 0
        set members [lrange $placed [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [[$iterm getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
            $iterm disconnect
            $iterm connect $output
        }
        # A copy fed by a clock gate stands beside the original, so that
        # the gate's wire stays short (a copy 600 um away gave the gate
        # 0.19 pF and 1.2 ns of slew).
        if {$gate_fed} {
            lassign [$driver getLocation] clone_x clone_y
        } else {
            set clone_x [expr {$x_sum / [llength $members]}]
            set clone_y [expr {$y_sum / [llength $members]}]
        }
        $clone setLocation $clone_x $clone_y
        $clone setPlacementStatus PLACED
        incr clone_index
    }
    utl::info FLW 22 "[$net getName] split into $bands nets of at most $band_size loads"
    lappend queue $input
}

# --------------------------------------------------------------------------
# Leaf buffers at their registers
# --------------------------------------------------------------------------
# The tree's legalizer can leave a leaf buffer on the far side of a macro
# from its registers: in run r12 the leaf of u_param_bank's tr_rdata sat
# 250 um below param_ram with its five registers above it, and its net,
# routed round the macro, reached 0.230 ns of slew at the typical corner
# (limit 0.150 ns). A leaf buffer more than 40 um from the centre of its
# loads is moved there; the register trees above it keep their buffers.
set moved 0
set queue [clock_nets]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        set loads [clock_loads $output]
        set leaf [expr {[llength $loads] > 0}]
        set x_sum 0
        set y_sum 0
        foreach load $loads {
            set sink [$load getInst]
            if {![leaf_sink $sink] || [[$sink getMaster] isBlock]} {
                set leaf 0
                break
            }
            lassign [$sink getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        if {!$leaf} {
            lappend queue $output
            continue
        }
        set x_centre [expr {$x_sum / [llength $loads]}]
        set y_centre [expr {$y_sum / [llength $loads]}]
        lassign [$inst getLocation] x y
        if {abs($x - $x_centre) + abs($y - $y_centre) > [ord::microns_to_dbu 40.0]} {
            $inst setLocation $x_centre $y_centre
            incr moved
        }
    }
}
utl::report "clock leaves: $moved leaf buffers moved to the centre of their registers"

# --------------------------------------------------------------------------
# Port buffers, gate buffers and trunk repeaters
# --------------------------------------------------------------------------
# Release 1.1's extraction gave 150 to 245 ps of transition at the typical
# corner on three kinds of trunk net: the clock ports' nets, up to 1 mm to
# the tree's root, the parameter gate's output, where the one-size gate
# drove three root buffers (52 fF), and trunk nets of 750 to 1,160 um. The
# placement estimate of such nets reads two to three times the extraction,
# so the rules below take geometry and load, not the estimate.
proc insert_driver {net master name x y} {
    set block [ord::get_db_block]
    set loads [clock_loads $net]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

proc inside_macro {x y} {
    set margin [ord::microns_to_dbu 10.0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set core [$block getCoreArea]

# Port buffers
set port_buffers 0
foreach port {clk_core clk_fe clk_apb} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_driver [$bterm getNet] $repeater_master clkbuf_port_$port $x $y
    incr port_buffers
}

# Gate buffers
# A gate whose loads take more than 20 fF drives one buf_8 beside it.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set load 0.0
    foreach iterm [clock_loads $net] {
        set master [[$iterm getInst] getMaster]
        set pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
            set load [expr {$load + [get_property [lindex $pin 0] capacitance]}]
        }
    }
    if {$load > 0.020} {
        lassign [$inst getLocation] x y
        insert_driver $net $gate_buffer_master clkbuf_gate_$gate_buffers $x $y
        utl::info FLW 26 [format "%s drives %.1f fF, now through clkbuf_gate_%d" [$inst getName] [expr {$load * 1000}] $gate_buffers]
        incr gate_buffers
    }
}

# Trunk repeaters
# A net that drives clock buffers over a half-perimeter of more than 600 um
# gets a buf_16 halfway along an L from its driver to the centre of each
# group of its loads. Where that point lies over a macro, the nearest free
# point along either L is taken. With one repeater a net at 700 um (run
# ck1), the repeaters' own nets still spanned up to 942 um and read up to
# 368 ps at the typical corner on the placement estimate; with groups and
# chains (run ck2) the worst read 172 ps. Only an L that crosses no macro
# is used when there is one. In run r26 the repeaters of param_ram's read
# tree stood halfway along the L below sample_ram[3], their loads lay
# above param_ram, and the router took their nets round both macros' ends
# at two to three times their half-perimeter.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc segment_clear {x0 y0 x1 y1} {
    set x_low [expr {min($x0, $x1)}]
    set x_high [expr {max($x0, $x1)}]
    set y_low [expr {min($y0, $y1)}]
    set y_high [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x_high > $x_min && $x_low < $x_max && $y_high > $y_min && $y_low < $y_max} {
            return 0
        }
    }
    return 1
}

proc repeater_site {x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set across_clear [expr {[segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1]}]
    set up_clear [expr {[segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1]}]
    foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
        set step [expr {$share * $length}]
        set dx [expr {abs($x1 - $x0)}]
        set sx [expr {$x1 >= $x0 ? 1 : -1}]
        set sy [expr {$y1 >= $y0 ? 1 : -1}]
        if {$step <= $dx} {
            set across [list [expr {$x0 + $sx * $step}] $y0]
        } else {
            set across [list $x1 [expr {$y0 + $sy * ($step - $dx)}]]
        }
        set dy [expr {abs($y1 - $y0)}]
        if {$step <= $dy} {
            set up [list $x0 [expr {$y0 + $sy * $step}]]
        } else {
            set up [list [expr {$x0 + $sx * ($step - $dy)}] $y1]
        }
        set points [list $across $up]
        if {$across_clear && !$up_clear} {
            set points [list $across]
        } elseif {$up_clear && !$across_clear} {
            set points [list $up]
        }
        foreach point $points {
            lassign $point x y
            set x [expr {int($x)}]
            set y [expr {int($y)}]
            if {![inside_macro $x $y]} {
                return [list $x $y]
            }
        }
    }
    return [list $x1 $y1]
}

# A long net's loads are cut in two along the longer side of their box
# until each group spans at most half the limit, and each group more than
# half the limit from the driver gets its own repeater. The repeaters'
# nets are measured again, so a net longer than twice the limit gets a
# chain.
set long_limit [ord::microns_to_dbu 600.0]
set group_limit [expr {$long_limit / 2}]

proc insert_repeater {net loads master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

set repeaters 0
set queue {}
foreach port {clk_core clk_fe clk_apb} {
    lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    lassign [tree_loads $net] buffers sinks
    set driver [driver_of $net]
    set box [$net getTermBBox]
    if {[llength $buffers] > 0 && $driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]
        && [$box dx] + [$box dy] > $long_limit} {
        if {$repeaters >= 200} {
            utl::error FLW 28 "more than 200 trunk repeaters"
        }
        lassign [$driver getLocation] x_driver y_driver
        set added {}
        foreach group [load_groups [clock_loads $net] $group_limit] {
            set x_sum 0
            set y_sum 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr x_sum $x
                incr y_sum $y
            }
            set x_centre [expr {$x_sum / [llength $group]}]
            set y_centre [expr {$y_sum / [llength $group]}]
            if {abs($x_centre - $x_driver) + abs($y_centre - $y_driver) <= $group_limit} {
                continue
            }
            lassign [repeater_site $x_driver $y_driver $x_centre $y_centre] x y
            set output [insert_repeater $net $group $repeater_master clkbuf_repeat_$repeaters $x $y]
            lappend queue $output
            lappend added clkbuf_repeat_$repeaters
            incr repeaters
        }
        if {[llength $added] > 0} {
            utl::info FLW 27 [format "%s spans %.0f um, repeaters %s" [$net getName] \
                [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] [join $added ", "]]
        }
    }
    dict set seen [$net getName] 1
    lassign [tree_loads $net] buffers sinks
    foreach iterm $buffers {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
utl::report "clock roots: $port_buffers port buffers, $gate_buffers gate buffers, $repeaters trunk repeaters"

# --------------------------------------------------------------------------
# Loads behind a macro
# --------------------------------------------------------------------------
# A clock buffer with loads on both sides of a macro drives a wire round
# the macro's end. In run r26 a buf_16 below the east end of param_ram
# drove two leaf buffers above it, and its net was routed in 1,621 um for
# a half-perimeter of 518 um and reached 240 ps at the typical corner. A
# load lies behind a macro when the macro spans the gap between it and the
# driver in one direction, and its side, widened by 20 um, holds both of
# them in the other, so that no wire of the half-perimeter's length can
# pass. The loads behind each side of a macro move to a copy of the driver
# placed at their centre and fed from the driver's input, or the driver
# itself moves there when every load is behind. The input net is then
# checked again, so a copy that its own driver cannot reach splits that
# driver in turn.
proc behind_side {x0 y0 x1 y1} {
    set margin [ord::microns_to_dbu 20.0]
    set x_low [expr {min($x0, $x1)}]
    set x_high [expr {max($x0, $x1)}]
    set y_low [expr {min($y0, $y1)}]
    set y_high [expr {max($y0, $y1)}]
    set index 0
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$y_low < $y_min && $y_high > $y_max
            && $x_low >= $x_min - $margin && $x_high <= $x_max + $margin} {
            return "$index:[expr {$y1 > $y_max ? "above" : "below"}]"
        }
        if {$x_low < $x_min && $x_high > $x_max
            && $y_low >= $y_min - $margin && $y_high <= $y_max + $margin} {
            return "$index:[expr {$x1 > $x_max ? "right" : "left"}]"
        }
        incr index
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest point outside every macro widened by 10 um, for a centre
# that falls on a macro's edge.
proc free_point {x y} {
    set margin [ord::microns_to_dbu 10.0]
    foreach box $::macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min - $margin && $x < $x_max + $margin && $y > $y_min - $margin && $y < $y_max + $margin} {
            set best ""
            foreach point [list [list $x [expr {$y_max + $margin}]] [list $x [expr {$y_min - $margin}]] \
                               [list [expr {$x_max + $margin}] $y] [list [expr {$x_min - $margin}] $y]] {
                if {[inside_macro {*}$point]} {
                    continue
                }
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance {*}$point]
                }
            }
            if {$best eq ""} {
                return ""
            }
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

# The pass reads legal positions, since the tree builder's buffers can
# stand over a macro's edge until they are placed.
detailed_placement

set side_copies 0
set side_moves 0
set queue [clock_nets]
set visited [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        foreach iterm [clock_loads $net] {
            set output [[$iterm getInst] findITerm X]
            if {$output eq "NULL"} {
                set output [[$iterm getInst] findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        continue
    }
    lassign [inst_centre $driver] x_driver y_driver
    set sides [dict create]
    set count 0
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        lassign [inst_centre $inst] x y
        set side [behind_side $x_driver $y_driver $x $y]
        if {$side ne ""} {
            dict lappend sides $side $iterm
        }
    }
    if {[dict size $sides] == 0} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    set left $count
    dict for {side loads} $sides {
        set x_sum 0
        set y_sum 0
        foreach iterm $loads {
            lassign [inst_centre [$iterm getInst]] x y
            incr x_sum $x
            incr y_sum $y
        }
        set point [free_point [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
        if {$point eq ""} {
            utl::warn FLW 29 "[$net getName]: no free point for [llength $loads] loads behind a macro; left as built"
            continue
        }
        lassign $point x y
        if {[llength $loads] == $left} {
            $driver setLocation $x $y
            utl::info FLW 30 [format "%s: last loads behind a macro, %s moved to (%.1f, %.1f)" [$net getName] \
                [$driver getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr side_moves
        } elseif {[load_count $input] >= 8} {
            utl::warn FLW 33 "[$net getName]: [llength $loads] loads behind a macro, but [$input getName] has no room for a copy of its driver; left as built"
        } else {
            if {$side_copies >= 50} {
                utl::error FLW 31 "more than 50 clock buffers copied for loads behind a macro"
            }
            insert_repeater $input $loads [$driver getMaster] clkbuf_side_$side_copies $x $y
            utl::info FLW 32 [format "%s: %d of %d loads behind a macro, now on clkbuf_side_%d at (%.1f, %.1f)" [$net getName] \
                [llength $loads] $count $side_copies [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr side_copies
        }
        incr left -[llength $loads]
    }
    lappend queue $input
}
utl::report "clock sides: $side_copies buffers copied and $side_moves moved for loads behind a macro"

# --------------------------------------------------------------------------
# Trunk rule
# --------------------------------------------------------------------------
# A net of the core clock that drives a clock buffer or a clock gate is a
# trunk net and gets twice the minimum width and spacing on every layer it
# can use, Metal1 and Metal2 pin access included. Leaf nets, which drive
# only registers and SRAM clock pins, keep the default rule.
create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}

proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[^y])} [$master getName]]}]
}

set trunk_nets {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_sink $inst]} {
            continue
        }
        set trunk 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {$trunk} {
        lappend trunk_nets $net
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
utl::report "clock trunk: [llength $trunk_nets] nets with twice minimum width and spacing"

# Each trunk buffer keeps two free sites on either side, so that the pin
# access of its wide nets does not crowd the neighbouring cells' pins.
pad_clock_buffers
global_connect
estimate_parasitics -placement
detailed_placement

# --------------------------------------------------------------------------
# Constraints against the built tree
# --------------------------------------------------------------------------
# Port budgets count from the mean arrival at the port registers, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The scan enable is left free here so that the scan shift paths, which
# run between neighbouring flops, get hold repair as well.
unset_case_analysis [get_ports test_scan_en]

repair_timing -setup -setup_margin 0.0 -skip_last_gasp -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin 0.04

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set_case_analysis 0 [get_ports test_scan_en]
estimate_parasitics -placement

foreach corner {slow fast} {
    utl::report [format "timing func %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

write_db $build/7_cts.odb
