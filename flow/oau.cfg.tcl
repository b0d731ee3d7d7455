# PARTITIONS
set partition_lefs [list $build_dir/oau_slice/views/oau_slice.lef $build_dir/oau_intake/views/oau_intake.lef]
set partition_views [list $build_dir/oau_slice/views/oau_slice_CORNER.lib $build_dir/oau_intake/views/oau_intake_CORNER.lib]
set partition_instances {^u_slice[0-3]$ ^u_intake$}
set intake_instance u_intake
set slice_instance_pattern {^u_slice(\d)$}

# Every slice stands R0, the one orientation that puts the keep-out at the
# third slice's notch and lines the byte lanes up with the release pins.
set slice_orientation R0

# FLOORPLAN
set utilization 0.0                      ;# no starting target for the top's own cells

# REGIONS
# The completion stage stands with the release logic in the east strip,
# because the logic behind it is deep.
set lane_pattern {^u_lane(\d)\.}
set release_density 0.55                 ;# leaves room for repair buffers and the tree
set east_strip_logic {^u_release\. ^u_cmp_stage\.}
set east_registers {{^u_reset_tree\.core_gate_n\[1\]} {^u_reset_tree\.core_reset_n\[0\]}}
# The stages of the intake's east-bound ports stand in the channels that
# those ports face, which puts the long wire after the stage.
set channel_logic {
    0 {{^u_fill_req_west\. ^u_fill_taken_west\. ^u_head_stage\. ^u_desc_credit_stage\. ^u_tail_stage\.} {^u_fill_req_east\. ^u_fill_taken_east\.}}
    2 {{^u_fill_rsp_west\. ^u_desc_stage\.} {^u_fill_rsp_east\.}}
}
set fill_east_reach 6.0                  ;# the east fill slices' box beyond their channel
set west_gated_pins {rsv_req_ready rsv_rsp_valid rec_ready}
set west_gate_registers {{^u_reset_tree\.core_gate_n\[0\]}}
set west_column_logic {
    ^u_ring_stop\. ^u_top_regs\. ^u_bist_seq\. ^u_hold_stage\. ^u_idle_stage\. {^ring_(data|valid|out_)}
    {^u_reset_tree\.u_} {^u_reset_tree\.\w+_pipe} {^u_reset_tree\.(core_reset_n|ring_reset_n|core_reset_ring_n|ring_reset_core_n)\[1\]}
    {^u_reset_tree\.(ring_reset_n|core_reset_ring_n|ring_reset_core_n)\[0\]}
}
set slice_control_pins {clk ring_clk core_reset_n ring_reset_n core_reset_ring_n ring_reset_core_n stop_id* bist_* ring_* scan_* test_mode}
# Each partition's reset and BIST start registers stand beside its control
# pins, because its budgets give them under 200 ps.
set partition_control_registers {
    {^u_reset_tree\.(core_reset_n|ring_reset_n|core_reset_ring_n|ring_reset_core_n)\[DESTINATION\]}
    {^u_bist_seq\.(start|done_q|fail_q)\[BIST\]}
}

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set release_pins_east {l2w_valid l2w_credit}
for {set bit 1152} {$bit < 1200} {incr bit} {
    lappend release_pins_east l2w_data\[$bit\]
}
set fill_pins_east {0 {l2f_req_*} 2 {l2f_rsp_*}}
set west_south_pins {ring_in_* ring_out_* ring_clk ring_rst_n rst_n test_mode}
set middle_south_pins {scan_en}
# The core clock enters just east of the slices' scan pins, under the south
# channel, so its trunk reaches the partitions' clock pins on the channel
# west of the slices within a few tens of um.
set clock_south_pins {clk}
set clock_pin_span {20.0 26.0}           ;# um east of the slices' west edge
set top_scan_west 2                      ;# the top's own chains whose ports face the west column

# The shader ports' buffers are LVT BUFx3, about 20 ps faster than the RVT
# BUFx2, because these ports keep only 30 ps at the top. Other ports keep the
# RVT buffer, because the LVT one at every port made the east strip's tree later.
set west_port_buffer BUFx3_ASAP7_75t_L

# CLOCK TRUNKS
# A pad is one small buffer beside the driver that it delays.
set trunk_clocks {clk ring_clk}
set trunk_buffer BUFx12_ASAP7_75t_R
set trunk_pad_buffer BUFx4_ASAP7_75t_R
set trunk_spacing 90.0                   ;# um
set trunk_pad_estimate 33.0              ;# ps a pad at the slow corner, until measured
set trunk_pad_overshoot 0.5              ;# share of a pad that a branch may pass the target
set trunk_samples 200                    ;# registers a tree's mean is taken over
set trunk_rounds 6

# The tail stage's registers hang two levels up the channel's tree, because
# its path on to the find-first runs 250 um and a deep cone.
set early_registers {{^u_tail_stage\.} 2}
set early_leaf_span 40.0                 ;# um, the reach of one such leaf

# The slow-corner slew target stands for sign-off's 60 ps at the typical
# corner (plan, Clocks, resets and modes).
set leaf_split_span 40.0                 ;# um, half the perimeter of a leaf's registers
set clock_pin_slew_target 65.0           ;# ps

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# The top repairs slew and load after its clock tree only, because the
# repeaters on its wires over the partitions can stand only in the channels.
set late_repair_design 0

# The ECO takes delay cells off paths that keep less than 25 ps, because hold
# repair before routing leaves some on the intake's ports that then miss setup.
set eco_trim_delay_cells 1
set eco_trim_below 25.0

# POWER GRID
# The top's drop share is 9.45 mV. At 2.5 W/mm2 (J = 3.97e-6 A/um2) a strap
# of pitch p and r ohm/um between straps s apart drops J*p*r*s^2/8, which is
# 0.66 mV on M6, 0.46 mV on M7, 0.16 mV on M8 and 3.35 mV on M9 between bumps
# 50 um apart. The bumps' spacing is chip integration's and dominates.
set strap_pitch_m8 10.8
set strap_pitch_m9 10.8

# Mesh under the top's cells
set top_strap_pitch_m5 2.7
set top_strap_offset_m5 1.66             ;# um, between the M7 pairs
set top_strap_pitch_m6 5.4
set top_strap_offset_m6 1.08             ;# um, on a VSS rail
set mesh_strap_clearance 0.3             ;# um beside an M7 pair, left to its via stacks
set mesh_gap_keep_out 6.0                ;# um of M6 beside the partitions' east and west edges
set mesh_keep_out_m6 5.5                 ;# um of M6 kept off the east edge
set mesh_keep_out_m5 2.0                 ;# um of M5 kept off the east edge and above each south M5 pin
set mesh_pin_reach 0.6                   ;# um beside such a pin
set partition_power {oau_slice 152.4 oau_intake 67.4}   ;# mW, from each partition's own sign-off

# PLACEMENT
# Scan chains run in columns, the way that the top routes over its
# partitions (M7), each within one zone west of, over or east of the slices.
set scan_ring_chains {0}                ;# as the constraints time them
set scan_bands columns
set scan_zone_instances {^u_slice\d$}
set place_density 0.65
# The scan enable tree's upper levels span the die and are left to the
# repairs until the global route, which builds them again within 200 um.
set tree_keep_trunk 0
set tree_trunk_span 200.0                ;# um, half the perimeter of an upper group
