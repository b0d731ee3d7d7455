// Release control beside the L2 write port.
module oau_release
  import oau_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic                   ring_reset_core_n,
  // INTAKE, AFTER THE REGISTER STAGES
  input  logic                   cmp_valid,
  input  logic [TICKET_BITS-1:0] cmp_ticket,
  input  logic                   cmp_poison,
  input  logic                   desc_valid,
  input  logic [DESC_BITS-1:0]   desc_data,
  output logic                   desc_credit,
  input  logic [TICKET_BITS:0]   alloc_tail,
  output logic [TICKET_BITS:0]   rel_head,
  // SLICES
  output logic                   rd_valid,
  output logic [TICKET_BITS-1:0] rd_ticket,
  // LANES
  output logic                   lane_load,
  output logic                   lane_merge,
  output logic                   lane_close_open,
  output logic                   lane_close_first,
  output logic [6:0]             lane_offset,
  output logic [7:0]             lane_limit,
  // L2 WRITE PORT
  output logic                   l2w_valid,
  output logic [LINE_BITS-1:0]   l2w_line,
  output logic                   l2w_poison,
  input  logic                   l2w_credit,
  input  logic                   l2w_sent,
  output logic                   line_sent,
  output logic [3:0]             credits,
  output logic                   credit_stall
);

  logic [TICKETS-1:0]     complete;
  logic [TICKET_BITS:0]   pointer;
  logic [TICKET_BITS:0]   scan_pointer;
  logic [TICKET_BITS:0]   frontier;
  logic                   commit_done;
  logic                   ticket_poison;
  logic                   head_valid;
  logic                   head_zero;
  logic                   head_spans;
  logic                   head_joins;
  logic [LINE_BITS-1:0]   head_line;
  logic [6:0]             head_offset;
  logic [7:0]             head_limit;
  logic                   pop;
  logic                   credit_return;
  logic [3:0]             credits_next;
  logic                   line_valid;
  logic [LINE_BITS-1:0]   line_address;
  logic                   line_poison;

  // COMPLETIONS
  oau_bitmap u_bitmap (
    .clk(clk),
    .reset_n(core_reset_n),
    .set_valid(cmp_valid),
    .set_ticket(cmp_ticket),
    .set_poison(cmp_poison),
    .clear_valid(commit_done),
    .clear_ticket(rd_ticket),
    .poison_ticket(rd_ticket),
    .complete(complete),
    .poison(ticket_poison)
  );

  oau_find_first u_find_first (
    .clk(clk),
    .reset_n(core_reset_n),
    .complete(complete),
    .pointer(scan_pointer),
    .tail(alloc_tail),
    .frontier(frontier)
  );

  // DESCRIPTORS
  oau_desc_queue u_desc_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .head_valid(head_valid),
    .head_zero(head_zero),
    .head_spans(head_spans),
    .head_joins(head_joins),
    .head_line(head_line),
    .head_offset(head_offset),
    .head_limit(head_limit),
    .pop(pop)
  );

  // SEQUENCER
  oau_sequencer u_sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .frontier(frontier),
    .pointer(pointer),
    .scan_pointer(scan_pointer),
    .head_valid(head_valid),
    .head_zero(head_zero),
    .head_spans(head_spans),
    .head_joins(head_joins),
    .head_line(head_line),
    .head_offset(head_offset),
    .head_limit(head_limit),
    .pop(pop),
    .credit_return(credit_return),
    .link_credits_next(credits_next),
    .ticket_poison(ticket_poison),
    .rd_valid(rd_valid),
    .rd_ticket(rd_ticket),
    .commit_done(commit_done),
    .lane_load(lane_load),
    .lane_merge(lane_merge),
    .lane_close_open(lane_close_open),
    .lane_close_first(lane_close_first),
    .lane_offset(lane_offset),
    .lane_limit(lane_limit),
    .line_valid(line_valid),
    .line_address(line_address),
    .line_poison(line_poison),
    .head(rel_head),
    .credit_stall(credit_stall),
    .cmp_valid(cmp_valid),
    .cmp_ticket(cmp_ticket)
  );

  // L2 WRITE PORT
  oau_l2w_port u_l2w_port (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .line_valid(line_valid),
    .line_address(line_address),
    .line_poison(line_poison),
    .l2w_credit(l2w_credit),
    .l2w_sent(l2w_sent),
    .valid(l2w_valid),
    .address(l2w_line),
    .poison(l2w_poison),
    .credit_return(credit_return),
    .sent(line_sent),
    .credits(credits),
    .credits_next(credits_next)
  );

  // CHECKS
  // Completions come only for tickets in flight that the sequencer has not
  // passed, counted against the tail that this block sees.
  logic [TICKET_BITS:0] cmp_distance;
  logic [TICKET_BITS:0] in_flight;

  assign cmp_distance = {1'b0, cmp_ticket - pointer[TICKET_BITS-1:0]};
  assign in_flight = alloc_tail - pointer;

  always_ff @(posedge clk) begin
    if (core_reset_n && cmp_valid) begin
      assert (cmp_distance < in_flight)
        else $error("completion of ticket %0d, not in flight", cmp_ticket);
    end
  end

endmodule
