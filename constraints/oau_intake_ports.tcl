# First budgets from the top's floorplan, until the top's timing gives
# measured ones. A flop reaches its pin in about 80 ps (clock to QN and a port
# buffer at the slow corner), a pin reaches a flop's setup in about 45 ps, and
# a buffered top-level wire costs about 0.7 ps/um. An input budget is the far
# flop and the wire, an output budget the wire and the far flop's setup.

# LOADS
# About 10 fF: a top-level repeater's input and some tens of um of wire.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# SHADER PORTS
# Wired from the die's west edge in front of the intake: 370 ps outside, and
# about 30 ps for the top's port buffer, the reset gate on the handshakes and
# under 10 um of channel. The outputs leave 70 ps more for the top's clock
# tree, whose derated skew between the intake's registers and the top's
# port reference took 68 ps from the response on the top's first tree.
# The outputs are frozen at 480 ps: the routed top takes 470.2 ps on its
# side (budgets-1, doc/budgets.rst), and the intake keeps 30 ps.
set shader_inputs [get_ports -filter "direction == input" {rsv_* rec_*}]
set shader_outputs [get_ports -filter "direction == output" {rsv_* rec_*}]
set_input_delay {*}$core_clock -max 400 $shader_inputs
set_input_delay {*}$core_clock -min 0 $shader_inputs
set_output_delay {*}$core_clock -max 480 $shader_outputs
set_output_delay {*}$core_clock -min 0 $shader_outputs

# EAST-BOUND PORTS
# Fill requests, completions, descriptors and ticket pointers go to the east
# strip through the top's register slices, the first within 150 um (105 ps).
# The tail goes to the east strip itself, about 230 um. The outputs leave
# 100 ps more for the top's clock tree: on its first tree the tail missed by
# 77 ps and the descriptors by 32 ps.
set east_inputs [get_ports -filter "direction == input" {fill_req_* fill_rsp_* desc_* rel_head*}]
set east_outputs [get_ports -filter "direction == output" {fill_req_* fill_rsp_* cmp_* desc_* alloc_tail*}]
set_input_delay {*}$core_clock -max 190 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 250 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# WINDOW WRITES
# The intake's share of the core period between its registers and the
# slices' west edge flops: 428 ps from its registers' mean clock to its
# pins, leaving 290 ps for the record wires (up to 100 um through the west
# column for the outer slices), the top's derated clock skew (62 ps
# together) and the slice (228 ps).
# On the top's first clock tree the outputs came at 473 ps.
set_output_delay {*}$core_clock -max 290 [get_ports wr*]
set_output_delay {*}$core_clock -min 0 [get_ports wr*]

# BIST, HOLDS AND RESETS
# From and to the top's BIST sequencer and reset pipeline in the west column,
# up to 100 um away. The outputs are frozen at 130 ps, what the routed top
# takes (budgets-1).
set west_inputs [get_ports {bist_start hold_rsv hold_rec core_reset_n ring_reset_core_n}]
set west_outputs [get_ports {bist_done bist_fail fill_idle record_idle}]
set_input_delay {*}$core_clock -max 150 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 130 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# REGISTER RING
# Ring stops and the ring-domain resets are chained by top-level wires of up
# to 300 um (210 ps). The outputs are frozen at 310 ps, what the routed top
# takes (budgets-1).
set ring_inputs [get_ports {ring_in_* ring_reset_n core_reset_ring_n}]
set_input_delay {*}$ring_clock -max 300 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 310 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# SCAN
# Each chain's ports are timed on the clock of its flops: the ring chain on
# ring_clk, the others on clk. The stitcher stops if a ring chain lands on
# another index. Chip integration must drive and
# sample the scan pins within 250 ps of the clock edge.
set scan_chain_count 22
set ring_scan_chains {20}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set domain [expr {$index in $ring_scan_chains ? "ring" : "core"}]
    lappend ${domain}_scan_in scan_in\[$index\]
    lappend ${domain}_scan_out scan_out\[$index\]
}
set_input_delay {*}$core_clock -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 250 [get_ports $ring_scan_in]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_clock -max 250 [get_ports $ring_scan_out]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_out]
