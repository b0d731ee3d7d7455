// Intake partition, which serves reservations and lays records into the window.
module oau_intake
  import oau_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   core_reset_n,
  input  logic                   ring_reset_n,
  input  logic                   core_reset_ring_n,
  input  logic                   ring_reset_core_n,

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

  // FILL PORT
  output logic                   fill_req_valid,
  output logic [95:0]            fill_req_data,
  input  logic                   fill_req_ready,
  input  logic                   fill_req_taken,
  input  logic                   fill_rsp_valid,
  input  logic [63:0]            fill_rsp_data,
  output logic                   fill_rsp_ready,

  // WINDOW WRITES
  output logic                   wr0_valid,
  output logic [TICKET_BITS-1:0] wr0_ticket,
  output logic [255:0]           wr0_data,
  output logic [31:0]            wr0_mask_lo,
  output logic [31:0]            wr0_mask_hi,
  output logic                   wr1_valid,
  output logic [TICKET_BITS-1:0] wr1_ticket,
  output logic [255:0]           wr1_data,
  output logic [31:0]            wr1_mask_lo,
  output logic [31:0]            wr1_mask_hi,
  output logic                   wr2_valid,
  output logic [TICKET_BITS-1:0] wr2_ticket,
  output logic [255:0]           wr2_data,
  output logic [31:0]            wr2_mask_lo,
  output logic [31:0]            wr2_mask_hi,
  output logic                   wr3_valid,
  output logic [TICKET_BITS-1:0] wr3_ticket,
  output logic [255:0]           wr3_data,
  output logic [31:0]            wr3_mask_lo,
  output logic [31:0]            wr3_mask_hi,

  // COMPLETION
  output logic                   cmp_valid,
  output logic [TICKET_BITS-1:0] cmp_ticket,
  output logic                   cmp_poison,

  // DESCRIPTORS AND TICKETS
  output logic                   desc_valid,
  output logic [DESC_BITS-1:0]   desc_data,
  input  logic                   desc_credit,
  output logic [TICKET_BITS:0]   alloc_tail,
  input  logic [TICKET_BITS:0]   rel_head,

  // HOLDS AND IDLE
  input  logic                   hold_rsv,
  input  logic                   hold_rec,
  output logic                   fill_idle,
  output logic                   record_idle,

  // BIST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,

  // REGISTER RING
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // SCAN
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [INTAKE_SCAN-1:0] scan_in,
  output logic [INTAKE_SCAN-1:0] scan_out
);

  localparam int ENTRIES = 32;
  localparam int KEY_COPIES = 4;

  // COUNTER CACHE
  logic [KEY_COPIES*COUNTER_BITS-1:0] lookup_key;
  logic [ENTRIES-1:0]      match;
  logic [ENTRIES-1:0]      select_entry;
  logic [OFFSET_BITS-1:0]  select_offset;
  logic [BASE_BITS-1:0]    select_base;
  logic [ENTRIES-1:0]      update_entry;
  logic [OFFSET_BITS-1:0]  update_offset;
  logic                    touch_valid;
  logic [ENTRIES-1:0]      touch_entry;
  logic [ENTRIES-1:0]      oldest_entry;
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      read_entry;
  logic [COUNTER_BITS-1:0] read_key;
  logic [OFFSET_BITS-1:0]  read_offset;
  logic                    install_valid;
  logic [ENTRIES-1:0]      install_entry;
  logic [OFFSET_BITS-1:0]  install_offset;
  logic [BASE_BITS-1:0]    install_base;
  logic                    invalidate_valid;
  logic [ENTRIES-1:0]      invalidate_entry;

  // MISS, FLUSH AND ALLOCATION
  logic                    miss_valid;
  logic [COUNTER_BITS-1:0] miss_key;
  logic                    pipe_empty;
  logic                    flush_start;
  logic                    flush_busy;
  logic                    fill_busy;
  logic                    stale_event;
  logic                    alloc_valid;
  logic [TICKET_BITS-1:0]  alloc_ticket;
  logic [15:0]             alloc_row;
  logic [15:0]             alloc_col;
  logic [6:0]              alloc_rotation;
  logic [7:0]              alloc_size;
  logic                    size_event;
  logic                    desc_write;
  logic [TICKET_BITS-1:0]  desc_ticket;
  logic [DESC_BITS-1:0]    desc_write_data;
  logic                    rsv_busy;
  logic                    reset_hold;

  // RECORD PATH
  logic [3:0]              wr_valid;
  logic [4*TICKET_BITS-1:0] wr_ticket;
  logic [1023:0]           wr_data;
  logic [127:0]            wr_mask_lo;
  logic [127:0]            wr_mask_hi;
  logic                    drop_event;
  logic [TICKET_BITS-1:0]  drop_ticket;
  logic [WAVE_BITS-1:0]    drop_wave;
  logic                    mismatch_event;
  logic                    parity_event;

  // BIST AND REGISTERS
  logic                    bist_active;
  logic [1:0]              bist_fail_macro;
  logic                    reg_req;
  logic                    reg_write;
  logic [7:0]              reg_addr;
  logic [31:0]             reg_wdata;
  logic [31:0]             reg_rdata;
  logic                    reg_error;

  // RESERVATION PIPELINE
  oau_rsv_pipe #(
    .ENTRIES(ENTRIES),
    .KEY_COPIES(KEY_COPIES)
  ) u_rsv_pipe (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .rsv_req_valid(rsv_req_valid),
    .rsv_req_data(rsv_req_data),
    .rsv_req_ready(rsv_req_ready),
    .rsv_rsp_valid(rsv_rsp_valid),
    .rsv_rsp_data(rsv_rsp_data),
    .rsv_rsp_ready(rsv_rsp_ready),
    .hold_rsv(hold_rsv || reset_hold),
    .rel_head(rel_head),
    .lookup_key(lookup_key),
    .match(match),
    .select_entry(select_entry),
    .select_offset(select_offset),
    .select_base(select_base),
    .update_entry(update_entry),
    .update_offset(update_offset),
    .touch_valid(touch_valid),
    .touch_entry(touch_entry),
    .miss_valid(miss_valid),
    .miss_key(miss_key),
    .pipe_empty(pipe_empty),
    .install_valid(install_valid),
    .install_entry(install_entry),
    .flush_busy(flush_busy),
    .alloc_valid(alloc_valid),
    .alloc_ticket(alloc_ticket),
    .alloc_row(alloc_row),
    .alloc_col(alloc_col),
    .alloc_rotation(alloc_rotation),
    .alloc_size(alloc_size),
    .size_event(size_event),
    .alloc_tail(alloc_tail),
    .desc_write(desc_write),
    .desc_ticket(desc_ticket),
    .desc_data(desc_write_data),
    .busy(rsv_busy)
  );

  oau_counter_cam #(
    .ENTRIES(ENTRIES),
    .KEY_COPIES(KEY_COPIES)
  ) u_counter_cam (
    .clk(clk),
    .reset_n(core_reset_n),
    .lookup_key(lookup_key),
    .match(match),
    .select_entry(select_entry),
    .select_offset(select_offset),
    .select_base(select_base),
    .update_entry(update_entry),
    .update_offset(update_offset),
    .install_valid(install_valid),
    .install_entry(install_entry),
    .install_key(miss_key),
    .install_offset(install_offset),
    .install_base(install_base),
    .invalidate_valid(invalidate_valid),
    .invalidate_entry(invalidate_entry),
    .read_entry(read_entry),
    .read_key(read_key),
    .read_offset(read_offset),
    .entry_valid(entry_valid)
  );

  oau_lru #(
    .ENTRIES(ENTRIES)
  ) u_lru (
    .clk(clk),
    .reset_n(core_reset_n),
    .touch_valid(touch_valid),
    .touch_entry(touch_entry),
    .oldest(oldest_entry)
  );

  oau_fill_ctrl #(
    .ENTRIES(ENTRIES)
  ) u_fill_ctrl (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .miss_valid(miss_valid),
    .miss_key(miss_key),
    .pipe_empty(pipe_empty),
    .entry_valid(entry_valid),
    .oldest_entry(oldest_entry),
    .read_entry(read_entry),
    .read_key(read_key),
    .read_offset(read_offset),
    .install_valid(install_valid),
    .install_entry(install_entry),
    .install_offset(install_offset),
    .install_base(install_base),
    .invalidate_valid(invalidate_valid),
    .invalidate_entry(invalidate_entry),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .fill_busy(fill_busy),
    .stale_event(stale_event),
    .fill_req_valid(fill_req_valid),
    .fill_req_data(fill_req_data),
    .fill_req_ready(fill_req_ready),
    .fill_req_taken(fill_req_taken),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_ready(fill_rsp_ready)
  );

  // TICKET QUEUE
  oau_ticket_queue u_ticket_queue (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .test_mode(test_mode),
    .write_valid(desc_write),
    .write_ticket(desc_ticket),
    .write_desc(desc_write_data),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro)
  );

  // RECORD PATH
  oau_record_path u_record_path (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .test_mode(test_mode),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_mask(rec_mask),
    .rec_ticket(rec_ticket),
    .rec_parity(rec_parity),
    .rec_wave(rec_wave),
    .rec_ready(rec_ready),
    .hold_rec(hold_rec),
    .alloc_valid(alloc_valid),
    .alloc_ticket(alloc_ticket),
    .alloc_row(alloc_row),
    .alloc_col(alloc_col),
    .alloc_rotation(alloc_rotation),
    .alloc_size(alloc_size),
    .wr_valid(wr_valid),
    .wr_ticket(wr_ticket),
    .wr_data(wr_data),
    .wr_mask_lo(wr_mask_lo),
    .wr_mask_hi(wr_mask_hi),
    .cmp_valid(cmp_valid),
    .cmp_ticket(cmp_ticket),
    .cmp_poison(cmp_poison),
    .drop_event(drop_event),
    .drop_ticket(drop_ticket),
    .drop_wave(drop_wave),
    .mismatch_event(mismatch_event),
    .parity_event(parity_event),
    .record_idle(record_idle)
  );

  assign wr0_valid = wr_valid[0];
  assign wr0_ticket = wr_ticket[0 +: TICKET_BITS];
  assign wr0_data = wr_data[0 +: 256];
  assign wr0_mask_lo = wr_mask_lo[0 +: 32];
  assign wr0_mask_hi = wr_mask_hi[0 +: 32];
  assign wr1_valid = wr_valid[1];
  assign wr1_ticket = wr_ticket[TICKET_BITS +: TICKET_BITS];
  assign wr1_data = wr_data[256 +: 256];
  assign wr1_mask_lo = wr_mask_lo[32 +: 32];
  assign wr1_mask_hi = wr_mask_hi[32 +: 32];
  assign wr2_valid = wr_valid[2];
  assign wr2_ticket = wr_ticket[2*TICKET_BITS +: TICKET_BITS];
  assign wr2_data = wr_data[512 +: 256];
  assign wr2_mask_lo = wr_mask_lo[64 +: 32];
  assign wr2_mask_hi = wr_mask_hi[64 +: 32];
  assign wr3_valid = wr_valid[3];
  assign wr3_ticket = wr_ticket[3*TICKET_BITS +: TICKET_BITS];
  assign wr3_data = wr_data[768 +: 256];
  assign wr3_mask_lo = wr_mask_lo[96 +: 32];
  assign wr3_mask_hi = wr_mask_hi[96 +: 32];

  // FILL IDLE
  // Idle also needs the reservation pipeline empty, with no request accepted in this cycle,
  // because a request inside it may still miss, allocate a ticket or write a descriptor.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_idle <= 1'b1;
    end else begin
      fill_idle <= !(fill_busy || flush_busy || rsv_busy || (rsv_req_valid && rsv_req_ready));
    end
  end

  // REGISTERS
  oau_ring_stop u_ring_stop (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .core_reset_ring_n(core_reset_ring_n),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .stop_id(3'd1),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  oau_intake_regs u_regs (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .tail(alloc_tail),
    .fill_busy(fill_busy),
    .flush_busy(flush_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro),
    .drop_event(drop_event),
    .drop_ticket(drop_ticket),
    .drop_wave(drop_wave),
    .mismatch_event(mismatch_event),
    .parity_event(parity_event),
    .size_event(size_event),
    .stale_event(stale_event),
    .flush_start(flush_start),
    .reset_hold(reset_hold)
  );

  // SCAN
  // The scan outputs are tied low until the chains are stitched after synthesis.
  assign scan_out = '0;

  // The BIST controller keeps the macros until it is done, so traffic must be held around it.
  always_ff @(posedge clk) begin
    if (core_reset_n && bist_active) begin
      assert (!alloc_valid && !desc_write)
        else $error("ticket allocated during BIST");
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  // scan_en and scan_in are used only once the chains are stitched
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
