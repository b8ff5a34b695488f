# ==========================================================================
# final.tcl : final database, DEF, netlist and timing report
# ==========================================================================

source flow/setup.tcl
read_db $build/9_clock.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supply and checks
# --------------------------------------------------------------------------
global_connect
check_placement -verbose
check_supply
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/reports/antenna_final.rpt

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/9_final.v

# --------------------------------------------------------------------------
# Timing on extracted parasitics
# --------------------------------------------------------------------------
# The extracted parasitics are written for each corner and read back, as
# in the ECO stage, so that both stages report on the same annotation.
source flow/parasitics.tcl
write_corner_parasitics $build/9_final
read_spef -corner slow $build/9_final_slow.spef
read_spef -corner fast $build/9_final_fast.spef
foreach corner {slow fast} {
    utl::report [format "timing route %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
