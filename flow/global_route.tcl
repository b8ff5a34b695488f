# ==========================================================================
# global_route.tcl : global route, antennas and fill
# ==========================================================================

source flow/setup.tcl
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_mode func
source flow/wire_rc.tcl
source flow/macro_diodes.tcl
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# Metal2 and Metal3 keep 30% of their tracks for pin access and the
# short hops, Metal4 15% and Metal5 5%. With 15% on Metal5 the router
# left 2 to 4 overflow after 40 iterations (runs g14b, t15), all at the
# east mouth of the sample_ram 4/5 channel, where the nets of two macros
# turn out of the channel on Metal3 and Metal5; Metal5 carries no pin
# access and fills to about 20%. With 5% trial t15 routed clean after 9.
set_flow_routing_layers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Nets between two channels of one SRAM column have to leave the column
# and come back, and the router takes a dozen or more extra iterations to
# move them off the macros. The overflow that is left, if any, is reported
# and listed, so that the detailed router and sign-off show it.
file mkdir $build/reports
pin_access
global_route -congestion_iterations 40 -allow_congestion \
    -congestion_report_file $build/reports/congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::report [format "timing global route: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------
# Routed round the macros and the crowded ends of the sample column, some
# nets come out far longer than placement saw them: in run r12 a read net
# of the sample bank, 200 um between its cells, was global-routed over
# 1 mm round param_ram, and a size-1 gate drove 280 fF of it (setup
# -1.98 ns here, -0.03 ns after the tree). Slew and capacitance are
# repaired first, then setup and hold, and the nets they changed are
# routed again incrementally. On the r12 tree this took about ten minutes
# and left setup at -0.33 ns.
# The slew and capacitance margins are 20%. At 10% (run r21), nets that
# this repair had passed were extracted over the limit by the sign-off
# (so21): a u_trellis/u_forward net at 2.662 ns against 2.507 ns, and
# sample_ram A_DIN pins at up to 0.735 ns against 0.595 ns, that is 18% to
# 37% above the 90% that the estimate had been held to.
# Every global_route call sets whether congestion is allowed, and the
# incremental updates during repair stop on any overflow that is left
# without it (GRT-0232, run g14 with 4 overflow after 40 iterations).
# All repairs share one incremental session. With a second session after
# the first one's end, the router's edge usage underflowed at the first
# move of setup repair on the d3efb88 netlist (GRT-0228, usage 65532 =
# -4, run g19). The cause inside the router was not established; the
# underflow has been reported against the tool's incremental mode before,
# and the stock flow repairs in one session as well.
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports test_scan_en]
repair_design -slew_margin 20 -cap_margin 20
pad_clock_buffers
# No buffer move here either, for the rebuffer chains it builds
# (place.tcl).
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports test_scan_en]

# Diodes at the SRAMs' pins (macro_diodes.tcl) go in after the repairs,
# which move SRAM pins to new nets, and share their incremental route.
report_macro_diodes "before insertion"
set macro_pins {}
foreach fault [macro_diode_faults] {
    lappend macro_pins [lindex $fault 0]
}
utl::report "macro diodes: [llength [insert_macro_diodes $macro_pins macro_diode]] inserted"
detailed_placement
report_macro_diodes "after placement"
global_route -end_incremental -congestion_iterations 40 -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
utl::report [format "timing global route after repair: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# Diodes go in after timing repair. Every resizer command after
# repair_antennas in the same session stopped with EST-0104 (inconsistent
# parasitics state) in trial t15 and run g18, whether or not the nets were
# routed again in between, so a repair can't follow it here. The reroute
# round a diode can detour a net that repair has already sized (in run
# r14 a BIST compare net of param_ram, 100 um between its pins, came out
# 1.4 mm long), so timing is reported again after it, with the worst
# endpoints, and the ECO repairs such a net on extracted parasitics.
# Congestion must be allowed, since with overflow left the reroute drops
# the routes (EST-0005, run g14).
repair_antennas -ratio_margin 10 -iterations 3 -allow_congestion
estimate_parasitics -global_routing
utl::report [format "timing global route after antennas: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# What repair left over the ratio is listed here and mended by the
# detailed route stage.
check_antennas -report_file $build/reports/antenna_global_route.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fill only: the decap cells break the Metal1 spacing rule M1.b.
# Fill placed before detailed routing leaves the router to route around it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
# Should the routes still be gone, the whole design is routed again, with
# a warning in the log, so that the guides match the placement written.
if {[catch {estimate_parasitics -global_routing} msg]} {
    utl::warn FLW 32 "no global routes after antenna repair and fill ($msg); routing again"
    global_route -congestion_iterations 40 -allow_congestion \
        -congestion_report_file $build/reports/congestion_final.rpt
    estimate_parasitics -global_routing
}
foreach corner {slow fast} {
    utl::report [format "timing global route %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

write_guides $build/route.guide
write_db $build/8_global_route.odb
