// Top level of the ordered append unit.
module oau
  import oau_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  // RESERVATION PORT
  input  logic                   rsv_req_valid,
  input  logic [79:0]            rsv_req_data,
  output logic                   rsv_req_ready,
  output logic                   rsv_rsp_valid,
  output logic [63:0]            rsv_rsp_data,
  input  logic                   rsv_rsp_ready,

  // RECORD PORT
  input  logic                   rec_valid,
  input  logic [1023:0]          rec_data,
  input  logic [31:0]            rec_mask,
  input  logic [TICKET_BITS-1:0] rec_ticket,
  input  logic [31:0]            rec_parity,
  input  logic [WAVE_BITS-1:0]   rec_wave,
  output logic                   rec_ready,

  // L2 COUNTER FILL PORT
  output logic                   l2f_req_valid,
  output logic [95:0]            l2f_req_data,
  input  logic                   l2f_req_ready,
  input  logic                   l2f_rsp_valid,
  input  logic [63:0]            l2f_rsp_data,
  output logic                   l2f_rsp_ready,

  // L2 LINE WRITE PORT
  output logic                   l2w_valid,
  output logic [1199:0]          l2w_data,
  input  logic                   l2w_credit,

  // REGISTER RING
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains, scan_in[TOP_SCAN-1:0], are read once they are stitched.
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICES = 4;
  localparam int PARTITIONS = 1 + SLICES;
  localparam int TOP = 0;
  localparam int INTAKE = 1;
  localparam int WEST_GATE = 0;
  localparam int EAST_GATE = 1;
  localparam int SLICE_SCAN_BASE = TOP_SCAN + INTAKE_SCAN;

  // RESETS
  // Index 0 is the top's own logic, 1 the intake, 2 to 5 the slices.
  logic [1:0]            core_gate_n;
  logic [PARTITIONS:0]   core_reset_n;
  logic [PARTITIONS:0]   ring_reset_n;
  logic [PARTITIONS:0]   core_reset_ring_n;
  logic [PARTITIONS:0]   ring_reset_core_n;

  oau_reset_tree #(
    .DESTINATIONS(PARTITIONS + 1),
    .GATES(2),
    .STAGES(2)
  ) u_reset_tree (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_gate_n(core_gate_n),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .core_reset_ring_n(core_reset_ring_n),
    .ring_reset_core_n(ring_reset_core_n)
  );

  // PORT GATES
  // Flop copies of the distributed reset close the ports in the cycle the
  // partitions enter reset and keep them closed until every partition is out
  // of it. Each edge has its own copy, so the gates stay local to the pins.
  logic core_open_west;
  logic core_open_east;
  logic ring_open;

  assign core_open_west = core_gate_n[WEST_GATE];
  assign core_open_east = core_gate_n[EAST_GATE];
  assign ring_open = ring_reset_n[TOP];

  // INTAKE SIGNALS
  logic                   intake_rsv_req_ready;
  logic                   intake_rsv_rsp_valid;
  logic                   intake_rec_ready;
  logic                   fill_req_valid;
  logic [95:0]            fill_req_data;
  logic                   fill_req_ready;
  logic                   fill_req_taken;
  logic                   fill_rsp_valid;
  logic [63:0]            fill_rsp_data;
  logic                   fill_rsp_ready;
  logic [SLICES-1:0]      wr_valid;
  logic [TICKET_BITS-1:0] wr_ticket [SLICES];
  logic [255:0]           wr_data [SLICES];
  logic [31:0]            wr_mask_lo [SLICES];
  logic [31:0]            wr_mask_hi [SLICES];
  logic                   intake_cmp_valid;
  logic [TICKET_BITS-1:0] intake_cmp_ticket;
  logic                   intake_cmp_poison;
  logic                   intake_desc_valid;
  logic [DESC_BITS-1:0]   intake_desc_data;
  logic                   intake_desc_credit;
  logic [TICKET_BITS:0]   intake_alloc_tail;
  logic [TICKET_BITS:0]   intake_rel_head;
  logic                   intake_hold_rsv;
  logic                   intake_hold_rec;
  logic                   intake_fill_idle;
  logic                   intake_record_idle;

  // PARTITION BIST AND RING
  logic [PARTITIONS-1:0]  bist_start;
  logic [PARTITIONS-1:0]  bist_done;
  logic [PARTITIONS-1:0]  bist_fail;
  logic [PARTITIONS+1:0]  ring_valid;          // into stop k for k = 0 to 5, and out of the last
  logic [15:0]            ring_data [PARTITIONS+2];

  // INTAKE
  oau_intake u_intake (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n[INTAKE]),
    .ring_reset_n(ring_reset_n[INTAKE]),
    .core_reset_ring_n(core_reset_ring_n[INTAKE]),
    .ring_reset_core_n(ring_reset_core_n[INTAKE]),
    .rsv_req_valid(rsv_req_valid),
    .rsv_req_data(rsv_req_data),
    .rsv_req_ready(intake_rsv_req_ready),
    .rsv_rsp_valid(intake_rsv_rsp_valid),
    .rsv_rsp_data(rsv_rsp_data),
    .rsv_rsp_ready(rsv_rsp_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_mask(rec_mask),
    .rec_ticket(rec_ticket),
    .rec_parity(rec_parity),
    .rec_wave(rec_wave),
    .rec_ready(intake_rec_ready),
    .fill_req_valid(fill_req_valid),
    .fill_req_data(fill_req_data),
    .fill_req_ready(fill_req_ready),
    .fill_req_taken(fill_req_taken),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_ready(fill_rsp_ready),
    .wr0_valid(wr_valid[0]),
    .wr0_ticket(wr_ticket[0]),
    .wr0_data(wr_data[0]),
    .wr0_mask_lo(wr_mask_lo[0]),
    .wr0_mask_hi(wr_mask_hi[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_ticket(wr_ticket[1]),
    .wr1_data(wr_data[1]),
    .wr1_mask_lo(wr_mask_lo[1]),
    .wr1_mask_hi(wr_mask_hi[1]),
    .wr2_valid(wr_valid[2]),
    .wr2_ticket(wr_ticket[2]),
    .wr2_data(wr_data[2]),
    .wr2_mask_lo(wr_mask_lo[2]),
    .wr2_mask_hi(wr_mask_hi[2]),
    .wr3_valid(wr_valid[3]),
    .wr3_ticket(wr_ticket[3]),
    .wr3_data(wr_data[3]),
    .wr3_mask_lo(wr_mask_lo[3]),
    .wr3_mask_hi(wr_mask_hi[3]),
    .cmp_valid(intake_cmp_valid),
    .cmp_ticket(intake_cmp_ticket),
    .cmp_poison(intake_cmp_poison),
    .desc_valid(intake_desc_valid),
    .desc_data(intake_desc_data),
    .desc_credit(intake_desc_credit),
    .alloc_tail(intake_alloc_tail),
    .rel_head(intake_rel_head),
    .hold_rsv(intake_hold_rsv),
    .hold_rec(intake_hold_rec),
    .fill_idle(intake_fill_idle),
    .record_idle(intake_record_idle),
    .bist_start(bist_start[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN +: INTAKE_SCAN]),
    .scan_out(scan_out[TOP_SCAN +: INTAKE_SCAN])
  );

  // SLICES AND THEIR RELEASE LANES
  // Lane s sits beside slice s on the east strip and builds bytes 32s to 32s+31
  // of every line.
  logic                   rd_valid;
  logic [TICKET_BITS-1:0] rd_ticket;
  logic [SLICES-1:0]      rel_valid;
  logic [511:0]           rel_data [SLICES];
  logic                   lane_load;
  logic                   lane_merge;
  logic                   lane_close_open;
  logic                   lane_close_first;
  logic [6:0]             lane_offset;
  logic [7:0]             lane_limit;
  logic [255:0]           lane_data [SLICES];
  logic [31:0]            lane_enable [SLICES];

  oau_slice u_slice0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n[2]),
    .ring_reset_n(ring_reset_n[2]),
    .core_reset_ring_n(core_reset_ring_n[2]),
    .ring_reset_core_n(ring_reset_core_n[2]),
    .stop_id(3'd2),
    .wr_valid(wr_valid[0]),
    .wr_ticket(wr_ticket[0]),
    .wr_data(wr_data[0]),
    .wr_mask_lo(wr_mask_lo[0]),
    .wr_mask_hi(wr_mask_hi[0]),
    .rd_valid(rd_valid),
    .rd_ticket(rd_ticket),
    .rel_valid(rel_valid[0]),
    .rel_data(rel_data[0]),
    .bist_start(bist_start[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_BASE + 0*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 0*SLICE_SCAN +: SLICE_SCAN])
  );

  oau_slice u_slice1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n[3]),
    .ring_reset_n(ring_reset_n[3]),
    .core_reset_ring_n(core_reset_ring_n[3]),
    .ring_reset_core_n(ring_reset_core_n[3]),
    .stop_id(3'd3),
    .wr_valid(wr_valid[1]),
    .wr_ticket(wr_ticket[1]),
    .wr_data(wr_data[1]),
    .wr_mask_lo(wr_mask_lo[1]),
    .wr_mask_hi(wr_mask_hi[1]),
    .rd_valid(rd_valid),
    .rd_ticket(rd_ticket),
    .rel_valid(rel_valid[1]),
    .rel_data(rel_data[1]),
    .bist_start(bist_start[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_BASE + 1*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 1*SLICE_SCAN +: SLICE_SCAN])
  );

  oau_slice u_slice2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n[4]),
    .ring_reset_n(ring_reset_n[4]),
    .core_reset_ring_n(core_reset_ring_n[4]),
    .ring_reset_core_n(ring_reset_core_n[4]),
    .stop_id(3'd4),
    .wr_valid(wr_valid[2]),
    .wr_ticket(wr_ticket[2]),
    .wr_data(wr_data[2]),
    .wr_mask_lo(wr_mask_lo[2]),
    .wr_mask_hi(wr_mask_hi[2]),
    .rd_valid(rd_valid),
    .rd_ticket(rd_ticket),
    .rel_valid(rel_valid[2]),
    .rel_data(rel_data[2]),
    .bist_start(bist_start[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_BASE + 2*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 2*SLICE_SCAN +: SLICE_SCAN])
  );

  oau_slice u_slice3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n[5]),
    .ring_reset_n(ring_reset_n[5]),
    .core_reset_ring_n(core_reset_ring_n[5]),
    .ring_reset_core_n(ring_reset_core_n[5]),
    .stop_id(3'd5),
    .wr_valid(wr_valid[3]),
    .wr_ticket(wr_ticket[3]),
    .wr_data(wr_data[3]),
    .wr_mask_lo(wr_mask_lo[3]),
    .wr_mask_hi(wr_mask_hi[3]),
    .rd_valid(rd_valid),
    .rd_ticket(rd_ticket),
    .rel_valid(rel_valid[3]),
    .rel_data(rel_data[3]),
    .bist_start(bist_start[4]),
    .bist_done(bist_done[4]),
    .bist_fail(bist_fail[4]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_BASE + 3*SLICE_SCAN +: SLICE_SCAN]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 3*SLICE_SCAN +: SLICE_SCAN])
  );

  oau_release_lane #(
    .LANE(0)
  ) u_lane0 (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .load(lane_load),
    .merge(lane_merge),
    .close_open(lane_close_open),
    .close_first(lane_close_first),
    .offset(lane_offset),
    .limit(lane_limit),
    .rel_valid(rel_valid[0]),
    .rel_data(rel_data[0]),
    .data(lane_data[0]),
    .enable(lane_enable[0])
  );

  oau_release_lane #(
    .LANE(1)
  ) u_lane1 (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .load(lane_load),
    .merge(lane_merge),
    .close_open(lane_close_open),
    .close_first(lane_close_first),
    .offset(lane_offset),
    .limit(lane_limit),
    .rel_valid(rel_valid[1]),
    .rel_data(rel_data[1]),
    .data(lane_data[1]),
    .enable(lane_enable[1])
  );

  oau_release_lane #(
    .LANE(2)
  ) u_lane2 (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .load(lane_load),
    .merge(lane_merge),
    .close_open(lane_close_open),
    .close_first(lane_close_first),
    .offset(lane_offset),
    .limit(lane_limit),
    .rel_valid(rel_valid[2]),
    .rel_data(rel_data[2]),
    .data(lane_data[2]),
    .enable(lane_enable[2])
  );

  oau_release_lane #(
    .LANE(3)
  ) u_lane3 (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .load(lane_load),
    .merge(lane_merge),
    .close_open(lane_close_open),
    .close_first(lane_close_first),
    .offset(lane_offset),
    .limit(lane_limit),
    .rel_valid(rel_valid[3]),
    .rel_data(rel_data[3]),
    .data(lane_data[3]),
    .enable(lane_enable[3])
  );

  // The top's own chains are tied off until scan insertion.
  assign scan_out[TOP_SCAN-1:0] = '0;

  // INTAKE TO RELEASE REGISTER STAGES
  logic                   cmp_valid;
  logic [TICKET_BITS-1:0] cmp_ticket;
  logic                   cmp_poison;
  logic                   desc_valid;
  logic [DESC_BITS-1:0]   desc_data;
  logic                   desc_credit;
  logic [TICKET_BITS:0]   alloc_tail;
  logic [TICKET_BITS:0]   rel_head;
  logic                   hold_rsv;
  logic                   hold_rec;
  logic                   fill_idle;
  logic                   record_idle;

  oau_reg_stage #(
    .WIDTH(TICKET_BITS + 2)
  ) u_cmp_stage (
    .clk(clk),
    .d({intake_cmp_valid, intake_cmp_ticket, intake_cmp_poison}),
    .q({cmp_valid, cmp_ticket, cmp_poison})
  );

  oau_reg_stage #(
    .WIDTH(DESC_BITS + 1)
  ) u_desc_stage (
    .clk(clk),
    .d({intake_desc_valid, intake_desc_data}),
    .q({desc_valid, desc_data})
  );

  oau_reg_stage #(
    .WIDTH(1)
  ) u_desc_credit_stage (
    .clk(clk),
    .d(desc_credit),
    .q(intake_desc_credit)
  );

  oau_reg_stage #(
    .WIDTH(TICKET_BITS + 1)
  ) u_tail_stage (
    .clk(clk),
    .d(intake_alloc_tail),
    .q(alloc_tail)
  );

  oau_reg_stage #(
    .WIDTH(TICKET_BITS + 1)
  ) u_head_stage (
    .clk(clk),
    .d(rel_head),
    .q(intake_rel_head)
  );

  oau_reg_stage #(
    .WIDTH(2)
  ) u_hold_stage (
    .clk(clk),
    .d({hold_rsv, hold_rec}),
    .q({intake_hold_rsv, intake_hold_rec})
  );

  oau_reg_stage #(
    .WIDTH(2)
  ) u_idle_stage (
    .clk(clk),
    .d({intake_fill_idle, intake_record_idle}),
    .q({fill_idle, record_idle})
  );

  // RELEASE
  logic                 l2w_valid_q;
  logic [LINE_BITS-1:0] l2w_line;
  logic                 l2w_poison;
  logic                 line_sent;
  logic [3:0]           credits;
  logic                 credit_stall;

  oau_release u_release (
    .clk(clk),
    .core_reset_n(core_reset_n[TOP]),
    .ring_reset_core_n(ring_reset_core_n[TOP]),
    .cmp_valid(cmp_valid),
    .cmp_ticket(cmp_ticket),
    .cmp_poison(cmp_poison),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .alloc_tail(alloc_tail),
    .rel_head(rel_head),
    .rd_valid(rd_valid),
    .rd_ticket(rd_ticket),
    .lane_load(lane_load),
    .lane_merge(lane_merge),
    .lane_close_open(lane_close_open),
    .lane_close_first(lane_close_first),
    .lane_offset(lane_offset),
    .lane_limit(lane_limit),
    .l2w_valid(l2w_valid_q),
    .l2w_line(l2w_line),
    .l2w_poison(l2w_poison),
    .l2w_credit(l2w_credit),
    .l2w_sent(l2w_valid),
    .line_sent(line_sent),
    .credits(credits),
    .credit_stall(credit_stall)
  );

  // L2 LINE WRITE PORT
  assign l2w_valid = l2w_valid_q & core_open_east;
  assign l2w_data = {l2w_poison, l2w_line,
                     lane_enable[3], lane_enable[2], lane_enable[1], lane_enable[0],
                     lane_data[3], lane_data[2], lane_data[1], lane_data[0]};

  // L2 COUNTER FILL PATH
  // Two register slices each way: one beside the intake, one at the east pins.
  logic        request_valid;
  logic [95:0] request_data;
  logic        request_ready;
  logic        request_pin_valid;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_ready;
  logic        response_pin_ready;

  oau_skid #(
    .WIDTH(96)
  ) u_fill_req_west (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .in_valid(fill_req_valid),
    .in_data(fill_req_data),
    .in_ready(fill_req_ready),
    .out_valid(request_valid),
    .out_data(request_data),
    .out_ready(request_ready)
  );

  oau_skid #(
    .WIDTH(96)
  ) u_fill_req_east (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .in_valid(request_valid),
    .in_data(request_data),
    .in_ready(request_ready),
    .out_valid(request_pin_valid),
    .out_data(l2f_req_data),
    .out_ready(l2f_req_ready)
  );

  oau_skid #(
    .WIDTH(64)
  ) u_fill_rsp_east (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .in_valid(l2f_rsp_valid),
    .in_data(l2f_rsp_data),
    .in_ready(response_pin_ready),
    .out_valid(response_valid),
    .out_data(response_data),
    .out_ready(response_ready)
  );

  oau_skid #(
    .WIDTH(64)
  ) u_fill_rsp_west (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .in_valid(response_valid),
    .in_data(response_data),
    .in_ready(response_ready),
    .out_valid(fill_rsp_valid),
    .out_data(fill_rsp_data),
    .out_ready(fill_rsp_ready)
  );

  // A write-back stays outstanding until it leaves the east pins, so the
  // BIST drain also waits for both request stages to empty.
  logic fill_path_busy;

  always_ff @(posedge clk) begin
    fill_path_busy <= request_valid | request_pin_valid;
  end

  assign l2f_req_valid = request_pin_valid & core_open_east;

  // Each request that L2 accepts is reported back to the intake, which holds a flush until
  // its last write-back is accepted here. A register at the east pins, one beside the intake.
  logic fill_req_taken_east;

  oau_reg_stage u_fill_taken_east (
    .clk(clk),
    .d(l2f_req_valid & l2f_req_ready),
    .q(fill_req_taken_east)
  );

  oau_reg_stage u_fill_taken_west (
    .clk(clk),
    .d(fill_req_taken_east),
    .q(fill_req_taken)
  );

  assign l2f_rsp_ready = response_pin_ready & core_open_east;

  // SHADER PORTS
  // The intake registers these ports at the west edge. Only the gates are here.
  assign rsv_req_ready = intake_rsv_req_ready & core_open_west;
  assign rsv_rsp_valid = intake_rsv_rsp_valid & core_open_west;
  assign rec_ready = intake_rec_ready & core_open_west;

  // REGISTER RING
  // ring_in, top stop, intake, slices 0 to 3, output register, ring_out.
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        ring_out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n[TOP]) begin
      ring_valid[0] <= 1'b0;
      ring_out_valid_q <= 1'b0;
    end else begin
      ring_valid[0] <= ring_in_valid;
      ring_out_valid_q <= ring_valid[PARTITIONS+1];
    end
    ring_data[0] <= ring_in_data;
    ring_out_data <= ring_data[PARTITIONS+1];
  end

  assign ring_out_valid = ring_out_valid_q & ring_open;

  oau_ring_stop u_ring_stop (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n[TOP]),
    .core_reset_ring_n(core_reset_ring_n[TOP]),
    .clk(clk),
    .core_reset_n(core_reset_n[TOP]),
    .ring_reset_core_n(ring_reset_core_n[TOP]),
    .stop_id(3'd0),
    .in_valid(ring_valid[0]),
    .in_data(ring_data[0]),
    .out_valid(ring_valid[1]),
    .out_data(ring_data[1]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // BIST SEQUENCER AND REGISTERS
  logic        bist_request;
  logic        bist_busy;
  logic        bist_finished;
  logic        bist_failed;
  logic [4:0]  bist_fail_partition;
  logic [31:0] bist_cycles;

  oau_bist_seq u_bist_seq (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .request(bist_request),
    .head(rel_head),
    .tail(alloc_tail),
    .fill_idle(fill_idle & ~fill_path_busy),
    .record_idle(record_idle),
    .hold_rsv(hold_rsv),
    .hold_rec(hold_rec),
    .start(bist_start),
    .done(bist_done),
    .fail(bist_fail),
    .busy(bist_busy),
    .finished(bist_finished),
    .failed(bist_failed),
    .fail_partition(bist_fail_partition),
    .cycles(bist_cycles)
  );

  oau_top_regs u_top_regs (
    .clk(clk),
    .reset_n(core_reset_n[TOP]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .bist_finished(bist_finished),
    .bist_failed(bist_failed),
    .bist_fail_partition(bist_fail_partition),
    .bist_cycles(bist_cycles),
    .head(rel_head),
    .tail(alloc_tail),
    .credits(credits),
    .line_sent(line_sent),
    .credit_stall(credit_stall)
  );

endmodule
