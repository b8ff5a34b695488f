# ==========================================================================
# extract.tcl : parasitics of the routed block for the ECO stage
# ==========================================================================

source flow/setup.tcl
read_db $build/9_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/9_route.spef
