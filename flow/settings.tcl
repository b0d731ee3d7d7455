set flow_dir [file dirname [file normalize [info script]]]
set design $::env(FLOW_DESIGN)
set layout_dir $::env(FLOW_LAYOUT_DIR)
set_thread_count $::env(FLOW_THREADS)

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# The same Vt mix and barred cells as synthesis. SLVT is not read, because it
# may hold at most 25% of the cells.
set vts {LVT RVT}
set dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set corner_files {slow SS fast FF typical TT}
set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : {slow}}]

# SCAN
# The first clock named takes the chains that the others leave.
set scan_clocks {clk ring_clk}
set scan_chain_limit 1000
set scan_link_limit 60.0                 ;# um, longest link before a stripe is walked anew
set scan_zone_instances {}               ;# instances whose west and east edges cut scan zones
set scan_sync_first_stage {(^|\.)meta(\\?\[|\$|$)}   ;# the first flop of oau_sync
set scan_out_buffer BUFx2_ASAP7_75t_R
set tree_buffer BUFx4_ASAP7_75t_R        ;# scan_en tree
set tree_fanout 16
set tree_leaf_span 50.0                  ;# um, half the perimeter of a leaf's sinks
set tree_trunk_buffer BUFx12f_ASAP7_75t_R ;# scan_en tree above the leaves
set tree_trunk_fanout 6
set tree_keep_trunk 1                    ;# upper levels kept from the repairs

# CLOCK TREE
# Skew within the ports' 30 ps window at sign-off. The first Vt named gives
# the tree's buffers, as the flops are RVT.
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 25.0                  ;# ps
set clock_cluster_size 24
set macro_clock_names {rclk wclk}

# TIMING REPAIR
set setup_margin 5.0                     ;# ps
set late_repair_design 1                ;# slew and load repair again on the global and detailed routes
set hold_margin 5.0                      ;# ps
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_trim_delay_cells 0               ;# ECO takes surplus delay cells off paths that miss setup
set eco_trim_guard 10.0                  ;# ps of hold kept above the margin where it does
set eco_trim_below $setup_margin         ;# ps of setup slack that makes a path's delay cells candidates

# ROUTING
# Clock nets stay off M2 and M3, where the cells' pins crowd. Layer
# adjustments are set where a level's congestion map asks for them.
set min_clock_layer M4
set layer_adjustments {}
set route_iterations 64
set reroute_reach 1.5                   ;# um around a rule violation whose nets the ECO routes again
set reroute_rounds 4
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set pin_access_keep_out 0.05            ;# um of M5 closed beside the register files' pin columns

# LEVEL
# The top adds its partitions' abstracts and timing views (CORNER is replaced).
set build_dir $::env(FLOW_BUILD_DIR)
set partition_lefs {}
set partition_views {}
source $flow_dir/outline.tcl
source $flow_dir/$design.cfg.tcl
