// Unit test of the release path: bitmap, find-first, descriptor queue, sequencer, lanes and L2 write port.
module tb_oau_release;
  import oau_pkg::*;

  // SETTINGS
  string scenario;
  string fault;
  int    seed;
  int    total;             // tickets in the run
  int    latency_bound;     // the specification's bound, cycles
  int    counters;          // append buffers the tickets are spread over
  int    stay_percent;      // chance that a reservation uses the previous one's counter, 0 for round robin
  int    previous_counter = 0;
  int    start_offset;      // first offset of every counter
  int    fixed_size;        // size of every reservation, or -1 for random
  int    zero_percent;      // share of zero-size reservations when random
  int    poison_percent;
  int    shuffle;           // completions may run this far ahead of the oldest
  int    spacing;           // cycles between completions, at least 1
  int    credit_delay_min;
  int    credit_delay_max;
  int    starve_period;     // L2 withholds credits for starve_length of every starve_period cycles
  int    starve_length;
  int    alloc_lead;        // cycles between a ticket's allocation reaching release and its completion
  int    withhold_percent;  // chance per cycle that L2 starts withholding credits
  int    withhold_max;      // longest withholding, cycles
  int    small_percent;     // share of sizes from 1 to 24 bytes when random
  int    pause_percent;     // chance per cycle that completions pause
  int    pause_max;         // longest pause, cycles

  localparam int WINDOW_LINES = 2 * TICKETS;
  localparam int RING = 16;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic ring_reset_core_n = 1'b0;

  always #370 clk = ~clk;

  // DUT SIGNALS
  logic                   cmp_valid = 1'b0;
  logic [TICKET_BITS-1:0] cmp_ticket = '0;
  logic                   cmp_poison = 1'b0;
  logic                   desc_valid = 1'b0;
  logic [DESC_BITS-1:0]   desc_data = '0;
  logic                   desc_credit;
  logic [TICKET_BITS:0]   alloc_tail = '0;
  logic [TICKET_BITS:0]   rel_head;
  logic                   rd_valid;
  logic [TICKET_BITS-1:0] rd_ticket;
  logic                   lane_load;
  logic                   lane_merge;
  logic                   lane_close_open;
  logic                   lane_close_first;
  logic [6:0]             lane_offset;
  logic [7:0]             lane_limit;
  logic                   l2w_valid;
  logic [LINE_BITS-1:0]   l2w_line;
  logic                   l2w_poison;
  logic                   l2w_credit = 1'b0;
  logic                   l2w_sent;
  logic                   line_sent;
  logic [3:0]             credits;
  logic                   credit_stall;
  logic [3:0]             rel_valid = '0;
  logic [511:0]           rel_data [4];
  logic [255:0]           lane_data [4];
  logic [31:0]            lane_enable [4];

  // The top closes the port while the core domain is in reset.
  assign l2w_sent = l2w_valid & core_reset_n;

  // DUT
  oau_release u_release (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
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
    .l2w_valid(l2w_valid),
    .l2w_line(l2w_line),
    .l2w_poison(l2w_poison),
    .l2w_credit(l2w_credit),
    .l2w_sent(l2w_sent),
    .line_sent(line_sent),
    .credits(credits),
    .credit_stall(credit_stall)
  );

  for (genvar s = 0; s < 4; s++) begin : g_lane
    oau_release_lane #(
      .LANE(s)
    ) u_lane (
      .clk(clk),
      .reset_n(core_reset_n),
      .load(lane_load),
      .merge(lane_merge),
      .close_open(lane_close_open),
      .close_first(lane_close_first),
      .offset(lane_offset),
      .limit(lane_limit),
      .rel_valid(rel_valid[s]),
      .rel_data(rel_data[s]),
      .data(lane_data[s]),
      .enable(lane_enable[s])
    );
  end

  // TICKETS
  // Serial s is the s-th reservation of the run; its ticket is s mod 256.
  longint address [];       // byte address of the first reserved byte
  int     size [];
  bit     poisoned [];
  int     landing [];       // cycle at the end of which its record is in the slices
  int     read_cycle [];    // cycle its read was presented, -1 before
  bit     completed [];
  bit     abandoned [];     // in flight at a core reset
  int     received_bytes [];
  int     complete_cycle [];    // first cycle in which it is complete at the head
  bit     decided [];           // the line with its last bytes is decided
  int     decision_cycle [];
  int     decision_tickets [];  // tickets carried by that line

  longint expect_serial [longint];
  byte    expect_value [longint];
  bit     received [longint];

  longint next_offset [];

  // WINDOW
  // The slices' contents, with the cycle at whose end each pending write lands.
  byte window [WINDOW_LINES][128];

  typedef struct {
    int  cycle;
    int  serial;
  } write_t;

  write_t pending_writes [$];

  // RUN STATE
  int cycle = 0;
  int errors = 0;
  int allocated = 0;        // serials allocated and visible to release
  int epoch = 0;            // first serial after the last core reset; its ticket is 0
  int reset_at [$];         // cycles at which a core reset starts
  int reset_length = 20;
  int reset_end = -1;
  int resets = 0;
  int desc_sent = 0;
  int desc_credits = DESC_QUEUE;
  int credit_due [$];       // cycles at which a descriptor credit reaches the intake model
  int desc_loop = 5;        // cycles from a descriptor credit leaving release to the next descriptor arriving
  int completions = 0;
  int oldest_open = 0;
  int last_completed = 0;
  int last_completion_cycle = -1000;
  int allocate_cycle [];
  int released_head = 0;    // rel_head as the intake model sees it, unwrapped
  logic [TICKET_BITS:0] head_seen = '0;

  int l2_credits = L2W_CREDITS;
  int withheld_until = 0;
  int paused_until = 0;
  int credit_return_cycle [$];
  int lines = 0;
  int first_line_cycle = -1;
  int last_line_cycle = -1;
  int last_line_max_serial = -1;
  int latency_max = 0;
  int latency_min = 1 << 30;
  int poisoned_lines = 0;
  int merged_lines = 0;
  int fault_done = 0;
  int uncontended_count = 0;

  // How often the sequencer's latency check was armed.
  always @(posedge clk) begin
    if (core_reset_n && u_release.u_sequencer.uncontended) begin
      uncontended_count++;
    end
  end

  logic [511:0] read_data [RING][4];
  logic         read_valid [RING];

  // HELPERS
  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(0, high - low));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ALLOCATION
  task automatic allocate();
    int s;
    int counter;
    longint offset;
    s = allocated;
    counter = (s == 0 || random_range(0, 99) >= stay_percent) ? random_range(0, counters - 1) : previous_counter;
    if (stay_percent == 0) begin
      counter = s % counters;
    end
    previous_counter = counter;
    size[s] = fixed_size >= 0 ? fixed_size
            : (random_range(0, 99) < zero_percent ? 0
               : random_range(1, small_percent > 0 && random_range(0, 99) < small_percent ? 24 : 128));
    offset = next_offset[counter];
    next_offset[counter] = offset + size[s];
    address[s] = (longint'(counter + 1) << 30) + offset;
    poisoned[s] = random_range(0, 99) < poison_percent;
    landing[s] = -1;
    read_cycle[s] = -1;
    completed[s] = 1'b0;
    abandoned[s] = 1'b0;
    received_bytes[s] = 0;
    complete_cycle[s] = -1;
    decided[s] = 1'b0;
    allocate_cycle[s] = cycle;
    for (int i = 0; i < size[s]; i++) begin
      longint a;
      a = address[s] + i;
      expect_serial[a] = s;
      expect_value[a] = byte'($urandom);
    end
    allocated++;
  endtask

  // COMPLETION
  // A completion driven at this edge is at release in the next cycle x, and
  // its record lands in the slices at the end of x+1, as with the intake's
  // register stage in front of release.
  function automatic int pick_completion();
    int oldest;
    int limit;
    int choices [$];
    while (oldest_open < allocated && completed[oldest_open]) begin
      oldest_open++;
    end
    oldest = oldest_open;
    limit = oldest + shuffle;
    for (int s = oldest; s < allocated && s <= limit; s++) begin
      if (!completed[s] && cycle - allocate_cycle[s] >= alloc_lead) begin
        choices.push_back(s);
      end
    end
    if (choices.size() == 0) begin
      return -1;
    end
    if (shuffle == 0) begin
      return choices[0];
    end
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  task automatic complete_ticket(int s);
    write_t w;
    landing[s] = cycle + (fault == "late_write" ? 6 : 2);
    complete_cycle[s] = cycle + 1 + COMPLETE_DELAY + int'(fault == "complete_late") - int'(fault == "complete_early");
    completed[s] = 1'b1;
    completions++;
    last_completed = s;
    w.cycle = landing[s];
    w.serial = s;
    pending_writes.push_back(w);
    cmp_valid <= 1'b1;
    cmp_ticket <= TICKET_BITS'(s - epoch);
    cmp_poison <= poisoned[s];
  endtask

  // The intake writes exactly the reserved bytes into lines 2t and 2t+1.
  task automatic land_write(int s);
    int t;
    int r;
    t = (s - epoch) % TICKETS;
    if (s - TICKETS >= epoch && size[s - TICKETS] > 0 && !(read_cycle[s - TICKETS] >= 0 && read_cycle[s - TICKETS] + 4 <= cycle)) begin
      fail($sformatf("record of serial %0d lands before the read of serial %0d has left the slices", s, s - TICKETS));
    end
    r = int'(address[s] % 128);
    for (int i = 0; i < size[s]; i++) begin
      int p;
      p = r + i;
      window[2 * t + p / 128][p % 128] = expect_value[address[s] + i];
    end
  endtask

  // SLICE READ
  // A read presented in cycle m sees every write landed by the end of m and
  // returns in cycle m+4.
  task automatic slice_read(int t);
    int s;
    logic [511:0] value [4];
    s = -1;
    for (int k = released_head; k < allocated; k++) begin
      if ((k - epoch) % TICKETS == t && read_cycle[k] < 0) begin
        s = k;
        break;
      end
    end
    if (s < 0) begin
      fail($sformatf("read of ticket %0d, which is not in flight", t));
    end else begin
      if (!completed[s] || landing[s] > cycle) begin
        fail($sformatf("read of serial %0d before its record is in the slices", s));
      end
      read_cycle[s] = cycle;
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int b = 0; b < 32; b++) begin
        value[slice][8*b +: 8] = window[2 * t][32 * slice + b];
        value[slice][256 + 8*b +: 8] = window[2 * t + 1][32 * slice + b];
      end
    end
    if (fault == "data" && fault_done == 0 && s >= 0 && size[s] > 0) begin
      value[0][7:0] = ~value[0][7:0];
      value[1][7:0] = ~value[1][7:0];
      value[2][7:0] = ~value[2][7:0];
      value[3][7:0] = ~value[3][7:0];
      value[0][263:256] = ~value[0][263:256];
      value[3][511:504] = ~value[3][511:504];
      fault_done = 1;
    end
    read_valid[(cycle + 4) % RING] = 1'b1;
    read_data[(cycle + 4) % RING] = value;
  endtask

  // L2
  task automatic l2_take_line();
    logic [255:0] data;
    logic [31:0]  enable;
    int           low;
    int           high;
    bit           any_poison;
    int           count;
    int           latest;
    int           finished [$];
    count = 0;
    low = 1 << 30;
    high = -1;
    any_poison = 1'b0;
    latest = -1;
    if (l2_credits == 0) begin
      fail("line sent without a credit");
    end
    l2_credits--;
    if (starve_period == 0 || (cycle % starve_period) >= starve_length) begin
      credit_return_cycle.push_back(cycle + random_range(credit_delay_min, credit_delay_max));
    end else begin
      credit_return_cycle.push_back(cycle - (cycle % starve_period) + starve_length + random_range(credit_delay_min, credit_delay_max));
    end
    for (int lane = 0; lane < 4; lane++) begin
      data = lane_data[lane];
      enable = lane_enable[lane];
      for (int b = 0; b < 32; b++) begin
        if (enable[b]) begin
          longint a;
          int s;
          a = longint'(l2w_line) * 128 + 32 * lane + b;
          count++;
          if (!expect_serial.exists(a)) begin
            fail($sformatf("line %0h byte %0d enabled but never reserved", l2w_line, 32 * lane + b));
            continue;
          end
          s = int'(expect_serial[a]);
          if (received.exists(a)) begin
            fail($sformatf("byte %0h of serial %0d sent twice", a, s));
          end
          received[a] = 1'b1;
          received_bytes[s]++;
          if (received_bytes[s] == size[s]) begin
            finished.push_back(s);
          end
          if (data[8*b +: 8] != expect_value[a]) begin
            fail($sformatf("byte %0h of serial %0d: %02h, expected %02h", a, s, data[8*b +: 8], expect_value[a]));
          end
          low = s < low ? s : low;
          high = s > high ? s : high;
          any_poison |= poisoned[s];
          latest = landing[s] > latest ? landing[s] : latest;
        end
      end
    end
    if (count == 0) begin
      fail($sformatf("line %0h sent without enabled bytes", l2w_line));
      return;
    end
    if (low < last_line_max_serial) begin
      fail($sformatf("line %0h carries serial %0d after serial %0d was sent", l2w_line, low, last_line_max_serial));
    end
    for (int s = low; s <= high; s++) begin
      if (size[s] == 0 && s != low) begin
        fail($sformatf("line %0h merged across zero-size serial %0d", l2w_line, s));
      end
    end
    last_line_max_serial = high;
    foreach (finished[i]) begin
      decided[finished[i]] = 1'b1;
      decision_cycle[finished[i]] = cycle - DECISION_DELAY;
      decision_tickets[finished[i]] = high - low + 1;
    end
    if (high > low) begin
      merged_lines++;
    end
    if (l2w_poison != any_poison) begin
      fail($sformatf("line %0h poison %0b, expected %0b", l2w_line, l2w_poison, any_poison));
    end
    poisoned_lines += int'(l2w_poison);
    if (cycle - latest > latency_max) begin
      latency_max = cycle - latest;
    end
    if (cycle - latest < latency_min) begin
      latency_min = cycle - latest;
    end
    if (latency_bound > 0 && cycle - latest > latency_bound) begin
      fail($sformatf("line %0h sent %0d cycles after its last write", l2w_line, cycle - latest));
    end
    lines++;
    if (first_line_cycle < 0) begin
      first_line_cycle = cycle;
    end
    last_line_cycle = cycle;
  endtask

  // STALL FLAG
  // The specification completes a ticket 11 cycles after its record is
  // accepted, and the top takes 8 of them to bring its completion to cmp_valid
  // here, so a ticket is complete 3 cycles after its cycle on cmp_valid.
  localparam int COMPLETE_DELAY = 3;
  localparam int DECISION_DELAY = 6;   // decision to send a line to its l2w_valid
  localparam int MERGE_LIMIT = 4;

  // Per cycle since power-on: l2w_credit and l2w_sent cycles up to and
  // including it, the core reset and the flag. The credit sums run on through
  // a core reset alone.
  int credit_sum [$];
  int sent_sum [$];
  bit core_up [$];
  logic flag_seen [$];

  int stall_evaluated = -1;
  int stall_head = 0;
  bit bytes_seen = 1'b0;
  int bytes_decision;
  int bytes_tickets;
  bit zero_seen = 1'b0;
  int zero_pass;

  int flags_checked = 0;
  int flags_in_reset = 0;
  int flags_skipped = 0;
  int stall_cycles = 0;
  int stall_zero_head = 0;
  int stall_span_head = 0;
  int stall_after_reset = 0;
  int stall_onsets = 0;          // stalls that start as the head becomes complete
  int merge_limit_passes = 0;
  int stall_errors = 0;

  // Moves the head past the tickets released by cycle t. A ticket with bytes
  // goes in the cycle after the decision on its last line, one of size zero in
  // the cycle after it passes.
  function automatic void stall_advance(int t);
    int pass;
    bit limited;
    while (stall_head < allocated && completed[stall_head]) begin
      if (size[stall_head] > 0) begin
        if (!decided[stall_head] || decision_cycle[stall_head] + 1 > t) begin
          break;
        end
        bytes_seen = 1'b1;
        bytes_decision = decision_cycle[stall_head];
        bytes_tickets = decision_tickets[stall_head];
      end else begin
        pass = complete_cycle[stall_head];
        limited = 1'b0;
        if (zero_seen && zero_pass + 1 > pass) begin
          pass = zero_pass + 1;
        end
        if (bytes_seen && bytes_decision + int'(bytes_tickets >= MERGE_LIMIT) > pass) begin
          limited = bytes_tickets >= MERGE_LIMIT && bytes_decision + 1 > pass;
          pass = bytes_decision + int'(bytes_tickets >= MERGE_LIMIT);
        end
        if (pass + 1 > t) begin
          break;
        end
        merge_limit_passes += int'(limited);
        zero_seen = 1'b1;
        zero_pass = pass;
      end
      stall_head++;
    end
  endfunction

  // Cycle t stalls when the credits returned before it are all spent by the
  // lines up to t+5 and the head ticket is complete.
  function automatic bit stall_at(int t);
    int free;
    stall_advance(t);
    if (stall_head >= allocated || !completed[stall_head] || t < complete_cycle[stall_head]) begin
      return 1'b0;
    end
    free = L2W_CREDITS + credit_sum[t - 1] - sent_sum[t + DECISION_DELAY - 1];
    return free <= 0;
  endfunction

  // The flag of cycle t+1 answers for cycle t. A cycle in the core reset
  // has none. The last five cycles before a core reset are not judged, because
  // their lines can be cut off by the reset and the count loses them anyway.
  task automatic stall_judge(int t);
    bit expected;
    bit near_reset;
    if (!core_up[t]) begin
      flags_in_reset++;
      if (flag_seen[t + 1] !== 1'b0) begin
        stall_errors++;
        fail($sformatf("stall flag in cycle %0d is %b for a cycle in the core reset", t + 1, flag_seen[t + 1]));
      end
      return;
    end
    near_reset = 1'b0;
    for (int k = t + 1; k < t + DECISION_DELAY; k++) begin
      near_reset |= !core_up[k];
    end
    if (near_reset) begin
      flags_skipped++;
      return;
    end
    expected = stall_at(t);
    flags_checked++;
    if (expected) begin
      stall_cycles++;
      stall_zero_head += int'(size[stall_head] == 0);
      stall_span_head += int'(int'(address[stall_head] % 128) + size[stall_head] > 128);
      stall_after_reset += int'(resets > 0);
      stall_onsets += int'(t == complete_cycle[stall_head]);
    end
    if (flag_seen[t + 1] !== expected) begin
      stall_errors++;
      fail($sformatf("stall flag in cycle %0d is %b, expected %b for cycle %0d (head serial %0d)", t + 1,
                     flag_seen[t + 1], expected, t, stall_head));
    end
  endtask

  // Called once the lines of cycle now are taken, so every decision up to
  // now-6 and every line up to now are known.
  task automatic stall_step(int now);
    credit_sum.push_back((now > 0 ? credit_sum[now - 1] : 0) + int'(l2w_credit));
    sent_sum.push_back((now > 0 ? sent_sum[now - 1] : 0) + int'(l2w_sent));
    core_up.push_back(core_reset_n);
    flag_seen.push_back(credit_stall);
    while (stall_evaluated < now - (DECISION_DELAY - 1)) begin
      stall_evaluated++;
      stall_judge(stall_evaluated);
    end
  endtask

  // CYCLE
  // At each edge the outputs of the cycle that ends are observed, then the
  // inputs of the next cycle are driven.
  always @(posedge clk) begin
    int s;
    int next;

    cmp_valid <= 1'b0;
    desc_valid <= 1'b0;
    l2w_credit <= 1'b0;

    // L2, in every cycle, the core reset included
    if (l2w_sent) begin
      l2_take_line();
    end
    if (l2w_credit) begin
      l2_credits++;
    end
    stall_step(cycle);
    if (withhold_percent > 0 && withheld_until <= cycle && random_range(0, 999) < 10 * withhold_percent) begin
      withheld_until = cycle + random_range(1, withhold_max);
    end
    if (credit_return_cycle.size() > 0 && credit_return_cycle[0] <= cycle + 1 && withheld_until <= cycle) begin
      l2w_credit <= 1'b1;
      void'(credit_return_cycle.pop_front());
      if (fault == "credit" && fault_done == 0 && cycle > 500) begin
        credit_return_cycle.push_front(cycle + 2);
        fault_done = 1;
      end
    end

    if (core_reset_n) begin
      // writes landing at the end of this cycle
      while (pending_writes.size() > 0 && pending_writes[0].cycle == cycle) begin
        land_write(pending_writes[0].serial);
        void'(pending_writes.pop_front());
      end

      if (rd_valid) begin
        slice_read(int'(rd_ticket));
      end


      if (desc_credit) begin
        credit_due.push_back(cycle + desc_loop - 1);
      end

      // head as the intake sees it, one register stage later
      while ((TICKET_BITS+1)'(released_head - epoch) != head_seen) begin
        released_head++;
      end
      head_seen <= rel_head;

      // allocation: the tail that release sees follows one cycle later
      if (allocated < total && allocated - released_head < TICKETS && allocated - desc_sent < TICKETS) begin
        allocate();
      end
      alloc_tail <= (TICKET_BITS+1)'(allocated - epoch);

      // descriptors in ticket order, against the queue credits
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        desc_credits++;
        void'(credit_due.pop_front());
      end
      if (desc_sent < allocated && desc_credits > 0) begin
        desc_valid <= 1'b1;
        desc_data <= {8'(size[desc_sent]), 7'(address[desc_sent] % 128), 47'(address[desc_sent] >> 7)};
        desc_credits--;
        desc_sent++;
      end

      // at most one completion a cycle
      if (pause_percent > 0 && paused_until <= cycle && random_range(0, 999) < 10 * pause_percent) begin
        paused_until = cycle + random_range(1, pause_max);
      end
      if (cycle - last_completion_cycle >= spacing && paused_until <= cycle) begin
        s = pick_completion();
        if (s >= 0) begin
          complete_ticket(s);
          last_completion_cycle = cycle;
        end
      end

      // injected faults on the intake side
      if (fault_done == 0 && cycle > 300) begin
        if (fault == "stray" && completions == total && cycle - last_completion_cycle > 50) begin
          // a completion for the ticket at the tail, with nothing in flight
          cmp_valid <= 1'b1;
          cmp_ticket <= TICKET_BITS'(allocated - epoch);
          cmp_poison <= 1'b0;
          fault_done = 1;
        end else if (fault == "duplicate" && cycle - last_completion_cycle == 1) begin
          cmp_valid <= 1'b1;
          cmp_ticket <= TICKET_BITS'(last_completed - epoch);
          cmp_poison <= 1'b0;
          fault_done = 1;
        end else if (fault == "descriptor") begin
          desc_credits++;
          fault_done = 1;
        end
      end

      // slice read data for the next cycle
      next = (cycle + 1) % RING;
      for (int slice = 0; slice < 4; slice++) begin
        rel_valid[slice] <= read_valid[next];
        rel_data[slice] <= read_data[next][slice];
      end
      read_valid[next] = 1'b0;
    end

    // CORE RESET
    // Everything in flight is lost; the intake model starts again at ticket 0.
    if (reset_at.size() > 0 && reset_at[0] == cycle) begin
      void'(reset_at.pop_front());
      core_reset_n <= 1'b0;
      reset_end = cycle + reset_length;
      resets++;
      // Lines of released tickets can still be in the release pipeline.
      for (int k = epoch; k < allocated; k++) begin
        if (!completed[k]) begin
          completed[k] = 1'b1;
          completions++;
        end
        abandoned[k] = received_bytes[k] < size[k];
      end
      epoch = allocated;
      released_head = allocated;
      stall_head = allocated;
      bytes_seen = 1'b0;
      zero_seen = 1'b0;
      desc_sent = allocated;
      desc_credits = DESC_QUEUE;
      credit_due.delete();
      pending_writes.delete();
      head_seen <= '0;
      alloc_tail <= '0;
      rel_valid <= '0;
      for (int i = 0; i < RING; i++) begin
        read_valid[i] = 1'b0;
      end
    end
    if (cycle == reset_end) begin
      core_reset_n <= 1'b1;
    end

    cycle++;
  end

  // RUN
  initial begin
    int idle;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "random";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    total = 3000;
    latency_bound = 0;
    counters = 1;
    stay_percent = 0;
    start_offset = 0;
    fixed_size = -1;
    zero_percent = 5;
    poison_percent = 0;
    shuffle = 0;
    spacing = 1;
    credit_delay_min = 1;
    credit_delay_max = 1;
    starve_period = 0;
    starve_length = 0;
    alloc_lead = 2;
    withhold_percent = 0;
    withhold_max = 1;
    small_percent = 0;
    pause_percent = 0;
    pause_max = 1;

    case (scenario)
      "contiguous": begin
        start_offset = 37;
        fixed_size = 128;
      end
      "aligned": begin
        fixed_size = 128;
      end
      "unshared": begin
        counters = 2;
        start_offset = 64;
        fixed_size = 128;
      end
      "latency": begin
        total = 600;
        counters = 3;
        start_offset = 90;
        spacing = 24;
        poison_percent = 20;
        latency_bound = 12;
        credit_delay_max = 3;
      end
      "merge": begin
        total = 4000;
        start_offset = 5;
        zero_percent = 10;
        poison_percent = 15;
      end
      "starve": begin
        total = 6000;
        counters = 3;
        stay_percent = 60;
        start_offset = 11;
        poison_percent = 10;
        shuffle = 16;
        credit_delay_min = 1;
        credit_delay_max = 30;
        starve_period = 1500;
        starve_length = 400;
      end
      "random": begin
        total = 20000;
        counters = 4;
        stay_percent = 70;
        start_offset = 100;
        zero_percent = 8;
        poison_percent = 10;
        shuffle = 64;
        credit_delay_min = 1;
        credit_delay_max = 12;
        alloc_lead = 1;
      end
      "reset": begin
        total = 12000;
        counters = 2;
        stay_percent = 80;
        start_offset = 3;
        poison_percent = 10;
        shuffle = 32;
        credit_delay_min = 5;
        credit_delay_max = 40;
        reset_at = '{3001, 7003, 7077};
      end
      "stall": begin
        total = 12000;
        counters = 3;
        stay_percent = 85;
        start_offset = 7;
        zero_percent = 15;
        small_percent = 60;
        poison_percent = 5;
        shuffle = 8;
        credit_delay_min = 10;
        credit_delay_max = 40;
        withhold_percent = 1;
        withhold_max = 120;
        pause_percent = 4;
        pause_max = 40;
        spacing = 3;
        reset_at = '{5003};
      end
      default: begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase
    if (fault == "late_write") begin
      latency_bound = 0;
    end
    if (fault == "bound") begin
      latency_bound = 7;
    end
    void'($value$plusargs("total=%d", total));
    if ($value$plusargs("credit_delay=%d", credit_delay_min)) begin
      credit_delay_max = credit_delay_min;
    end
    void'($value$plusargs("desc_loop=%d", desc_loop));

    address = new[total];
    size = new[total];
    poisoned = new[total];
    landing = new[total];
    read_cycle = new[total];
    completed = new[total];
    abandoned = new[total];
    received_bytes = new[total];
    allocate_cycle = new[total];
    complete_cycle = new[total];
    decided = new[total];
    decision_cycle = new[total];
    decision_tickets = new[total];
    next_offset = new[counters];
    for (int k = 0; k < counters; k++) begin
      next_offset[k] = start_offset;
    end
    for (int l = 0; l < WINDOW_LINES; l++) begin
      for (int b = 0; b < 128; b++) begin
        window[l][b] = byte'($urandom);
      end
    end
    for (int i = 0; i < RING; i++) begin
      read_valid[i] = 1'b0;
    end

    repeat (20) @(posedge clk);
    core_reset_n <= 1'b1;
    ring_reset_core_n <= 1'b1;

    idle = 0;
    while (idle < 64 && cycle < 200 * total + 10000) begin
      @(posedge clk);
      if (allocated == total && completions == total && rel_head == (TICKET_BITS+1)'(total - epoch) && !l2w_valid && l2_credits == L2W_CREDITS && credits == 4'(L2W_CREDITS)) begin
        idle++;
      end else begin
        idle = 0;
      end
    end

    if (idle < 64) begin
      fail($sformatf("run did not drain: allocated %0d, completed %0d, head %0d, credits %0d", allocated, completions, rel_head, l2_credits));
    end
    foreach (expect_serial[a]) begin
      if (!received.exists(a) && !abandoned[expect_serial[a]]) begin
        fail($sformatf("byte %0h of serial %0d never sent", a, expect_serial[a]));
      end
    end
    $display("FIGURE %s lines %0d", scenario, lines);
    $display("FIGURE %s merged_lines %0d", scenario, merged_lines);
    $display("FIGURE %s poisoned_lines %0d", scenario, poisoned_lines);
    $display("FIGURE %s line_cycles %0d", scenario, last_line_cycle - first_line_cycle + 1);
    $display("FIGURE %s lines_per_kcycle %0d", scenario, (1000 * lines) / (last_line_cycle - first_line_cycle + 1));
    $display("FIGURE %s release_latency_min %0d", scenario, latency_min);
    $display("FIGURE %s release_latency_max %0d", scenario, latency_max);
    $display("FIGURE %s uncontended_completions %0d", scenario, uncontended_count);
    $display("FIGURE %s core_resets %0d", scenario, resets);
    $display("FIGURE %s stall_flags_checked %0d", scenario, flags_checked);
    $display("FIGURE %s stall_flags_in_reset %0d", scenario, flags_in_reset);
    $display("FIGURE %s stall_flags_before_reset_unjudged %0d", scenario, flags_skipped);
    $display("FIGURE %s stall_cycles %0d", scenario, stall_cycles);
    $display("FIGURE %s stall_cycles_zero_head %0d", scenario, stall_zero_head);
    $display("FIGURE %s stall_cycles_spanning_head %0d", scenario, stall_span_head);
    $display("FIGURE %s stall_cycles_after_reset %0d", scenario, stall_after_reset);
    $display("FIGURE %s zero_passes_after_merge_limit %0d", scenario, merge_limit_passes);
    $display("FIGURE %s stall_cycles_head_just_complete %0d", scenario, stall_onsets);
    $display("FIGURE %s stall_flag_mismatches %0d", scenario, stall_errors);
    if (flags_checked < cycle / 2) begin
      fail($sformatf("stall flag judged in only %0d of %0d cycles", flags_checked, cycle));
    end
    if (scenario == "stall" && (stall_cycles < 1000 || stall_zero_head < 20 || stall_span_head < 20
                                || stall_after_reset < 100 || merge_limit_passes < 5
                                || stall_onsets < 50)) begin
      fail("stall scenario did not reach every case of the flag");
    end
    if (errors == 0) begin
      $display("PASS %s seed %0d", scenario, seed);
    end else begin
      $display("FAIL %s seed %0d: %0d errors", scenario, seed, errors);
    end
    $finish;
  end

endmodule
