# ==========================================================================
# bad_floorplan.tcl : builds a floorplan that breaks every checked rule
# ==========================================================================

# The database is small: two SRAMs, nine scan flops and a few ports. Each
# rule of flow/check_floorplan.tcl is broken once, as listed below.
#   utilization        die far too large for its contents
#   outline            square die
#   macro_orientation  param macro turned R90
#   macro_legal        both sample macros partly outside the core
#   keepout            two macros face each other with no blockage
#   pin_sides          fe_valid on the east edge, dec_ext_valid on the west
#   routing_layers     signals allowed up to TopMetal1
#   scan_chains        chain 0 holds two clock domains without a lockup latch
#   scan_balance       chain 0 holds two flops, the others one
#   macro_read         the sample macro's A_DOUT[0] drives a flop 1 mm away
#   macro_tie          the sample macro's A_BM[0] is tied from 1 mm away
#   spares             of four spare groups in a table of their own, one is
#                      missing, one 100 um from its site, and one has an
#                      input on fe_valid, an output on a flop's scan enable
#                      and a flop clocked by clk_fe

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
set netlist build/cases/bad_floorplan.v
set file [open $netlist w]
puts $file "module bhaktapur_eq (clk_core, clk_fe, fe_valid, dec_ext_valid, test_scan_in, test_scan_out);"
puts $file "  input clk_core, clk_fe, fe_valid;"
puts $file "  output dec_ext_valid;"
puts $file "  input \[7:0\] test_scan_in;"
puts $file "  output \[7:0\] test_scan_out;"
puts $file "  wire \[8:0\] q;"
puts $file "  wire \[47:0\] dout;"
puts $file "  RM_IHPSG13_1P_64x64_c2_bm_bist u_param ();"
puts $file "  wire mask;"
puts $file "  sg13g2_tiehi tie_mask (.L_HI(mask));"
puts $file "  RM_IHPSG13_1P_256x48_c2_bm_bist u_sample (.A_DOUT(dout), .A_BM({47'b0, mask}));"
for {set index 0} {$index < 9} {incr index} {
    set clock [expr {$index == 1 ? "clk_fe" : "clk_core"}]
    set chain [expr {$index < 2 ? 0 : $index - 1}]
    set scan_in [expr {$index == 1 ? "q\[0\]" : "test_scan_in\[$chain\]"}]
    set data [expr {$index == 8 ? "dout\[0\]" : "fe_valid"}]
    puts $file "  sg13g2_sdfrbpq_1 flop_$index (.CLK($clock), .D($data), .SCD($scan_in), .SCE(1'b0), .RESET_B(1'b1), .Q(q\[$index\]));"
}
puts $file "  assign dec_ext_valid = q\[0\];"
puts $file "  assign test_scan_out\[0\] = q\[1\];"
for {set chain 1} {$chain < 8} {incr chain} {
    puts $file "  assign test_scan_out\[$chain\] = q\[[expr {$chain + 1}]\];"
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design bhaktapur_eq

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
initialize_floorplan -die_area {0 0 1500 1500} -core_area {10.08 11.34 1489.92 1488.66} -site CoreSite
make_tracks
set_routing_layers -signal Metal2-TopMetal1

# Macros are set through odb because place_macro refuses illegal places.
set block [ord::get_db_block]
proc put {name orientation x y} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist] $name]
    }
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

put u_param       R90 400  200
put u_sample      MX  1200 20
put u_sample_twin R0  1200 200

set_io_pin_constraint -pin_names {fe_valid clk_fe} -region right:*
set_io_pin_constraint -pin_names {dec_ext_valid} -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal2

set x 100
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 1000]
        $inst setPlacementStatus PLACED
        incr x 20
    }
}

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
set spare_table build/cases/bad_spare_sites.tcl
set file [open $spare_table w]
puts $file "set spare_tolerance 25.0"
puts $file "set spare_contents {nand_0 sg13g2_nand2_1 inverter_0 sg13g2_inv_1 flop_0 sg13g2_sdfrbpq_1 tie_high sg13g2_tiehi tie_low_0 sg13g2_tielo}"
puts $file "set spare_groups {kept 300.0 700.0 lost 600.0 700.0 shifted 900.0 700.0 wired 1200.0 700.0}"
close $file

proc spare_group {group x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells [dict create]
    foreach {role master} {nand_0 sg13g2_nand2_1 inverter_0 sg13g2_inv_1 flop_0 sg13g2_sdfrbpq_1 tie_high sg13g2_tiehi tie_low_0 sg13g2_tielo} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$role]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        dict set cells $role $inst
        set x [expr {$x + 5.04}]
    }
    set high [odb::dbNet_create $block spare_${group}_high]
    set low  [odb::dbNet_create $block spare_${group}_low_0]
    [[dict get $cells tie_high] findITerm L_HI] connect $high
    [[dict get $cells tie_low_0] findITerm L_LO] connect $low
    foreach pin {A B} {
        [[dict get $cells nand_0] findITerm $pin] connect $low
    }
    [[dict get $cells inverter_0] findITerm A] connect $low
    set flop [dict get $cells flop_0]
    foreach pin {CLK D SCD SCE} {
        [$flop findITerm $pin] connect $low
    }
    [$flop findITerm RESET_B] connect $high
    return $cells
}

spare_group kept 300.0 698.11
spare_group shifted 1000.0 698.11
set wired [spare_group wired 1200.0 698.11]

set nand_input [[dict get $wired nand_0] findITerm A]
$nand_input disconnect
$nand_input connect [[$block findBTerm fe_valid] getNet]
set scan_enable [[$block findInst flop_8] findITerm SCE]
set inverter_output [odb::dbNet_create $block spare_wired_output]
$scan_enable disconnect
$scan_enable connect $inverter_output
[[dict get $wired inverter_0] findITerm Y] connect $inverter_output
set clock [[dict get $wired flop_0] findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk_fe] getNet]

write_db build/cases/bad_floorplan.odb
