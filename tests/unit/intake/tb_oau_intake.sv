// Unit test of the intake partition against a reference model written from the interface specification.
`timescale 1ps/1ps
module tb_oau_intake;
  import oau_pkg::*;

  // Stated by the intake: fixed latency from record acceptance to the slice write, and the
  // credit loop from desc_credit to the next desc_valid.
  localparam int REC_LATENCY = 7;
  localparam int CREDIT_LOOP = 2;
  localparam int HIT_BOUND = 5;
  localparam int TIMEOUT = 20000;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #370 clk = ~clk;

  initial begin
    #977;
    forever #2000 ring_clk = ~ring_clk;
  end

  int unsigned cycle = 0;
  logic        reset_at_edge = 1'b0;      // core reset as the last rising edge saw it

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_at_edge <= !core_reset_n;
  end

  // DUT PORTS
  logic                   core_reset_n = 1'b0;
  logic                   ring_reset_n = 1'b0;
  logic                   core_reset_ring_n = 1'b0;
  logic                   ring_reset_core_n = 1'b0;
  logic                   rsv_req_valid = 1'b0;
  logic [79:0]            rsv_req_data = '0;
  logic                   rsv_req_ready;
  logic                   rsv_rsp_valid;
  logic [63:0]            rsv_rsp_data;
  logic                   rsv_rsp_ready = 1'b0;
  logic                   rec_valid = 1'b0;
  logic [1023:0]          rec_data = '0;
  logic [31:0]            rec_mask = '0;
  logic [7:0]             rec_ticket = '0;
  logic [31:0]            rec_parity = '0;
  logic [23:0]            rec_wave = '0;
  logic                   rec_ready;
  logic                   fill_req_valid;
  logic [95:0]            fill_req_data;
  logic                   fill_req_ready = 1'b0;
  logic                   fill_req_taken;
  logic [1:0]             fill_taken_stages = '0;
  logic                   fill_rsp_valid = 1'b0;
  logic [63:0]            fill_rsp_data = '0;
  logic                   fill_rsp_ready;
  logic [3:0]             wr_valid;
  logic [7:0]             wr_ticket [4];
  logic [255:0]           wr_data [4];
  logic [31:0]            wr_mask_lo [4];
  logic [31:0]            wr_mask_hi [4];
  logic                   cmp_valid;
  logic [7:0]             cmp_ticket;
  logic                   cmp_poison;
  logic                   desc_valid;
  logic [61:0]            desc_data;
  logic                   desc_credit = 1'b0;
  logic [8:0]             alloc_tail;
  logic [8:0]             rel_head = '0;
  logic                   hold_rsv = 1'b0;
  logic                   hold_rec = 1'b0;
  logic                   fill_idle;
  logic                   record_idle;
  logic                   bist_start = 1'b0;
  logic                   bist_done;
  logic                   bist_fail;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic [INTAKE_SCAN-1:0] scan_out;

  oau_intake dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n),
    .core_reset_ring_n(core_reset_ring_n),
    .ring_reset_core_n(ring_reset_core_n),
    .rsv_req_valid(rsv_req_valid),
    .rsv_req_data(rsv_req_data),
    .rsv_req_ready(rsv_req_ready),
    .rsv_rsp_valid(rsv_rsp_valid),
    .rsv_rsp_data(rsv_rsp_data),
    .rsv_rsp_ready(rsv_rsp_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_mask(rec_mask),
    .rec_ticket(rec_ticket),
    .rec_parity(rec_parity),
    .rec_wave(rec_wave),
    .rec_ready(rec_ready),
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
    .cmp_valid(cmp_valid),
    .cmp_ticket(cmp_ticket),
    .cmp_poison(cmp_poison),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_credit(desc_credit),
    .alloc_tail(alloc_tail),
    .rel_head(rel_head),
    .hold_rsv(hold_rsv),
    .hold_rec(hold_rec),
    .fill_idle(fill_idle),
    .record_idle(record_idle),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CHECKING
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // TEST CONTROLS
  bit  rsp_ready_random = 1'b0;
  bit  rsp_hold = 1'b0;
  bit  fill_ready_random = 1'b0;
  int  fill_latency_min = 4;
  int  fill_latency_max = 12;
  bit  stale_before_next_fill = 1'b0;
  bit  auto_records = 1'b1;
  bit  hold_releases = 1'b0;
  int  credit_mode = 0;              // 0 at once, 1 random, 2 never
  bit  check_hit_latency = 1'b0;
  int  max_hit_latency = 0;
  bit  flush_expected = 1'b0;

  // L2 MODEL
  // Each counter word starts from a value made from its address; write-backs update it.
  logic [31:0] l2_offset [logic [47:0]];
  logic [23:0] l2_base [logic [47:0]];

  function automatic void l2_touch(input logic [47:0] key);
    if (!l2_offset.exists(key)) begin
      l2_offset[key] = (key[31:0] * 32'h9e37_79b1) ^ 32'h3c5a_0f17;
      l2_base[key] = key[47:24] ^ key[23:0];
    end
  endfunction

  typedef struct {
    int unsigned due;
    logic [63:0] data;
  } fill_response_t;

  fill_response_t l2_responses [$];
  logic [7:0]     last_tag = 8'd0;
  int             expect_stale = 0;
  int             reads_outstanding = 0;

  // RESERVATION MODEL
  logic [31:0] model_offset [logic [47:0]];
  logic [47:0] lru [$];                       // least recently used first
  int unsigned tickets_allocated = 0;
  int          expect_size_count = 0;

  typedef struct {
    bit          write;
    logic [47:0] key;
    logic [31:0] offset;
  } fill_request_t;

  fill_request_t expect_fill [$];
  logic [31:0]   flush_set [logic [47:0]];

  typedef struct {
    logic [63:0] data;
    int unsigned accepted;
    bit          clean_hit;
    bit          miss;
  } response_t;

  response_t   expect_rsp [$];
  logic [61:0] expect_desc [$];
  logic [31:0] ticket_offset [256];
  logic [7:0]  ticket_size [256];
  int          misses_ahead = 0;
  int unsigned miss_count = 0;
  int unsigned hit_count = 0;

  // RESERVATION DRIVER
  logic [79:0] rsv_queue [$];

  // RECORD MODEL
  typedef struct {
    logic [1023:0] data;
    logic [31:0]   mask;
    logic [7:0]    ticket;
    logic [31:0]   parity;
    logic [23:0]   wave;
  } record_t;

  typedef struct {
    bit            write;
    bit            complete;
    logic [7:0]    ticket;
    logic [127:0]  mask_lo;
    logic [127:0]  mask_hi;
    logic [1023:0] data;
    bit            poison;
  } window_write_t;

  record_t       rec_queue [$];
  window_write_t expect_out [int unsigned];
  bit            awaiting [256];
  logic [8:0]    seen_tail = '0;
  int            expect_drop = 0;
  int            expect_mismatch = 0;
  int            expect_parity = 0;
  bit            drop_logged = 1'b0;
  logic [7:0]    logged_ticket;
  logic [23:0]   logged_wave;
  int unsigned   last_rec_accept = 0;
  bit            any_rec_accept = 1'b0;
  int unsigned   rec_busy_until = 0;
  int            records_taken = 0;
  int            records_written = 0;
  int            records_empty = 0;
  int            run_length = 0;
  int            max_rec_run = 0;
  int unsigned   last_rsv_accept = 0;
  int            rsv_run = 0;
  int            max_rsv_run = 0;
  bit            random_holds = 1'b0;
  bit            inject_credit = 1'b0;
  int unsigned   credit_cycle = 0;
  logic          held_rsv = 1'b0;
  logic          held_rec = 1'b0;

  // TOP MODEL: COMPLETION, DESCRIPTORS, RELEASE AND CREDITS
  bit          completed [256];
  bit          described [256];
  logic [8:0]  head = '0;
  int          credits_used = 0;
  int          credits_owed = 0;
  int unsigned desc_count = 0;
  int unsigned last_desc_cycle = 0;
  int          desc_run = 0;
  int          max_desc_run = 0;

  // EXPECTED WINDOW WRITE OF A RECORD
  // The stream is the set lanes in ascending order; stream byte i goes to position r+i of the
  // ticket's two lines (position p < 128 in the first line, else p-128 in the second). With
  // several passes, pass q writes the stream bytes that its lanes supply below the size, from
  // 4 bytes a lane set in earlier passes onwards, and the last pass also the zeros up to the size.
  function automatic window_write_t window_write(input record_t record, input int pass);
    window_write_t result;
    logic [7:0] stream [128];
    int count = 0;
    int rotation = int'(ticket_offset[record.ticket][6:0]);
    int size = int'(ticket_size[record.ticket]);
    int earlier = 0;
    int mine = 0;
    int low;
    int high;
    for (int i = 0; i < 128; i++) begin
      stream[i] = 8'h00;
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (record.mask[lane]) begin
        for (int b = 0; b < 4; b++) begin
          stream[count] = record.data[32*lane + 8*b +: 8];
          count++;
        end
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (record.mask[lane] && lane < pass * LANES) begin
        earlier++;
      end else if (record.mask[lane] && lane < (pass + 1) * LANES) begin
        mine++;
      end
    end
    low = (4 * earlier < size) ? 4 * earlier : size;
    high = (pass == REC_PASSES - 1 || 4 * (earlier + mine) >= size) ? size : 4 * (earlier + mine);
    result.write = low < high;
    result.complete = pass == REC_PASSES - 1;
    result.ticket = record.ticket;
    result.mask_lo = '0;
    result.mask_hi = '0;
    result.data = '0;
    result.poison = 1'b0;
    for (int i = low; i < high; i++) begin
      int position = rotation + i;
      if (position < 128) begin
        result.mask_lo[position] = 1'b1;
        result.data[8*position +: 8] = stream[i];
      end else begin
        result.mask_hi[position - 128] = 1'b1;
        result.data[8*(position - 128) +: 8] = stream[i];
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (record.mask[lane] && ((^record.data[32*lane +: 32]) ^ record.parity[lane])) begin
        result.poison = 1'b1;
      end
    end
    return result;
  endfunction

  // RANDOM RECORD FOR A TICKET
  function automatic record_t make_record(input logic [7:0] ticket, input int lanes, input bit bad_parity,
                                          input bit bad_unused);
    record_t record;
    int placed = 0;
    record.ticket = ticket;
    record.wave = 24'($urandom);
    record.mask = '0;
    for (int w = 0; w < 32; w++) begin
      record.data[32*w +: 32] = $urandom;
    end
    while (placed < lanes) begin
      int lane = int'($urandom_range(31, 0));
      if (!record.mask[lane]) begin
        record.mask[lane] = 1'b1;
        placed++;
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      record.parity[lane] = ^record.data[32*lane +: 32];
    end
    if (bad_parity && lanes > 0) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (record.mask[lane]) begin
          record.parity[lane] = ~record.parity[lane];
          break;
        end
      end
    end
    if (bad_unused && lanes < 32) begin
      for (int lane = 31; lane >= 0; lane--) begin
        if (!record.mask[lane]) begin
          record.parity[lane] = ~record.parity[lane];
          break;
        end
      end
    end
    return record;
  endfunction

  function automatic record_t random_record(input logic [7:0] ticket);
    int exact = (int'(ticket_size[ticket]) + 3) / 4;
    int lanes = exact;
    int pick = int'($urandom_range(99, 0));
    if (pick < 15) begin
      lanes = int'($urandom_range(32, 0));
    end else if (pick < 25 && exact > 0) begin
      lanes = exact - 1;
    end else if (pick < 35 && exact < 32) begin
      lanes = exact + 1;
    end
    return make_record(ticket, lanes, $urandom_range(9, 0) == 0, $urandom_range(9, 0) == 0);
  endfunction

  // MODEL OF AN ACCEPTED RESERVATION
  function automatic void model_reservation(input logic [79:0] request);
    logic [47:0] key = request[47:0];
    int          size = int'(request[55:48]);
    logic [23:0] wave = request[79:56];
    logic [7:0]  ticket = tickets_allocated[7:0];
    bit          hit = 1'b0;
    int          where = -1;
    logic [63:0] byte_address;
    response_t   response;
    if (size > 128) begin
      size = 128;
      expect_size_count++;
    end
    l2_touch(key);
    if (!model_offset.exists(key)) begin
      model_offset[key] = l2_offset[key];
    end
    for (int i = 0; i < lru.size(); i++) begin
      if (lru[i] == key) begin
        where = i;
      end
    end
    if (where >= 0) begin
      hit = 1'b1;
      lru.delete(where);
      hit_count++;
    end else begin
      if (lru.size() == 32) begin
        expect_fill.push_back('{1'b1, lru[0], model_offset[lru[0]]});
        lru.delete(0);
      end
      expect_fill.push_back('{1'b0, key, 32'd0});
      miss_count++;
    end
    lru.push_back(key);
    response.data = {wave, ticket, model_offset[key]};
    response.accepted = cycle;
    response.clean_hit = hit && misses_ahead == 0;
    response.miss = !hit;
    if (!hit) begin
      misses_ahead++;
    end
    expect_rsp.push_back(response);
    byte_address = ({40'd0, l2_base[key]} << 30) + {32'd0, model_offset[key]};
    expect_desc.push_back({8'(size), model_offset[key][6:0], byte_address[53:7]});
    ticket_offset[ticket] = model_offset[key];
    ticket_size[ticket] = 8'(size);
    model_offset[key] = model_offset[key] + 32'(size);
    tickets_allocated++;
  endfunction

  // MODEL OF AN ACCEPTED RECORD
  function automatic void model_record(input record_t record);
    int unsigned lanes = $countones(record.mask);
    int unsigned exact = (int'(ticket_size[record.ticket]) + 3) / 4;
    window_write_t expected;
    if (awaiting[record.ticket]) begin
      awaiting[record.ticket] = 1'b0;
      for (int pass = 0; pass < REC_PASSES; pass++) begin
        expected = window_write(record, pass);
        expect_out[cycle + REC_LATENCY + pass] = expected;
      end
      rec_busy_until = cycle + REC_LATENCY + REC_PASSES;
      records_taken++;
      if (lanes != exact) begin
        expect_mismatch++;
      end
      if (expected.poison) begin
        expect_parity++;
      end
    end else begin
      rec_busy_until = (cycle + 2 + REC_PASSES > rec_busy_until) ? cycle + 2 + REC_PASSES : rec_busy_until;
      expect_drop++;
      if (!drop_logged) begin
        drop_logged = 1'b1;
        logged_ticket = record.ticket;
        logged_wave = record.wave;
      end
    end
  endfunction

  // CHECK OF THE WINDOW WRITE PORTS AND COMPLETION IN THIS CYCLE
  task automatic check_window();
    window_write_t expected;
    bit            expected_now = expect_out.exists(cycle);
    if (expected_now) begin
      expected = expect_out[cycle];
      expect_out.delete(cycle);
      if (expected.complete && (!cmp_valid || cmp_ticket != expected.ticket || cmp_poison != expected.poison)) begin
        fail($sformatf("completion %0d/%0d/%0d, expected ticket %0d poison %0d", cmp_valid, cmp_ticket,
                       cmp_poison, expected.ticket, expected.poison));
      end
      if (!expected.complete && cmp_valid) begin
        fail("completion before the last pass");
      end
      for (int s = 0; s < 4; s++) begin
        if (wr_valid[s] != expected.write) begin
          fail($sformatf("slice %0d write valid %0d, expected %0d", s, wr_valid[s], expected.write));
        end else if (expected.write) begin
          if (wr_ticket[s] != expected.ticket) begin
            fail($sformatf("slice %0d ticket %0d, expected %0d", s, wr_ticket[s], expected.ticket));
          end
          if (wr_mask_lo[s] != expected.mask_lo[32*s +: 32] || wr_mask_hi[s] != expected.mask_hi[32*s +: 32]) begin
            fail($sformatf("slice %0d masks %h/%h, expected %h/%h", s, wr_mask_lo[s], wr_mask_hi[s],
                           expected.mask_lo[32*s +: 32], expected.mask_hi[32*s +: 32]));
          end
          for (int k = 0; k < 32; k++) begin
            if ((expected.mask_lo[32*s + k] || expected.mask_hi[32*s + k])
                && wr_data[s][8*k +: 8] !== expected.data[8*(32*s + k) +: 8]) begin
              fail($sformatf("slice %0d byte %0d is %h, expected %h", s, k, wr_data[s][8*k +: 8],
                             expected.data[8*(32*s + k) +: 8]));
            end
          end
        end
      end
      if (expected.complete && ticket_size[expected.ticket] != 0) begin
        records_written++;
      end else if (expected.complete) begin
        records_empty++;
      end
    end else begin
      if (wr_valid != '0 || cmp_valid) begin
        fail($sformatf("unexpected window write %b or completion %0d of ticket %0d", wr_valid, cmp_valid,
                       cmp_ticket));
      end
    end
    if (cmp_valid) begin
      completed[cmp_ticket] = 1'b1;
    end
  endtask

  // TOP'S FILL PATH
  // L2 takes requests at the intake's own port here. The top reports each one back through
  // its two register stages, so the report comes two cycles after the transfer.
  always @(posedge clk) begin
    fill_taken_stages <= {fill_taken_stages[0], fill_req_valid && fill_req_ready};
  end

  assign fill_req_taken = fill_taken_stages[1];

  // EVERY CORE CYCLE: MONITORS, MODELS AND DRIVERS
  always @(negedge clk) begin
    // DRIVE THIS CYCLE
    // Inputs change at the falling edge, and a transfer happens at the next rising edge when
    // the valid driven here meets the ready seen here.
    rsv_req_valid = rsv_queue.size() > 0;
    rsv_req_data = (rsv_queue.size() > 0) ? rsv_queue[0] : 80'd0;
    rsv_rsp_ready = !rsp_hold && (rsp_ready_random ? ($urandom_range(2, 0) != 0) : 1'b1);
    fill_req_ready = fill_ready_random ? ($urandom_range(1, 0) != 0) : 1'b1;
    fill_rsp_valid = l2_responses.size() > 0 && l2_responses[0].due <= cycle;
    fill_rsp_data = (l2_responses.size() > 0) ? l2_responses[0].data : 64'd0;
    rec_valid = rec_queue.size() > 0;
    if (rec_queue.size() > 0) begin
      rec_data = rec_queue[0].data;
      rec_mask = rec_queue[0].mask;
      rec_ticket = rec_queue[0].ticket;
      rec_parity = rec_queue[0].parity;
      rec_wave = rec_queue[0].wave;
    end
    rel_head = head;
    held_rsv = hold_rsv;
    held_rec = hold_rec;
    hold_rsv = random_holds && $urandom_range(3, 0) == 0;
    hold_rec = random_holds && $urandom_range(3, 0) == 0;
    desc_credit = 1'b0;
    if (inject_credit) begin
      inject_credit = 1'b0;
      credit_cycle = cycle;
      desc_credit = 1'b1;
      credits_used--;
    end else if (credits_owed > 0 && (credit_mode == 0 || (credit_mode == 1 && $urandom_range(3, 0) == 0))) begin
      desc_credit = 1'b1;
      credits_owed--;
      credits_used--;
    end

    if (reset_at_edge || !core_reset_n) begin
      if (reset_at_edge && (rsv_req_ready || rec_ready || fill_rsp_ready || rsv_rsp_valid || fill_req_valid)) begin
        fail($sformatf("a port is open during core reset: %b", {rsv_req_ready, rec_ready, fill_rsp_ready,
                                                                 rsv_rsp_valid, fill_req_valid}));
      end
    end else begin
      // allocations seen at the port
      if (alloc_tail != seen_tail) begin
        if (alloc_tail != seen_tail + 9'd1) begin
          fail($sformatf("alloc_tail jumps from %0d to %0d", seen_tail, alloc_tail));
        end
        awaiting[seen_tail[7:0]] = 1'b1;
        seen_tail = alloc_tail;
      end
      if (9'(alloc_tail - head) > 9'd256) begin
        fail($sformatf("%0d tickets in flight", 9'(alloc_tail - head)));
      end

      check_window();

      if ((held_rsv && rsv_req_ready) || (held_rec && rec_ready)) begin
        fail("a port is open in the cycle after its hold");
      end

      // idle flags
      if (any_rec_accept && cycle <= rec_busy_until && record_idle) begin
        fail("record_idle high with a record inside");
      end
      if ((!any_rec_accept || cycle > rec_busy_until) && !record_idle) begin
        fail("record_idle low with the record path empty");
      end
      if (reads_outstanding > 0 && fill_idle) begin
        fail("fill_idle high with a fill outstanding");
      end

      // descriptors
      if (desc_valid) begin
        logic [61:0] expected_desc;
        automatic logic [7:0]  ticket = desc_count[7:0];
        if (expect_desc.size() == 0) begin
          fail("descriptor without a reservation");
        end else begin
          expected_desc = expect_desc.pop_front();
          if (desc_data !== expected_desc) begin
            fail($sformatf("descriptor of ticket %0d is %h, expected %h", ticket, desc_data, expected_desc));
          end
        end
        described[ticket] = 1'b1;
        desc_count++;
        credits_used++;
        if (credits_used > DESC_QUEUE) begin
          fail("descriptor sent without a credit");
        end
        desc_run = (last_desc_cycle == cycle - 1) ? desc_run + 1 : 1;
        max_desc_run = (desc_run > max_desc_run) ? desc_run : max_desc_run;
        last_desc_cycle = cycle;
        credits_owed++;
      end

      // reservation responses
      if (rsv_rsp_valid && rsv_rsp_ready) begin
        if (expect_rsp.size() == 0) begin
          fail("response without a request");
        end else begin
          automatic response_t expected = expect_rsp.pop_front();
          if (rsv_rsp_data !== expected.data) begin
            fail($sformatf("response %h, expected %h", rsv_rsp_data, expected.data));
          end
          if (expected.miss) begin
            misses_ahead--;
          end
          if (check_hit_latency && expected.clean_hit) begin
            automatic int latency = int'(cycle - expected.accepted);
            max_hit_latency = (latency > max_hit_latency) ? latency : max_hit_latency;
            if (latency > HIT_BOUND) begin
              fail($sformatf("hit answered after %0d cycles", latency));
            end
          end
          if (auto_records) begin
            rec_queue.push_back(random_record(rsv_rsp_data[39:32]));
          end
        end
      end

      // fill requests
      if (fill_req_valid && fill_req_ready) begin
        automatic bit          write = fill_req_data[88];
        automatic logic [47:0] key = fill_req_data[47:0];
        if (fill_req_data[95:89] != '0) begin
          fail("fill request reserved bits set");
        end
        if (write && fill_req_data[87:80] != '0) begin
          fail("write-back with a tag");
        end
        if (!write && fill_req_data[79:48] != '0) begin
          fail("fill read with an offset");
        end
        if (flush_expected) begin
          if (!write) begin
            fail("fill read during a flush");
          end else if (!flush_set.exists(key)) begin
            fail($sformatf("flush wrote back counter %h twice or unexpectedly", key));
          end else begin
            if (fill_req_data[79:48] != flush_set[key]) begin
              fail($sformatf("flush wrote %h for counter %h, expected %h", fill_req_data[79:48], key,
                             flush_set[key]));
            end
            flush_set.delete(key);
          end
        end else if (expect_fill.size() == 0) begin
          fail($sformatf("unexpected fill request %h", fill_req_data));
        end else begin
          automatic fill_request_t expected = expect_fill.pop_front();
          if (write != expected.write || key != expected.key
              || (write && fill_req_data[79:48] != expected.offset)) begin
            fail($sformatf("fill request %h, expected write %0d counter %h offset %h", fill_req_data,
                           expected.write, expected.key, expected.offset));
          end
        end
        if (write) begin
          l2_touch(key);
          l2_offset[key] = fill_req_data[79:48];
        end else begin
          automatic int unsigned due = cycle + $urandom_range(fill_latency_max, fill_latency_min);
          if (fill_req_data[87:80] != last_tag + 8'd1) begin
            fail($sformatf("fill tag %0d, expected %0d", fill_req_data[87:80], last_tag + 8'd1));
          end
          last_tag = fill_req_data[87:80];
          l2_touch(key);
          if (stale_before_next_fill) begin
            stale_before_next_fill = 1'b0;
            l2_responses.push_back('{due, {last_tag ^ 8'h81, l2_base[key] ^ 24'h00ff00, l2_offset[key] ^ 32'h0000_ffff}});
            expect_stale++;
            due = due + 3;
          end
          l2_responses.push_back('{due, {last_tag, l2_base[key], l2_offset[key]}});
          reads_outstanding++;
        end
      end

      // fill responses
      if (fill_rsp_valid && fill_rsp_ready) begin
        automatic fill_response_t taken = l2_responses.pop_front();
        if (taken.data[63:56] == last_tag && reads_outstanding > 0) begin
          reads_outstanding--;
        end
      end

      // reservations
      if (rsv_req_valid && rsv_req_ready) begin
        model_reservation(rsv_queue.pop_front());
        rsv_run = (last_rsv_accept == cycle - 1) ? rsv_run + 1 : 1;
        max_rsv_run = (rsv_run > max_rsv_run) ? rsv_run : max_rsv_run;
        last_rsv_accept = cycle;
      end

      // records
      if (rec_valid && rec_ready) begin
        automatic record_t record = rec_queue.pop_front();
        model_record(record);
        run_length = (any_rec_accept && last_rec_accept == cycle - 1) ? run_length + 1 : 1;
        max_rec_run = (run_length > max_rec_run) ? run_length : max_rec_run;
        last_rec_accept = cycle;
        any_rec_accept = 1'b1;
      end

      // release in ticket order once complete and described
      if (!hold_releases && head != alloc_tail && completed[head[7:0]] && described[head[7:0]]) begin
        completed[head[7:0]] = 1'b0;
        described[head[7:0]] = 1'b0;
        head = head + 9'd1;
      end
    end

  end

  // RING ACCESS
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error);
    logic [15:0] flits [3];
    int          got = 0;
    int          waited = 0;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {3'd1, write, 1'b0, 1'b0, 2'b00, address};
    @(negedge ring_clk);
    ring_in_data <= wdata[15:0];
    @(negedge ring_clk);
    ring_in_data <= wdata[31:16];
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    while (got < 3) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 200) begin
        fail("ring frame lost");
        break;
      end
      if (ring_out_valid) begin
        flits[got] = ring_out_data;
        got++;
      end
    end
    if (flits[0][11] != 1'b1 || flits[0][7:0] != address || flits[0][12] != write) begin
      fail($sformatf("ring reply header %h", flits[0]));
    end
    error = flits[0][10];
    rdata = {flits[2], flits[1]};
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit          error;
    ring_access(1'b0, address, 32'd0, value, error);
    if (error || value !== expected) begin
      fail($sformatf("%s reads %h (error %0d), expected %h", name, value, error, expected));
    end else begin
      $display("%s = %0d", name, value);
    end
  endtask

  task automatic check_registers();
    $display("-- registers");
    read_register(8'h00, 32'h0000_0201, "ID");
    read_register(8'h03, 32'(expect_drop), "DROP_COUNT");
    read_register(8'h04, {drop_logged, 23'd0, logged_ticket}, "DROP_TICKET");
    read_register(8'h05, {8'd0, logged_wave}, "DROP_WAVE");
    read_register(8'h06, 32'(expect_mismatch), "MISMATCH_COUNT");
    read_register(8'h07, 32'(expect_parity), "PARITY_COUNT");
    read_register(8'h08, 32'(expect_size_count), "SIZE_COUNT");
    read_register(8'h09, 32'(expect_stale), "STALE_FILL_COUNT");
    read_register(8'h02, {14'd0, 1'b0, 1'b0, 7'd0, alloc_tail}, "STATUS");
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int waited = 0;
    while (rsv_queue.size() > 0 || rec_queue.size() > 0 || expect_rsp.size() > 0 || expect_out.size() > 0
           || expect_fill.size() > 0 || l2_responses.size() > 0 || expect_desc.size() > 0
           || (!hold_releases && head != alloc_tail) || !fill_idle || !record_idle) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("drain timed out: rsv %0d rec %0d rsp %0d out %0d fill %0d l2 %0d desc %0d head %0d tail %0d",
                       rsv_queue.size(), rec_queue.size(), expect_rsp.size(), expect_out.size(),
                       expect_fill.size(), l2_responses.size(), expect_desc.size(), head, alloc_tail));
        $fatal(1, "stuck");
      end
    end
    wait_cycles(10);
  endtask

  function automatic logic [79:0] request(input logic [47:0] key, input int size);
    return {24'($urandom), 8'(size), key};
  endfunction

  function automatic logic [47:0] counter_key(input int index);
    return {16'hbeef, 32'(index * 64 + 17)};
  endfunction

  // RESETS
  task automatic power_on();
    core_reset_n <= 1'b0;
    ring_reset_n <= 1'b0;
    core_reset_ring_n <= 1'b0;
    ring_reset_core_n <= 1'b0;
    repeat (20) @(negedge clk);
    repeat (4) @(negedge ring_clk);
    ring_reset_n <= 1'b1;
    ring_reset_core_n <= 1'b1;
    @(negedge clk);
    core_reset_n <= 1'b1;
    core_reset_ring_n <= 1'b1;
    last_tag = 8'd0;
  endtask

  // STIMULUS
  logic [31:0] read_value;
  bit          read_error;

  initial begin
    power_on();
    wait_cycles(5);

    // 1. One counter: a miss, then back-to-back hits one a cycle through the bypass.
    $display("-- back-to-back hits on one counter");
    rsv_queue.push_back(request(counter_key(0), 16));
    drain();
    check_hit_latency = 1'b1;
    for (int i = 0; i < 24; i++) begin
      rsv_queue.push_back(request(counter_key(0), i * 5 % 129));
    end
    drain();
    check_hit_latency = 1'b0;
    $display("hit latency %0d cycles, longest reservation run %0d, longest record run %0d beats",
             max_hit_latency, max_rsv_run, max_rec_run);
    if (max_rsv_run < 24) begin
      fail("back-to-back hits not accepted one a cycle");
    end
    if (REC_PASSES == 1 && max_rec_run < 24) begin
      fail("records not accepted one a cycle");
    end

    // Two counters in turn: each request takes the sum of the one two ahead, whose entry is not
    // yet written when it selects.
    $display("-- alternating counters");
    rsv_queue.push_back(request(counter_key(1), 4));
    drain();
    check_hit_latency = 1'b1;
    max_rsv_run = 0;
    for (int i = 0; i < 24; i++) begin
      rsv_queue.push_back(request(counter_key(i % 2), 3 * i % 131));
    end
    for (int i = 0; i < 24; i++) begin
      rsv_queue.push_back(request(counter_key(i % 3 == 2 ? 1 : 0), 7 * i % 97));
    end
    drain();
    check_hit_latency = 1'b0;
    if (max_rsv_run < 48 || max_hit_latency > HIT_BOUND) begin
      fail("alternating hits not taken one a cycle within the bound");
    end

    // Responses held back: requests stop once the response path is full, and none is lost.
    $display("-- responses held");
    rsp_hold = 1'b1;
    begin
      automatic int unsigned before_hold = tickets_allocated;
      for (int i = 0; i < 30; i++) begin
        rsv_queue.push_back(request(counter_key(i % 2), 1));
      end
      wait_cycles(60);
      $display("%0d requests taken while responses were held", tickets_allocated - before_hold);
      if (tickets_allocated - before_hold != 6) begin
        fail($sformatf("%0d requests taken with responses held, expected the 6 the path holds",
                       tickets_allocated - before_hold));
      end
    end
    rsp_hold = 1'b0;
    drain();

    // 2. Many counters: evictions with write-back, random ready on every port.
    $display("-- evictions");
    rsp_ready_random = 1'b1;
    fill_ready_random = 1'b1;
    random_holds = 1'b1;
    credit_mode = 1;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 40; i++) begin
        rsv_queue.push_back(request(counter_key((i * 7 + round) % 40), int'($urandom_range(140, 0))));
      end
    end
    drain();
    rsp_ready_random = 1'b0;
    fill_ready_random = 1'b0;
    random_holds = 1'b0;
    credit_mode = 0;

    // 3. Stale fill responses: a wrong tag before the right one, and one with no read out.
    $display("-- stale fill responses");
    stale_before_next_fill = 1'b1;
    rsv_queue.push_back(request(counter_key(100), 8));
    drain();
    l2_responses.push_back('{cycle + 2, {last_tag - 8'd3, 24'h123456, 32'h00c0ffee}});
    expect_stale++;
    drain();

    // 4. Sizes above 128 and zero-size reservations.
    $display("-- sizes");
    rsv_queue.push_back(request(counter_key(3), 200));
    rsv_queue.push_back(request(counter_key(3), 0));
    rsv_queue.push_back(request(counter_key(3), 255));
    rsv_queue.push_back(request(counter_key(3), 0));
    rsv_queue.push_back(request(counter_key(3), 129));
    drain();

    // 5. Records: allocation boundary, duplicates and tickets not in flight.
    $display("-- record hazards");
    auto_records = 1'b0;
    begin
      automatic logic [7:0] ticket = alloc_tail[7:0];
      automatic int taken_before = records_taken;
      automatic int dropped_before = expect_drop;
      rsv_queue.push_back(request(counter_key(3), 40));
      for (int i = 0; i < 8; i++) begin
        rec_queue.push_back(make_record(ticket, 10, 1'b0, 1'b0));
      end
      drain();
      if (records_taken - taken_before != 1 || expect_drop - dropped_before != 7) begin
        fail("allocation boundary: expected one record taken and seven dropped");
      end
    end
    for (int i = 0; i < 6; i++) begin
      rsv_queue.push_back(request(counter_key(3), 4 * i + 1));
    end
    while (expect_rsp.size() > 0 || rsv_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(3);
    begin
      automatic logic [7:0] first = alloc_tail[7:0] - 8'd6;
      // back-to-back duplicate, duplicate two cycles later, and a ticket not in flight
      rec_queue.push_back(make_record(first, 1, 1'b0, 1'b0));
      rec_queue.push_back(make_record(first, 1, 1'b0, 1'b0));
      rec_queue.push_back(make_record(first + 8'd1, 2, 1'b1, 1'b0));
      rec_queue.push_back(make_record(first + 8'd2, 2, 1'b0, 1'b1));
      rec_queue.push_back(make_record(first + 8'd1, 2, 1'b0, 1'b0));
      rec_queue.push_back(make_record(first + 8'd100, 3, 1'b0, 1'b0));
      rec_queue.push_back(make_record(first + 8'd3, 0, 1'b0, 1'b0));
      rec_queue.push_back(make_record(first + 8'd4, 32, 1'b0, 1'b0));
      rec_queue.push_back(make_record(first + 8'd5, 5, 1'b1, 1'b1));
    end
    drain();
    auto_records = 1'b1;

    // 6. Descriptor stream: one a cycle while credits come back, and the credit loop.
    $display("-- descriptor stream");
    credit_mode = 2;
    for (int i = 0; i < 40; i++) begin
      rsv_queue.push_back(request(counter_key(5), 16));
    end
    while (rsv_queue.size() > 0 || expect_rsp.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(20);
    if (credits_used != DESC_QUEUE) begin
      fail($sformatf("%0d descriptors sent on %0d credits", credits_used, DESC_QUEUE));
    end
    begin
      int loop;
      credits_owed = 0;
      inject_credit = 1'b1;
      @(negedge clk);
      while (inject_credit || !desc_valid) begin
        @(negedge clk);
      end
      loop = int'(cycle - credit_cycle);
      $display("credit loop %0d cycles", loop);
      if (loop != CREDIT_LOOP) begin
        fail($sformatf("credit loop %0d cycles, expected %0d", loop, CREDIT_LOOP));
      end
      credits_owed = credits_used;
    end
    max_desc_run = 0;
    credit_mode = 0;
    drain();
    $display("longest descriptor run %0d", max_desc_run);
    if (max_desc_run < 24) begin
      fail("descriptor stream not one a cycle");
    end

    // 7. Ticket exhaustion: no release until 256 tickets are in flight.
    $display("-- ticket exhaustion");
    hold_releases = 1'b1;
    for (int i = 0; i < 300; i++) begin
      rsv_queue.push_back(request(counter_key(i % 3), i % 7));
    end
    wait_cycles(900);
    if (9'(alloc_tail - head) != 9'd256 || rsv_queue.size() != 44) begin
      fail($sformatf("%0d tickets in flight and %0d requests waiting", 9'(alloc_tail - head), rsv_queue.size()));
    end
    hold_releases = 1'b0;
    drain();

    // 8. Flush over the ring, then misses read the flushed values.
    $display("-- flush");
    foreach (lru[i]) begin
      flush_set[lru[i]] = model_offset[lru[i]];
    end
    flush_expected = 1'b1;
    ring_access(1'b1, 8'h01, 32'd1, read_value, read_error);
    do begin
      ring_access(1'b0, 8'h01, 32'd0, read_value, read_error);
    end while (read_value[0]);
    flush_expected = 1'b0;
    if (flush_set.size() != 0) begin
      fail($sformatf("%0d counters not written back by the flush", flush_set.size()));
    end
    lru.delete();
    rsv_queue.push_back(request(counter_key(77), 12));
    drain();
    flush_set[counter_key(77)] = model_offset[counter_key(77)];
    flush_expected = 1'b1;
    ring_access(1'b1, 8'h01, 32'd1, read_value, read_error);
    do begin
      ring_access(1'b0, 8'h01, 32'd0, read_value, read_error);
    end while (read_value[0]);
    flush_expected = 1'b0;
    if (flush_set.size() != 0) begin
      fail("the one cached counter was not written back by the flush");
    end
    lru.delete();
    for (int i = 0; i < 40; i++) begin
      rsv_queue.push_back(request(counter_key(i), 20));
    end
    drain();

    check_registers();

    // 9. Core reset alone with a fill outstanding: its response comes back stale.
    $display("-- core reset alone");
    fill_latency_min = 40;
    fill_latency_max = 40;
    rsv_queue.push_back(request(counter_key(200), 8));
    while (reads_outstanding == 0) begin
      @(negedge clk);
    end
    wait_cycles(5);
    core_reset_n <= 1'b0;
    core_reset_ring_n <= 1'b0;
    wait_cycles(20);
    core_reset_n <= 1'b1;
    core_reset_ring_n <= 1'b1;
    expect_rsp.delete();
    expect_desc.delete();
    expect_fill.delete();
    expect_out.delete();
    rsv_queue.delete();
    rec_queue.delete();
    lru.delete();
    model_offset.delete();
    reads_outstanding = 0;
    misses_ahead = 0;
    tickets_allocated = 0;
    seen_tail = '0;
    head = '0;
    desc_count = 0;
    credits_used = 0;
    credits_owed = 0;
    expect_stale = 1;
    expect_drop = 0;
    expect_mismatch = 0;
    expect_parity = 0;
    expect_size_count = 0;
    drop_logged = 1'b0;
    logged_ticket = '0;
    logged_wave = '0;
    any_rec_accept = 1'b0;
    for (int t = 0; t < 256; t++) begin
      awaiting[t] = 1'b0;
      completed[t] = 1'b0;
      described[t] = 1'b0;
    end
    // reservations stay held until software writes CONTROL.reset_hold
    for (int i = 0; i < 60; i++) begin
      @(negedge clk);
      if (rsv_req_ready) begin
        fail("rsv_req_ready high while CONTROL.reset_hold is set");
      end
    end
    read_register(8'h01, 32'h0000_0002, "CONTROL");
    ring_access(1'b1, 8'h01, 32'h0000_0002, read_value, read_error);
    if (read_error) begin
      fail("write of CONTROL.reset_hold answered with error");
    end
    read_register(8'h01, 32'h0000_0000, "CONTROL");
    fill_latency_min = 4;
    fill_latency_max = 12;
    for (int i = 0; i < 20; i++) begin
      rsv_queue.push_back(request(counter_key(200 + i % 4), int'($urandom_range(130, 0))));
    end
    drain();

    // 10. BIST with the ports quiet, then traffic again.
    $display("-- BIST");
    @(negedge clk);
    bist_start <= 1'b1;
    @(negedge clk);
    bist_start <= 1'b0;
    begin
      automatic int waited = 0;
      while (!bist_done) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          fail("BIST did not finish");
          break;
        end
      end
      $display("BIST done after %0d cycles, fail %0d", waited, bist_fail);
    end
    if (bist_fail) begin
      fail("BIST failed on good macros");
    end
    read_register(8'h0A, 32'h0000_0001, "BIST_STATUS");
    for (int i = 0; i < 20; i++) begin
      rsv_queue.push_back(request(counter_key(300 + i % 5), 64));
    end
    drain();

    // REGISTERS
    check_registers();
    ring_access(1'b1, 8'h05, 32'd0, read_value, read_error);
    if (!read_error) begin
      fail("write to DROP_WAVE not refused");
    end
    ring_access(1'b0, 8'h20, 32'd0, read_value, read_error);
    if (!read_error) begin
      fail("read of an unmapped register not refused");
    end
    // Drop log: the first drop is held, a write clears it, and the next drop is logged.
    auto_records = 1'b0;
    rec_queue.push_back(make_record(alloc_tail[7:0] + 8'd40, 2, 1'b0, 1'b0));
    rec_queue.push_back(make_record(alloc_tail[7:0] + 8'd41, 2, 1'b0, 1'b0));
    drain();
    read_register(8'h04, {1'b1, 23'd0, logged_ticket}, "DROP_TICKET");
    read_register(8'h05, {8'd0, logged_wave}, "DROP_WAVE");
    ring_access(1'b1, 8'h04, 32'd0, read_value, read_error);
    drop_logged = 1'b0;
    ring_access(1'b1, 8'h03, 32'd0, read_value, read_error);
    expect_drop = 0;
    read_register(8'h04, {1'b0, 23'd0, logged_ticket}, "DROP_TICKET after clear");
    read_register(8'h03, 32'd0, "DROP_COUNT after clear");
    rec_queue.push_back(make_record(alloc_tail[7:0] + 8'd42, 1, 1'b0, 1'b0));
    drain();
    read_register(8'h04, {1'b1, 23'd0, logged_ticket}, "DROP_TICKET after a new drop");
    read_register(8'h05, {8'd0, logged_wave}, "DROP_WAVE after a new drop");
    read_register(8'h03, 32'd1, "DROP_COUNT after a new drop");

    $display("reservations: %0d hits, %0d misses; records: %0d written, %0d of size zero, %0d dropped",
             hit_count, miss_count, records_written, records_empty, expect_drop);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

  initial begin
    #2000000000;
    $fatal(1, "simulation timed out");
  end

endmodule
