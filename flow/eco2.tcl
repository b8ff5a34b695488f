# ==========================================================================
# eco2.tcl : second ECO run, on the first one's result
# ==========================================================================

set eco_input  9_eco
set eco_output 9_eco2
set eco_name   eco2
source flow/eco.tcl
