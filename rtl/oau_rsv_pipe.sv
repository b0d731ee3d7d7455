// Reservation pipeline from counter lookup to response.
module oau_rsv_pipe
  import oau_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int KEY_COPIES = 4,
  parameter int RESPONSE_SLOTS = 5
) (
  input  logic                               clk,
  input  logic                               core_reset_n,

  // RESERVATION PORT
  input  logic                               rsv_req_valid,
  input  logic [79:0]                        rsv_req_data,
  output logic                               rsv_req_ready,
  output logic                               rsv_rsp_valid,
  output logic [63:0]                        rsv_rsp_data,
  input  logic                               rsv_rsp_ready,
  input  logic                               hold_rsv,
  input  logic [TICKET_BITS:0]               rel_head,

  // COUNTER CACHE
  output logic [KEY_COPIES*COUNTER_BITS-1:0] lookup_key,
  input  logic [ENTRIES-1:0]                 match,
  output logic [ENTRIES-1:0]                 select_entry,
  input  logic [OFFSET_BITS-1:0]             select_offset,
  input  logic [BASE_BITS-1:0]               select_base,
  output logic [ENTRIES-1:0]                 update_entry,
  output logic [OFFSET_BITS-1:0]             update_offset,
  output logic                               touch_valid,
  output logic [ENTRIES-1:0]                 touch_entry,

  // MISS AND FLUSH
  output logic                               miss_valid,
  output logic [COUNTER_BITS-1:0]            miss_key,
  output logic                               pipe_empty,
  input  logic                               install_valid,
  input  logic [ENTRIES-1:0]                 install_entry,
  input  logic                               flush_busy,

  // ALLOCATION
  output logic                               alloc_valid,
  output logic [TICKET_BITS-1:0]             alloc_ticket,
  output logic [15:0]                        alloc_row,      // one-hot ticket div 16, zero when idle
  output logic [15:0]                        alloc_col,      // one-hot ticket mod 16
  output logic [6:0]                         alloc_rotation,
  output logic [7:0]                         alloc_size,
  output logic                               size_event,
  output logic [TICKET_BITS:0]               alloc_tail,

  // DESCRIPTOR WRITE
  output logic                               desc_write,
  output logic [TICKET_BITS-1:0]             desc_ticket,
  output logic [DESC_BITS-1:0]               desc_data,
  output logic                               busy
);

  localparam int QUEUE_COUNT_BITS = $clog2(RESPONSE_SLOTS + 2);
  localparam logic [3:0] RESPONSE_CAPACITY = 4'(RESPONSE_SLOTS + 1);
  localparam logic [9:0] TICKET_CAPACITY = 10'(TICKETS);

  // INPUT REGISTER AND SKID
  logic                    accept;
  logic                    skid_valid;
  logic [79:0]             skid_data;
  logic                    skid_keep;
  logic                    r0_valid;
  logic [COUNTER_BITS-1:0] r0_key [KEY_COPIES];
  logic [79:48]            r0_fields;          // size and wave
  logic                    r0_moves;

  // LOOKUP STAGE
  logic [7:0]              r0_size;
  logic                    r0_oversize;

  // SELECT STAGE
  logic                    r1_valid;
  logic [COUNTER_BITS-1:0] r1_key;
  logic [7:0]              r1_size;
  logic                    r1_oversize;
  logic [WAVE_BITS-1:0]    r1_wave;
  logic [ENTRIES-1:0]      r1_match;
  logic                    r1_hit;
  logic                    r1_load;
  logic                    r1_advance;
  logic                    newer_same;
  logic                    older_same;

  // ADD STAGE
  logic                    r2_valid;
  logic [OFFSET_BITS-1:0]  r2_offset;
  logic [BASE_BITS-1:0]    r2_base;
  logic [ENTRIES-1:0]      r2_entry;
  logic [7:0]              r2_size;
  logic                    r2_oversize;
  logic [WAVE_BITS-1:0]    r2_wave;
  logic                    r2_from_newer;
  logic                    r2_from_older;
  logic [OFFSET_BITS-1:0]  offset_now;
  logic [OFFSET_BITS-1:0]  sum;
  logic [TICKET_BITS:0]    tail;

  // WRITE STAGE
  logic                    r3_valid;
  logic [OFFSET_BITS-1:0]  r3_sum;
  logic [OFFSET_BITS-1:0]  r3_offset;
  logic [BASE_BITS-1:0]    r3_base;
  logic [ENTRIES-1:0]      r3_entry;           // zero without a request, so it enables the write alone
  logic [15:0]             r3_row;
  logic [15:0]             r3_col;
  logic [7:0]              r3_size;
  logic                    r3_oversize;
  logic [TICKET_BITS-1:0]  r3_ticket;
  logic [BASE_BITS-1:0]    line_high;
  logic [LINE_BITS-1:0]    line;
  logic [OFFSET_BITS-1:0]  r4_sum;

  // READY
  logic [TICKET_BITS:0]        head;
  logic [TICKET_BITS:0]        in_flight;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic [2:0]                  pending;
  logic [1:0]                  extra;
  logic [7:0]                  tickets_left;      // bit k: k more tickets fit
  logic [4:0]                  queue_left;        // bit n: room behind n requests
  logic                        response_room;
  logic                        ticket_room;
  logic                        skid_next_if_accept;
  logic                        ready_next;

  // INPUT REGISTER AND SKID
  // A request goes straight into R0 when R0 is free or moving on, else into the skid. The key
  // is held in several copies, each comparing with a share of the entries.
  assign accept = rsv_req_valid && rsv_req_ready;
  assign r0_moves = !r0_valid || r1_load;
  assign skid_keep = skid_valid && !r0_moves;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
      r0_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? (!r0_moves || accept) : (!r0_moves && accept);
      if (r0_moves) begin
        r0_valid <= skid_valid || accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_keep) begin
      skid_data <= rsv_req_data;
    end
    if (r0_moves) begin
      r0_fields <= skid_valid ? skid_data[79:48] : rsv_req_data[79:48];
      for (int c = 0; c < KEY_COPIES; c++) begin
        r0_key[c] <= skid_valid ? skid_data[47:0] : rsv_req_data[47:0];
      end
    end
  end

  // LOOKUP STAGE
  for (genvar c = 0; c < KEY_COPIES; c++) begin : key_copy
    assign lookup_key[COUNTER_BITS*c +: COUNTER_BITS] = r0_key[c];
  end

  assign r0_oversize = r0_fields[55] && (|r0_fields[54:48]);
  assign r0_size = r0_oversize ? 8'd128 : r0_fields[55:48];

  // SELECT STAGE
  // A miss holds R1 and R0 until the fill installs the counter. R1 then takes the installed entry.
  // The hit is registered with the match because the stall it makes loads every R0 and R1 flop.
  assign r1_advance = r1_valid && r1_hit;
  assign r1_load = !r1_valid || r1_advance;
  assign miss_valid = r1_valid && !r1_hit;
  assign miss_key = r1_key;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      r1_valid <= 1'b0;
      r1_hit <= 1'b0;
      r1_match <= '0;
    end else if (r1_load) begin
      r1_valid <= r0_valid;
      r1_hit <= |match;
      r1_match <= match;
    end else if (install_valid) begin
      r1_hit <= 1'b1;
      r1_match <= install_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_load) begin
      r1_key <= r0_key[0];
      r1_size <= r0_size;
      r1_oversize <= r0_oversize;
      r1_wave <= r0_fields[79:56];
    end
  end

  assign select_entry = r1_match;
  // The installed entry is touched when its request leaves R1, in the cycle after the install.
  assign touch_valid = r1_advance;
  assign touch_entry = r1_match;

  // An entry is written two cycles after its add, so the select misses the sums of the two
  // requests ahead. A request on the same counter as one of them takes that sum instead, the
  // newer one first.
  assign newer_same = r2_valid && (|(r1_match & r2_entry));
  assign older_same = |(r1_match & r3_entry);

  // ADD STAGE
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_advance) begin
      r2_offset <= select_offset;
      r2_base <= select_base;
      r2_entry <= r1_match;
      r2_size <= r1_size;
      r2_oversize <= r1_oversize;
      r2_wave <= r1_wave;
      r2_from_newer <= newer_same;
      r2_from_older <= older_same;
    end
  end

  always_comb begin
    if (r2_from_newer) begin
      offset_now = r3_sum;
    end else if (r2_from_older) begin
      offset_now = r4_sum;
    end else begin
      offset_now = r2_offset;
    end
  end

  assign sum = offset_now + {24'd0, r2_size};

  // RESPONSE QUEUE
  oau_rsp_queue #(
    .WIDTH(64),
    .DEPTH(RESPONSE_SLOTS)
  ) u_rsp_queue (
    .clk(clk),
    .reset_n(core_reset_n),
    .push(r2_valid),
    .push_data({r2_wave, tail[TICKET_BITS-1:0], offset_now}),
    .out_valid(rsv_rsp_valid),
    .out_data(rsv_rsp_data),
    .out_ready(rsv_rsp_ready),
    .count(queue_count)
  );

  // WRITE STAGE
  // The counter entry takes the sum, and the record table its ticket, in this stage. alloc_tail
  // counts the ticket from this stage on, so a record accepted now finds it awaiting.
  // The entry and the ticket's table row are decoded into flops here, since each write enable
  // reaches many flops.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tail <= '0;
      r3_valid <= 1'b0;
      r3_entry <= '0;
      r3_row <= '0;
    end else begin
      tail <= tail + {{TICKET_BITS{1'b0}}, r2_valid};
      r3_valid <= r2_valid;
      r3_entry <= r2_valid ? r2_entry : '0;
      r3_row <= r2_valid ? (16'd1 << tail[7:4]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      r3_sum <= sum;
      r3_offset <= offset_now;
      r3_base <= r2_base;
      r3_col <= 16'd1 << tail[3:0];
      r3_size <= r2_size;
      r3_oversize <= r2_oversize;
      r3_ticket <= tail[TICKET_BITS-1:0];
    end
  end

  assign update_entry = r3_entry;
  assign update_offset = r3_sum;
  assign alloc_valid = r3_valid;
  assign alloc_ticket = r3_ticket;
  assign alloc_row = r3_row;
  assign alloc_col = r3_col;
  assign alloc_rotation = r3_offset[6:0];
  assign alloc_size = r3_size;
  assign alloc_tail = tail;
  assign size_event = r3_valid && r3_oversize;

  // Line address of the first byte: (base * 2**30 + offset) / 128.
  assign line_high = r3_base + {22'd0, r3_offset[31:30]};
  assign line = {line_high, r3_offset[29:7]};

  // DESCRIPTOR STAGE
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      desc_write <= 1'b0;
    end else begin
      desc_write <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r3_valid) begin
      r4_sum <= r3_sum;
      desc_ticket <= r3_ticket;
      desc_data <= {r3_size, r3_offset[6:0], line};
    end
  end

  // READY
  // Ready is set only if a request taken in this cycle still leaves a response slot, a ticket
  // and a place in R0 or the skid for the next. The count of tickets in flight is a cycle old,
  // which is safe because the tail grows by r3_valid at most and the head only frees tickets.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head <= '0;
      in_flight <= '0;
    end else begin
      head <= rel_head;
      in_flight <= tail - head;
    end
  end

  // Each room is picked by the count of requests ahead of the response queue from compares
  // of one register with constants, to keep adders off this path.
  assign pending = {2'd0, skid_valid} + {2'd0, r0_valid} + {2'd0, r1_valid} + {2'd0, r2_valid};
  assign extra = {1'b0, r3_valid} + {1'b0, rsv_req_ready};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tickets_left[k] = {1'b0, in_flight} + 10'(k) <= TICKET_CAPACITY;
    end
    for (int n = 0; n < 5; n++) begin
      queue_left[n] = 4'(queue_count) + 4'(n) + {3'd0, rsv_req_ready} + 4'd1 <= RESPONSE_CAPACITY;
    end
  end

  always_comb begin
    response_room = 1'b0;
    ticket_room = 1'b0;
    for (int n = 0; n < 5; n++) begin
      if (pending == 3'(n)) begin
        response_room = queue_left[n];
        ticket_room = tickets_left[n + 1 + int'(extra)];
      end
    end
  end
  assign skid_next_if_accept = skid_valid ? (!r0_moves || rsv_req_ready) : (!r0_moves && rsv_req_ready);
  assign ready_next = response_room && ticket_room && !skid_next_if_accept && !miss_valid && !flush_busy;

  always_ff @(posedge clk) begin
    rsv_req_ready <= core_reset_n && !hold_rsv && ready_next;
  end

  // The flush may start only once no request can still be taken. Ready is a cycle behind
  // flush_busy, so a request can be accepted in the first cycle of a flush.
  assign pipe_empty = !(rsv_req_ready || skid_valid || r0_valid || r1_valid || r2_valid || r3_valid);
  assign busy = skid_valid || r0_valid || r1_valid || r2_valid || r3_valid || desc_write;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      assert (!(accept && skid_valid && !r0_moves))
        else $error("reservation skid overflow");
      assert (9'(tail - head) <= (TICKET_BITS + 1)'(TICKETS))
        else $error("more than %0d tickets in flight", TICKETS);
      if (r1_valid) begin
        assert ((r1_match & (r1_match - 1'b1)) == '0)
          else $error("reservation matched several entries");
      end
      if (install_valid) begin
        assert (miss_valid && !r3_valid)
          else $error("install without a waiting miss, or during an offset update");
      end
      if (r0_valid) begin
        for (int c = 1; c < KEY_COPIES; c++) begin
          assert (r0_key[c] === r0_key[0])
            else $error("lookup key copies differ");
        end
      end
    end
  end

endmodule
