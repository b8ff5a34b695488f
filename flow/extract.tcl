# ==========================================================================
# extract.tcl : parasitics of the routed block for the ECO stage
# ==========================================================================
# Writes 9_route.spef (nominal) and 9_route_slow.spef and 9_route_fast.spef
# (parasitics.tcl) in one session, so the nominal file, which the Makefile
# tracks, changes whenever the corner files do.

source flow/setup.tcl
source flow/parasitics.tcl
read_db $build/9_route.odb
write_corner_parasitics $build/9_route
