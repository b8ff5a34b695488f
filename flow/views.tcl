# ==========================================================================
# views.tcl : hand-off views of the final layout for one corner
# ==========================================================================

# Each corner is written in a session of its own. With both corners
# loaded, the fast view would take the slow corner's delays.
set corner       $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build        $::env(BUILD_DIR)
set views        $build/views

set liberty_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix    [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform_dir/lib/sg13g2_stdcell_$liberty_suffix.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib
}
read_db $build/9_final.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/ports.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Parasitics and timing model
# --------------------------------------------------------------------------
file mkdir $views
# Each corner's view takes its scaled extraction (parasitics.tcl).
source flow/parasitics.tcl
write_corner_parasitics $build/views_parasitics
set corner_spef [expr {$corner eq "typ" ? "$build/views_parasitics.spef" : "$build/views_parasitics_$corner.spef"}]
file copy -force $corner_spef $views/bhaktapur_eq_$corner.spef
read_spef $views/bhaktapur_eq_$corner.spef
write_timing_model -library_name bhaktapur_eq_$corner $views/bhaktapur_eq_$corner.lib

# --------------------------------------------------------------------------
# Abstract, netlist and constraints
# --------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bhaktapur_eq.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/bhaktapur_eq.v
    write_sdc -no_timestamp $views/bhaktapur_eq.sdc
}
