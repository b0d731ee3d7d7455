source [file join [file dirname [info script]] settings.tcl]
set corners {slow fast}
set stage_input $::env(ECO_REPORT_DB)
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]

# EXTRACTED TIMING OF ONE MODE
# The final stage's extraction is read for both corners, then the SDC again,
# as the final stage does, because at_mean_arrival picks its reference
# register from the arrivals that it sees.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_REPORT_SPEF)
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_REPORT_SPEF)
}
set report_file $::env(ECO_REPORT_FILE)
source $flow_dir/report_final.tcl
