include = "signoff/oau.limits.toml"
design = "build/oau_eco/design.json"

[files]
synth = "build/oau_eco/synth/oau.v"
def = "build/oau_eco/layout/6_final.def"
gds = "build/oau_eco/layout/6_final.gds"

# ECO 1 ON THE ROUTED TOP OF RECORD
# The new cells are placed around the cells of record, none of which may
# move. The new flops, which join the clock tree as sinks, and the cells
# that the patch removes are the only changes allowed.
[frozen]
start = "build/oau/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_release.u_sequencer.credit_stall*",
  "u_top_regs.stall_count*",
  "rebuffer4790", "rebuffer4791", "remap7014", "remap7015", "remap7016",
  "remap11490", "remap11491", "remap11492", "remap11493", "remap11497",
  "remap11553", "remap11868", "remap11869", "remap11870", "u_top_regs._305_",
  "u_top_regs._308_", "u_top_regs._309_", "u_top_regs._310_", "u_top_regs._313_",
  "u_top_regs._314_", "u_top_regs._317_", "u_top_regs._318_", "u_top_regs._321_",
  "u_top_regs._322_", "u_top_regs._325_", "u_top_regs._326_", "u_top_regs._329_",
  "u_top_regs._330_", "u_top_regs._333_", "u_top_regs._334_", "u_top_regs._337_",
  "u_top_regs._338_", "u_top_regs._340_", "u_top_regs._342_", "u_top_regs._343_",
  "u_top_regs._346_", "u_top_regs._349_", "u_top_regs._352_", "u_top_regs._355_",
  "u_top_regs._358_", "u_top_regs._361_", "u_top_regs._364_", "u_top_regs._367_",
  "u_top_regs._368_", "u_top_regs._371_", "u_top_regs._372_", "u_top_regs._375_",
  "u_top_regs._376_", "u_top_regs._379_", "u_top_regs._380_", "u_top_regs._383_",
  "u_top_regs._384_", "u_top_regs._387_", "u_top_regs._388_", "u_top_regs._391_",
  "u_top_regs._392_", "u_top_regs._395_", "u_top_regs._396_", "u_top_regs._399_",
  "u_top_regs._400_", "u_top_regs._403_", "u_top_regs._406_", "u_top_regs._409_",
  "u_top_regs._412_", "u_top_regs._416_", "u_top_regs._417_", "u_top_regs._420_",
  "u_top_regs._421_", "u_top_regs._424_", "u_top_regs._425_", "u_top_regs._539_",
  "u_top_regs._540_"
]
reason = "ECO 1 adds L2W_STALL_COUNT: the sequencer's registered stall flag and the 32-bit count in the top registers are new flops on the core clock, which join its clock leaves; the 72 cells named after them are the gates whose every register load was the read data or error flag of the top registers, swept with the cones that the patch replaces"

[[goal]]
figure = "cells_moved"
max = 0

# The 33 new flops, the 249 gates of their cones and of the changed read
# data and error cones that the top of record lacks, and the hold and
# delay cells on the new paths and the spliced scan links: 389 in the ECO
# layout.
[[goal]]
figure = "cells_added"
max = 400

# Exactly the swept gates that frozen.except names.
[[goal]]
figure = "cells_removed"
max = 72

# The new nets, the nets into the new cones, the eight clock leaves and
# four scan enable leaves that take the new flops, the two spliced chains
# and the neighbours that the router moved: 878 in the ECO layout.
[[goal]]
figure = "nets_rerouted"
max = 900

# No cell of record is resized, so their paths keep the timing of record.
[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/oau_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/oau_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oau_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/oau_eco/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "oau_intake"
lef = "build/oau_intake/views/oau_intake.lef"
gds = "build/oau_intake/layout/6_final.gds"
lib = { slow = "build/oau_intake/views/oau_intake_slow.lib", fast = "build/oau_intake/views/oau_intake_fast.lib", typical = "build/oau_intake/views/oau_intake_typical.lib" }
model = ["build/oau_eco/src/rtl/oau_intake.sv"]

[[macro]]
name = "oau_slice"
lef = "build/oau_slice/views/oau_slice.lef"
gds = "build/oau_slice/layout/6_final.gds"
lib = { slow = "build/oau_slice/views/oau_slice_slow.lib", fast = "build/oau_slice/views/oau_slice_fast.lib", typical = "build/oau_slice/views/oau_slice_typical.lib" }
model = ["build/oau_eco/src/rtl/oau_slice.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# PORT LIMITS OF THIS LEVEL
# The partition budgets are first estimates derived in the constraint files,
# replaced at RTL freeze by budgets measured from the top.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.25]

[[timing.port]]
name = "rsv_*"
modes = ["shift"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "l2f_*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "l2w_*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 0.25]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.req", "u_ring_stop.ack"]
reason = "four-phase request and acknowledge between the ring stop's ring and core halves, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.hold_header", "u_ring_stop.hold_data"]
reason = "the frame's header and data are held in the ring domain from before the request rises until after the acknowledge falls, and the core side samples them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.core_error", "u_ring_stop.core_rdata"]
reason = "the core side's answer is held from before the acknowledge rises until the request falls, and the ring side samples it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_core_sync.stage", "u_reset_tree.u_core_ring_sync.stage"]
reason = "the core reset is asserted asynchronously into its synchronizers, one on each clock, and released through them"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_tree.u_ring_sync.stage", "u_reset_tree.u_ring_core_sync.stage"]
reason = "the ring reset is asserted asynchronously into its synchronizers, one on each clock, and released through them"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset_tree.core_pipe", "u_reset_tree.core_ring_pipe", "u_reset_tree.ring_pipe", "u_reset_tree.ring_core_pipe"]
reason = "only through each synchronizer's test-mode bypass multiplexer, which test_mode holds on the synchronized reset in func and bist; in scan test the reset pins drive the design directly"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["scan_in"]
reason = "scan inputs reach only the unselected inputs of the partitions' scan multiplexers while scan_en is held at 0, and are false paths outside shift"
