source [file join [file dirname [info script]] settings.tcl]
set stage_input $layout_dir/2_scan.odb
set read_constraints 0
source $flow_dir/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design ne "oau"} {
    # PARTITION GRID
    # Rails on M1 and M2, straps on M5 and M6 over the core. The M6 straps are
    # the block's supply pins, which the top reaches from M7 anywhere over the
    # block. They stop at the core's edge, so that the signal pins on the
    # die's edge, on the same layers, keep their tracks clear.
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 2.0
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # MACRO GRID
    # M5 straps over each register file pick up its M4 supply pins.
    define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.5
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}
} else {
    # TOP GRID
    # Rails on M1 and M2 under the top's own cells, straps on M7, M8 and M9
    # over everything. M7 lands on the partitions' M6 pins, and stops at the
    # core's edge, clear of the M7 signal pins on the south edge. The via pitches
    # keep the cuts of V6 and V8 at the deck's spacing (the stacks from the
    # rails to M7 too: with the default pitch sign-off read 26,002 V6
    # spacing faults in them), and straps of 1.6 um
    # along the whole die need 1.0 um to their neighbours on M8 and M9.
    #
    # A strap's via stack down to the rails fills M3 to M6 beside it, and
    # where it stood 0.4 um from the slices' west edge it blocked their pins
    # on M4 and M6 (1,596 router violations along that edge). The M7 offset
    # is therefore the one that keeps every strap pair farthest from the
    # partitions' east and west edges, with one pair inside the west margin
    # for the shader ports' buffers.
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
    set margin_x1 [tcl::mathfunc::min {*}$edges]
    set pair_width [expr {2 * $strap_width_m7 + $strap_spacing_m7}]
    set best_clearance -1.0
    for {set step 0} {$step * $strap_offset_step < $strap_pitch_m7} {incr step} {
        set offset [expr {$step * $strap_offset_step}]
        set clearance 1e9
        set in_margin 0
        for {set x [expr {$core_x0 + $offset}]} {$x + $pair_width <= $core_x1} {set x [expr {$x + $strap_pitch_m7}]} {
            set x_end [expr {$x + $pair_width}]
            foreach edge $edges {
                set gap [expr {$edge < $x ? $x - $edge : ($edge > $x_end ? $edge - $x_end : 0.0)}]
                set clearance [expr {min($clearance, $gap)}]
            }
            if {$x_end <= $margin_x1} { set in_margin 1 }
        }
        if {$in_margin && $clearance > $best_clearance} {
            set best_clearance $clearance
            set strap_offset_m7 $offset
        }
    }
    if {$best_clearance < 0} { error "pdn: no M7 strap offset puts a pair in the west margin" }
    puts [format "pdn: M7 straps at offset %.3f um, %.2f um clear of the partitions' edges" $strap_offset_m7 $best_clearance]

    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing $strap_spacing_m7 -pitch $strap_pitch_m7 -offset $strap_offset_m7
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $strap_pitch_m8 -offset 2.0 -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch_m9 -offset 2.0 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    define_pdn_grid -name partitions -macro -instances $partition_instances -voltage_domains CORE
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}
pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $layout_dir/3_pdn.odb
