// Release sequencer that commits completed tickets in order, at most one L2 line a cycle.
module oau_sequencer
  import oau_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [TICKET_BITS:0]   frontier,
  output logic [TICKET_BITS:0]   pointer,
  output logic [TICKET_BITS:0]   scan_pointer,   // a copy of pointer for the find-first
  input  logic                   head_valid,
  input  logic                   head_zero,
  input  logic                   head_spans,
  input  logic                   head_joins,
  input  logic [LINE_BITS-1:0]   head_line,
  input  logic [6:0]             head_offset,
  input  logic [7:0]             head_limit,
  output logic                   pop,
  input  logic                   credit_return,
  input  logic [3:0]             link_credits_next,
  input  logic                   ticket_poison,
  output logic                   rd_valid,
  output logic [TICKET_BITS-1:0] rd_ticket,
  output logic                   commit_done,
  output logic                   lane_load,
  output logic                   lane_merge,
  output logic                   lane_close_open,
  output logic                   lane_close_first,
  output logic [6:0]             lane_offset,
  output logic [7:0]             lane_limit,
  output logic                   line_valid,
  output logic [LINE_BITS-1:0]   line_address,
  output logic                   line_poison,
  output logic [TICKET_BITS:0]   head,
  output logic                   credit_stall,  // registered, for the stall counter
  input  logic                   cmp_valid,    // for the latency check only
  input  logic [TICKET_BITS-1:0] cmp_ticket    // for the latency check only
);

  // A line takes at most MERGE_LIMIT tickets. A ticket committed three
  // decisions after the one that opened its line still leaves within the
  // release bound, and a fourth later one would not.
  localparam int MERGE_LIMIT = 4;

  // STATE
  // The find-first reads its own copy of the pointer, which halves the load on
  // the pointer register at the head of the find-first's first stage.
  logic       open_valid;   // the last committed ticket's last line is still being built
  logic [1:0] open_count;   // tickets in the open line
  logic [3:0] credits;      // l2w credits not yet promised to a line

  // DECISION
  // The open line is closed whenever the ticket at the pointer cannot join it,
  // to avoid a line waiting for an incomplete ticket. A ticket that would close
  // two lines at once waits a cycle, because only one line leaves a cycle.
  logic open_full;
  logic complete;
  logic has_credit;
  logic joined;
  logic conflict;
  logic needs_credit;
  logic commit;
  logic load;
  logic merge;
  logic close_open;
  logic close_first;
  logic close_full;
  logic emit;

  assign open_full = open_count == 2'(MERGE_LIMIT - 1);
  assign complete = head_valid & (frontier != pointer);
  assign has_credit = (credits != 4'd0) | credit_return;
  assign joined = open_valid & head_joins;
  assign conflict = open_valid & ~head_joins;
  assign needs_credit = head_spans | (joined & open_full);

  always_comb begin
    if (head_zero) begin
      commit = complete & (~open_valid | has_credit);
    end else if (conflict) begin
      commit = complete & has_credit & ~head_spans;
    end else begin
      commit = complete & (~needs_credit | has_credit);
    end
  end

  assign load = commit & ~head_zero;
  assign merge = load & joined;
  assign close_full = merge & open_full & ~head_spans;
  assign close_first = (load & head_spans) | close_full;
  assign close_open = has_credit & open_valid & ~(complete & joined);
  assign emit = close_open | close_first;
  assign pop = commit;

  // The next pointer and credit counts are formed from the registers alone,
  // and the late decision only selects among them.
  logic [TICKET_BITS:0] pointer_plus;
  logic [3:0]           credits_plus;
  logic [3:0]           credits_minus;

  assign pointer_plus = pointer + 1'b1;
  assign credits_plus = credits + 1'b1;
  assign credits_minus = credits - 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
      scan_pointer <= '0;
      open_valid <= 1'b0;
      credits <= link_credits_next;
    end else begin
      pointer <= commit ? pointer_plus : pointer;
      scan_pointer <= commit ? pointer_plus : pointer;
      open_valid <= (load & ~close_full) | (open_valid & ~close_open & ~merge);
      case ({credit_return, emit})
        2'b10: credits <= credits_plus;
        2'b01: credits <= credits_minus;
        default: credits <= credits;
      endcase
    end
  end

  // CREDIT STALL
  // An open line or a complete ticket waits at the head and no credit is
  // free. The flag is registered here, far from the counter that reads it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_stall <= 1'b0;
    end else begin
      credit_stall <= ~has_credit & (open_valid | complete);
    end
  end

  // OPEN LINE COUNT
  // A ticket that spans leaves its second line open with itself alone in it.
  always_ff @(posedge clk) begin
    if (load) begin
      open_count <= (merge & ~head_spans) ? open_count + 1'b1 : 2'd1;
    end
  end

  // STAGE 1: READ COMMAND
  logic                 load_1;
  logic                 merge_1;
  logic                 close_open_1;
  logic                 close_first_1;
  logic                 commit_1;
  logic [LINE_BITS-1:0] line_1;
  logic [6:0]           offset_1;
  logic [7:0]           limit_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_1 <= 1'b0;
      merge_1 <= 1'b0;
      close_open_1 <= 1'b0;
      close_first_1 <= 1'b0;
      commit_1 <= 1'b0;
    end else begin
      load_1 <= load;
      merge_1 <= merge;
      close_open_1 <= close_open;
      close_first_1 <= close_first;
      commit_1 <= commit;
    end
    rd_ticket <= pointer[TICKET_BITS-1:0];
    line_1 <= head_line;
    offset_1 <= head_offset;
    limit_1 <= head_limit;
  end

  assign rd_valid = load_1;
  assign commit_done = commit_1;

  // OPEN LINE ADDRESS AND POISON
  // The line being built keeps its address and poison here and its bytes in
  // the lanes. ticket_poison is the poison of rd_ticket.
  logic [LINE_BITS-1:0] open_line;
  logic                 open_poison;
  logic                 first_poison;

  assign first_poison = ticket_poison | (merge_1 & open_poison);

  // STAGES 2 TO 5: LINE TO THE L2 PORT
  // Four stages match the slices' read latency, so a line leaves the port
  // register with the bytes that the lanes take in the same cycle.
  logic                 line_valid_2;
  logic [LINE_BITS-1:0] line_address_2;
  logic                 line_poison_2;
  logic                 line_valid_3;
  logic [LINE_BITS-1:0] line_address_3;
  logic                 line_poison_3;
  logic                 line_valid_4;
  logic [LINE_BITS-1:0] line_address_4;
  logic                 line_poison_4;
  logic [4:2]           commit_stage;

  always_ff @(posedge clk) begin
    if (load_1) begin
      open_line <= close_first_1 ? line_1 + 1'b1 : line_1;
      open_poison <= close_first_1 ? ticket_poison : first_poison;
    end
    line_address_2 <= close_first_1 ? line_1 : open_line;
    line_poison_2 <= close_first_1 ? first_poison : open_poison;
    line_address_3 <= line_address_2;
    line_poison_3 <= line_poison_2;
    line_address_4 <= line_address_3;
    line_poison_4 <= line_poison_3;
    line_address <= line_address_4;
    line_poison <= line_poison_4;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid_2 <= 1'b0;
      line_valid_3 <= 1'b0;
      line_valid_4 <= 1'b0;
      line_valid <= 1'b0;
      commit_stage <= '0;
      head <= '0;
    end else begin
      line_valid_2 <= close_open_1 | close_first_1;
      line_valid_3 <= line_valid_2;
      line_valid_4 <= line_valid_3;
      line_valid <= line_valid_4;
      commit_stage <= {commit_stage[3:2], commit_1};
      head <= head + (TICKET_BITS+1)'(commit_stage[4]);
    end
  end

  // LANE COMMAND
  // Stages 2 and 3 here, stages 4 and 5 in each lane.
  logic       load_2;
  logic       merge_2;
  logic       close_open_2;
  logic       close_first_2;
  logic [6:0] offset_2;
  logic [7:0] limit_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_2 <= 1'b0;
      merge_2 <= 1'b0;
      close_open_2 <= 1'b0;
      close_first_2 <= 1'b0;
      lane_load <= 1'b0;
      lane_merge <= 1'b0;
      lane_close_open <= 1'b0;
      lane_close_first <= 1'b0;
    end else begin
      load_2 <= load_1;
      merge_2 <= merge_1;
      close_open_2 <= close_open_1;
      close_first_2 <= close_first_1;
      lane_load <= load_2;
      lane_merge <= merge_2;
      lane_close_open <= close_open_2;
      lane_close_first <= close_first_2;
    end
    offset_2 <= offset_1;
    limit_2 <= limit_1;
    lane_offset <= offset_2;
    lane_limit <= limit_2;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(close_open && close_first))
        else $error("two lines closed in one cycle");
      assert (!emit || has_credit)
        else $error("line closed without a credit");
      assert (credits <= 4'(L2W_CREDITS))
        else $error("more than %0d credits held", L2W_CREDITS);
      if (commit) begin
        assert (!(open_valid && !head_zero && !head_joins && head_spans))
          else $error("commit of a two-line ticket beside an open line");
      end
    end
  end

  // Every closed line leaves this block five cycles after its decision.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!$past(reset_n, 5) || line_valid == $past(emit, 5))
        else $error("line left the sequencer out of step with its decision");
    end
  end

  // LATENCY CHECK
  // An uncontended completion must be committed, and its line closed, within
  // 7 cycles. A decision takes 6 more cycles to l2w_valid, which then meets the
  // 12-cycle bound from the slice write a cycle after the completion.
  logic uncontended;

  assign uncontended = cmp_valid
                     & (cmp_ticket == pointer[TICKET_BITS-1:0])
                     & head_valid
                     & ~open_valid
                     & (credits >= 4'd2);

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!($past(reset_n, 8) && $past(uncontended, 8))
              || pointer[TICKET_BITS-1:0] != $past(cmp_ticket, 8))
        else $error("ticket %0d not committed 7 cycles after an uncontended completion", $past(cmp_ticket, 8));
      assert (!($past(reset_n, 8) && $past(uncontended, 8))
              || !(open_valid && TICKET_BITS'(pointer[TICKET_BITS-1:0] - $past(cmp_ticket, 8)) <= TICKET_BITS'(open_count)))
        else $error("line with ticket %0d still open 7 cycles after an uncontended completion", $past(cmp_ticket, 8));
    end
  end

endmodule
