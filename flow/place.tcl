source [file join [file dirname [info script]] settings.tcl]
set stage_input $layout_dir/3_pdn.odb
source $flow_dir/load.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# The buffers that each step adds join the regions of the cells they serve
# before the next step places them (regions.tcl). scan_en is held out of
# the timing-driven placement's repairs, which at times buffered it with
# pairs of inverters, and the flops behind such a pair were left out of its
# tree below.
source $flow_dir/regions.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $place_density
$scan_enable setDoNotTouch 0
join_regions

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so repairs see a constant
# and would buffer it, if at all, as chains. It gets a balanced tree by
# place instead; the repairs below buffer its root net from the port, for
# which the case is lifted while they run.
source $flow_dir/fanout_tree.tcl
build_fanout_tree [[$block findBTerm scan_en] getNet] $tree_buffer $tree_fanout
join_regions
global_placement -incremental -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
join_regions
detailed_placement

# TIMING REPAIR
# Setup only, at the slow corner with ideal clocks; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Cells added by the scan stitching and the repairs join the grid.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement

write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog $layout_dir/4_place.v
