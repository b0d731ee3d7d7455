module oau_tb;
  import oau_pkg::*;
  import oau_tb_pkg::*;

  // RING STOPS AND REGISTERS
  localparam logic [2:0] STOP_TOP = 3'd0;
  localparam logic [2:0] STOP_INTAKE = 3'd1;
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] BIST_CTRL = 8'h01;
  localparam logic [7:0] BIST_STATUS = 8'h02;
  localparam logic [7:0] BIST_CYCLES = 8'h03;
  localparam logic [7:0] RELEASE_STATUS = 8'h04;
  localparam logic [7:0] LINE_COUNT = 8'h05;
  localparam logic [7:0] L2W_STALL_COUNT = 8'h06;
  localparam logic [7:0] INTAKE_ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DROP_COUNT = 8'h03;
  localparam logic [7:0] DROP_TICKET = 8'h04;
  localparam logic [7:0] DROP_WAVE = 8'h05;
  localparam logic [7:0] MISMATCH_COUNT = 8'h06;
  localparam logic [7:0] PARITY_COUNT = 8'h07;
  localparam logic [7:0] SIZE_COUNT = 8'h08;
  localparam logic [7:0] STALE_FILL_COUNT = 8'h09;
  localparam logic [7:0] INTAKE_BIST_STATUS = 8'h0A;
  localparam logic [7:0] SLICE_ID = 8'h00;
  localparam logic [7:0] SLICE_BIST_STATUS = 8'h01;

  // RING ANSWERS
  localparam int RING_DONE = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_NOT_DONE = 2;
  localparam int RING_LOST = 3;
  localparam int RING_TIMEOUT = 120;               // ring cycles

  // RESET TIMING
  localparam int ENTRY_EDGE = 2;                   // rising edge after the fall that enters reset
  localparam realtime SETUP_WINDOW = 0.02ns;       // a fall this close to an edge may miss it
  localparam int EXIT_LIMIT = 8;                   // cycles after the rise to the first cycle out

  // PORTS
  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n = 1'b1;         // falls at power-on, so that it has an edge
  logic                   ring_rst_n = 1'b1;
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
  logic                   l2f_req_valid;
  logic [95:0]            l2f_req_data;
  logic                   l2f_req_ready = 1'b0;
  logic                   l2f_rsp_valid = 1'b0;
  logic [63:0]            l2f_rsp_data = '0;
  logic                   l2f_rsp_ready;
  logic                   l2w_valid;
  logic [1199:0]          l2w_data;
  logic                   l2w_credit = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  oau dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .rsv_req_valid  (rsv_req_valid),
    .rsv_req_data   (rsv_req_data),
    .rsv_req_ready  (rsv_req_ready),
    .rsv_rsp_valid  (rsv_rsp_valid),
    .rsv_rsp_data   (rsv_rsp_data),
    .rsv_rsp_ready  (rsv_rsp_ready),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_mask       (rec_mask),
    .rec_ticket     (rec_ticket),
    .rec_parity     (rec_parity),
    .rec_wave       (rec_wave),
    .rec_ready      (rec_ready),
    .l2f_req_valid  (l2f_req_valid),
    .l2f_req_data   (l2f_req_data),
    .l2f_req_ready  (l2f_req_ready),
    .l2f_rsp_valid  (l2f_rsp_valid),
    .l2f_rsp_data   (l2f_rsp_data),
    .l2f_rsp_ready  (l2f_rsp_ready),
    .l2w_valid      (l2w_valid),
    .l2w_data       (l2w_data),
    .l2w_credit     (l2w_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  int    watchdog_us = 150;

  // CLOCKS
  real clk_period_ns = 0.7407;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // ring_clk is 4.0 ns with a phase that differs from run to run
  initial begin
    string name;
    int phase_ps;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("ring_phase_ps=%d", phase_ps)) begin
      phase_ps = 150;
      foreach (name[i])
        phase_ps = (phase_ps * 31 + int'(name[i])) % 3989;
    end
    #(phase_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #2000ps ring_clk = 1'b0;
      #2000ps;
    end
  end

  // MODELS
  oau_counter_model counter_model = new;
  oau_scoreboard    scoreboard = new;

  typedef struct {
    logic [31:0]     offset;
    logic [7:0]      ticket;
    logic [23:0]     wave;
    bit              hit;
    bit              measurable;
    longint          accept_cycle;
    longint unsigned serial;
  } response_t;

  typedef struct {
    logic [47:0] counter;
    logic [7:0]  size;
    logic [23:0] wave;
  } request_t;

  typedef struct {
    logic [63:0] data;
    longint      due;
    int          epoch;
  } fill_t;

  typedef struct {
    longint unsigned serial;
    logic [7:0]      ticket;
    int              size;
    logic [23:0]     wave;
  } issued_t;

  // BENCH STATE
  localparam int CORE_RESET = 0;
  localparam int CORE_WAKING = 1;
  localparam int CORE_UP = 2;

  longint      cycle;
  longint      ring_cycle;
  realtime     core_fall_time;
  realtime     ring_fall_time;
  realtime     core_edge_time;                // last clk edge
  realtime     ring_edge_time;                // last ring_clk edge
  int          core_edges_low;
  int          core_entry_edge;
  int          ring_edges_low;
  int          ring_entry_edge;
  bit          ring_domain_reset;
  bit          rec_ready_was_high;
  int          rec_closures;                  // rec_ready falls only for BIST
  int          closures_at_entry;
  bit          rsp_hold;
  logic [63:0] rsp_hold_data;
  bit          fill_request_hold;
  logic [95:0] fill_request_hold_data;
  int          core_state;
  int          core_epoch;
  bit          power_on_active = 1'b1;
  longint      release_cycle;
  longint      up_cycle;
  int          wake_cycles;

  // reservation hold after a core reset alone
  localparam int HOLD_OPEN = 0;
  localparam int HOLD_SET = 1;
  localparam int HOLD_CLEARING = 2;              // the write that clears it is in the ring
  int          hold_state = HOLD_OPEN;
  int          core_resets_alone;
  longint      hold_refusals;                    // cycles with a reservation refused in the hold
  longint      reopen_sent_cycle;
  longint      reopen_answer_cycle;

  request_t    rsv_queue [$];
  record_t     rec_queue [$];
  response_t   expected_responses [$];
  issued_t     issued [$];
  fill_t       fills [$];
  longint      credit_due [$];
  logic [55:0] l2_memory [logic [47:0]];

  bit          rsv_enable = 1'b1;
  bit          rec_enable = 1'b1;
  bit          auto_record;
  int          rsp_ready_percent = 100;
  int          rsp_ready_period;                 // one cycle in each period, 0 for the percentage
  int          l2f_ready_percent = 100;
  int          l2f_ready_one_in;                 // one cycle in this many at random, 0 for the percentage
  int          fill_latency_min = 4;
  int          fill_latency_max = 4;
  int          credit_delay_min = 1;
  int          credit_delay_max = 1;
  bit          credits_withheld;
  int          credit_gap;
  longint      credit_last_cycle;
  longint      credit_burst_from = -1;
  int          credit_burst_count;

  int          misses_pending;
  bit          rsp_valid_seen;
  longint      rsp_valid_start;
  longint      rsp_ready_low_cycle = -1;
  int          l2w_outstanding;
  longint      no_credit_cycle;
  bit          tag_known;
  logic [7:0]  last_tag;
  bit          tag_gap_allowed;
  bit          first_tag_known;
  logic [7:0]  first_tag;
  bit          first_tag_pending = 1'b1;

  // flushes under a stream of reservations
  typedef struct {
    longint first;
    longint last;                                // exclusive
  } span_t;

  bit          flush_traffic;
  bit          flush_window;                     // from the flush write's sending to CONTROL.flush reading 0
  longint      counter_accept_cycle [logic [47:0]];
  longint      counter_write_back_cycle [logic [47:0]];
  longint      answered_bytes [logic [47:0]];
  span_t       handed_spans [logic [47:0]][$];
  int unsigned traffic_write_backs;

  // l2f_req around a flush
  longint      write_back_cycles [$];
  bit          flush_armed;                      // an idle unit's flush write is in the ring
  bit          rsv_closed;                       // from its first accepted write-back to its last
  bit          ready_reported;
  int          write_backs_due;
  longint      write_wait_start = -1;            // run of cycles with a write-back valid on l2f_req
  longint      write_wait_last = -1;

  // drop stream for the reset sweep: one unallocated record every cycle
  bit          drop_stream;
  logic [7:0]  drop_stream_ticket = 8'h5A;
  logic [23:0] drop_stream_wave = 24'h100000;
  longint      drop_accept [logic [23:0]];

  // TRANSACTION COUNTS
  longint unsigned rsv_accepted;
  longint unsigned rsp_received;
  longint unsigned rec_accepted;
  longint unsigned l2f_requests;
  longint unsigned l2f_responses;
  longint unsigned credits_returned;
  longint unsigned ring_accesses;
  bit              first_accepts_armed;
  longint          first_rsv_accept;
  longint          first_rec_accept;
  longint          first_fill_accept;
  longint          last_rsv_accept_cycle;
  longint          last_read_cycle;
  longint          rec_cycles [$];
  longint          line_cycles [$];

  // FIGURES
  int          worst_hit_cycles = -1;
  int          worst_release_cycles = -1;
  int          worst_isolated_release = -1;
  int          worst_record_to_line = -1;
  int          worst_checked_release = -1;
  bit          measure_release;
  bit          check_release_bound;
  bit          isolated_phase;

  // directed cases from the reference model
  bit          directed;
  response_t   directed_responses [$];
  logic [112:0] directed_requests [$];              // {group, write, counter, offset}
  logic [31:0] directed_group_set [logic [47:0]];
  typedef struct {
    logic [7:0] value;
    int         write_index;
  } image_byte_t;
  image_byte_t directed_image [logic [53:0]];
  logic        directed_write_poison [$];

  // FAILURE AND RANDOM HELPERS
  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // L2 COUNTER WORDS
  function automatic logic [55:0] l2_word(logic [47:0] counter);
    if (l2_memory.exists(counter))
      return l2_memory[counter];
    return default_word(counter);
  endfunction

  function automatic void set_counter(logic [47:0] counter, logic [23:0] base, logic [31:0] offset);
    l2_memory[counter] = {base, offset};
    counter_model.set_word(counter, base, offset);
  endfunction

  // RECORDS
  function automatic record_t make_record(logic [7:0] ticket, int lanes, logic [31:0] bad_lanes,
                                          logic [23:0] wave);
    return record_maker::make(ticket, lanes, bad_lanes, wave);
  endfunction

  function automatic record_t good_record(logic [7:0] ticket, int size);
    return record_maker::make(ticket, (size + 3) / 4, '0, 24'($urandom));
  endfunction

  function automatic void reserve(logic [47:0] counter, int size);
    request_t request;
    request.counter = counter;
    request.size = 8'(size);
    request.wave = 24'($urandom);
    rsv_queue.push_back(request);
  endfunction

  // RESET OF THE MODELS
  function automatic void model_core_reset();
    scoreboard.core_reset();
    counter_model.core_reset();
    expected_responses.delete();
    issued.delete();
    misses_pending = 0;
    rsp_valid_seen = 0;
    tag_known = tag_known && !power_on_active;
    tag_gap_allowed = 1;
    core_epoch++;
    scoreboard.stall_core_reset(cycle);
    if (power_on_active) begin
      l2w_outstanding = 0;
      credit_due.delete();
      fills.delete();
      first_tag_pending = 1;
    end
  endfunction

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(negedge ring_rst_n)
    ring_fall_time = $realtime;

  initial begin
    core_state = CORE_RESET;
    core_entry_edge = ENTRY_EDGE;
    ring_entry_edge = ENTRY_EDGE;
    ring_domain_reset = 1;
    wake_cycles = -1;
    no_credit_cycle = -1;
  end

  // CORE CYCLE
  always @(posedge clk) begin
    bit rsv_fire;
    bit rec_fire;
    bit rsp_fire;
    bit fill_fire;
    int outstanding_before;
    bit entering;
    cycle++;

    // The domain enters reset at the second edge after rst_n falls, so the
    // edges before it still carry transfers, which the reset then loses.
    entering = 0;
    if (rst_n) begin
      core_edges_low = 0;
      if (core_state == CORE_RESET) begin
        core_state = CORE_WAKING;
        release_cycle = cycle;
      end
    end else begin
      core_edges_low++;
      if (core_edges_low == 1) begin
        // A fall in this edge's own time step may not have been recorded yet,
        // which leaves an older fall time. It is taken as a fall at the edge.
        if (core_fall_time < core_edge_time)
          core_fall_time = $realtime;
        core_entry_edge = $realtime - core_fall_time < SETUP_WINDOW ? ENTRY_EDGE + 1 : ENTRY_EDGE;
      end
      if (core_state != CORE_RESET && (core_state == CORE_WAKING || core_edges_low >= core_entry_edge))
        entering = 1;
    end
    core_edge_time = $realtime;
    if (core_state == CORE_WAKING && (rsv_req_ready === 1'b1 || rec_ready === 1'b1 || l2f_rsp_ready === 1'b1)) begin
      if (hold_state == HOLD_OPEN && !(rsv_req_ready === 1'b1 && rec_ready === 1'b1 && l2f_rsp_ready === 1'b1))
        fail($sformatf("first cycle out of power-on: ready rsv %b rec %b l2f_rsp %b, all must be high",
                       rsv_req_ready, rec_ready, l2f_rsp_ready));
      if (hold_state != HOLD_OPEN && !(rsv_req_ready === 1'b0 && rec_ready === 1'b1 && l2f_rsp_ready === 1'b1))
        fail($sformatf("first cycle out of a core reset alone: ready rsv %b rec %b l2f_rsp %b, expected 0 1 1",
                       rsv_req_ready, rec_ready, l2f_rsp_ready));
      core_state = CORE_UP;
      up_cycle = cycle;
      if (wake_cycles < 0)
        wake_cycles = int'(up_cycle - release_cycle);
    end
    // power-on counts from time 0, when nothing in the unit is known yet
    if (core_state != CORE_UP) begin
      if ((rst_n || core_edges_low > core_entry_edge)
          && (rsv_req_ready !== 1'b0 || rec_ready !== 1'b0 || l2f_rsp_ready !== 1'b0 || rsv_rsp_valid !== 1'b0
              || l2f_req_valid !== 1'b0 || l2w_valid !== 1'b0))
        fail($sformatf("port active in core reset: rsv_req_ready %b rec_ready %b l2f_rsp_ready %b rsv_rsp_valid %b l2f_req_valid %b l2w_valid %b",
                       rsv_req_ready, rec_ready, l2f_rsp_ready, rsv_rsp_valid, l2f_req_valid, l2w_valid));
      if (core_state == CORE_WAKING && cycle - release_cycle >= longint'(EXIT_LIMIT))
        fail("core domain not out of reset 8 cycles after rst_n rose");
    end else if ($isunknown({rsv_req_ready, rsv_rsp_valid, rec_ready, l2f_req_valid, l2f_rsp_ready, l2w_valid})) begin
      fail("unknown value on a control output");
    end else if (hold_state == HOLD_SET && rsv_req_ready !== 1'b0) begin
      fail("rsv_req_ready high while CONTROL.reset_hold is set");
    end
    if (core_state == CORE_UP && hold_state == HOLD_SET && rsv_req_valid)
      hold_refusals++;
    if (power_on_active) begin
      l2w_outstanding = 0;
      credit_due.delete();
      fills.delete();
    end

    // credits are counted in every cycle, core reset or not
    outstanding_before = l2w_outstanding;
    if (l2w_credit) begin
      if (l2w_outstanding == 0)
        fail("bench returned a credit with no line outstanding");
      else
        l2w_outstanding--;
      credits_returned++;
    end

    rsv_fire = core_state == CORE_UP && rsv_req_valid && rsv_req_ready;
    rec_fire = core_state == CORE_UP && rec_valid && rec_ready;
    rsp_fire = core_state == CORE_UP && rsv_rsp_valid && rsv_rsp_ready;
    fill_fire = core_state == CORE_UP && l2f_rsp_valid && l2f_rsp_ready;

    if (core_state == CORE_UP) begin
      // a valid, once raised, is held with its data until the transfer
      if (rsp_hold && (rsv_rsp_valid !== 1'b1 || rsv_rsp_data !== rsp_hold_data))
        fail("rsv_rsp_valid or its data changed before the transfer");
      if (fill_request_hold && (l2f_req_valid !== 1'b1 || l2f_req_data !== fill_request_hold_data))
        fail("l2f_req_valid or its data changed before the transfer");
      rsp_hold = rsv_rsp_valid && !rsv_rsp_ready && !entering;
      rsp_hold_data = rsv_rsp_data;
      fill_request_hold = l2f_req_valid && !l2f_req_ready && !entering;
      fill_request_hold_data = l2f_req_data;
      if (rsv_closed && !ready_reported && rsv_req_ready === 1'b1) begin
        fail($sformatf("rsv_req_ready high during a flush with %0d of its write-backs not yet accepted on l2f_req",
                       write_backs_due));
        ready_reported = 1;
      end
      if (l2f_req_valid && l2f_req_data[88]) begin
        if (write_wait_last != cycle - 1)
          write_wait_start = cycle;
        write_wait_last = cycle;
      end
      if (l2w_valid)
        take_line(outstanding_before);
      if (rsv_fire)
        take_reservation();
      if (rsv_rsp_valid && !rsp_valid_seen) begin
        rsp_valid_seen = 1;
        rsp_valid_start = cycle;
      end
      if (rsp_fire)
        take_response();
      if (rec_fire)
        take_record();
      if (l2f_req_valid && l2f_req_ready)
        take_fill_request();
      if (fill_fire)
        take_fill_response();
    end
    if (l2w_outstanding == CREDITS)
      no_credit_cycle = cycle;
    if (core_state == CORE_UP && !entering) begin
      if (rec_ready_was_high && rec_ready === 1'b0)
        rec_closures++;
      rec_ready_was_high = rec_ready === 1'b1;
    end else begin
      rec_ready_was_high = 0;
    end
    // the stall model follows the lines six cycles late
    scoreboard.l2w_cycle(cycle, l2w_credit === 1'b1, core_state == CORE_UP && l2w_valid === 1'b1,
                         power_on_active);
    scoreboard.stall_step(cycle);

    if (entering) begin
      if (core_state == CORE_UP)
        model_core_reset();
      if (power_on_active) begin
        hold_state = HOLD_OPEN;
      end else begin
        hold_state = HOLD_SET;
        core_resets_alone++;
      end
      core_state = CORE_RESET;
      closures_at_entry = rec_closures;
    end
    if (core_state != CORE_UP) begin
      rsp_hold = 0;
      fill_request_hold = 0;
    end

    drive_ports(rsv_fire, rec_fire, fill_fire);
  end

  // LINE WRITE
  task automatic take_line(int outstanding_before);
    line_info_t info;
    logic [46:0] line_address;
    logic [127:0] enable;
    logic [1023:0] data;
    logic poison;
    data = l2w_data[1023:0];
    enable = l2w_data[1151:1024];
    line_address = l2w_data[1198:1152];
    poison = l2w_data[1199];
    if (outstanding_before >= CREDITS)
      fail($sformatf("line %h sent with %0d lines already holding all %0d credits", line_address,
                     outstanding_before, CREDITS));
    l2w_outstanding++;
    credit_due.push_back(cycle + longint'(random_range(credit_delay_min, credit_delay_max)));
    info = scoreboard.line(line_address, enable, data, poison, cycle);
    line_cycles.push_back(cycle);
    if (info.bytes > 0 && measure_release) begin
      int latency;
      latency = int'(cycle - info.write_cycle);
      if (no_credit_cycle < info.write_cycle && info.earlier_write_cycle <= info.write_cycle) begin
        if (latency > worst_release_cycles)
          worst_release_cycles = latency;
        if (latency + WINDOW_WRITE_DELAY > worst_record_to_line)
          worst_record_to_line = latency + WINDOW_WRITE_DELAY;
      end
      if (isolated_phase && latency > worst_isolated_release)
        worst_isolated_release = latency;
    end
    if (info.bytes > 0 && (measure_release || check_release_bound) && no_credit_cycle < info.write_cycle
        && info.earlier_write_cycle <= info.write_cycle) begin
      int latency;
      latency = int'(cycle - info.write_cycle);
      if (latency > worst_checked_release)
        worst_checked_release = latency;
      if (latency > RELEASE_BOUND)
        fail($sformatf("line %h of tickets %0d to %0d sent %0d cycles after its last window write, more than %0d",
                       line_address, info.first_sequence, info.last_sequence, latency, RELEASE_BOUND));
    end
    if (directed) begin
      for (int b = 0; b < LINE_BYTES; b++) begin
        if (enable[b]) begin
          logic [53:0] address;
          address = {line_address, 7'(b)};
          if (directed_image.exists(address))
            fail($sformatf("directed: byte %h written twice", address));
          directed_image[address] = '{value: data[8*b +: 8], write_index: directed_write_poison.size()};
        end
      end
      directed_write_poison.push_back(poison);
    end
  endtask

  // RESERVATIONS
  task automatic take_reservation();
    response_t expected;
    logic [47:0] counter;
    int size;
    logic [23:0] wave;
    logic [23:0] base;
    logic [31:0] offset;
    longint unsigned unrecorded;
    counter = rsv_req_data[47:0];
    size = int'(rsv_req_data[55:48]);
    wave = rsv_req_data[79:56];
    unrecorded = scoreboard.oldest;
    while (unrecorded < scoreboard.tail && scoreboard.tickets[unrecorded].recorded)
      unrecorded++;
    if (scoreboard.tail - unrecorded >= longint'(TICKET_COUNT))
      fail($sformatf("reservation accepted with %0d tickets still waiting for a record or release",
                     scoreboard.tail - unrecorded));
    expected.hit = counter_model.reserve(counter, size > MAX_SIZE ? MAX_SIZE : size, base, offset);
    expected.serial = scoreboard.reserve(counter, base, offset, size, wave, cycle);
    expected.offset = offset;
    expected.ticket = 8'(expected.serial);
    expected.wave = wave;
    expected.accept_cycle = cycle;
    // Under flush traffic the model keeps every counter cached, so a refill
    // after a flush counts as a hit there and its latency is not measured.
    expected.measurable = expected.hit && misses_pending == 0 && !flush_traffic;
    if (!expected.hit)
      misses_pending++;
    expected_responses.push_back(expected);
    if (flush_traffic)
      counter_accept_cycle[counter] = cycle;
    rsv_accepted++;
    last_rsv_accept_cycle = cycle;
    if (first_accepts_armed && first_rsv_accept == 0)
      first_rsv_accept = cycle;
  endtask

  task automatic take_response();
    response_t expected;
    logic [31:0] offset;
    logic [7:0] ticket;
    logic [23:0] wave;
    offset = rsv_rsp_data[31:0];
    ticket = rsv_rsp_data[39:32];
    wave = rsv_rsp_data[63:40];
    rsp_valid_seen = 0;
    rsp_received++;
    if (expected_responses.size() == 0) begin
      fail($sformatf("response offset %h ticket %0d wave %h without a request", offset, ticket, wave));
      return;
    end
    expected = expected_responses.pop_front();
    if (!expected.hit)
      misses_pending--;
    if (offset !== expected.offset || ticket !== expected.ticket || wave !== expected.wave)
      fail($sformatf("response offset %h ticket %0d wave %h, expected offset %h ticket %0d wave %h",
                     offset, ticket, wave, expected.offset, expected.ticket, expected.wave));
    if (expected.measurable && rsp_ready_low_cycle < expected.accept_cycle) begin
      int latency;
      latency = int'(rsp_valid_start - expected.accept_cycle);
      if (latency > worst_hit_cycles)
        worst_hit_cycles = latency;
      if (latency > 5)
        fail($sformatf("hit accepted in cycle %0d answered in cycle %0d, more than 5 cycles",
                       expected.accept_cycle, rsp_valid_start));
    end
    if (directed) begin
      response_t model;
      if (directed_responses.size() == 0) begin
        fail("directed: response beyond the expected ones");
      end else begin
        model = directed_responses.pop_front();
        if (offset !== model.offset || ticket !== model.ticket || wave !== model.wave)
          fail($sformatf("directed: response offset %h ticket %0d wave %h, model offset %h ticket %0d wave %h",
                         offset, ticket, wave, model.offset, model.ticket, model.wave));
      end
    end
    if (flush_traffic)
      hand_out(scoreboard.tickets[expected.serial].counter, offset, scoreboard.tickets[expected.serial].size);
    issued.push_back('{serial: expected.serial, ticket: ticket,
                       size: scoreboard.tickets[expected.serial].size, wave: wave});
    if (auto_record)
      rec_queue.push_back(good_record(ticket, scoreboard.tickets[expected.serial].size));
  endtask

  // RECORDS
  task automatic take_record();
    void'(scoreboard.record(rec_ticket, rec_data, rec_mask, rec_parity, rec_wave, cycle));
    rec_accepted++;
    rec_cycles.push_back(cycle);
    if (first_accepts_armed && first_rec_accept == 0)
      first_rec_accept = cycle;
    if (drop_stream)
      drop_accept[rec_wave] = cycle;
  endtask

  // FILL PORT
  task automatic take_fill_request();
    logic write;
    logic [47:0] counter;
    logic [31:0] offset;
    logic [7:0] tag;
    write = l2f_req_data[88];
    counter = l2f_req_data[47:0];
    offset = l2f_req_data[79:48];
    tag = l2f_req_data[87:80];
    l2f_requests++;
    if (l2f_req_data[95:89] != '0)
      fail($sformatf("l2f request with reserved bits %h", l2f_req_data[95:89]));
    if (write) begin
      if (tag != 0)
        fail($sformatf("write-back of counter %h with tag %h", counter, tag));
      l2_memory[counter] = {l2_word(counter)[55:32], offset};
      if (flush_armed || rsv_closed)
        write_back_cycles.push_back(cycle);
      if (flush_armed) begin
        flush_armed = 0;
        rsv_closed = 1;
      end
      if (rsv_closed) begin
        write_backs_due--;
        rsv_closed = write_backs_due > 0;
      end
    end else begin
      if (offset != 0)
        fail($sformatf("fill read of counter %h with offset field %h", counter, offset));
      foreach (fills[i])
        if (fills[i].epoch == core_epoch)
          fail("fill read sent while another read is outstanding");
      // a read formed but not sent before a core reset may have used a tag
      if (tag_known && (tag_gap_allowed ? tag == last_tag : tag != last_tag + 8'd1))
        fail($sformatf("fill tag %h after tag %h", tag, last_tag));
      tag_gap_allowed = 0;
      if (first_tag_pending) begin
        if (first_tag_known && tag != first_tag)
          fail($sformatf("first fill tag after power-on is %h, earlier %h", tag, first_tag));
        first_tag = tag;
        first_tag_known = 1;
        first_tag_pending = 0;
      end
      tag_known = 1;
      last_tag = tag;
      last_read_cycle = cycle;
      fills.push_back('{data: {tag, l2_word(counter)},
                        due: cycle + longint'(random_range(fill_latency_min, fill_latency_max)),
                        epoch: core_epoch});
    end
    if (flush_traffic)
      check_traffic_request(write, counter, offset);
    else
      counter_model.check_request(write, counter, offset);
    if (directed)
      check_directed_request(write, counter, offset);
  endtask

  // A write-back under flush traffic carries every reservation accepted on its
  // counter so far, since none may be accepted between a flush's start and its
  // last write-back
  function automatic void check_traffic_request(logic write, logic [47:0] counter, logic [31:0] offset);
    if (!write)
      return;
    traffic_write_backs++;
    counter_write_back_cycle[counter] = cycle;
    if (!flush_window)
      fail($sformatf("write-back of counter %h with no flush running", counter));
    if (!counter_model.cached.exists(counter))
      fail($sformatf("write-back of counter %h, which was never reserved", counter));
    else if (offset != counter_model.cached[counter][31:0])
      fail($sformatf("flush write-back of counter %h carries offset %h, but the reservations accepted on it end at %h",
                     counter, offset, counter_model.cached[counter][31:0]));
  endfunction

  // Offsets handed out on each counter, as merged spans
  function automatic void hand_out(logic [47:0] counter, logic [31:0] offset, int size);
    span_t spans [$];
    longint first;
    longint last;
    bit merged;
    if (!answered_bytes.exists(counter))
      answered_bytes[counter] = 0;
    answered_bytes[counter] += longint'(size);
    if (size == 0)
      return;
    first = longint'(offset);
    last = first + longint'(size);
    if (handed_spans.exists(counter))
      spans = handed_spans[counter];
    foreach (spans[i]) begin
      if (first < spans[i].last && spans[i].first < last) begin
        fail($sformatf("offsets %h to %h of counter %h handed out twice (%h to %h were handed out before)",
                       first, last - 1, counter, spans[i].first, spans[i].last - 1));
        return;
      end
    end
    merged = 0;
    foreach (spans[i]) begin
      if (spans[i].last == first || spans[i].first == last) begin
        spans[i].first = spans[i].first < first ? spans[i].first : first;
        spans[i].last = spans[i].last > last ? spans[i].last : last;
        merged = 1;
        break;
      end
    end
    if (!merged)
      spans.push_back('{first: first, last: last});
    handed_spans[counter] = spans;
  endfunction

  task automatic take_fill_response();
    fill_t fill;
    fill = fills.pop_front();
    l2f_responses++;
    if (first_accepts_armed && first_fill_accept == 0)
      first_fill_accept = cycle;
    if (fill.epoch != core_epoch)
      scoreboard.stale_fill_count = scoreboard.saturate(scoreboard.stale_fill_count);
  endtask

  function automatic void check_directed_request(logic write, logic [47:0] counter, logic [31:0] offset);
    if (directed_group_set.size() == 0 && directed_requests.size() != 0 && directed_requests[0][112:81] != 0) begin
      logic [31:0] group;
      group = directed_requests[0][112:81];
      while (directed_requests.size() != 0 && directed_requests[0][112:81] == group) begin
        directed_group_set[directed_requests[0][79:32]] = directed_requests[0][31:0];
        void'(directed_requests.pop_front());
      end
    end
    if (directed_group_set.size() != 0) begin
      if (!write || !directed_group_set.exists(counter) || directed_group_set[counter] != offset)
        fail($sformatf("directed: l2f write %0d counter %h offset %h is not one of the flush write-backs",
                       write, counter, offset));
      else
        directed_group_set.delete(counter);
      return;
    end
    if (directed_requests.size() == 0) begin
      fail("directed: l2f request beyond the expected ones");
      return;
    end
    if (directed_requests[0][80:0] != {write, counter, offset})
      fail($sformatf("directed: l2f write %0d counter %h offset %h, model write %0d counter %h offset %h",
                     write, counter, offset, directed_requests[0][80], directed_requests[0][79:32],
                     directed_requests[0][31:0]));
    void'(directed_requests.pop_front());
  endfunction

  // DRIVERS
  task automatic drive_ports(bit rsv_fire, bit rec_fire, bit fill_fire);
    bit ready;
    if (rsv_fire)
      rsv_req_valid <= 1'b0;
    if ((!rsv_req_valid || rsv_fire) && rsv_enable && rsv_queue.size() != 0) begin
      request_t request;
      request = rsv_queue.pop_front();
      rsv_req_valid <= 1'b1;
      rsv_req_data <= {request.wave, request.size, request.counter};
    end

    if (rec_fire)
      rec_valid <= 1'b0;
    if (drop_stream && rec_queue.size() == 0) begin
      rec_queue.push_back(make_record(drop_stream_ticket, 4, '0, drop_stream_wave));
      drop_stream_wave++;
    end
    if ((!rec_valid || rec_fire) && rec_enable && rec_queue.size() != 0) begin
      record_t entry;
      entry = rec_queue.pop_front();
      rec_valid <= 1'b1;
      rec_ticket <= entry.ticket;
      rec_mask <= entry.mask;
      rec_parity <= entry.parity;
      rec_wave <= entry.wave;
      rec_data <= entry.data;
    end

    ready = rsp_ready_period > 0 ? cycle % longint'(rsp_ready_period) == 0 : chance(rsp_ready_percent);
    rsv_rsp_ready <= ready;
    if (!ready)
      rsp_ready_low_cycle = cycle + 1;
    l2f_req_ready <= l2f_ready_one_in > 0 ? $urandom % 32'(l2f_ready_one_in) == 0 : chance(l2f_ready_percent);

    if (fill_fire || power_on_active)
      l2f_rsp_valid <= 1'b0;
    if ((!l2f_rsp_valid || fill_fire) && !power_on_active && fills.size() != 0 && fills[0].due <= cycle) begin
      l2f_rsp_valid <= 1'b1;
      l2f_rsp_data <= fills[0].data;
    end

    l2w_credit <= 1'b0;
    if (!power_on_active && credit_due.size() != 0) begin
      bit give;
      give = !credits_withheld && credit_due[0] <= cycle + 1 && cycle - credit_last_cycle > longint'(credit_gap);
      if (credit_burst_from >= 0 && cycle + 1 >= credit_burst_from && credit_burst_count > 0) begin
        give = 1;
        credit_burst_count--;
      end
      if (give) begin
        void'(credit_due.pop_front());
        l2w_credit <= 1'b1;
        credit_last_cycle = cycle;
      end
    end
  endtask

  // RING MONITOR
  typedef struct {
    logic [15:0] header;
    logic [31:0] data;
    longint      cycle;
  } frame_t;

  frame_t      ring_frames [$];
  logic [15:0] ring_flits [$];
  logic [1:0]  ring_user;
  bit          ring_started;

  always @(posedge ring_clk) begin
    bit entered;
    ring_cycle++;
    entered = 0;
    if (ring_rst_n) begin
      ring_edges_low = 0;
      ring_domain_reset = 0;
    end else begin
      ring_edges_low++;
      if (ring_edges_low == 1) begin
        if (ring_fall_time < ring_edge_time)
          ring_fall_time = $realtime;
        ring_entry_edge = $realtime - ring_fall_time < SETUP_WINDOW ? ENTRY_EDGE + 1 : ENTRY_EDGE;
      end
      entered = ring_edges_low > ring_entry_edge;
    end
    ring_edge_time = $realtime;
    // ring_out means nothing until the ring reset has acted once
    if (entered)
      ring_started = 1;
    if (entered) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not low in ring reset");
      ring_flits.delete();
    end else if (!ring_started) begin
      ring_flits.delete();
    end else if (ring_out_valid === 1'b1) begin
      ring_flits.push_back(ring_out_data);
      if (ring_flits.size() == 3) begin
        ring_frames.push_back('{header: ring_flits[0], data: {ring_flits[2], ring_flits[1]}, cycle: cycle});
        ring_flits.delete();
      end
    end else if (ring_flits.size() != 0) begin
      fail($sformatf("ring frame cut after %0d flits", ring_flits.size()));
      ring_flits.delete();
    end
    if (!ring_rst_n && ring_edges_low >= ring_entry_edge) begin
      // frames cut by the reset are gone
      ring_domain_reset = 1;
      ring_flits.delete();
    end
  end

  // RING MASTER
  // One process performs every ring access, one frame at a time, so that a
  // test posts a job and waits for its answer.
  typedef struct {
    logic [2:0]  stop;
    logic [7:0]  address;
    bit          write;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int          outcome;                           // required outcome, -1 for any
  } ring_job_t;

  typedef struct {
    logic [31:0] data;
    int          outcome;
    longint      sent_cycle;
    longint      answer_cycle;
  } ring_result_t;

  ring_job_t    ring_jobs [$];
  ring_result_t ring_results [int unsigned];
  int unsigned  ring_jobs_posted;
  int unsigned  ring_jobs_done;
  longint       ring_sent_cycle;
  longint       ring_answer_cycle;

  function automatic string stop_name(logic [2:0] stop, logic [7:0] address);
    return $sformatf("stop %0d register %h", stop, address);
  endfunction

  initial begin
    forever begin
      ring_job_t job;
      ring_result_t result;
      logic [15:0] header;
      logic [15:0] flits [3];
      frame_t frame;
      int waited;
      bit cut;
      bit clears_hold;
      int resets_at_send;
      while (ring_jobs.size() == 0)
        @(negedge ring_clk);
      job = ring_jobs[0];
      // a write of CONTROL.reset_hold may open the port at any time until it is answered
      clears_hold = job.stop == STOP_INTAKE && job.address == CONTROL && job.write && job.data[1];
      resets_at_send = core_resets_alone;
      if (clears_hold && hold_state == HOLD_SET)
        hold_state = HOLD_CLEARING;
      header = {job.stop, job.write, 1'b0, 1'b0, ring_user, job.address};
      ring_user++;
      result = '{data: 32'h0, outcome: RING_LOST, sent_cycle: cycle, answer_cycle: cycle};
      if (ring_frames.size() != 0) begin
        fail($sformatf("ring frame with header %h arrived with no access open", ring_frames[0].header));
        ring_frames.delete();
      end
      flits[0] = header;
      flits[1] = job.data[15:0];
      flits[2] = job.data[31:16];

      // flits change at the falling edge, half a ring cycle before the stop samples them
      cut = 0;
      for (int f = 0; f < 3; f++) begin
        if (f != 0)
          @(negedge ring_clk);
        if (!ring_rst_n) begin
          cut = 1;
          break;
        end
        ring_in_valid = 1'b1;
        ring_in_data = flits[f];
      end
      if (!cut)
        @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      ring_accesses++;

      // the answer, unless a ring reset clears the frame
      waited = 0;
      while (ring_frames.size() == 0 && waited < RING_TIMEOUT && !ring_domain_reset) begin
        @(negedge ring_clk);
        waited++;
      end
      result.answer_cycle = cycle;
      if (ring_frames.size() != 0) begin
        frame = ring_frames.pop_front();
        result.answer_cycle = frame.cycle;
        result.data = frame.data;
        if ({frame.header[15:12], frame.header[9:0]} != {header[15:12], header[9:0]})
          fail($sformatf("ring answer header %h to a frame with header %h", frame.header, header));
        if (job.stop > 3'd5) begin
          result.outcome = RING_NOT_DONE;
          if (frame.header[11] || frame.header[10])
            fail($sformatf("frame to stop %0d came back with done %b error %b", job.stop, frame.header[11],
                           frame.header[10]));
          if (frame.data != job.data)
            fail($sformatf("frame to stop %0d came back with data %h", job.stop, frame.data));
        end else if (!frame.header[11]) begin
          fail($sformatf("frame %h came back not performed", header));
          result.outcome = RING_NOT_DONE;
        end else begin
          result.outcome = frame.header[10] ? RING_ERROR : RING_DONE;
          if ((job.write || frame.header[10]) && frame.data != job.data)
            fail($sformatf("%s of %s answered with data %h, sent %h", job.write ? "write" : "read",
                           stop_name(job.stop, job.address), frame.data, job.data));
        end
      end

      if (clears_hold && hold_state == HOLD_CLEARING)
        hold_state = result.outcome == RING_DONE && core_resets_alone == resets_at_send ? HOLD_OPEN : HOLD_SET;

      // what the test asked for
      if (job.outcome >= 0 && result.outcome != job.outcome)
        fail($sformatf("%s of %s ended with outcome %0d, expected %0d", job.write ? "write" : "read",
                       stop_name(job.stop, job.address), result.outcome, job.outcome));
      else if (job.outcome == RING_DONE && !job.write && (result.data & job.mask) !== (job.expected & job.mask))
        fail($sformatf("%s reads %h, expected %h (mask %h)", stop_name(job.stop, job.address), result.data,
                       job.expected, job.mask));
      ring_results[ring_jobs_done] = result;
      if (ring_results.exists(ring_jobs_done - 64))
        ring_results.delete(ring_jobs_done - 64);
      void'(ring_jobs.pop_front());
      ring_jobs_done++;
    end
  end

  function automatic int unsigned ring_post(logic [2:0] stop, logic [7:0] address, bit write,
                                            logic [31:0] data, logic [31:0] expected, logic [31:0] mask,
                                            int outcome);
    ring_jobs.push_back('{stop: stop, address: address, write: write, data: data, expected: expected,
                          mask: mask, outcome: outcome});
    ring_jobs_posted++;
    return ring_jobs_posted - 1;
  endfunction

  // Waits for every posted ring job
  task automatic ring_sync();
    while (ring_jobs_done != ring_jobs_posted)
      @(negedge ring_clk);
  endtask

  task automatic ring_job(input logic [2:0] stop, input logic [7:0] address, input bit write,
                          input logic [31:0] data, input int outcome, output ring_result_t result);
    int unsigned number;
    number = ring_post(stop, address, write, data, 32'h0, 32'h0, outcome);
    while (ring_jobs_done <= number)
      @(negedge ring_clk);
    result = ring_results[number];
    ring_sent_cycle = result.sent_cycle;
    ring_answer_cycle = result.answer_cycle;
  endtask

  task automatic ring_access(input logic [2:0] stop, input logic [7:0] address, input bit write,
                             input logic [31:0] write_data, output logic [31:0] read_data,
                             output int outcome);
    ring_result_t result;
    ring_job(stop, address, write, write_data, -1, result);
    read_data = result.data;
    outcome = result.outcome;
  endtask

  task automatic ring_outcome(input logic [2:0] stop, input logic [7:0] address, input bit write,
                              input logic [31:0] write_data, output int outcome);
    ring_result_t result;
    ring_job(stop, address, write, write_data, -1, result);
    outcome = result.outcome;
  endtask

  task automatic ring_read(input logic [2:0] stop, input logic [7:0] address, output logic [31:0] value);
    ring_result_t result;
    ring_job(stop, address, 1'b0, 32'h0, RING_DONE, result);
    value = result.data;
  endtask

  task automatic ring_write(input logic [2:0] stop, input logic [7:0] address, input logic [31:0] value);
    ring_result_t result;
    ring_job(stop, address, 1'b1, value, RING_DONE, result);
  endtask

  // Checks run in the order posted; ring_sync waits for them
  function automatic void ring_check(logic [2:0] stop, logic [7:0] address, logic [31:0] expected,
                                     logic [31:0] mask = 32'hFFFF_FFFF);
    void'(ring_post(stop, address, 1'b0, 32'h0, expected, mask, RING_DONE));
  endfunction

  function automatic void ring_expect_error(logic [2:0] stop, logic [7:0] address, bit write);
    void'(ring_post(stop, address, write, 32'hFFFF_FFFF, 32'h0, 32'h0, RING_ERROR));
  endfunction

  // Polls a register until (value & mask) == expected
  task automatic ring_poll(input logic [2:0] stop, input logic [7:0] address, input logic [31:0] mask,
                           input logic [31:0] expected, input int limit);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(stop, address, value);
      polls++;
    end while ((value & mask) != expected && polls < limit);
    if ((value & mask) != expected)
      fail($sformatf("%s still %h after %0d polls", stop_name(stop, address), value, polls));
  endtask

  // Raw frames back to back, bypassing the ring master; the answers are left in ring_frames
  task automatic send_frames(input logic [15:0] headers [$], input logic [31:0] data [$]);
    ring_sync();
    foreach (headers[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = headers[i];
      @(negedge ring_clk) ring_in_data = data[i][15:0];
      @(negedge ring_clk) ring_in_data = data[i][31:16];
    end
    @(negedge ring_clk) ring_in_valid = 1'b0;
    ring_accesses += headers.size();
    repeat (RING_TIMEOUT) @(negedge ring_clk);
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_up(int limit = 200);
    int waited;
    waited = 0;
    while ((core_state != CORE_UP || !rst_n) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (core_state != CORE_UP)
      fail("core domain did not leave reset");
  endtask

  task automatic wait_responses(int limit = 20000);
    int waited;
    waited = 0;
    while ((rsv_queue.size() != 0 || rsv_req_valid || expected_responses.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("reservations not answered: %0d queued, %0d awaiting a response", rsv_queue.size(),
                     expected_responses.size()));
  endtask

  task automatic wait_records(int limit = 20000);
    int waited;
    waited = 0;
    while ((rec_queue.size() != 0 || rec_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("records not accepted: %0d queued", rec_queue.size()));
  endtask

  // Every reservation answered, every record accepted and every byte at L2 with its credit back
  task automatic drain(int limit = 30000);
    int waited;
    wait_responses(limit);
    wait_records(limit);
    waited = 0;
    while ((scoreboard.in_flight() || l2w_outstanding != 0 || credit_due.size() != 0 || fills.size() != 0
            || counter_model.expected.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained: ticket %0d of %0d not at L2, %0d lines hold credits, %0d fills, %0d l2f requests expected",
                     scoreboard.oldest, scoreboard.tail, l2w_outstanding, fills.size(),
                     counter_model.expected.size()));
    wait_cycles(16);
  endtask

  // RESETS
  task automatic assert_core_reset(real phase_ns = 0.29);
    @(posedge clk);
    #(phase_ns * 1ns) rst_n = 1'b0;
  endtask

  task automatic release_core_reset(int hold_cycles, real phase_ns = 0.41);
    repeat (hold_cycles) @(posedge clk);
    #(phase_ns * 1ns) rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int hold_cycles = 20);
    assert_core_reset();
    release_core_reset(hold_cycles);
    wait_core_up();
  endtask

  task automatic ring_reset_pulse(int hold_cycles = 20, real phase_ns = 1.37);
    #(phase_ns * 1ns) ring_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge ring_clk);
    #(phase_ns * 1ns) ring_rst_n = 1'b1;
  endtask

  // Returns after the last ring_clk edge in reset, so that a frame started now
  // puts its header in the first cycle out of reset
  task automatic wait_ring_up();
    repeat (EXIT_LIMIT - 1) @(posedge ring_clk);
  endtask

  // From a random start the design's assertions see state that no reset has
  // cleared yet. They are held off from time 0 until reset has acted
  // everywhere: the synchronizers assert at once, two pipeline flops carry the
  // reset to every partition, and the flops take it at the third edge of
  // their clock. Four ring_clk edges (over 20 clk edges) cover the slower
  // domain with one edge to spare for a fall inside the setup window.
  localparam int RESET_ACTED_EDGES = 4;
  bit            assertions_held = 1'b1;

  task automatic power_on();
    power_on_active = 1;
    #0.23ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_ACTED_EDGES) @(posedge ring_clk);
    if (assertions_held) begin
      $asserton;
      assertions_held = 0;
    end
    repeat (24 - RESET_ACTED_EDGES) @(posedge ring_clk);
    #1.13ns ring_rst_n = 1'b1;
    #0.61ns rst_n = 1'b1;
    wait_core_up();
    power_on_active = 0;
    wait_ring_up();
    @(posedge ring_clk);
  endtask

  // REGISTER CHECKS AGAINST THE MODEL
  task automatic check_error_registers();
    ring_check(STOP_INTAKE, DROP_COUNT, 32'(scoreboard.drop_count));
    ring_check(STOP_INTAKE, MISMATCH_COUNT, 32'(scoreboard.mismatch_count));
    ring_check(STOP_INTAKE, PARITY_COUNT, 32'(scoreboard.parity_count));
    ring_check(STOP_INTAKE, SIZE_COUNT, 32'(scoreboard.size_count));
    ring_check(STOP_INTAKE, STALE_FILL_COUNT, 32'(scoreboard.stale_fill_count));
    ring_check(STOP_INTAKE, DROP_TICKET, {scoreboard.drop_valid, 23'h0, scoreboard.drop_ticket},
               scoreboard.drop_valid ? 32'hFFFF_FFFF : 32'hFFFF_FF00);
    if (scoreboard.drop_valid)
      ring_check(STOP_INTAKE, DROP_WAVE, {8'h0, scoreboard.drop_wave});
    ring_sync();
  endtask

  task automatic check_release_registers();
    logic [8:0] tail;
    tail = 9'(scoreboard.tail);
    ring_check(STOP_TOP, RELEASE_STATUS, {4'(CREDITS), 3'b0, tail, 7'b0, tail});
    ring_check(STOP_TOP, LINE_COUNT, 32'(scoreboard.line_count));
    ring_check(STOP_INTAKE, STATUS, {14'h0, 2'b00, 7'h0, tail});
    ring_sync();
    stall_check("release registers");
  endtask

  // L2 WRITE STALL COUNT
  // A read is held to the model's counts over every cycle in which its access
  // may have been performed, from the header's sending to the answer's return.
  // It is exact where the count stands still over that time. The model knows
  // a cycle six cycles after it, when the line decided in it is on l2w.
  int unsigned     stall_reads = 0;
  int unsigned     stall_exact_reads = 0;
  longint unsigned stall_last_read = 0;

  task automatic stall_check(string label, bit exact = 1'b0, bit error_allowed = 1'b0);
    ring_result_t result;
    longint unsigned low;
    longint unsigned high;
    ring_job(STOP_TOP, L2W_STALL_COUNT, 1'b0, 32'h0, -1, result);
    if (result.outcome == RING_ERROR && error_allowed) begin
      $display("%s: L2W_STALL_COUNT read answered with error", label);
      return;
    end
    if (result.outcome != RING_DONE) begin
      fail($sformatf("%s: L2W_STALL_COUNT read ended with outcome %0d", label, result.outcome));
      return;
    end
    while (scoreboard.stall_evaluated < result.answer_cycle)
      @(negedge clk);
    scoreboard.stall_bounds(result.sent_cycle, result.answer_cycle, low, high);
    stall_reads++;
    stall_last_read = result.data;
    if (low == high)
      stall_exact_reads++;
    else if (exact)
      fail($sformatf("bench: %s: the count moved during the read (model %0d to %0d)", label, low, high));
    if (result.data < low || result.data > high)
      fail($sformatf("%s: L2W_STALL_COUNT reads %0d, model %0d to %0d for an access in cycles %0d to %0d",
                     label, result.data, low, high, result.sent_cycle, result.answer_cycle));
    else
      $display("%s: L2W_STALL_COUNT %0d, model %0d to %0d, cycles %0d to %0d", label, result.data, low, high,
               result.sent_cycle, result.answer_cycle);
  endtask

  // A write of any value clears the count. With met set, stall cycles must
  // fall inside the write's time, so that it meets a counted cycle.
  task automatic stall_clear(string label, bit met = 1'b0);
    ring_result_t result;
    ring_job(STOP_TOP, L2W_STALL_COUNT, 1'b1, $urandom, RING_DONE, result);
    if (result.outcome != RING_DONE)
      return;
    scoreboard.stall_cleared(result.sent_cycle, result.answer_cycle);
    if (met) begin
      while (scoreboard.stall_evaluated < result.answer_cycle)
        @(negedge clk);
      if (scoreboard.stall_total(result.answer_cycle) - scoreboard.stall_total(result.sent_cycle - 2)
          != result.answer_cycle - result.sent_cycle + 2)
        fail($sformatf("bench: %s: not every cycle of the clearing write stalls", label));
    end
  endtask

  task automatic end_checks();
    drain();
    check_release_registers();
    check_error_registers();
  endtask

  // FLUSH OVER THE RING
  task automatic flush();
    logic [31:0] unused;
    int outcome;
    counter_model.flush_begin();
    ring_access(STOP_INTAKE, CONTROL, 1'b1, 32'h1, unused, outcome);
    if (outcome != RING_DONE) begin
      fail($sformatf("flush write ended with outcome %0d", outcome));
      counter_model.flush_refused();
      return;
    end
    counter_model.flush_performed();
    ring_poll(STOP_INTAKE, CONTROL, 32'h1, 32'h0, 50);
    ring_check(STOP_INTAKE, STATUS, 32'h0, 32'h0003_0000);
    ring_sync();
    counter_model.flush_end();
  endtask

  // RESERVATION HOLD
  // Software's word after a core reset alone that no wave holds an old ticket
  // or record: CONTROL.reset_hold reads 1, the write of bit 1 clears it, and
  // the port is open again by the time the frame comes back.
  task automatic reopen_reservations();
    if (hold_state != HOLD_SET)
      fail("bench: reservations not held before the write that reopens them");
    ring_check(STOP_INTAKE, CONTROL, 32'h2, 32'h2);
    ring_sync();
    ring_write(STOP_INTAKE, CONTROL, 32'h2);
    reopen_sent_cycle = ring_sent_cycle;
    reopen_answer_cycle = ring_answer_cycle;
    if (hold_state != HOLD_OPEN)
      fail("reservations still held after the write of CONTROL.reset_hold answered done");
    ring_check(STOP_INTAKE, CONTROL, 32'h0, 32'h2);
    ring_sync();
  endtask

  // TESTS

  // One contiguous stream of 128-byte reservations on one counter, start 64 + 4
  task automatic test_workload();
    localparam logic [47:0] COUNTER = 48'h0000_00A0_0000;
    localparam int STREAM = 2500;
    localparam int EDGE = 200;
    int record_start;
    int line_start;
    int record_end;
    int line_end;
    real record_rate;
    real line_rate;
    set_counter(COUNTER, 24'h00A5A5, 32'd68);
    auto_record = 1;
    measure_release = 1;

    // lone tickets: the line release latency with nothing ahead of it
    isolated_phase = 1;
    for (int i = 0; i < 16; i++) begin
      reserve(COUNTER, 128);
      drain();
    end
    isolated_phase = 0;

    // the stream
    record_start = rec_cycles.size();
    line_start = line_cycles.size();
    for (int i = 0; i < STREAM; i++)
      reserve(COUNTER, 128);
    drain();
    record_end = rec_cycles.size() - 1;
    line_end = line_cycles.size() - 1;
    if (record_end - record_start + 1 != STREAM)
      fail($sformatf("workload accepted %0d records, expected %0d", record_end - record_start + 1, STREAM));
    record_rate = 1000.0 * (STREAM - 2 * EDGE)
                  / real'(rec_cycles[record_end - EDGE] - rec_cycles[record_start + EDGE] + 1);
    line_rate = 1000.0 * (line_end - line_start + 1 - 2 * EDGE)
                / real'(line_cycles[line_end - EDGE] - line_cycles[line_start + EDGE] + 1);
    $display("FIGURE record_beats_per_kcycle %0.1f", record_rate);
    $display("FIGURE l2_lines_per_kcycle %0.1f", line_rate);
    $display("FIGURE rsv_hit_cycles %0d", worst_hit_cycles);
    $display("FIGURE line_release_cycles %0d", worst_release_cycles);
    $display("workload: %0d lines for %0d tickets, lone-ticket release %0d cycles, record acceptance to line %0d cycles (window write taken as acceptance + %0d)",
             line_end - line_start + 1, STREAM, worst_isolated_release, worst_record_to_line, WINDOW_WRITE_DELAY);
    if (worst_hit_cycles < 0 || worst_release_cycles < 0 || worst_isolated_release < 0)
      fail("workload measured no hit or no line release");
    end_checks();
  endtask

  // Hits, chained hits, misses with eviction, sizes, the ticket limit and a flush
  task automatic test_reservations();
    logic [47:0] counters [48];
    // offsets anywhere below 0xF0000000, bases 4 GiB apart so that no two buffers meet
    for (int i = 0; i < 48; i++) begin
      counters[i] = 48'h0000_0B00_0000 + 48'(i) * 48'h40;
      set_counter(counters[i], 24'h0B0000 + 24'(4 * i), $urandom & 32'hEFFF_FFFF);
    end
    auto_record = 1;
    credit_delay_min = 1;
    credit_delay_max = 6;
    fill_latency_min = 3;
    fill_latency_max = 30;

    // back-to-back hits on one counter
    for (int i = 0; i < 64; i++)
      reserve(counters[0], random_range(0, 128));
    drain();

    // zero and oversize reservations on two counters
    for (int i = 0; i < 40; i++)
      reserve(counters[1 + i % 2], i % 4 == 0 ? 0 : i % 4 == 1 ? random_range(129, 255) : random_range(1, 128));
    drain();

    // more than 32 counters: in order, then at random with the ports pressed
    for (int i = 0; i < 40; i++)
      reserve(counters[i], 16);
    drain();
    l2f_ready_percent = 60;
    rsp_ready_percent = 70;
    for (int i = 0; i < 200; i++)
      reserve(counters[random_range(0, 47)], random_range(0, 160));
    drain();
    for (int i = 0; i < 500; i++)
      reserve(counters[random_range(0, 35)], random_range(0, 128));
    drain();


    l2f_ready_percent = 100;
    rsp_ready_percent = 100;
    check_error_registers();

    // 256 tickets in flight stop the port
    auto_record = 0;
    issued.delete();
    for (int i = 0; i < 260; i++)
      reserve(counters[3], 1);
    wait_cycles(600);
    if (issued.size() != TICKET_COUNT || !rsv_req_valid)
      fail($sformatf("%0d reservations answered with no record sent, expected 256", issued.size()));
    for (int i = 0; i < 16; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    wait_responses();
    for (int i = 16; i < issued.size(); i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    drain();
    auto_record = 1;

    // STATUS shows a fill read while L2 holds its answer
    begin
      longint read_before;
      fill_latency_min = 400;
      fill_latency_max = 400;
      read_before = last_read_cycle;
      reserve(48'h0000_0B80_0000, 8);
      while (last_read_cycle == read_before)
        @(negedge clk);
      ring_check(STOP_INTAKE, STATUS, 32'h0001_0000, 32'h0003_0000);
      ring_sync();
      if (fills.size() == 0)
        fail("bench: the fill was answered before STATUS was read");
      fill_latency_min = 3;
      fill_latency_max = 30;
      drain();
    end

    // and a flush whose write-backs L2 does not take yet
    l2f_ready_percent = 0;
    counter_model.flush_begin();
    ring_write(STOP_INTAKE, CONTROL, 32'h1);
    counter_model.flush_performed();
    wait_cycles(20);
    ring_check(STOP_INTAKE, STATUS, 32'h0003_0000, 32'h0003_0000);
    ring_check(STOP_INTAKE, CONTROL, 32'h1);
    ring_sync();
    l2f_ready_percent = 40;
    ring_poll(STOP_INTAKE, CONTROL, 32'h1, 32'h0, 50);
    ring_check(STOP_INTAKE, STATUS, 32'h0, 32'h0003_0000);
    ring_sync();
    counter_model.flush_end();

    // flush: every counter written back, later misses fill the flushed values
    l2f_ready_percent = 40;
    reserve(counters[7], 8);
    drain();
    flush();
    l2f_ready_percent = 100;
    for (int i = 0; i < 48; i += 5)
      reserve(counters[i], 64);
    drain();
    flush();

    // Every ordered pair of entries as oldest and second oldest before a miss.
    // The cache is empty after the flush; a new counter takes its victim's
    // entry, so an entry keeps its number here as its counters change.
    begin
      logic [47:0] entry_counter [32];
      logic [47:0] fresh;
      fill_latency_min = 2;
      fill_latency_max = 4;
      fresh = 48'h0000_0C90_0000;
      for (int e = 0; e < 32; e++) begin
        entry_counter[e] = 48'h0000_0C80_0000 + 48'(e) * 48'h40;
        reserve(entry_counter[e], 0);
      end
      // Both loops stay loops. Unrolled, they put some 33,000 calls of reserve
      // into the test's one function, which the C++ compiler then takes over
      // 20 minutes to build.
      /*verilator unroll_disable*/
      for (int oldest = 0; oldest < 32; oldest++) begin
        /*verilator unroll_disable*/
        for (int second = 0; second < 32; second++) begin
          if (oldest != second) begin
            reserve(entry_counter[oldest], 0);
            reserve(entry_counter[second], 0);
            for (int e = 0; e < 32; e++)
              if (e != oldest && e != second)
                reserve(entry_counter[e], 0);
            reserve(fresh, 0);
            entry_counter[oldest] = fresh;
            fresh += 48'h40;
          end
        end
      end
      drain(80000);
      fill_latency_min = 3;
      fill_latency_max = 30;
    end
    end_checks();
  endtask

  // Out-of-order records, two interleaved counters, merges and credit starvation
  task automatic test_records();
    logic [47:0] counter_a;
    logic [47:0] counter_b;
    logic [47:0] counter_c;
    int first;
    int last;
    int lines_before;
    counter_a = 48'h0000_0C00_0000;
    counter_b = 48'h0000_0C00_0040;
    counter_c = 48'h0000_0C00_0080;
    set_counter(counter_a, 24'h0C0000, 32'd64);
    set_counter(counter_b, 24'h0C0001, 32'd64 + 32'd128 * 32'd7);
    set_counter(counter_c, 24'h0C0002, 32'd3);
    credit_delay_min = 1;
    credit_delay_max = 4;

    // records in a random order
    auto_record = 0;
    issued.delete();
    for (int i = 0; i < 120; i++)
      reserve(i % 3 == 0 ? counter_a : i % 3 == 1 ? counter_b : counter_c, random_range(0, 128));
    wait_responses();
    issued.shuffle();
    foreach (issued[i])
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    drain();

    // two counters interleaved, every ticket two unshared lines
    auto_record = 1;
    credit_delay_max = 1;
    set_counter(counter_a + 48'h1000, 24'h0C0100, 32'd64);
    set_counter(counter_b + 48'h1000, 24'h0C0200, 32'd64);
    lines_before = line_cycles.size();
    for (int i = 0; i < 600; i++)
      reserve(i % 2 == 0 ? counter_a + 48'h1000 : counter_b + 48'h1000, 128);
    drain();
    first = lines_before + 100;
    last = line_cycles.size() - 100;
    if (line_cycles.size() - lines_before != 1200)
      fail($sformatf("interleaved stream made %0d lines, expected 1200", line_cycles.size() - lines_before));
    else
      $display("FIGURE interleaved_lines_per_kcycle %0.1f",
               1000.0 * (last - first + 1) / real'(line_cycles[last] - line_cycles[first] + 1));

    // small tickets merged into shared lines, in order and reversed
    auto_record = 0;
    issued.delete();
    for (int i = 0; i < 64; i++)
      reserve(counter_c, random_range(0, 12));
    wait_responses();
    for (int i = 0; i < 32; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    for (int i = 63; i >= 32; i--)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    drain();

    // 32 tickets of 4 bytes in one L2 line, record 0 last: every other
    // ticket is complete when ticket 0 comes, so the line goes out as 8 writes
    // of 4 tickets, and the first within the release bound of ticket 0's write
    begin
      logic [47:0] counter_d;
      int lines_at_start;
      counter_d = 48'h0000_0C00_00C0;
      set_counter(counter_d, 24'h0C0003, 32'd5 * 32'd128);
      issued.delete();
      for (int i = 0; i < 32; i++)
        reserve(counter_d, 4);
      wait_responses();
      lines_at_start = line_cycles.size();
      for (int i = 1; i < 32; i++)
        rec_queue.push_back(good_record(issued[i].ticket, 4));
      wait_records();
      wait_cycles(40);
      if (line_cycles.size() != lines_at_start)
        fail("line sent before the record of the line's first ticket");
      worst_checked_release = -1;
      check_release_bound = 1;
      rec_queue.push_back(good_record(issued[0].ticket, 4));
      drain();
      check_release_bound = 0;
      if (line_cycles.size() - lines_at_start != 32 / MERGE_LIMIT)
        fail($sformatf("32 tickets of 4 bytes in one line made %0d line writes, expected %0d",
                       line_cycles.size() - lines_at_start, 32 / MERGE_LIMIT));
      if (worst_checked_release < 0)
        fail("bench: the first line of the merged tickets was not measured");
      $display("merge chain: first line sent %0d cycles after the last window write of ticket 0",
               worst_checked_release);
    end

    // L2 withholds credits, then returns them with gaps
    auto_record = 1;
    credits_withheld = 1;
    for (int i = 0; i < 100; i++)
      reserve(counter_a, 128);
    wait_cycles(400);
    if (l2w_outstanding != CREDITS)
      fail($sformatf("%0d lines sent while credits were withheld, expected %0d", l2w_outstanding, CREDITS));
    credit_gap = 3;
    credits_withheld = 0;
    wait_cycles(200);
    credit_gap = 0;
    drain();
    end_checks();
  endtask

  // Duplicate, unallocated and stale tickets, mask and parity faults
  task automatic test_bad_records();
    logic [47:0] counter;
    record_t entry;
    logic [23:0] first_wave;
    counter = 48'h0000_0D00_0000;
    set_counter(counter, 24'h0D0000, 32'd100);
    auto_record = 0;
    issued.delete();
    for (int i = 0; i < 24; i++)
      reserve(counter, i % 6 == 5 ? 0 : random_range(1, 128));
    wait_responses();
    foreach (issued[i]) begin
      int needed;
      needed = (issued[i].size + 3) / 4;
      case (i % 8)
        0: entry = make_record(issued[i].ticket, needed > 0 ? needed - 1 : 0, '0, issued[i].wave);
        1: entry = make_record(issued[i].ticket, needed < 32 ? needed + 3 : 32, '0, issued[i].wave);
        2: entry = make_record(issued[i].ticket, 0, '0, issued[i].wave);
        3: entry = make_record(issued[i].ticket, 32, 32'h0000_0001 << (i % 32), issued[i].wave);
        4: begin
          entry = make_record(issued[i].ticket, needed, '0, issued[i].wave);
          entry.parity = entry.parity ^ ~entry.mask;   // errors only where the mask is clear
        end
        5: begin
          entry = make_record(issued[i].ticket, needed + 1, '0, issued[i].wave);
          for (int lane = 31; lane >= 0; lane--)
            if (entry.mask[lane]) begin
              entry.parity[lane] = ~entry.parity[lane];   // last lane lies beyond the size
              break;
            end
        end
        default: entry = good_record(issued[i].ticket, issued[i].size);
      endcase
      rec_queue.push_back(entry);
      if (i == 6) begin
        first_wave = 24'hABCDEF;
        rec_queue.push_back(make_record(issued[2].ticket, 4, '0, first_wave));
        rec_queue.push_back(make_record(8'(issued[0].ticket + 8'd100), 4, '0, 24'h123456));
      end
    end
    drain();
    if (!scoreboard.drop_valid || scoreboard.drop_wave != first_wave)
      fail("bench: the duplicate record was not the first drop");
    check_error_registers();

    // a parity error on each lane in turn, every lane within the size
    issued.delete();
    for (int lane = 0; lane < 32; lane++)
      reserve(counter, 128);
    wait_responses();
    foreach (issued[i])
      rec_queue.push_back(make_record(issued[i].ticket, 32, 32'h1 << i, issued[i].wave));
    drain();
    check_error_registers();

    // Lane masks at the compaction network's corners: the upper lanes from
    // each lane on, and each lane alone, all against 128 bytes reserved, so
    // the bytes past the stream must come out as zero
    issued.delete();
    for (int i = 0; i < 64; i++)
      reserve(counter, 128);
    wait_responses();
    foreach (issued[i]) begin
      entry = make_record(issued[i].ticket, 32, '0, issued[i].wave);
      entry.mask = i < 32 ? 32'hFFFF_FFFF << i : 32'h1 << (i - 32);
      rec_queue.push_back(entry);
    end
    drain();
    check_error_registers();

    // a ticket already released
    rec_queue.push_back(make_record(issued[1].ticket, 4, '0, 24'h0F0F0F));
    wait_records();
    wait_cycles(40);
    check_error_registers();

    // clearing the capture and the counters
    ring_write(STOP_INTAKE, DROP_TICKET, 32'h0);
    scoreboard.drop_valid = 0;
    ring_check(STOP_INTAKE, DROP_TICKET, 32'h0, 32'h8000_0000);
    ring_sync();
    rec_queue.push_back(make_record(8'(scoreboard.tail + 8'd77), 2, '0, 24'h777777));
    wait_records();
    wait_cycles(40);
    check_error_registers();
    ring_write(STOP_INTAKE, DROP_COUNT, 32'h5);
    scoreboard.drop_count = 0;
    ring_write(STOP_INTAKE, MISMATCH_COUNT, 32'h0);
    scoreboard.mismatch_count = 0;
    ring_write(STOP_INTAKE, PARITY_COUNT, 32'hFFFF_FFFF);
    scoreboard.parity_count = 0;
    check_error_registers();

    // release goes on
    auto_record = 1;
    for (int i = 0; i < 100; i++)
      reserve(counter, random_range(0, 128));
    drain();
    if (scoreboard.total_drops < 4 || scoreboard.mismatch_count != 0)
      fail("bench: bad records did not happen as planned");

    // with nothing in flight, a record for every ticket number is dropped
    for (int t = 0; t < TICKET_COUNT; t++)
      rec_queue.push_back(make_record(8'(t), 1, '0, 24'h200000 + 24'(t)));
    wait_records();
    wait_cycles(40);
    end_checks();
  endtask

  // Core reset alone in mid-traffic
  // Three core resets alone in a row, each while release has lines waiting
  // for credits that L2 returns slowly, and credits come back during and
  // after every reset. Each reset ends with a record and a reservation on the
  // ports: the record is taken in the first cycle and dropped, and the
  // reservation waits for the write of CONTROL.reset_hold.
  task automatic three_resets_in_release(logic [47:0] counters [5]);
    credit_delay_min = 30;
    credit_delay_max = 90;
    auto_record = 1;
    for (int r = 0; r < 3; r++) begin
      logic [47:0] fresh;
      int lines_at_start;
      longint credits_at_entry;
      int outstanding_at_entry;
      int credits_at_up;
      longint refusals_before;
      fresh = 48'h0000_0E20_0000 + 48'(r) * 48'h40;
      set_counter(fresh, 24'h0E2000 + 24'(r), 32'd77 * 32'(r + 1));
      lines_at_start = line_cycles.size();
      for (int i = 0; i < 80; i++)
        reserve(counters[i % 4], random_range(64, 128));
      while (line_cycles.size() - lines_at_start < 12)
        @(negedge clk);

      // no reservation on an owned buffer waits across the reset
      rsv_enable = 0;
      while (rsv_req_valid)
        @(negedge clk);
      rsv_queue.delete();

      // the reset falls right after a credit comes back, or with a line on l2w
      if (r == 1) begin
        while (!l2w_valid)
          @(negedge clk);
      end else begin
        while (!l2w_credit)
          @(negedge clk);
      end
      if (!scoreboard.in_flight() || l2w_outstanding == 0)
        fail($sformatf("bench: reset %0d of three: release idle or no line holding a credit", r + 1));
      assert_core_reset();
      while (core_state != CORE_RESET)
        @(negedge clk);
      first_rsv_accept = 0;
      first_rec_accept = 0;
      first_fill_accept = 0;
      first_accepts_armed = 1;
      credits_at_entry = credits_returned;
      outstanding_at_entry = l2w_outstanding;
      // L2 gives the credits back five cycles apart, from inside the reset
      // to after its end
      foreach (credit_due[i])
        credit_due[i] = cycle + 2 + 5 * longint'(i);
      rsv_queue.push_back('{counter: fresh, size: 8'd24, wave: 24'h0E0E00 + 24'(r)});
      rec_queue.push_back(make_record(8'(3 * r), 4, '0, 24'h0D0D00 + 24'(r)));
      rsv_enable = 1;
      release_core_reset(r == 2 ? 16 : 20);
      wait_core_up();
      credits_at_up = int'(credits_returned - credits_at_entry);
      if (credits_at_up == 0)
        fail($sformatf("bench: reset %0d of three: no credit came back during the reset", r + 1));
      wait_cycles(2);
      if (first_rec_accept != up_cycle)
        fail($sformatf("reset %0d of three: record offered in the first cycle out of reset %0d taken in %0d",
                       r + 1, up_cycle, first_rec_accept));
      if (first_rsv_accept != 0)
        fail($sformatf("reset %0d of three: reservation taken in cycle %0d with CONTROL.reset_hold set", r + 1,
                       first_rsv_accept));

      // the records from before the reset are dropped, then software reopens
      refusals_before = hold_refusals;
      wait_records();
      wait_cycles(20);
      if (hold_refusals - refusals_before < 20)
        fail($sformatf("bench: reset %0d of three: reservation not offered through the hold", r + 1));
      reopen_reservations();
      if (first_rsv_accept <= reopen_sent_cycle || first_rsv_accept > reopen_answer_cycle)
        fail($sformatf("reset %0d of three: held reservation taken in cycle %0d, the write of CONTROL.reset_hold sent in %0d and answered in %0d",
                       r + 1, first_rsv_accept, reopen_sent_cycle, reopen_answer_cycle));
      $display("reset %0d of three: %0d lines held credits at the reset, %0d credits came back by the first cycle out",
               r + 1, outstanding_at_entry, credits_at_up);
    end
    drain();
    check_release_registers();
    check_error_registers();
  endtask

  task automatic test_core_reset();
    logic [47:0] counters [5];
    longint read_before;
    longint reset_cycle;
    longint refusals_before;
    int lines_before;
    record_t late_records [$];
    for (int i = 0; i < 5; i++) begin
      counters[i] = 48'h0000_0E00_0000 + 48'(i) * 48'h40;
      set_counter(counters[i], 24'h0E0000 + 24'(i), 32'(i) * 32'd1000 + 32'd5);
    end
    auto_record = 1;
    fill_latency_min = 6;
    fill_latency_max = 10;
    credit_delay_min = 20;
    credit_delay_max = 30;
    for (int i = 0; i < 200; i++)
      reserve(counters[i % 3], random_range(1, 128));
    while (rec_accepted < 60)
      @(negedge clk);

    // a fill outstanding and lines holding credits when the reset comes; no
    // reservation on an owned buffer waits across it
    rsv_enable = 0;
    while (rsv_req_valid)
      @(negedge clk);
    rsv_queue.delete();
    fill_latency_min = 18;
    fill_latency_max = 18;
    read_before = last_read_cycle;
    rsv_queue.push_front('{counter: counters[3], size: 8'd16, wave: 24'h333333});
    rsv_enable = 1;
    while (last_read_cycle == read_before)
      @(negedge clk);
    rsv_enable = 0;
    fill_latency_min = 4;
    fill_latency_max = 4;
    rec_enable = 0;
    while (rec_valid)
      @(negedge clk);
    if (l2w_outstanding == 0)
      fail("bench: no line held a credit at the core reset");

    // once the domain is in reset, hold a transfer at every input port, and
    // time three credits so that one arrives in the first cycle out of reset
    lines_before = line_cycles.size();
    auto_record = 0;
    assert_core_reset();
    while (core_state != CORE_RESET)
      @(negedge clk);
    reset_cycle = cycle;
    rsv_queue.delete();
    late_records = rec_queue;
    rec_queue.delete();
    if (rsv_req_valid)
      fail("bench: a reservation on an owned buffer waits across the reset");
    rsv_queue.push_back('{counter: counters[4], size: 8'd40, wave: 24'h0A0A0A});
    rec_queue.push_back(make_record(8'd200, 4, '0, 24'h0B0B0B));
    rsv_enable = 1;
    rec_enable = 1;
    first_accepts_armed = 1;
    wait_cycles(4);
    if (!rsv_req_valid || !rec_valid || fills.size() == 0)
      fail("bench: not every input port holds a transfer during the core reset");
    credits_withheld = 1;
    release_core_reset(30);
    if (wake_cycles < 1)
      fail("bench: wake-up latency from power-on unknown");
    credit_burst_from = cycle + longint'(wake_cycles);
    credit_burst_count = 3;
    if (l2w_outstanding < 3)
      fail("bench: fewer than three credits held for the first cycle");
    fork
      begin
        logic [31:0] status;
        int first_outcome;
        @(posedge ring_clk);
        ring_access(STOP_INTAKE, STATUS, 1'b0, 32'h0, status, first_outcome);
        if (first_outcome != RING_DONE && first_outcome != RING_ERROR)
          fail($sformatf("ring access at the end of the core reset ended with outcome %0d", first_outcome));
        if (first_outcome == RING_DONE && status[8:0] > 9'd1)
          fail($sformatf("STATUS right after the core reset shows tail %0d", status[8:0]));
      end
      wait_core_up();
    join
    credits_withheld = 0;
    credit_burst_from = -1;
    wait_cycles(4);
    if (first_rec_accept != up_cycle || first_fill_accept != up_cycle)
      fail($sformatf("first cycle out of reset %0d: record taken in %0d, fill response in %0d",
                     up_cycle, first_rec_accept, first_fill_accept));
    if (first_rsv_accept != 0)
      fail($sformatf("reservation taken in cycle %0d, after a core reset alone with CONTROL.reset_hold set",
                     first_rsv_accept));
    if (scoreboard.stale_fill_count != 1 || scoreboard.drop_count != 1)
      fail("bench: stale fill or stale record not seen");

    // While reservations are held, the records from before the reset come in,
    // two of them with ticket numbers that the next reservations reuse; each
    // is accepted and dropped, and the reservation waits.
    refusals_before = hold_refusals;
    rec_queue.push_back(make_record(8'd0, 10, '0, 24'h0C0C00));
    rec_queue.push_back(make_record(8'd1, 32, '0, 24'h0C0C01));
    foreach (late_records[i])
      rec_queue.push_back(late_records[i]);
    wait_records();
    wait_cycles(60);
    if (first_rsv_accept != 0 || hold_refusals - refusals_before < 60)
      fail($sformatf("bench: reservation offered in %0d cycles of the hold, taken in cycle %0d",
                     hold_refusals - refusals_before, first_rsv_accept));
    if (scoreboard.drop_count != 3 + late_records.size())
      fail($sformatf("bench: %0d records dropped in the hold, expected %0d", scoreboard.drop_count,
                     3 + late_records.size()));
    check_error_registers();
    reopen_reservations();
    if (first_rsv_accept <= reopen_sent_cycle || first_rsv_accept > reopen_answer_cycle)
      fail($sformatf("reservation held through the hold taken in cycle %0d, the write of CONTROL.reset_hold sent in %0d and answered in %0d",
                     first_rsv_accept, reopen_sent_cycle, reopen_answer_cycle));
    wait_responses();
    foreach (issued[i])
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    issued.delete();
    drain();
    check_error_registers();
    check_release_registers();

    // ring access to core registers while the core is held in reset
    assert_core_reset();
    wait_cycles(4);
    ring_expect_error(STOP_INTAKE, DROP_COUNT, 1'b0);
    ring_expect_error(STOP_TOP, RELEASE_STATUS, 1'b0);
    ring_expect_error(3'd2, SLICE_BIST_STATUS, 1'b0);
    ring_expect_error(STOP_INTAKE, DROP_COUNT, 1'b1);
    ring_expect_error(STOP_INTAKE, CONTROL, 1'b1);
    ring_sync();
    release_core_reset(4);
    wait_core_up();
    reopen_reservations();

    // a write-back offered on l2f_req when the reset comes is not sent after it
    auto_record = 1;
    for (int i = 0; i < 32; i++)
      reserve(48'h0000_0E10_0000 + 48'(i) * 48'h40, 8);
    drain();
    l2f_ready_percent = 0;
    reserve(48'h0000_0E10_0000 + 48'd32 * 48'h40, 8);
    while (!l2f_req_valid)
      @(negedge clk);
    wait_cycles(24);
    rsv_enable = 0;
    assert_core_reset();
    release_core_reset(20);
    wait_core_up();
    rsv_queue.delete();
    rsv_enable = 1;
    l2f_ready_percent = 100;
    wait_cycles(100);
    reopen_reservations();

    three_resets_in_release(counters);

    // traffic again, credit starvation on the surviving count
    auto_record = 1;
    credit_delay_min = 1;
    credit_delay_max = 3;
    credits_withheld = 1;
    for (int i = 0; i < 120; i++)
      reserve(counters[i % 4], random_range(0, 128));
    wait_cycles(300);
    if (l2w_outstanding != CREDITS)
      fail($sformatf("%0d lines sent while credits were withheld after the reset, expected %0d",
                     l2w_outstanding, CREDITS));
    credits_withheld = 0;
    drain();
    flush();
    end_checks();
    if (reset_cycle == 0 || line_cycles.size() == lines_before)
      fail("bench: core reset run did too little");
  endtask

  // Core reset at every phase of a ring write that starts BIST: a start
  // performed before the reset is stopped by it, one answered done after the
  // reset runs once, one answered with error never runs
  task automatic core_sweep_point(real start_ns);   // reset start against the frame's header
    logic [31:0] unused;
    logic [31:0] status;
    int outcome;
    int closures;
    int runs_allowed_low;
    int runs_allowed_high;
    longint answer_cycle;
    longint fall_cycle;
    bit answered;
    answered = 0;
    fork
      begin
        if (start_ns < 0.0)
          #(-start_ns * 1ns);
        ring_access(STOP_TOP, BIST_CTRL, 1'b1, 32'h1, unused, outcome);
        answer_cycle = ring_answer_cycle;
        answered = 1;
      end
      begin
        if (start_ns > 0.0)
          #(start_ns * 1ns);
        rst_n = 1'b0;
        fall_cycle = cycle;
        repeat (20) @(posedge clk);
        #0.17ns rst_n = 1'b1;
        if (answered) begin
          int first_outcome;
          @(posedge ring_clk);
          ring_access(STOP_TOP, BIST_STATUS, 1'b0, 32'h0, status, first_outcome);
          if (first_outcome != RING_DONE && first_outcome != RING_ERROR)
            fail($sformatf("ring read right after a core reset ended with outcome %0d", first_outcome));
          if (first_outcome == RING_DONE && status[0])
            fail("BIST_STATUS.done survived a core reset");
        end
      end
    join
    wait_core_up();
    closures = closures_at_entry;
    reopen_reservations();
    if (outcome == RING_LOST || outcome == RING_NOT_DONE) begin
      fail($sformatf("core reset at %0.2f ns into a ring write: frame lost", start_ns));
      runs_allowed_low = 0;
      runs_allowed_high = 1;
    end else if (outcome == RING_ERROR || answer_cycle <= fall_cycle) begin
      runs_allowed_low = 0;
      runs_allowed_high = 0;
    end else if (answer_cycle - longint'(22.0 * 4.0 / clk_period_ns) > up_cycle) begin
      // the answer left stop 0 at least five stops of 4 ring cycles before
      // ring_out, so the access ended after the reset and was performed then
      runs_allowed_low = 1;
      runs_allowed_high = 1;
    end else begin
      runs_allowed_low = 0;
      runs_allowed_high = 1;
    end

    // watch for BIST runs, a second one being a replay
    wait_cycles(400);
    while (!rec_ready || !rsv_req_ready)
      @(negedge clk);
    wait_cycles(400);
    if (rec_closures - closures < runs_allowed_low || rec_closures - closures > runs_allowed_high)
      fail($sformatf("core reset at %0.2f ns into a BIST start answered with outcome %0d: %0d BIST runs after the reset, expected %0d to %0d",
                     start_ns, outcome, rec_closures - closures, runs_allowed_low, runs_allowed_high));
    ring_check(STOP_TOP, BIST_STATUS, {31'h0, rec_closures != closures}, 32'h1);
    ring_sync();
    $display("sweep core reset at %0.2f ns: outcome %0d, %0d BIST runs", start_ns, outcome, rec_closures - closures);
  endtask

  // Core reset at every phase of a write to a read-only register: the answer
  // is an error whenever the reset falls, never done
  task automatic read_only_sweep_point(logic [2:0] stop, logic [7:0] address, real start_ns);
    int outcome;
    fork
      ring_outcome(stop, address, 1'b1, 32'hA5A5_5A5A, outcome);
      begin
        #(start_ns * 1ns) rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #0.23ns rst_n = 1'b1;
      end
    join
    wait_core_up();
    if (outcome != RING_ERROR)
      fail($sformatf("core reset %0.2f ns into a write to read-only %s: outcome %0d, expected error",
                     start_ns, stop_name(stop, address), outcome));
  endtask

  // Ring reset at every phase of a ring write that clears DROP_TICKET.valid
  // while unallocated records keep arriving: the capture after it tells when
  // the last clearing happened, so a replay after the frame shows
  task automatic ring_sweep_point(real start_ns);
    logic [31:0] unused;
    logic [31:0] drop_ticket;
    logic [31:0] drop_wave;
    int outcome;
    bit answered;
    longint start_cycle;
    longint answer_cycle;
    longint released_cycle;
    longint bound;
    answered = 0;
    fork
      begin
        ring_access(STOP_INTAKE, DROP_TICKET, 1'b1, 32'h0, unused, outcome);
        start_cycle = ring_sent_cycle;
        answer_cycle = ring_answer_cycle;
        answered = 1;
      end
      begin
        #(start_ns * 1ns);
        ring_rst_n = 1'b0;
        repeat (20) @(posedge ring_clk);
        #0.53ns ring_rst_n = 1'b1;
        released_cycle = cycle;
        wait (answered);
        wait_ring_up();
        ring_read(STOP_INTAKE, DROP_TICKET, drop_ticket);
      end
    join
    if (outcome == RING_ERROR || outcome == RING_NOT_DONE)
      fail($sformatf("ring reset at %0.2f ns into a ring write: outcome %0d", start_ns, outcome));
    bound = answer_cycle > released_cycle ? answer_cycle : released_cycle;
    wait_cycles(80);
    ring_read(STOP_INTAKE, DROP_TICKET, drop_ticket);
    ring_read(STOP_INTAKE, DROP_WAVE, drop_wave);
    if (!drop_ticket[31] || drop_ticket[7:0] != drop_stream_ticket)
      fail($sformatf("DROP_TICKET %h while unallocated records keep arriving", drop_ticket));
    else if (!drop_accept.exists(drop_wave[23:0]))
      fail($sformatf("DROP_WAVE %h is not the wave of a dropped record", drop_wave));
    else begin
      longint captured;
      captured = drop_accept[drop_wave[23:0]];
      if (captured > bound + 2)
        fail($sformatf("ring reset at %0.2f ns: DROP_TICKET cleared again after the write ended (capture from cycle %0d, write over by %0d)",
                       start_ns, captured, bound));
      if (outcome == RING_DONE && captured + 16 < start_cycle)
        fail($sformatf("ring reset at %0.2f ns: write answered done but DROP_TICKET not cleared (capture from cycle %0d, write sent %0d)",
                       start_ns, captured, start_cycle));
    end
    $display("sweep ring reset at %0.2f ns: outcome %0d", start_ns, outcome);
  endtask

  task automatic test_ring_reset();
    logic [47:0] counter;
    longint records_before;
    longint frame_cycles;
    real frame_ns;
    counter = 48'h0000_0F00_0000;
    set_counter(counter, 24'h0F0000, 32'd33);
    auto_record = 1;
    credit_delay_min = 1;
    credit_delay_max = 5;

    // traffic goes on through a ring reset, with a frame in the ring
    for (int i = 0; i < 500; i++)
      reserve(counter, random_range(0, 128));
    while (rec_accepted < 80)
      @(negedge clk);
    fork
      begin
        int outcome;
        ring_outcome(STOP_INTAKE, STATUS, 1'b0, 32'h0, outcome);
        if (outcome == RING_ERROR)
          fail("ring read cut by a ring reset answered with error");
      end
      begin
        repeat (3) @(posedge ring_clk);
        records_before = rec_accepted;
        ring_reset_pulse(24);
        if (rec_accepted - records_before < 40)
          fail($sformatf("only %0d records accepted during the ring reset", rec_accepted - records_before));
      end
    join
    wait_ring_up();
    ring_check(STOP_TOP, TOP_ID, 32'h0000_0100);
    for (int stop = 1; stop < 6; stop++)
      ring_check(3'(stop), 8'h00, {16'h0, stop == 1 ? 8'h02 : 8'h03, 8'(stop)});
    ring_sync();
    drain();
    check_release_registers();

    // sweep: each reset across a ring write, from before the header to after the answer
    auto_record = 0;
    @(posedge ring_clk);
    frame_cycles = ring_cycle;
    ring_write(STOP_INTAKE, DROP_TICKET, 32'h0);
    frame_cycles = ring_cycle - frame_cycles;
    frame_ns = 4.0 * real'(frame_cycles);
    $display("ring write to the intake takes %0d ring cycles", frame_cycles);
    for (real start = -60.0; start < frame_ns + 8.0; start += 5.9) begin
      @(posedge ring_clk);
      core_sweep_point(start);
    end
    // the same over writes to read-only registers at the last slice and the intake
    begin
      int sent;
      int outcome;
      real sweep_ns;
      @(posedge ring_clk);
      sent = int'(ring_cycle);
      ring_outcome(3'd5, SLICE_ID, 1'b1, 32'h0, outcome);
      sweep_ns = 4.0 * real'(ring_cycle - sent);
      for (real start = 0.0; start < sweep_ns + 4.0; start += 1.3) begin
        @(posedge ring_clk);
        read_only_sweep_point(3'd5, SLICE_ID, start);
      end
      @(posedge ring_clk);
      sent = int'(ring_cycle);
      ring_outcome(STOP_INTAKE, STATUS, 1'b1, 32'h0, outcome);
      sweep_ns = 4.0 * real'(ring_cycle - sent);
      for (real start = 0.0; start < sweep_ns + 4.0; start += 1.9) begin
        @(posedge ring_clk);
        read_only_sweep_point(STOP_INTAKE, STATUS, start);
      end
    end
    // the reservation hold stays through further core resets and a ring reset
    ring_check(STOP_INTAKE, CONTROL, 32'h2);
    ring_sync();
    ring_reset_pulse(20);
    wait_ring_up();
    ring_check(STOP_INTAKE, CONTROL, 32'h2);
    ring_sync();
    reopen_reservations();
    drop_stream = 1;
    wait_cycles(20);
    for (real start = 0.0; start < frame_ns + 8.0; start += 5.3) begin
      @(posedge ring_clk);
      ring_sweep_point(start);
    end
    drop_stream = 0;
    wait_records();
    wait_cycles(20);
    scoreboard.drop_count = scoreboard.total_drops;
    auto_record = 1;
    for (int i = 0; i < 50; i++)
      reserve(counter, random_range(0, 128));
    drain();
    check_release_registers();
  endtask

  // L2 write stall count
  bit stall_churn = 1'b0;
  bit stall_churn_running = 1'b0;

  function automatic int stall_size();
    int pick;
    pick = random_range(0, 9);
    return pick < 2 ? 0 : pick < 5 ? random_range(1, 12) : pick < 8 ? 128 : random_range(1, 128);
  endfunction

  // L2 withholds credits at random, in spells of 4 to 120 cycles
  task automatic credit_churn();
    stall_churn_running = 1;
    while (stall_churn) begin
      credits_withheld = chance(40);
      wait_cycles(random_range(4, 120));
    end
    credits_withheld = 0;
    stall_churn_running = 0;
  endtask

  // Waits until the model has seen a stall in each of the last cycles given
  task automatic wait_stalling(string label, int cycles = 40, int limit = 3000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (scoreboard.stall_run(cycles))
        return;
    end
    fail($sformatf("bench: %s: no run of %0d stall cycles", label, cycles));
  endtask

  // Waits until the head's record is missing and no line waits, so that the count stands still
  task automatic wait_blocked(string label, int limit = 3000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      if (scoreboard.stall_head < scoreboard.tail && !scoreboard.tickets[scoreboard.stall_head].recorded
          && scoreboard.stall_still(20))
        return;
    end
    fail($sformatf("bench: %s: head not blocked by a missing record", label));
  endtask

  // Eight one-line tickets hold every credit, then tickets of 4 bytes in one
  // line, three of size zero and one whose record is held back. One credit
  // comes back: the line leaves and each size-zero ticket is the head, with
  // no credit, for one cycle or, behind a line of MERGE_LIMIT tickets, from
  // the cycle after the line's decision.
  task automatic stall_zero_tickets(logic [47:0] single, logic [47:0] shared, int merged);
    longint unsigned at_credit;
    longint credit_cycle;
    set_counter(single, single[29:6], 32'h0);
    set_counter(shared, shared[29:6], 32'h0);
    stall_clear("idle");
    stall_check("idle after a clear", 1'b1);
    if (stall_last_read != 0)
      fail("bench: count not 0 after a clear at rest");
    issued.delete();
    auto_record = 1;
    credits_withheld = 1;
    for (int i = 0; i < CREDITS; i++)
      reserve(single, 128);
    wait_responses();
    while (l2w_outstanding != CREDITS)
      @(negedge clk);
    auto_record = 0;
    issued.delete();
    for (int i = 0; i < merged; i++)
      reserve(shared, 4);
    for (int i = 0; i < 3; i++)
      reserve(shared, 0);
    reserve(shared, 8);
    wait_responses();
    for (int i = 0; i < merged + 3; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    wait_stalling($sformatf("%0d small tickets", merged));
    credit_burst_from = cycle + 1;
    credit_burst_count = 1;
    while (credit_burst_count != 0)
      @(negedge clk);
    credit_cycle = cycle;
    wait_blocked($sformatf("%0d small tickets", merged));
    at_credit = scoreboard.stall_total(credit_cycle);
    $display("%0d tickets of 4 bytes and three of size zero: %0d stall cycles from the credit's return on",
             merged, scoreboard.stall_total(scoreboard.stall_evaluated) - at_credit);
    if (scoreboard.stall_total(scoreboard.stall_evaluated) - at_credit < 2)
      fail("bench: no size-zero ticket waited at the head without a credit");
    stall_check($sformatf("%0d tickets of 4 bytes and three of size zero", merged), 1'b1);
    credit_burst_from = -1;
    rec_queue.push_back(good_record(issued[merged + 3].ticket, 8));
    credits_withheld = 0;
    drain();
    stall_check($sformatf("%0d tickets of 4 bytes drained", merged), 1'b1);
  endtask

  // Eight one-line tickets hold every credit, then two tickets of 40 bytes
  // share a line with a third whose record is held back. The two are complete
  // at the head with their line still open for the third, and every cycle
  // stalls until one credit comes back and the line leaves alone.
  task automatic stall_open_line(logic [47:0] single, logic [47:0] shared);
    set_counter(single, single[29:6], 32'h0);
    set_counter(shared, shared[29:6], 32'h0);
    stall_clear("idle");
    issued.delete();
    auto_record = 1;
    credits_withheld = 1;
    for (int i = 0; i < CREDITS; i++)
      reserve(single, 128);
    wait_responses();
    while (l2w_outstanding != CREDITS)
      @(negedge clk);
    auto_record = 0;
    issued.delete();
    reserve(shared, 40);
    reserve(shared, 40);
    reserve(shared, 16);
    wait_responses();
    for (int i = 0; i < 2; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    wait_stalling("open line");
    credit_burst_from = cycle + 1;
    credit_burst_count = 1;
    while (credit_burst_count != 0)
      @(negedge clk);
    wait_blocked("open line");
    stall_check("two tickets in an open line", 1'b1);
    if (stall_last_read < 40)
      fail($sformatf("L2W_STALL_COUNT %0d after 40 cycles or more with an open line and no credit", stall_last_read));
    credit_burst_from = -1;
    rec_queue.push_back(good_record(issued[2].ticket, 16));
    credits_withheld = 0;
    drain();
    stall_check("open line drained", 1'b1);
  endtask

  task automatic test_l2w_stall();
    logic [47:0] counters [3];
    longint unsigned total_before;
    longint unsigned stable;
    for (int i = 0; i < 3; i++) begin
      counters[i] = 48'h0000_0700_0000 + 48'(i) * 48'h40;
      set_counter(counters[i], 24'h070000 + 24'(i), 32'd5 + 32'(i) * 32'd1000);
    end

    // the first access after power-on
    stall_check("first access after power-on", 1'b1);

    // Records out of order in batches while L2 withholds credits at random
    credit_delay_min = 1;
    credit_delay_max = 40;
    stall_churn = 1;
    fork
      credit_churn();
    join_none
    /*verilator unroll_disable*/
    for (int batch = 0; batch < 16; batch++) begin
      auto_record = 0;
      issued.delete();
      for (int i = 0; i < 40; i++)
        reserve(counters[random_range(0, 2)], stall_size());
      wait_responses();
      for (int i = 0; i < issued.size(); i++) begin
        int j;
        issued_t swap;
        j = random_range(i, i + 6 < issued.size() ? i + 6 : issued.size() - 1);
        swap = issued[i];
        issued[i] = issued[j];
        issued[j] = swap;
        rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
      end
      if (batch % 4 == 3)
        stall_check("credits withheld at random");
    end
    stall_churn = 0;
    wait (!stall_churn_running);
    drain();
    stall_check("after the random withholding", 1'b1);
    $display("random withholding: %0d stall cycles in %0d cycles, count read %0d",
             scoreboard.stall_total(scoreboard.stall_evaluated) - scoreboard.stall_total(scoreboard.stall_base_low),
             cycle, stall_last_read);
    if (stall_last_read < 1000)
      fail($sformatf("bench: random withholding made only %0d stall cycles", stall_last_read));
    credit_delay_max = 1;

    // size-zero tickets at the head, behind lines of MERGE_LIMIT and of 3 tickets
    stall_zero_tickets(48'h0000_0710_0000, 48'h0000_0710_0040, MERGE_LIMIT);
    stall_zero_tickets(48'h0000_0710_0080, 48'h0000_0710_00C0, 3);

    // a line left open for a ticket that is not complete
    stall_open_line(48'h0000_0710_0100, 48'h0000_0710_0140);

    // a clearing write that meets counted cycles
    auto_record = 1;
    credits_withheld = 1;
    for (int i = 0; i < 40; i++)
      reserve(counters[0], 128);
    wait_stalling("clear in a stall");
    stall_check("stalling before the clear");
    stall_clear("clear in a stall", 1'b1);
    stall_check("stalling after the clear");
    credits_withheld = 0;
    drain();
    stall_check("after the clear in a stall");
    stall_clear("idle");

    // A core reset alone in mid-traffic. The count first stands at a known
    // value with tickets in flight, then stalls go on until the reset.
    auto_record = 0;
    issued.delete();
    credits_withheld = 1;
    for (int i = 0; i < 24; i++)
      reserve(counters[1], 128);
    wait_responses();
    for (int i = 0; i < 12; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    wait_stalling("before a core reset");
    credits_withheld = 0;
    wait_blocked("before a core reset");
    stall_check("tickets in flight before a core reset", 1'b1);
    if (stall_last_read == 0)
      fail("bench: no stall counted before the core reset");
    credits_withheld = 1;
    for (int i = 12; i < 24; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    wait_stalling("at a core reset");
    rsv_enable = 0;
    rsv_queue.delete();
    assert_core_reset();
    while (core_state != CORE_RESET)
      @(negedge clk);
    rsv_enable = 1;
    issued.delete();
    release_core_reset(20);
    fork
      begin
        @(posedge ring_clk);
        stall_check("first access after a core reset", 1'b1, 1'b1);
      end
      wait_core_up();
    join
    stall_check("after a core reset", 1'b1);
    reopen_reservations();

    // credits still held across the reset: new traffic stalls at once
    auto_record = 1;
    for (int i = 0; i < 30; i++)
      reserve(counters[1], stall_size());
    wait_stalling("after a core reset");
    stall_check("stalling after a core reset");
    credits_withheld = 0;
    drain();
    stall_check("drained after a core reset", 1'b1);

    // A ring reset alone with the count standing still, then one in a stall.
    auto_record = 0;
    issued.delete();
    credits_withheld = 1;
    for (int i = 0; i < 24; i++)
      reserve(counters[0], 128);
    wait_responses();
    for (int i = 0; i < 12; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    wait_stalling("before a ring reset");
    credits_withheld = 0;
    wait_blocked("before a ring reset");
    stall_check("tickets in flight before a ring reset", 1'b1);
    stable = stall_last_read;
    ring_reset_pulse(24);
    wait_ring_up();
    stall_check("first access after a ring reset", 1'b1);
    if (stall_last_read != stable || stable == 0)
      fail($sformatf("L2W_STALL_COUNT %0d after a ring reset alone, %0d before", stall_last_read, stable));
    credits_withheld = 1;
    for (int i = 12; i < 24; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    wait_stalling("at a ring reset");
    total_before = scoreboard.stall_total(scoreboard.stall_evaluated);
    ring_reset_pulse(24);
    wait_ring_up();
    stall_check("first access after a ring reset in a stall");
    if (scoreboard.stall_total(scoreboard.stall_evaluated) - total_before < 100)
      fail("bench: too few stall cycles through the ring reset");
    credits_withheld = 0;
    auto_record = 1;
    drain();
    stall_check("drained after a ring reset", 1'b1);
    end_checks();
  endtask

  // BIST from idle and in mid-traffic
  // A march of at least 20 operations a word (March C- over two backgrounds) on
  // 128 words at one operation a cycle cannot finish sooner than this.
  localparam int MARCH_CYCLES_MIN = 20 * 128;
  int bist_status_polls;

  task automatic run_bist(input bit mid_traffic, output int cycles, input bit with_flush = 1'b0,
                          input bit watch_done = 1'b0);
    logic [31:0] value;
    logic [31:0] unused;
    int outcome;
    longint sent_cycle;
    longint answer_cycle;
    longint rec_drop_cycle;
    longint reopen_cycle;
    longint rsv_before;
    bit rec_dropped;
    bit answered;
    rsv_before = rsv_accepted;
    rec_dropped = 0;
    answered = 0;
    rec_drop_cycle = 0;
    reopen_cycle = 0;
    answer_cycle = 0;
    sent_cycle = cycle;
    fork
      begin
        if (with_flush) begin
          // the flush and the start in the ring together, each to its own stop
          send_frames('{{STOP_INTAKE, 1'b1, 2'b00, 2'b00, CONTROL}, {STOP_TOP, 1'b1, 2'b00, 2'b01, BIST_CTRL}},
                      '{32'h1, 32'h1});
          if (ring_frames.size() != 2 || ring_frames[0].header[11:10] != 2'b10
              || ring_frames[1].header[11:10] != 2'b10)
            fail("flush and BIST start sent together were not both performed");
          ring_frames.delete();
          answer_cycle = cycle;
        end else begin
          ring_access(STOP_TOP, BIST_CTRL, 1'b1, 32'h1, unused, outcome);
          if (outcome != RING_DONE)
            fail($sformatf("BIST start ended with outcome %0d", outcome));
          answer_cycle = ring_answer_cycle;
        end
        answered = 1;
        // a reservation offered from now on must wait for the ports to reopen
        rsv_queue.push_back('{counter: 48'h0000_0A00_0000, size: 8'd4, wave: 24'hB157B1});
      end
      begin
        int waited;
        waited = 0;
        while (reopen_cycle == 0 && waited < 40000) begin
          @(negedge clk);
          waited++;
          if (answered && rsv_req_ready)
            reopen_cycle = cycle;
          else if (!rec_ready && !rec_dropped) begin
            rec_dropped = 1;
            rec_drop_cycle = cycle;
            if (!scoreboard.all_recorded())
              fail("rec_ready dropped for BIST while a ticket still waits for its record");
            if (rsv_req_ready)
              fail("rec_ready dropped for BIST before rsv_req_ready");
            if (fills.size() != 0)
              fail("rec_ready dropped for BIST while a fill is outstanding");
            if (l2f_req_valid || (counter_model.flush_open && counter_model.flush_expected.size() != 0))
              fail($sformatf("rec_ready dropped for BIST in cycle %0d while a write-back is outstanding (l2f_req_valid %b, %0d flush write-backs not yet sent)",
                             cycle, l2f_req_valid, counter_model.flush_expected.size()));
          end else if (rec_dropped && rec_ready)
            fail("rec_ready rose during BIST before the ports reopened");
        end
        if (reopen_cycle == 0)
          fail("ports did not reopen after BIST");
      end
      begin
        // Every done reads 0 before this run, so a done seen earlier than a
        // whole march after rec_ready fell means a controller cut its test short.
        if (watch_done) begin
          int stop;
          stop = 1;
          while (!answered)
            @(negedge ring_clk);
          while (reopen_cycle == 0) begin
            ring_result_t result;
            ring_job(3'(stop), stop == 1 ? INTAKE_BIST_STATUS : SLICE_BIST_STATUS, 1'b0, 32'h0, RING_DONE, result);
            if (result.data[0] && (!rec_dropped || result.answer_cycle - rec_drop_cycle < longint'(MARCH_CYCLES_MIN)))
              fail($sformatf("stop %0d reports BIST done in cycle %0d, rec_ready fell in cycle %0d: less than %0d cycles of march",
                             stop, result.answer_cycle, rec_drop_cycle, MARCH_CYCLES_MIN));
            bist_status_polls++;
            stop = stop == 5 ? 1 : stop + 1;
          end
        end
      end
      begin
        if (mid_traffic) begin
          // the unit must keep taking records while tickets are in flight
          wait_cycles(300);
          if (rec_dropped)
            fail("rec_ready dropped for BIST while tickets were in flight");
          if (!answered)
            fail("BIST start not answered after 300 cycles");
          if (rsv_accepted != rsv_before)
            fail("reservation accepted after the BIST start");
          foreach (issued[i])
            rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
          issued.delete();
          auto_record = 1;

          // unallocated records behind them keep the record path busy as the port closes
          drop_stream_ticket = 8'(scoreboard.tail + 64'd128);
          drop_stream = 1;
          while (!rec_dropped)
            @(negedge clk);
          drop_stream = 0;
        end
      end
    join
    if (!rec_dropped)
      fail("rec_ready never dropped for BIST");
    wait_responses();
    if (!auto_record) begin
      foreach (issued[i])
        rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
      issued.delete();
    end
    if (rsv_accepted != rsv_before + 1 || last_rsv_accept_cycle < reopen_cycle)
      fail($sformatf("reservation held through BIST accepted in cycle %0d, ports reopened in %0d",
                     last_rsv_accept_cycle, reopen_cycle));
    ring_poll(STOP_TOP, BIST_CTRL, 32'h1, 32'h0, 1);
    ring_check(STOP_TOP, BIST_STATUS, 32'h1, 32'h0000_007F);
    ring_read(STOP_TOP, BIST_CYCLES, value);
    cycles = int'(value);
    if (value == 0 || longint'(value) > reopen_cycle - sent_cycle)
      fail($sformatf("BIST_CYCLES %0d against %0d cycles from the start write to the reopening", value,
                     reopen_cycle - sent_cycle));
    $display("BIST: start sent in cycle %0d and answered in %0d, rec_ready low from %0d, ports reopened in %0d, BIST_CYCLES %0d",
             sent_cycle, answer_cycle, rec_drop_cycle, reopen_cycle, value);
    ring_check(STOP_INTAKE, INTAKE_BIST_STATUS, 32'h1, 32'h0003_0003);
    for (int s = 0; s < 4; s++)
      ring_check(3'(2 + s), SLICE_BIST_STATUS, 32'h1, 32'hFFFF_0003);
    ring_sync();
  endtask

  task automatic check_bist_cleared();
    ring_check(STOP_TOP, BIST_STATUS, 32'h0, 32'h0000_007F);
    ring_check(STOP_INTAKE, INTAKE_BIST_STATUS, 32'h0, 32'h0003_0003);
    for (int s = 0; s < 4; s++)
      ring_check(3'(2 + s), SLICE_BIST_STATUS, 32'h0, 32'hFFFF_0003);
    ring_sync();
  endtask

  task automatic test_bist();
    logic [47:0] counters [3];
    int cycles;
    int cycles_busy;
    for (int i = 0; i < 3; i++) begin
      counters[i] = 48'h0000_0A00_0000 + 48'(i) * 48'h40;
      set_counter(counters[i], 24'h0A0000 + 24'(i), 32'd68 + 32'(i));
    end
    run_bist(1'b0, cycles, 1'b0, 1'b1);
    $display("FIGURE bist_cycles %0d", cycles);
    if (bist_status_polls < 10)
      fail($sformatf("bench: only %0d partition results read during the first BIST", bist_status_polls));
    drain();

    // a core reset clears every partition's result
    core_reset_pulse(20);
    check_bist_cleared();
    reopen_reservations();

    // tickets reserved whose records come later, and a fill out at the start
    auto_record = 1;
    for (int i = 0; i < 60; i++)
      reserve(counters[i % 2], random_range(0, 128));
    drain();
    auto_record = 0;
    issued.delete();
    for (int i = 0; i < 40; i++)
      reserve(counters[i % 2], random_range(1, 128));
    wait_responses();
    for (int i = 0; i < 20; i++)
      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
    issued = issued[20:$];
    fill_latency_min = 600;
    fill_latency_max = 600;
    reserve(counters[2] + 48'h1000, 32);
    fill_latency_min = 4;
    fill_latency_max = 4;
    wait_cycles(3);
    run_bist(1'b1, cycles_busy);
    $display("BIST in mid-traffic: BIST_CYCLES %0d", cycles_busy);
    drain();
    auto_record = 1;

    // BIST started while a flush still has write-backs to send
    for (int i = 0; i < 24; i++)
      reserve(48'h0000_0A10_0000 + 48'(i) * 48'h40, 16);
    drain();
    l2f_ready_percent = 4;
    counter_model.flush_begin();
    ring_write(STOP_INTAKE, CONTROL, 32'h1);
    counter_model.flush_performed();
    run_bist(1'b0, cycles);
    l2f_ready_percent = 100;
    ring_poll(STOP_INTAKE, CONTROL, 32'h1, 32'h0, 50);
    counter_model.flush_end();
    drain();
    for (int i = 0; i < 32; i++)
      reserve(48'h0000_0A20_0000 + 48'(i) * 48'h40, 16);
    drain();
    l2f_ready_percent = 50;
    counter_model.flush_begin();
    counter_model.flush_performed();
    run_bist(1'b0, cycles, 1'b1);
    l2f_ready_percent = 100;
    ring_poll(STOP_INTAKE, CONTROL, 32'h1, 32'h0, 50);
    counter_model.flush_end();
    drain();

    // traffic afterwards
    for (int i = 0; i < 200; i++)
      reserve(counters[i % 3], random_range(0, 128));
    drain();
    end_checks();
  endtask

  // BIST against faulty macros
  // The register file model takes its stuck bits from +rf_faultN. The macros
  // that must fail are given as BIST_STATUS's fail-by-macro field in hex, by
  // +expect_fail_intake and +expect_fail_slice0 to +expect_fail_slice3; every
  // other macro must pass, so a run without them is a clean BIST.
  localparam int BIST_CYCLES_MAX = 20000;

  task automatic test_bist_fault();
    logic [1:0]  expect_intake;
    logic [15:0] expect_slice [4];
    logic [15:0] expect_macros [1:5];
    logic [4:0]  expect_partitions;
    logic [31:0] value;
    logic [31:0] unused;
    bit          done_seen [1:5];
    int          outcome;
    int          polls_running;
    int          stop;
    longint      sent_cycle;
    longint      rec_drop_cycle;
    string       name;

    expect_intake = '0;
    void'($value$plusargs("expect_fail_intake=%h", expect_intake));
    foreach (expect_slice[s])
      expect_slice[s] = '0;
    void'($value$plusargs("expect_fail_slice0=%h", expect_slice[0]));
    void'($value$plusargs("expect_fail_slice1=%h", expect_slice[1]));
    void'($value$plusargs("expect_fail_slice2=%h", expect_slice[2]));
    void'($value$plusargs("expect_fail_slice3=%h", expect_slice[3]));
    expect_macros[1] = {14'h0, expect_intake};
    for (int s = 0; s < 4; s++)
      expect_macros[2 + s] = expect_slice[s];
    for (int p = 1; p <= 5; p++) begin
      expect_partitions[p - 1] = |expect_macros[p];
      done_seen[p] = 0;
    end
    $display("bist_fault: expected failing macros: intake %h, slices %h %h %h %h", expect_intake,
             expect_slice[0], expect_slice[1], expect_slice[2], expect_slice[3]);

    // start, and the closing of the record port that precedes the march
    sent_cycle = cycle;
    rec_drop_cycle = 0;
    fork
      begin
        while (rec_ready !== 1'b0 && cycle - sent_cycle < 2000)
          @(negedge clk);
        if (rec_ready === 1'b0)
          rec_drop_cycle = cycle;
      end
    join_none
    ring_access(STOP_TOP, BIST_CTRL, 1'b1, 32'h1, unused, outcome);
    if (outcome != RING_DONE)
      fail($sformatf("BIST start ended with outcome %0d", outcome));

    // Every result reads clear before the start. While the march runs a
    // partition may show failing macros, and only faulty ones; its fail bit is
    // the result and stays low until its done, after which nothing changes.
    polls_running = 0;
    stop = 0;
    do begin
      ring_read(3'(stop), stop == 0 ? BIST_STATUS : stop == 1 ? INTAKE_BIST_STATUS : SLICE_BIST_STATUS, value);
      if ($isunknown(value))
        fail($sformatf("stop %0d BIST_STATUS reads %h while BIST runs", stop, value));
      if (stop == 0) begin
        if (value[0] ? value[6:0] != {expect_partitions, |expect_partitions, 1'b1} : value[6:1] != '0)
          fail($sformatf("top BIST_STATUS %h while BIST runs", value));
      end else begin
        logic [15:0] macros;
        macros = stop == 1 ? {14'h0, value[17:16]} : value[31:16];
        name = stop == 1 ? "intake" : $sformatf("slice %0d", stop - 2);
        if ((macros & ~expect_macros[stop]) != '0)
          fail($sformatf("%s reports failing macros %h, of which only %h hold a fault", name, macros,
                         expect_macros[stop]));
        if (value[1] && !value[0])
          fail($sformatf("%s reports BIST fail before its done", name));
        if (done_seen[stop] && !value[0])
          fail($sformatf("%s BIST done fell", name));
        if (value[0] && (value[1] != |expect_macros[stop] || macros != expect_macros[stop]))
          fail($sformatf("%s BIST_STATUS %h once done, expected fail %b macros %h", name, value,
                         |expect_macros[stop], expect_macros[stop]));
        if (value[0] && !done_seen[stop] && (rec_drop_cycle == 0
            || ring_answer_cycle - rec_drop_cycle < longint'(MARCH_CYCLES_MIN)))
          fail($sformatf("%s reports BIST done in cycle %0d, rec_ready fell in cycle %0d: less than %0d cycles of march",
                         name, ring_answer_cycle, rec_drop_cycle, MARCH_CYCLES_MIN));
        if (value[0])
          done_seen[stop] = 1;
        else
          polls_running++;
      end
      stop = stop == 5 ? 0 : stop + 1;
      if (stop == 0) begin
        ring_read(STOP_TOP, BIST_CTRL, value);
        if ($isunknown(value))
          fail($sformatf("BIST_CTRL reads %h", value));
      end
    end while (stop != 0 || (value[0] && cycle - sent_cycle <= 2 * BIST_CYCLES_MAX));
    if (value[0])
      fail($sformatf("BIST_CTRL still reads 1 after %0d cycles", cycle - sent_cycle));
    if (polls_running < 10)
      fail($sformatf("bench: only %0d partition results read while BIST ran", polls_running));

    // results
    ring_read(STOP_TOP, BIST_CYCLES, value);
    if ($isunknown(value))
      fail($sformatf("BIST_CYCLES reads %h", value));
    $display("bist_fault: BIST_CYCLES %0d, %0d partition results read while BIST ran", value, polls_running);
    if (value < MARCH_CYCLES_MIN || value > BIST_CYCLES_MAX)
      fail($sformatf("BIST_CYCLES %0d outside %0d to %0d", value, MARCH_CYCLES_MIN, BIST_CYCLES_MAX));
    ring_read(STOP_TOP, BIST_STATUS, value);
    $display("bist_fault: top BIST_STATUS done %b fail %b, failing partitions %b (intake, slices 0 to 3 from the right), expected %b",
             value[0], value[1], value[6:2], expect_partitions);
    if (value[6:0] !== {expect_partitions, |expect_partitions, 1'b1})
      fail($sformatf("top BIST_STATUS %h, expected %h", value[6:0], {expect_partitions, |expect_partitions, 1'b1}));
    for (int p = 1; p <= 5; p++) begin
      logic [15:0] macros;
      ring_read(3'(p), p == 1 ? INTAKE_BIST_STATUS : SLICE_BIST_STATUS, value);
      macros = p == 1 ? {14'h0, value[17:16]} : value[31:16];
      name = p == 1 ? "intake" : $sformatf("slice %0d", p - 2);
      $display("bist_fault: %s BIST_STATUS done %b fail %b, failing macros %h, expected %h", name, value[0],
               value[1], macros, expect_macros[p]);
      if (value[0] !== 1'b1 || value[1] !== |expect_macros[p] || macros !== expect_macros[p])
        fail($sformatf("%s BIST_STATUS %h: done %b fail %b macros %h, expected done 1 fail %b macros %h", name,
                       value, value[0], value[1], macros, |expect_macros[p], expect_macros[p]));
      if (value[15:2] !== '0 || (p == 1 && value[31:18] !== '0))
        fail($sformatf("%s BIST_STATUS %h sets bits outside its fields", name, value));
    end

    // a core reset clears every result, failures included
    core_reset_pulse(20);
    check_bist_cleared();
    reopen_reservations();
  endtask

  // Cases written by the reference model
  logic [1279:0] directed_ops [0:4095];
  logic [1407:0] directed_expect [0:4095];
  logic [1343:0] directed_lines [$];
  logic [135:0]  directed_counters [$];
  logic [32:0]   directed_rdata [$];

  task automatic directed_check(int index);
    int bytes;
    int writes;
    logic [31:0] poison_expected [$];
    bytes = 0;
    foreach (directed_write_poison[i])
      poison_expected.push_back(0);
    while (directed_lines.size() != 0 && int'(directed_lines[0][15:8]) == index) begin
      logic [1343:0] entry;
      entry = directed_lines.pop_front();
      for (int b = 0; b < LINE_BYTES; b++) begin
        logic [53:0] address;
        if (!entry[64 + b])
          continue;
        bytes++;
        address = {entry[62:16], 7'(b)};
        if (!directed_image.exists(address)) begin
          fail($sformatf("directed case check %0d: byte %h never reached L2", index, address));
          continue;
        end
        if (directed_image[address].value !== entry[320 + 8*b +: 8])
          fail($sformatf("directed case check %0d: byte %h is %h, model %h", index, address,
                         directed_image[address].value, entry[320 + 8*b +: 8]));
        if (entry[192 + b])
          poison_expected[directed_image[address].write_index] = 1;
      end
    end
    if (bytes != directed_image.size())
      fail($sformatf("directed case check %0d: %0d bytes at L2, model %0d", index, directed_image.size(), bytes));
    foreach (directed_write_poison[i])
      if (directed_write_poison[i] !== poison_expected[i][0])
        fail($sformatf("directed case check %0d: line write %0d poison %b, model %b", index, i,
                       directed_write_poison[i], poison_expected[i][0]));
    writes = directed_write_poison.size();
    directed_image.delete();
    directed_write_poison.delete();
    while (directed_counters.size() != 0 && int'(directed_counters[0][15:8]) == index) begin
      logic [135:0] entry;
      logic [55:0] word;
      entry = directed_counters.pop_front();
      word = l2_word(entry[79:32]);
      if (word !== {entry[135:112], entry[111:80]})
        fail($sformatf("directed case check %0d: counter %h holds %h, model %h", index, entry[79:32], word,
                       {entry[135:112], entry[111:80]}));
    end
    $display("directed check %0d: %0d bytes in %0d line writes", index, bytes, writes);
  endtask

  task automatic test_directed();
    int position;
    int cases;
    int checks;
    $readmemh("tests/cases/directed_ops.hex", directed_ops);
    $readmemh("tests/cases/directed_expect.hex", directed_expect);
    for (int i = 0; i < 4096; i++) begin
      logic [1407:0] entry;
      entry = directed_expect[i];
      if ($isunknown(entry[7:0])) begin
        fail("directed: expected file ends without its end marker");
        break;
      end
      if (entry[7:0] == 8'hFF)
        break;
      case (entry[7:0])
        8'h01: directed_responses.push_back('{offset: entry[47:16], ticket: entry[55:48], wave: entry[79:56],
                                              hit: 0, measurable: 0, accept_cycle: 0, serial: 0});
        8'h02: directed_requests.push_back({24'h0, entry[15:8], entry[16], entry[79:32], entry[111:80]});
        8'h03: directed_rdata.push_back({entry[16], entry[63:32]});
        8'h04: directed_lines.push_back(entry[1343:0]);
        8'h05: directed_counters.push_back(entry[135:0]);
        default: fail($sformatf("directed: unknown expected entry %h", entry[7:0]));
      endcase
    end
    directed = 1;
    auto_record = 0;
    credit_delay_min = 1;
    credit_delay_max = 8;
    fill_latency_min = 2;
    fill_latency_max = 20;
    position = 0;
    cases = 0;
    checks = 0;
    forever begin
      logic [1279:0] op;
      op = directed_ops[position];
      position++;
      if ($isunknown(op[7:0]) || position >= 4096) begin
        fail("directed: operations end without the end marker");
        break;
      end
      if (op[7:0] == 8'hFF)
        break;
      case (op[7:0])
        8'h01: begin
          if (cases > 0)
            power_on();
          cases++;
        end
        8'h02: set_counter(op[103:56], op[167:144], op[55:24]);
        8'h03: rsv_queue.push_back('{counter: op[103:56], size: op[111:104], wave: op[135:112]});
        8'h04: begin
          wait_responses();
          wait_records();
          wait_cycles(32);
        end
        8'h05: rec_queue.push_back('{ticket: op[143:136], mask: op[199:168], parity: op[231:200],
                                     wave: op[135:112], data: op[1279:256]});
        8'h06: drain();
        8'h07, 8'h08: begin
          logic [31:0] value;
          int outcome;
          logic [32:0] model;
          ring_access(op[10:8], op[23:16], op[7:0] == 8'h07, op[55:24], value, outcome);
          model = directed_rdata.pop_front();
          if (outcome != (model[32] ? RING_ERROR : RING_DONE))
            fail($sformatf("directed: %s ended with outcome %0d, model error %b", stop_name(op[10:8], op[23:16]),
                           outcome, model[32]));
          else if (op[7:0] == 8'h08 && value !== model[31:0])
            fail($sformatf("directed: %s reads %h, model %h", stop_name(op[10:8], op[23:16]), value, model[31:0]));
          if (op[7:0] == 8'h07 && op[23:16] == DROP_TICKET && op[10:8] == STOP_INTAKE)
            scoreboard.drop_valid = 0;
          if (op[7:0] == 8'h07 && op[23:16] == DROP_COUNT && op[10:8] == STOP_INTAKE)
            scoreboard.drop_count = 0;
        end
        8'h09: flush();
        8'h0A: begin
          directed_check(int'(op[31:24]));
          checks++;
        end
        8'h0B: core_reset_pulse(20);
        default: fail($sformatf("directed: unknown operation %h", op[7:0]));
      endcase
    end
    if (directed_responses.size() != 0 || directed_requests.size() != 0 || directed_rdata.size() != 0
        || directed_lines.size() != 0 || directed_group_set.size() != 0)
      fail($sformatf("directed: model entries left over: %0d responses, %0d l2f, %0d ring, %0d lines",
                     directed_responses.size(), directed_requests.size(), directed_rdata.size(),
                     directed_lines.size()));
    if (cases < 11 || checks < 13)
      fail($sformatf("directed: only %0d cases and %0d checks ran", cases, checks));
    directed = 0;
    end_checks();
  endtask

  // Power-on values, identification, access errors and the ring's ends
  task automatic test_registers();
    logic [47:0] counter;
    logic [7:0] unmapped [4] = '{8'h07, 8'h08, 8'h80, 8'hFF};
    int outcome;
    counter = 48'h0000_0900_0000;
    set_counter(counter, 24'h090000, 32'd7);

    // values after power-on
    ring_check(STOP_TOP, TOP_ID, 32'h0000_0100);
    ring_check(STOP_TOP, BIST_CTRL, 32'h0);
    ring_check(STOP_TOP, BIST_STATUS, 32'h0);
    ring_check(STOP_TOP, BIST_CYCLES, 32'h0);
    ring_check(STOP_TOP, RELEASE_STATUS, {4'(CREDITS), 28'h0});
    ring_check(STOP_TOP, LINE_COUNT, 32'h0);
    ring_check(STOP_TOP, L2W_STALL_COUNT, 32'h0);
    ring_check(STOP_INTAKE, INTAKE_ID, 32'h0000_0201);
    for (logic [7:0] address = CONTROL; address <= INTAKE_BIST_STATUS; address++)
      ring_check(STOP_INTAKE, address, 32'h0);
    for (int s = 0; s < 4; s++) begin
      ring_check(3'(2 + s), SLICE_ID, {16'h0, 8'h03, 8'(2 + s)});
      ring_check(3'(2 + s), SLICE_BIST_STATUS, 32'h0);
    end

    // writes to read-only registers fail and change nothing
    for (int stop = 0; stop < 6; stop++) begin
      ring_expect_error(3'(stop), 8'h00, 1'b1);
      ring_check(3'(stop), 8'h00, {16'h0, stop == 0 ? 8'h01 : stop == 1 ? 8'h02 : 8'h03, 8'(stop)});
      if (stop >= 2)
        ring_expect_error(3'(stop), SLICE_BIST_STATUS, 1'b1);
    end
    ring_expect_error(STOP_TOP, BIST_STATUS, 1'b1);
    ring_expect_error(STOP_TOP, BIST_CYCLES, 1'b1);
    ring_expect_error(STOP_TOP, RELEASE_STATUS, 1'b1);
    ring_expect_error(STOP_INTAKE, STATUS, 1'b1);
    ring_expect_error(STOP_INTAKE, DROP_WAVE, 1'b1);
    ring_expect_error(STOP_INTAKE, INTAKE_BIST_STATUS, 1'b1);
    ring_check(STOP_TOP, RELEASE_STATUS, {4'(CREDITS), 28'h0});
    ring_sync();

    // addresses mapped at no stop
    foreach (unmapped[i]) begin
      ring_expect_error(STOP_TOP, unmapped[i], 1'b0);
      ring_expect_error(STOP_TOP, unmapped[i], 1'b1);
    end
    ring_expect_error(STOP_INTAKE, 8'h0B, 1'b0);
    ring_expect_error(STOP_INTAKE, 8'h0B, 1'b1);
    ring_expect_error(STOP_INTAKE, 8'hC3, 1'b0);
    for (int s = 0; s < 4; s++) begin
      ring_expect_error(3'(2 + s), 8'h02, 1'b0);
      ring_expect_error(3'(2 + s), 8'h55, 1'b1);
    end

    // frames to no stop come out unchanged
    ring_outcome(3'd6, 8'h00, 1'b0, 32'h1234_5678, outcome);
    if (outcome != RING_NOT_DONE)
      fail("frame to stop 6 was performed");
    ring_outcome(3'd7, 8'h3C, 1'b1, 32'hCAFE_F00D, outcome);
    if (outcome != RING_NOT_DONE)
      fail("frame to stop 7 was performed");

    // two frames in the ring at once: neither is lost, and one that reaches
    // its stop busy goes on unchanged
    send_frames('{{STOP_INTAKE, 1'b0, 2'b00, 2'b01, INTAKE_ID}, {STOP_INTAKE, 1'b0, 2'b00, 2'b10, INTAKE_ID}},
                '{32'h0, 32'h0});
    if (ring_frames.size() != 2)
      fail($sformatf("%0d frames came back from two sent together", ring_frames.size()));
    else begin
      int performed;
      performed = 0;
      foreach (ring_frames[i]) begin
        if (ring_frames[i].header[15:12] != {STOP_INTAKE, 1'b0} || ring_frames[i].header[7:0] != INTAKE_ID
            || ring_frames[i].header[10])
          fail($sformatf("frame %h came back from two sent together", ring_frames[i].header));
        if (ring_frames[i].header[11]) begin
          performed++;
          if (ring_frames[i].data != 32'h0000_0201)
            fail($sformatf("ID read in two frames gave %h", ring_frames[i].data));
        end else if (ring_frames[i].data != 32'h0)
          fail($sformatf("frame forwarded by a busy stop came back with data %h", ring_frames[i].data));
      end
      if (performed == 0 || ring_frames[0].header[9:8] == ring_frames[1].header[9:8])
        fail("two frames sent together: none performed, or one came back twice");
    end
    ring_frames.delete();
    send_frames('{{STOP_INTAKE, 1'b0, 2'b00, 2'b01, INTAKE_ID}, {3'd4, 1'b0, 2'b00, 2'b10, SLICE_ID}},
                '{32'h0, 32'h0});
    if (ring_frames.size() != 2)
      fail($sformatf("%0d frames came back from two sent together to stops 1 and 4", ring_frames.size()));
    else
      foreach (ring_frames[i])
        if (ring_frames[i].header[11:10] != 2'b10
            || ring_frames[i].data != (ring_frames[i].header[15:13] == STOP_INTAKE ? 32'h0201 : 32'h0304))
          fail($sformatf("frame %h with data %h came back from two sent together to stops 1 and 4",
                         ring_frames[i].header, ring_frames[i].data));
    ring_frames.delete();

    // A frame right behind one that passes a stop is performed there: the stop
    // must find the second header on the flit after the first frame's last.
    for (int stop = 0; stop < 6; stop++) begin
      logic [15:0] passing;
      logic [15:0] header;
      logic [31:0] id;
      passing = {3'd7, 1'b0, 2'b00, 2'b11, 8'h3C};
      header = {3'(stop), 1'b0, 2'b00, 2'b01, 8'h00};
      id = {16'h0, stop == 0 ? 8'h01 : stop == 1 ? 8'h02 : 8'h03, 8'(stop)};
      send_frames('{passing, header}, '{32'h1357_9BDF, 32'h0});
      if (ring_frames.size() != 2) begin
        fail($sformatf("%0d frames came back from a frame to stop 7 followed by one to stop %0d",
                       ring_frames.size(), stop));
      end else begin
        foreach (ring_frames[i]) begin
          if (ring_frames[i].header[15:13] == 3'd7) begin
            if (ring_frames[i].header != passing || ring_frames[i].data != 32'h1357_9BDF)
              fail($sformatf("frame to stop 7 came back as %h with data %h", ring_frames[i].header,
                             ring_frames[i].data));
          end else if (ring_frames[i].header != (header | 16'h0800) || ring_frames[i].data != id) begin
            fail($sformatf("ID read of stop %0d right behind a passing frame came back as %h with data %h",
                           stop, ring_frames[i].header, ring_frames[i].data));
          end
        end
      end
      ring_frames.delete();
    end

    // counters count, stop nowhere and clear on a write of any value
    auto_record = 1;
    for (int i = 0; i < 30; i++)
      reserve(counter, i % 10 == 3 ? 200 : random_range(0, 128));
    drain();
    check_error_registers();
    check_release_registers();
    ring_write(STOP_INTAKE, SIZE_COUNT, 32'h1234);
    scoreboard.size_count = 0;
    ring_write(STOP_TOP, LINE_COUNT, 32'h0);
    scoreboard.line_count = 0;
    stall_clear("registers");
    check_error_registers();
    check_release_registers();
    for (int i = 0; i < 30; i++)
      reserve(counter, random_range(0, 128));
    drain();
    check_release_registers();

    // a frame that some stop already performed passes its own stop unchanged
    send_frames('{{STOP_TOP, 1'b1, 2'b10, 2'b11, LINE_COUNT}}, '{32'hDEAD_BEEF});
    if (ring_frames.size() != 1 || ring_frames[0].header != {STOP_TOP, 1'b1, 2'b10, 2'b11, LINE_COUNT}
        || ring_frames[0].data != 32'hDEAD_BEEF)
      fail("frame with done set was not passed on unchanged");
    ring_frames.delete();
    check_release_registers();

    // CONTROL.reset_hold: set by a core reset alone, left by a write with bit 1
    // clear, cleared by a write with bit 1 set; a reservation waits meanwhile
    begin
      longint accepted_before;
      core_reset_pulse(20);
      accepted_before = rsv_accepted;
      reserve(counter, 16);
      ring_check(STOP_INTAKE, CONTROL, 32'h2);
      ring_sync();
      ring_write(STOP_INTAKE, CONTROL, 32'h0);
      ring_check(STOP_INTAKE, CONTROL, 32'h2);
      ring_sync();
      if (rsv_accepted != accepted_before || !rsv_req_valid)
        fail("reservation taken while CONTROL.reset_hold is set");
      reopen_reservations();
      drain();
    end

    // power-on in mid-traffic clears the credit count, the fill tag and the
    // reservation hold that a core reset alone just set
    credits_withheld = 1;
    for (int i = 0; i < 40; i++)
      reserve(counter + 48'h40 * 48'(i % 3), 128);
    wait_cycles(200);
    if (l2w_outstanding != CREDITS)
      fail("bench: credits not used up before the power-on");
    rsv_queue.delete();
    rec_queue.delete();
    core_reset_pulse(20);
    credits_withheld = 0;
    power_on();
    ring_check(STOP_TOP, RELEASE_STATUS, {4'(CREDITS), 28'h0});
    ring_check(STOP_TOP, LINE_COUNT, 32'h0);
    ring_check(STOP_TOP, L2W_STALL_COUNT, 32'h0);
    ring_check(STOP_INTAKE, CONTROL, 32'h0);
    ring_sync();
    reserve(counter + 48'h100, 8);
    for (int i = 0; i < 60; i++)
      reserve(counter, random_range(0, 128));
    drain();
    end_checks();
  endtask

  // FLUSHES UNDER TRAFFIC
  bit stream_on;
  bit stream_running;
  int status_reads_covered;

  // A request on rsv_req in every cycle, mostly on the first counter
  task automatic reservation_stream(logic [47:0] counters [6]);
    stream_running = 1;
    while (stream_on) begin
      if (rsv_queue.size() < 2)
        reserve(chance(70) ? counters[0] : counters[random_range(1, 5)],
                chance(4) ? random_range(129, 255) : random_range(0, 128));
      @(negedge clk);
    end
    stream_running = 0;
  endtask

  // One offset handed out twice makes every later byte of its counter collide
  // in the scoreboard, so the run ends soon after the first failure, once the
  // responses on the stale offset are in.
  bit race_watch;

  task automatic race_watcher();
    wait (failures != 0 || !race_watch);
    if (!race_watch)
      return;
    wait_cycles(40);
    $display("flush race: stopped after the first failure");
    $display("BENCH FAIL");
    $finish;
  endtask

  // Flush written and CONTROL polled back to back. Every counter reserved
  // before the write was sent and not written back since must have been
  // written back by the time CONTROL.flush reads 0.
  task automatic flush_under_traffic(string label);
    ring_result_t result;
    longint sent;
    int polls;
    flush_window = 1;
    ring_job(STOP_INTAKE, CONTROL, 1'b1, 32'h1, RING_DONE, result);
    sent = result.sent_cycle;
    polls = 0;
    do begin
      ring_job(STOP_INTAKE, CONTROL, 1'b0, 32'h0, RING_DONE, result);
      polls++;
    end while (result.data[0] && polls < 20);
    flush_window = 0;
    if (result.data[0])
      fail($sformatf("%s: CONTROL.flush still 1 after %0d polls", label, polls));
    foreach (counter_accept_cycle[counter])
      if (counter_accept_cycle[counter] < sent
          && !(counter_write_back_cycle.exists(counter)
               && counter_write_back_cycle[counter] > counter_accept_cycle[counter]))
        fail($sformatf("%s: counter %h reserved in cycle %0d not written back by the flush sent in cycle %0d",
                       label, counter, counter_accept_cycle[counter], sent));
  endtask

  // Flushes started over the ring at every phase against a steady stream of
  // hits, so that some reservation is accepted in a flush's first cycle. The
  // responses are taken at random half the time, in one cycle of six, or at
  // random 15% of the time. The last two leave the reservation pipeline empty
  // before most acceptances.
  task automatic test_flush_race();
    localparam int TRIALS = 60;
    int percent [3] = '{50, 0, 15};
    int period [3] = '{0, 6, 0};
    logic [47:0] counters [6];
    logic [31:0] start [6];
    longint unsigned write_backs_before;
    for (int i = 0; i < 6; i++) begin
      counters[i] = 48'h0000_0D00_0000 + 48'(i) * 48'h40;
      start[i] = $urandom & 32'h0FFF_FFFF;
      set_counter(counters[i], 24'h0D0000 + 24'(4 * i), start[i]);
    end
    auto_record = 1;

    // six counters cached
    for (int i = 0; i < 6; i++)
      reserve(counters[i], 4);
    drain();
    for (int i = 0; i < 6; i++)
      start[i] += 32'd4;

    // the stream
    flush_traffic = 1;
    stream_on = 1;
    race_watch = 1;
    fork
      reservation_stream(counters);
      race_watcher();
    join_none
    write_backs_before = traffic_write_backs;
    for (int kind = 0; kind < 3; kind++) begin
      rsp_ready_percent = percent[kind];
      rsp_ready_period = period[kind];
      wait_cycles(200);
      /*verilator unroll_disable*/
      for (int trial = 0; trial < TRIALS; trial++) begin
        wait_cycles(trial % 13);
        flush_under_traffic($sformatf("flush race, stream %0d, trial %0d", kind, trial));
      end
    end
    stream_on = 0;
    wait (!stream_running);
    wait_responses();

    // a last flush with the port idle: L2 holds every counter's start plus
    // the sizes answered on it
    flush_under_traffic("flush race, idle");
    foreach (counters[i]) begin
      logic [31:0] expected;
      expected = start[i] + 32'(answered_bytes.exists(counters[i]) ? answered_bytes[counters[i]] : 0);
      if (l2_word(counters[i])[31:0] !== expected)
        fail($sformatf("flush race: L2 holds offset %h for counter %h, expected %h from the sizes answered on it",
                       l2_word(counters[i])[31:0], counters[i], expected));
    end
    $display("flush race: %0d flushes, %0d write-backs, %0d reservations", 3 * TRIALS + 1,
             traffic_write_backs - write_backs_before, rsv_accepted);
    if (traffic_write_backs - write_backs_before < 3 * TRIALS)
      fail("flush race: fewer write-backs than flushes");
    race_watch = 0;
    counter_model.flush_performed();
    flush_traffic = 0;
    rsp_ready_percent = 100;
    rsp_ready_period = 0;
    end_checks();
  endtask

  // Flush of an idle unit with L2 taking l2f_req one cycle in one_in, and
  // CONTROL and STATUS polled back to back (or STATUS alone until bit 17 reads
  // 0). A write-back accepted after the flush write was sent shows that the
  // flush runs, so with offer set a reservation waits on rsv_req from then on.
  task automatic flush_slow_l2(string label, logic [47:0] waiting, int one_in, bit by_status, bit offer);
    ring_result_t result;
    int unsigned job;
    int due;
    int polls;
    int covered;
    bit running;
    bit watch_status;
    counter_model.flush_begin();
    due = counter_model.flush_expected.size();
    write_back_cycles.delete();
    write_backs_due = due;
    flush_armed = 1;
    ready_reported = 0;
    l2f_ready_one_in = one_in;
    job = ring_post(STOP_INTAKE, CONTROL, 1'b1, 32'h1, 32'h0, 32'h0, RING_DONE);
    while (ring_jobs_done <= job && !rsv_closed)
      @(negedge clk);
    counter_model.flush_performed();
    if (offer)
      reserve(waiting, 8);
    while (ring_jobs_done <= job)
      @(negedge ring_clk);

    polls = 0;
    covered = 0;
    running = 1;
    watch_status = by_status;
    while (running && polls < 400) begin
      logic [7:0] address;
      int accepted;
      if (watch_status)
        address = STATUS;
      else if (by_status)
        address = CONTROL;
      else
        address = polls % 2 == 0 ? CONTROL : STATUS;
      ring_job(STOP_INTAKE, address, 1'b0, 32'h0, RING_DONE, result);
      polls++;
      accepted = 0;
      foreach (write_back_cycles[i])
        if (write_back_cycles[i] <= result.answer_cycle)
          accepted++;
      if (address == CONTROL) begin
        running = result.data[0];
        if (!running && accepted < due)
          fail($sformatf("%s: CONTROL.flush reads 0 in cycle %0d with %0d of %0d write-backs accepted on l2f_req",
                         label, result.answer_cycle, accepted, due));
      end else begin
        watch_status = watch_status && result.data[17];
        if (!result.data[17] && accepted < due)
          fail($sformatf("%s: STATUS reads %h in cycle %0d with %0d of %0d write-backs accepted on l2f_req",
                         label, result.data, result.answer_cycle, accepted, due));
        if (write_wait_start <= result.sent_cycle && write_wait_last >= result.answer_cycle) begin
          covered++;
          if (!result.data[16])
            fail($sformatf("%s: STATUS reads %h while a write-back waited on l2f_req from cycle %0d to %0d",
                           label, result.data, result.sent_cycle, result.answer_cycle));
        end
      end
    end
    if (running)
      fail($sformatf("%s: CONTROL.flush still 1 after %0d polls", label, polls));
    if (flush_armed || rsv_closed)
      fail($sformatf("%s: %0d write-backs not accepted after CONTROL.flush read 0", label, write_backs_due));
    flush_armed = 0;
    rsv_closed = 0;
    counter_model.flush_end();
    l2f_ready_one_in = 0;
    $display("%s: %0d write-backs, %0d polls, %0d STATUS reads inside a wait on l2f_req", label, due, polls, covered);
    status_reads_covered += covered;
  endtask

  task automatic test_flush_slow_l2();
    localparam int CASES = 6;
    int cached [CASES] = '{17, 17, 32, 24, 32, 8};
    int one_in [CASES] = '{200, 200, 4, 50, 2, 1};
    bit by_status [CASES] = '{0, 1, 0, 1, 0, 0};
    bit offer [CASES] = '{1, 0, 1, 1, 1, 1};
    logic [47:0] counters [32];
    for (int i = 0; i < 32; i++) begin
      counters[i] = 48'h0000_0E00_0000 + 48'(i) * 48'h40;
      set_counter(counters[i], 24'h0E0000 + 24'(4 * i), $urandom & 32'h0FFF_FFFF);
    end
    auto_record = 1;
    for (int c = 0; c < CASES; c++) begin
      for (int i = 0; i < cached[c]; i++)
        reserve(counters[i], random_range(1, 128));
      for (int i = 0; i < 2 * cached[c]; i++)
        reserve(counters[random_range(0, cached[c] - 1)], random_range(0, 128));
      drain();
      flush_slow_l2($sformatf("slow L2, %0d counters, ready one cycle in %0d%s%s", cached[c], one_in[c],
                              by_status[c] ? ", STATUS polled" : "", offer[c] ? "" : ", no reservation"),
                    counters[c], one_in[c], by_status[c], offer[c]);
      drain();
    end
    if (status_reads_covered == 0)
      fail("bench: no STATUS read fell inside a wait on l2f_req");
    end_checks();
  endtask

  // WATCHDOG
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "ring_reset")
      watchdog_us = 250;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  // Each test is its own process, to keep the simulator's code for each small
  bit test_started;
  bit test_finished;
  longint unsigned minimum_records = 100;
  longint unsigned minimum_lines = 50;
  longint unsigned minimum_ring = 8;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);
    $assertoff;
    power_on();
    test_started = 1;
    case (test_name)
      "workload", "reservations", "records", "bad_records", "core_reset", "ring_reset", "bist", "bist_fault",
      "directed", "registers", "l2w_stall", "flush_race", "flush_slow_l2", "flush": wait (test_finished);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ring_sync();
    if (ring_frames.size() != 0)
      fail($sformatf("%0d ring frames came back that no access waited for", ring_frames.size()));
    $display("run %s: %0d reservations, %0d responses, %0d records (%0d dropped), %0d lines, %0d bytes, %0d l2f requests, %0d ring accesses, %0d cycles",
             test_name, rsv_accepted, rsp_received, rec_accepted, scoreboard.total_drops, scoreboard.total_lines,
             scoreboard.total_bytes, l2f_requests, ring_accesses, cycle);
    $display("run %s: %0d L2W_STALL_COUNT reads, %0d of them exact, %0d stall cycles in the model over the run",
             test_name, stall_reads, stall_exact_reads, scoreboard.stall_total(scoreboard.stall_evaluated));
    if (rec_accepted < minimum_records || scoreboard.total_lines < minimum_lines || ring_accesses < minimum_ring)
      fail($sformatf("run did too little: %0d records, %0d lines, %0d ring accesses", rec_accepted,
                     scoreboard.total_lines, ring_accesses));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      minimum_records = 2500;
      minimum_lines = 2500;
      test_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reservations") begin
      test_reservations();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "records") begin
      test_records();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bad_records") begin
      test_bad_records();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring_reset") begin
      minimum_ring = 60;
      test_ring_reset();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1;
    end
  end

  // Traffic after a run with faulty macros would meet their stuck bits, so this one makes none.
  initial begin
    wait (test_started);
    if (test_name == "bist_fault") begin
      minimum_records = 0;
      minimum_lines = 0;
      test_bist_fault();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "directed") begin
      test_directed();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "l2w_stall") begin
      test_l2w_stall();
      test_finished = 1;
    end
  end

  // flush runs both flush tests, one after the other
  initial begin
    wait (test_started);
    if (test_name == "flush_race" || test_name == "flush")
      test_flush_race();
    if (test_name == "flush_slow_l2" || test_name == "flush")
      test_flush_slow_l2();
    if (test_name == "flush_race" || test_name == "flush_slow_l2" || test_name == "flush")
      test_finished = 1;
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      minimum_ring = 80;
      test_registers();
      test_finished = 1;
    end
  end

endmodule
