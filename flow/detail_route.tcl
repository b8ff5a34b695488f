# ==========================================================================
# detail_route.tcl : detailed route and antenna repair
# ==========================================================================

source flow/setup.tcl
read_db $build/8_global_route.odb
set ::clock_tree_built 1
read_mode func
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# The run is held to passes 0 to 8, so that a layout with congestion left
# from global routing still ends with its violations listed. In run r13
# passes 0 to 8 took 75 minutes to 153 violations, and passes 9 to 12 took
# another 74 minutes, on a few tiles at under two cores, for 46 fewer; the
# ECO's route (eco.tcl) goes over what is left.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list \
    -droute_end_iter 8 \
    -output_drc $build/reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -or_seed 1 \
    -verbose 1]

detailed_route {*}$route_args

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The routed database is written before the repair rounds, since a round's
# incremental route has stalled on the global overflow of this floorplan.
write_db $build/9_route_unrepaired.odb

# Diodes need free sites, so the fill comes out for each round of repair
# and goes back before the router runs again.
# A round's route is held to passes 0 to 4: in r13 the first round went
# from 1,774 to 198 violations in four passes and stayed at 190 to 198
# through five more.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set round_args [lreplace $route_args 1 1 4]
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10 -allow_congestion
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$round_args
}
check_antennas -report_file $build/reports/antenna_route.rpt

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
if {![design_is_routed]} {
    utl::error FLW 30 "nets are left unrouted"
}

write_db $build/9_route.odb
