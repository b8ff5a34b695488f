# ==========================================================================
# views_sdc.tcl : constraints of one mode on the final layout
# ==========================================================================

set mode         $::env(MODE)
set final        $::env(FINAL_DIR)
set views        $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $final/$::env(FINAL_STAGE).odb

# The port budgets refer to the register nearest the mean clock arrival,
# which is found on the slow corner's extraction when the SDC is read.
read_spef $final/$::env(FINAL_STAGE)_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc constraints/ports.sdc
set_propagated_clock [all_clocks]

file mkdir $views
write_sdc -no_timestamp $views/bhaktapur_eq_$mode.sdc
utl::report "views: $mode constraints"
