# ==========================================================================
# interface_bad.tcl : a grid database with one signal pin moved
# ==========================================================================

read_db $::env(BUILD_DIR)/4_pdn.odb
set block [ord::get_db_block]

# clk_core's pin moves east by one Metal2 track, 0.48 um, and keeps its
# size and layer.
set bterm [$block findBTerm clk_core]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
set step [ord::microns_to_dbu 0.48]
odb::dbBox_create $bpin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1

write_db build/cases/interface_bad.odb
