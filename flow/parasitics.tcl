# ==========================================================================
# parasitics.tcl : extracted parasitics for the slow and fast corners
# ==========================================================================
# The sign-off extracts with the kit's rules and via resistances, and
# takes the slow corner's wires 12% over the nominal extraction and the
# fast corner's 12% under it (its wire capacitance on run r12 with the
# ECO: 1,225.4 pF slow, 1,094.1 pF typical, 962.8 pF fast). The flow's
# timing used the nominal extraction at both corners and read the worst
# setup slack of that layout as -0.704 ns where sign-off read -1.047 ns.
# The nominal parasitics and both corners' are written here, resistance
# and capacitance scaled alike.

proc write_corner_parasitics {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef ${prefix}.spef
    adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
    write_spef ${prefix}_slow.spef
    # adjust_rc scales the extraction, not the last adjustment.
    adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
    write_spef ${prefix}_fast.spef
}
