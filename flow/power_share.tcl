# ==========================================================================
# power_share.tcl : power of the spare cells, clock repeaters and hold cells
# ==========================================================================
# Reads CHECK_ODB with the typical extraction CHECK_SPEF (BASE.spef) and
# gives the power of each group of cells that release 1.2 adds, at the
# typical corner in func mode. The clocks toggle at their own frequency
# and every other net once in ten cycles of its clock, since the sign-off's workload activity is
# not read here. The hold cells' figure is therefore an estimate, and the
# total printed is this script's own, not the workload's. The spare
# cells' pins are all tied, so they draw leakage alone; the tool gives
# their tie nets the global activity all the same, so only their leakage
# is their figure. A missing
# extraction or a group that matches no cell fails the script.

set timing_modes {func}
source flow/setup.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1

set spef $::env(CHECK_SPEF).spef
if {![file readable $spef]} {
    utl::error FLW 90 "extraction $spef is missing"
}
set libraries [lmap file $liberty_files(typ) {file rootname [file tail $file]}]
set_mode func
read_spef -name typ $spef
define_scene func_typ -mode func -liberty $libraries -spef typ
sta::set_cmd_scene [sta::find_scene func_typ]
read_mode func -mode func
source flow/wire_rc.tcl

set_power_activity -global -activity 0.1

# Groups, by instance name
set groups {
    spares        {^spare_}
    clock_roots   {^clkbuf_(port|repeat|gate)_}
    hold_cells    {^(eco_hold|hold)[0-9_]*}
}
set block [ord::get_db_block]
set total [sta::design_power [sta::find_scene func_typ]]
set total_mw [expr {[lindex $total 3] * 1e3}]
puts [format "power total at this activity %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $total_mw \
    [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] [expr {[lindex $total 2] * 1e3}]]

set failed 0
dict for {group pattern} $groups {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] == 0} {
        puts "FAIL power_share: no cell of group $group ($pattern)"
        incr failed
        continue
    }
    set power 0.0
    set leakage 0.0
    foreach name $names {
        set values [sta::instance_power [sta::find_instance $name] [sta::find_scene func_typ]]
        set power [expr {$power + [lindex $values 3]}]
        set leakage [expr {$leakage + [lindex $values 2]}]
    }
    if {$group eq "spares"} {
        puts [format "power %-12s %6d cells, leakage %.4f mW (tied: no switching)" $group \
            [llength $names] [expr {$leakage * 1e3}]]
        continue
    }
    puts [format "power %-12s %6d cells, %.3f mW (%.2f%% of that), leakage %.4f mW" $group \
        [llength $names] [expr {$power * 1e3}] [expr {100.0 * $power * 1e3 / $total_mw}] [expr {$leakage * 1e3}]]
}
if {$failed > 0} {
    exit 1
}
