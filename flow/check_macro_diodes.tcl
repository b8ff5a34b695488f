# ==========================================================================
# check_macro_diodes.tcl : the SRAM pin diode rule on a database
# ==========================================================================
# CHECK_ODB names the database. Every input pin of a hardened block, and
# every gate pin that a hardened block drives, must have an antenna diode
# on its net within the radius of macro_diodes.tcl. The check fails on a
# database without SRAMs, since the rule would then hold for no pin.

source flow/setup.tcl
source flow/macro_diodes.tcl
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    utl::error FLW 81 "CHECK_ODB names no database"
}
read_db $::env(CHECK_ODB)

set pins [macro_diode_pins]
set faults [macro_diode_faults]
set kinds [dict create input 0 driven 0]
foreach pin $pins {
    dict incr kinds [lindex $pin 1]
}
set worst 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin $pins {
    lassign $pin iterm
    lassign [macro_diode_centre [$iterm getBBox]] px py
    set nearest -1
    foreach centre [macro_diode_centres [$iterm getNet]] {
        lassign $centre dx dy
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest <= $::macro_diode_radius && $nearest > $worst} {
        set worst $nearest
    }
}
foreach fault $faults {
    lassign $fault iterm kind distance
    puts "fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName] ($kind, [expr {$distance < 0 ? {no diode on the net} : [format {nearest diode %.1f um} $distance]}])"
}
set summary "[llength $pins] pins ([dict get $kinds input] block inputs, [dict get $kinds driven] driven gates), [llength $faults] without a diode within $::macro_diode_radius um; farthest diode that counts [format %.1f $worst] um"
if {[dict get $kinds input] == 0 || [llength $faults] > 0} {
    puts "FAIL macro_diodes: $summary"
    exit 1
}
puts "PASS macro_diodes: $summary"
