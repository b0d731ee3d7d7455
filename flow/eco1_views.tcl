source [file join [file dirname [info script]] settings.tcl]
set stage_input $layout_dir/6_final.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final.spef

# TIMING VIEW AND ABSTRACT
# As the top of record's views, but into the ECO's own folder, one corner a
# session, the abstract with the last corner.
set views_dir $::env(ECO_VIEWS_DIR)
file mkdir $views_dir
write_timing_model -library_name ${design}_$corners $views_dir/${design}_$corners.lib
if {$corners eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# CLOCK INSERTION
set insertion {}
foreach clock {clk ring_clk} {
    dict set insertion $clock [format %.1f [mean_clock_arrival $clock]]
}
set channel [open $views_dir/${design}_$corners.insertion.tcl w]
puts $channel [list dict set partition_insertion $design $corners $insertion]
close $channel
puts "insertion: $design $corners $insertion"
