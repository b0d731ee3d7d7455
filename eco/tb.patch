diff --git a/tb/oau_tb.sv b/tb/oau_tb.sv
index ed71b92..15cd094 100644
--- a/tb/oau_tb.sv
+++ b/tb/oau_tb.sv
@@ -11,6 +11,7 @@ module oau_tb;
   localparam logic [7:0] BIST_CYCLES = 8'h03;
   localparam logic [7:0] RELEASE_STATUS = 8'h04;
   localparam logic [7:0] LINE_COUNT = 8'h05;
+  localparam logic [7:0] L2W_STALL_COUNT = 8'h06;
   localparam logic [7:0] INTAKE_ID = 8'h00;
   localparam logic [7:0] CONTROL = 8'h01;
   localparam logic [7:0] STATUS = 8'h02;
@@ -353,6 +354,7 @@ module oau_tb;
     tag_known = tag_known && !power_on_active;
     tag_gap_allowed = 1;
     core_epoch++;
+    scoreboard.stall_core_reset(cycle);
     if (power_on_active) begin
       l2w_outstanding = 0;
       credit_due.delete();
@@ -493,6 +495,11 @@ module oau_tb;
     end else begin
       rec_ready_was_high = 0;
     end
+    // the stall model follows the lines six cycles late
+    scoreboard.l2w_cycle(cycle, l2w_credit === 1'b1, core_state == CORE_UP && l2w_valid === 1'b1,
+                         power_on_active);
+    scoreboard.stall_step(cycle);
+
     if (entering) begin
       if (core_state == CORE_UP)
         model_core_reset();
@@ -529,7 +536,7 @@ module oau_tb;
                      outstanding_before, CREDITS));
     l2w_outstanding++;
     credit_due.push_back(cycle + longint'(random_range(credit_delay_min, credit_delay_max)));
-    info = scoreboard.line(line_address, enable, data, poison);
+    info = scoreboard.line(line_address, enable, data, poison, cycle);
     line_cycles.push_back(cycle);
     if (info.bytes > 0 && measure_release) begin
       int latency;
@@ -1210,6 +1217,63 @@ module oau_tb;
     ring_check(STOP_TOP, LINE_COUNT, 32'(scoreboard.line_count));
     ring_check(STOP_INTAKE, STATUS, {14'h0, 2'b00, 7'h0, tail});
     ring_sync();
+    stall_check("release registers");
+  endtask
+
+  // L2 WRITE STALL COUNT
+  // A read is held to the model's counts over every cycle in which its access
+  // may have been performed, from the header's sending to the answer's return.
+  // It is exact where the count stands still over that time. The model knows
+  // a cycle six cycles after it, when the line decided in it is on l2w.
+  int unsigned     stall_reads = 0;
+  int unsigned     stall_exact_reads = 0;
+  longint unsigned stall_last_read = 0;
+
+  task automatic stall_check(string label, bit exact = 1'b0, bit error_allowed = 1'b0);
+    ring_result_t result;
+    longint unsigned low;
+    longint unsigned high;
+    ring_job(STOP_TOP, L2W_STALL_COUNT, 1'b0, 32'h0, -1, result);
+    if (result.outcome == RING_ERROR && error_allowed) begin
+      $display("%s: L2W_STALL_COUNT read answered with error", label);
+      return;
+    end
+    if (result.outcome != RING_DONE) begin
+      fail($sformatf("%s: L2W_STALL_COUNT read ended with outcome %0d", label, result.outcome));
+      return;
+    end
+    while (scoreboard.stall_evaluated < result.answer_cycle)
+      @(negedge clk);
+    scoreboard.stall_bounds(result.sent_cycle, result.answer_cycle, low, high);
+    stall_reads++;
+    stall_last_read = result.data;
+    if (low == high)
+      stall_exact_reads++;
+    else if (exact)
+      fail($sformatf("bench: %s: the count moved during the read (model %0d to %0d)", label, low, high));
+    if (result.data < low || result.data > high)
+      fail($sformatf("%s: L2W_STALL_COUNT reads %0d, model %0d to %0d for an access in cycles %0d to %0d",
+                     label, result.data, low, high, result.sent_cycle, result.answer_cycle));
+    else
+      $display("%s: L2W_STALL_COUNT %0d, model %0d to %0d, cycles %0d to %0d", label, result.data, low, high,
+               result.sent_cycle, result.answer_cycle);
+  endtask
+
+  // A write of any value clears the count. With met set, stall cycles must
+  // fall inside the write's time, so that it meets a counted cycle.
+  task automatic stall_clear(string label, bit met = 1'b0);
+    ring_result_t result;
+    ring_job(STOP_TOP, L2W_STALL_COUNT, 1'b1, $urandom, RING_DONE, result);
+    if (result.outcome != RING_DONE)
+      return;
+    scoreboard.stall_cleared(result.sent_cycle, result.answer_cycle);
+    if (met) begin
+      while (scoreboard.stall_evaluated < result.answer_cycle)
+        @(negedge clk);
+      if (scoreboard.stall_total(result.answer_cycle) - scoreboard.stall_total(result.sent_cycle - 2)
+          != result.answer_cycle - result.sent_cycle + 2)
+        fail($sformatf("bench: %s: not every cycle of the clearing write stalls", label));
+    end
   endtask
 
   task automatic end_checks();
@@ -2173,6 +2237,300 @@ module oau_tb;
     check_release_registers();
   endtask
 
+  // L2 write stall count
+  bit stall_churn = 1'b0;
+  bit stall_churn_running = 1'b0;
+
+  function automatic int stall_size();
+    int pick;
+    pick = random_range(0, 9);
+    return pick < 2 ? 0 : pick < 5 ? random_range(1, 12) : pick < 8 ? 128 : random_range(1, 128);
+  endfunction
+
+  // L2 withholds credits at random, in spells of 4 to 120 cycles
+  task automatic credit_churn();
+    stall_churn_running = 1;
+    while (stall_churn) begin
+      credits_withheld = chance(40);
+      wait_cycles(random_range(4, 120));
+    end
+    credits_withheld = 0;
+    stall_churn_running = 0;
+  endtask
+
+  // Waits until the model has seen a stall in each of the last cycles given
+  task automatic wait_stalling(string label, int cycles = 40, int limit = 3000);
+    int waited;
+    waited = 0;
+    while (waited < limit) begin
+      @(negedge clk);
+      waited++;
+      if (scoreboard.stall_run(cycles))
+        return;
+    end
+    fail($sformatf("bench: %s: no run of %0d stall cycles", label, cycles));
+  endtask
+
+  // Waits until the head's record is missing and no line waits, so that the count stands still
+  task automatic wait_blocked(string label, int limit = 3000);
+    int waited;
+    waited = 0;
+    while (waited < limit) begin
+      @(negedge clk);
+      waited++;
+      if (scoreboard.stall_head < scoreboard.tail && !scoreboard.tickets[scoreboard.stall_head].recorded
+          && scoreboard.stall_still(20))
+        return;
+    end
+    fail($sformatf("bench: %s: head not blocked by a missing record", label));
+  endtask
+
+  // Eight one-line tickets hold every credit, then tickets of 4 bytes in one
+  // line, three of size zero and one whose record is held back. One credit
+  // comes back: the line leaves and each size-zero ticket is the head, with
+  // no credit, for one cycle or, behind a line of MERGE_LIMIT tickets, from
+  // the cycle after the line's decision.
+  task automatic stall_zero_tickets(logic [47:0] single, logic [47:0] shared, int merged);
+    longint unsigned at_credit;
+    longint credit_cycle;
+    set_counter(single, single[29:6], 32'h0);
+    set_counter(shared, shared[29:6], 32'h0);
+    stall_clear("idle");
+    stall_check("idle after a clear", 1'b1);
+    if (stall_last_read != 0)
+      fail("bench: count not 0 after a clear at rest");
+    issued.delete();
+    auto_record = 1;
+    credits_withheld = 1;
+    for (int i = 0; i < CREDITS; i++)
+      reserve(single, 128);
+    wait_responses();
+    while (l2w_outstanding != CREDITS)
+      @(negedge clk);
+    auto_record = 0;
+    issued.delete();
+    for (int i = 0; i < merged; i++)
+      reserve(shared, 4);
+    for (int i = 0; i < 3; i++)
+      reserve(shared, 0);
+    reserve(shared, 8);
+    wait_responses();
+    for (int i = 0; i < merged + 3; i++)
+      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
+    wait_stalling($sformatf("%0d small tickets", merged));
+    credit_burst_from = cycle + 1;
+    credit_burst_count = 1;
+    while (credit_burst_count != 0)
+      @(negedge clk);
+    credit_cycle = cycle;
+    wait_blocked($sformatf("%0d small tickets", merged));
+    at_credit = scoreboard.stall_total(credit_cycle);
+    $display("%0d tickets of 4 bytes and three of size zero: %0d stall cycles from the credit's return on",
+             merged, scoreboard.stall_total(scoreboard.stall_evaluated) - at_credit);
+    if (scoreboard.stall_total(scoreboard.stall_evaluated) - at_credit < 2)
+      fail("bench: no size-zero ticket waited at the head without a credit");
+    stall_check($sformatf("%0d tickets of 4 bytes and three of size zero", merged), 1'b1);
+    credit_burst_from = -1;
+    rec_queue.push_back(good_record(issued[merged + 3].ticket, 8));
+    credits_withheld = 0;
+    drain();
+    stall_check($sformatf("%0d tickets of 4 bytes drained", merged), 1'b1);
+  endtask
+
+  // Eight one-line tickets hold every credit, then two tickets of 40 bytes
+  // share a line with a third whose record is held back. The two are complete
+  // at the head with their line still open for the third, and every cycle
+  // stalls until one credit comes back and the line leaves alone.
+  task automatic stall_open_line(logic [47:0] single, logic [47:0] shared);
+    set_counter(single, single[29:6], 32'h0);
+    set_counter(shared, shared[29:6], 32'h0);
+    stall_clear("idle");
+    issued.delete();
+    auto_record = 1;
+    credits_withheld = 1;
+    for (int i = 0; i < CREDITS; i++)
+      reserve(single, 128);
+    wait_responses();
+    while (l2w_outstanding != CREDITS)
+      @(negedge clk);
+    auto_record = 0;
+    issued.delete();
+    reserve(shared, 40);
+    reserve(shared, 40);
+    reserve(shared, 16);
+    wait_responses();
+    for (int i = 0; i < 2; i++)
+      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
+    wait_stalling("open line");
+    credit_burst_from = cycle + 1;
+    credit_burst_count = 1;
+    while (credit_burst_count != 0)
+      @(negedge clk);
+    wait_blocked("open line");
+    stall_check("two tickets in an open line", 1'b1);
+    if (stall_last_read < 40)
+      fail($sformatf("L2W_STALL_COUNT %0d after 40 cycles or more with an open line and no credit", stall_last_read));
+    credit_burst_from = -1;
+    rec_queue.push_back(good_record(issued[2].ticket, 16));
+    credits_withheld = 0;
+    drain();
+    stall_check("open line drained", 1'b1);
+  endtask
+
+  task automatic test_l2w_stall();
+    logic [47:0] counters [3];
+    longint unsigned total_before;
+    longint unsigned stable;
+    for (int i = 0; i < 3; i++) begin
+      counters[i] = 48'h0000_0700_0000 + 48'(i) * 48'h40;
+      set_counter(counters[i], 24'h070000 + 24'(i), 32'd5 + 32'(i) * 32'd1000);
+    end
+
+    // the first access after power-on
+    stall_check("first access after power-on", 1'b1);
+
+    // Records out of order in batches while L2 withholds credits at random
+    credit_delay_min = 1;
+    credit_delay_max = 40;
+    stall_churn = 1;
+    fork
+      credit_churn();
+    join_none
+    /*verilator unroll_disable*/
+    for (int batch = 0; batch < 16; batch++) begin
+      auto_record = 0;
+      issued.delete();
+      for (int i = 0; i < 40; i++)
+        reserve(counters[random_range(0, 2)], stall_size());
+      wait_responses();
+      for (int i = 0; i < issued.size(); i++) begin
+        int j;
+        issued_t swap;
+        j = random_range(i, i + 6 < issued.size() ? i + 6 : issued.size() - 1);
+        swap = issued[i];
+        issued[i] = issued[j];
+        issued[j] = swap;
+        rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
+      end
+      if (batch % 4 == 3)
+        stall_check("credits withheld at random");
+    end
+    stall_churn = 0;
+    wait (!stall_churn_running);
+    drain();
+    stall_check("after the random withholding", 1'b1);
+    $display("random withholding: %0d stall cycles in %0d cycles, count read %0d",
+             scoreboard.stall_total(scoreboard.stall_evaluated) - scoreboard.stall_total(scoreboard.stall_base_low),
+             cycle, stall_last_read);
+    if (stall_last_read < 1000)
+      fail($sformatf("bench: random withholding made only %0d stall cycles", stall_last_read));
+    credit_delay_max = 1;
+
+    // size-zero tickets at the head, behind lines of MERGE_LIMIT and of 3 tickets
+    stall_zero_tickets(48'h0000_0710_0000, 48'h0000_0710_0040, MERGE_LIMIT);
+    stall_zero_tickets(48'h0000_0710_0080, 48'h0000_0710_00C0, 3);
+
+    // a line left open for a ticket that is not complete
+    stall_open_line(48'h0000_0710_0100, 48'h0000_0710_0140);
+
+    // a clearing write that meets counted cycles
+    auto_record = 1;
+    credits_withheld = 1;
+    for (int i = 0; i < 40; i++)
+      reserve(counters[0], 128);
+    wait_stalling("clear in a stall");
+    stall_check("stalling before the clear");
+    stall_clear("clear in a stall", 1'b1);
+    stall_check("stalling after the clear");
+    credits_withheld = 0;
+    drain();
+    stall_check("after the clear in a stall");
+    stall_clear("idle");
+
+    // A core reset alone in mid-traffic. The count first stands at a known
+    // value with tickets in flight, then stalls go on until the reset.
+    auto_record = 0;
+    issued.delete();
+    credits_withheld = 1;
+    for (int i = 0; i < 24; i++)
+      reserve(counters[1], 128);
+    wait_responses();
+    for (int i = 0; i < 12; i++)
+      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
+    wait_stalling("before a core reset");
+    credits_withheld = 0;
+    wait_blocked("before a core reset");
+    stall_check("tickets in flight before a core reset", 1'b1);
+    if (stall_last_read == 0)
+      fail("bench: no stall counted before the core reset");
+    credits_withheld = 1;
+    for (int i = 12; i < 24; i++)
+      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
+    wait_stalling("at a core reset");
+    rsv_enable = 0;
+    rsv_queue.delete();
+    assert_core_reset();
+    while (core_state != CORE_RESET)
+      @(negedge clk);
+    rsv_enable = 1;
+    issued.delete();
+    release_core_reset(20);
+    fork
+      begin
+        @(posedge ring_clk);
+        stall_check("first access after a core reset", 1'b1, 1'b1);
+      end
+      wait_core_up();
+    join
+    stall_check("after a core reset", 1'b1);
+    reopen_reservations();
+
+    // credits still held across the reset: new traffic stalls at once
+    auto_record = 1;
+    for (int i = 0; i < 30; i++)
+      reserve(counters[1], stall_size());
+    wait_stalling("after a core reset");
+    stall_check("stalling after a core reset");
+    credits_withheld = 0;
+    drain();
+    stall_check("drained after a core reset", 1'b1);
+
+    // A ring reset alone with the count standing still, then one in a stall.
+    auto_record = 0;
+    issued.delete();
+    credits_withheld = 1;
+    for (int i = 0; i < 24; i++)
+      reserve(counters[0], 128);
+    wait_responses();
+    for (int i = 0; i < 12; i++)
+      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
+    wait_stalling("before a ring reset");
+    credits_withheld = 0;
+    wait_blocked("before a ring reset");
+    stall_check("tickets in flight before a ring reset", 1'b1);
+    stable = stall_last_read;
+    ring_reset_pulse(24);
+    wait_ring_up();
+    stall_check("first access after a ring reset", 1'b1);
+    if (stall_last_read != stable || stable == 0)
+      fail($sformatf("L2W_STALL_COUNT %0d after a ring reset alone, %0d before", stall_last_read, stable));
+    credits_withheld = 1;
+    for (int i = 12; i < 24; i++)
+      rec_queue.push_back(good_record(issued[i].ticket, issued[i].size));
+    wait_stalling("at a ring reset");
+    total_before = scoreboard.stall_total(scoreboard.stall_evaluated);
+    ring_reset_pulse(24);
+    wait_ring_up();
+    stall_check("first access after a ring reset in a stall");
+    if (scoreboard.stall_total(scoreboard.stall_evaluated) - total_before < 100)
+      fail("bench: too few stall cycles through the ring reset");
+    credits_withheld = 0;
+    auto_record = 1;
+    drain();
+    stall_check("drained after a ring reset", 1'b1);
+    end_checks();
+  endtask
+
   // BIST from idle and in mid-traffic
   // A march of at least 20 operations a word (March C- over two backgrounds) on
   // 128 words at one operation a cycle cannot finish sooner than this.
@@ -2685,7 +3043,7 @@ module oau_tb;
   // Power-on values, identification, access errors and the ring's ends
   task automatic test_registers();
     logic [47:0] counter;
-    logic [7:0] unmapped [4] = '{8'h06, 8'h07, 8'h80, 8'hFF};
+    logic [7:0] unmapped [4] = '{8'h07, 8'h08, 8'h80, 8'hFF};
     int outcome;
     counter = 48'h0000_0900_0000;
     set_counter(counter, 24'h090000, 32'd7);
@@ -2697,6 +3055,7 @@ module oau_tb;
     ring_check(STOP_TOP, BIST_CYCLES, 32'h0);
     ring_check(STOP_TOP, RELEASE_STATUS, {4'(CREDITS), 28'h0});
     ring_check(STOP_TOP, LINE_COUNT, 32'h0);
+    ring_check(STOP_TOP, L2W_STALL_COUNT, 32'h0);
     ring_check(STOP_INTAKE, INTAKE_ID, 32'h0000_0201);
     for (logic [7:0] address = CONTROL; address <= INTAKE_BIST_STATUS; address++)
       ring_check(STOP_INTAKE, address, 32'h0);
@@ -2817,6 +3176,7 @@ module oau_tb;
     scoreboard.size_count = 0;
     ring_write(STOP_TOP, LINE_COUNT, 32'h0);
     scoreboard.line_count = 0;
+    stall_clear("registers");
     check_error_registers();
     check_release_registers();
     for (int i = 0; i < 30; i++)
@@ -2865,6 +3225,7 @@ module oau_tb;
     power_on();
     ring_check(STOP_TOP, RELEASE_STATUS, {4'(CREDITS), 28'h0});
     ring_check(STOP_TOP, LINE_COUNT, 32'h0);
+    ring_check(STOP_TOP, L2W_STALL_COUNT, 32'h0);
     ring_check(STOP_INTAKE, CONTROL, 32'h0);
     ring_sync();
     reserve(counter + 48'h100, 8);
@@ -2904,7 +3265,7 @@ module oau_tb;
     test_started = 1;
     case (test_name)
       "workload", "reservations", "records", "bad_records", "core_reset", "ring_reset", "bist", "bist_fault",
-      "directed", "registers": wait (test_finished);
+      "directed", "registers", "l2w_stall": wait (test_finished);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     ring_sync();
@@ -2913,6 +3274,8 @@ module oau_tb;
     $display("run %s: %0d reservations, %0d responses, %0d records (%0d dropped), %0d lines, %0d bytes, %0d l2f requests, %0d ring accesses, %0d cycles",
              test_name, rsv_accepted, rsp_received, rec_accepted, scoreboard.total_drops, scoreboard.total_lines,
              scoreboard.total_bytes, l2f_requests, ring_accesses, cycle);
+    $display("run %s: %0d L2W_STALL_COUNT reads, %0d of them exact, %0d stall cycles in the model over the run",
+             test_name, stall_reads, stall_exact_reads, scoreboard.stall_total(scoreboard.stall_evaluated));
     if (rec_accepted < minimum_records || scoreboard.total_lines < minimum_lines || ring_accesses < minimum_ring)
       fail($sformatf("run did too little: %0d records, %0d lines, %0d ring accesses", rec_accepted,
                      scoreboard.total_lines, ring_accesses));
@@ -3001,6 +3364,14 @@ module oau_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "l2w_stall") begin
+      test_l2w_stall();
+      test_finished = 1;
+    end
+  end
+
   initial begin
     wait (test_started);
     if (test_name == "registers") begin
diff --git a/tb/oau_tb_pkg.sv b/tb/oau_tb_pkg.sv
index a38f573..3662961 100644
--- a/tb/oau_tb_pkg.sv
+++ b/tb/oau_tb_pkg.sv
@@ -14,6 +14,11 @@ package oau_tb_pkg;
   localparam int REC_LATENCY = 7;                        // acceptance to the slice ports
   localparam int WINDOW_WRITE_DELAY = REC_LATENCY + 2;   // acceptance to the macro write
 
+  // L2 WRITE STALL COUNT
+  localparam int COMPLETE_DELAY = 11;                    // acceptance to a complete ticket at the head
+  localparam int DECISION_DELAY = 6;                     // decision to send a line to its l2w_valid
+  localparam int STALL_VISIBLE = 2;                      // stall cycle to the first read that counts it
+
   // FAILURES
   int unsigned failures;
 
@@ -160,6 +165,10 @@ package oau_tb_pkg;
     longint      write_cycle;
     bit          delivered_any;
     logic [53:0] last_address;
+    longint      complete_cycle;
+    bit          decided;              // the line with its last bytes is decided
+    longint      decision_cycle;
+    int          decision_tickets;     // tickets carried by that line
   } ticket_t;
 
   typedef struct {
@@ -201,6 +210,31 @@ package oau_tb_pkg;
     longint unsigned total_lines;
     longint unsigned total_bytes;
 
+    // l2w_credit and l2w_valid cycles since power-on, and stall cycles since
+    // the first cycle seen, each up to and including the cycle that indexes
+    // it, counted from the cycle before the first. The bench's cycle number
+    // may start anywhere in a run from a random state.
+    longint          origin;
+    bit              started;
+    longint          credit_sum [$];
+    longint          valid_sum [$];
+    longint          stall_sum [$];
+    longint          stall_evaluated;
+    longint unsigned stall_head;
+    bit              stall_bytes_seen;
+    longint          stall_bytes_decision;
+    int              stall_bytes_tickets;
+    bit              stall_zero_seen;
+    longint          stall_zero_pass;
+    longint          stall_base_low;       // the count holds stall cycles after the base
+    longint          stall_base_high;
+
+    function new();
+      credit_sum.push_back(0);
+      valid_sum.push_back(0);
+      stall_sum.push_back(0);
+    endfunction
+
     function void core_reset();
       tickets.delete();
       pending.delete();
@@ -217,6 +251,9 @@ package oau_tb_pkg;
       drop_valid = 0;
       drop_ticket = 0;
       drop_wave = 0;
+      stall_head = 0;
+      stall_bytes_seen = 0;
+      stall_zero_seen = 0;
     endfunction
 
     function automatic longint unsigned saturate(longint unsigned value);
@@ -289,6 +326,7 @@ package oau_tb_pkg;
       entry = tickets[serial];
       entry.recorded = 1;
       entry.write_cycle = cycle + longint'(WINDOW_WRITE_DELAY);
+      entry.complete_cycle = cycle + longint'(COMPLETE_DELAY);
       lanes = $countones(mask);
       if (lanes != (entry.size + 3) / 4)
         mismatch_count = saturate(mismatch_count);
@@ -320,10 +358,11 @@ package oau_tb_pkg;
     endfunction
 
     function line_info_t line(logic [46:0] line_address, logic [127:0] enable, logic [1023:0] data,
-                              logic poison);
+                              logic poison, longint cycle = 0);
       line_info_t info;
       bit expected_poison;
       bit carried [longint unsigned];
+      longint unsigned finished [$];
       info = '{default: 0};
       expected_poison = 0;
       line_count = saturate(line_count);
@@ -350,6 +389,8 @@ package oau_tb_pkg;
         tickets[expected.serial].delivered_any = 1;
         tickets[expected.serial].last_address = address;
         tickets[expected.serial].remaining--;
+        if (tickets[expected.serial].remaining == 0)
+          finished.push_back(expected.serial);
         expected_poison |= tickets[expected.serial].poison;
         if (info.bytes == 0 || expected.serial < info.first_sequence)
           info.first_sequence = expected.serial;
@@ -369,6 +410,11 @@ package oau_tb_pkg;
                        MERGE_LIMIT));
       if (poison !== expected_poison)
         fail($sformatf("line %h poison %b, expected %b", line_address, poison, expected_poison));
+      foreach (finished[i]) begin
+        tickets[finished[i]].decided = 1;
+        tickets[finished[i]].decision_cycle = cycle - longint'(DECISION_DELAY);
+        tickets[finished[i]].decision_tickets = info.tickets;
+      end
       advance();
       if (oldest < info.last_sequence)
         fail($sformatf("line %h carries ticket %0d while ticket %0d is not complete at L2",
@@ -381,6 +427,121 @@ package oau_tb_pkg;
       info.earlier_write_cycle = prefix_write_cycle;
       return info;
     endfunction
+
+    // L2 WRITE STALL COUNT
+    // Port traffic of each cycle, in every cycle; power-on clears the link's
+    // credit count
+    function void l2w_cycle(longint cycle, bit credit, bit valid, bit power_on);
+      if (!started) begin
+        started = 1;
+        origin = cycle - 1;
+        stall_evaluated = origin;
+        stall_base_low = origin;
+        stall_base_high = origin;
+      end
+      while (credit_sum.size() < cycle - origin) begin
+        credit_sum.push_back(credit_sum[$]);
+        valid_sum.push_back(valid_sum[$]);
+      end
+      credit_sum.push_back(power_on ? 0 : credit_sum[$] + longint'(credit));
+      valid_sum.push_back(power_on ? 0 : valid_sum[$] + longint'(valid));
+    endfunction
+
+    // Moves the head past the tickets released by cycle t. A ticket with bytes
+    // goes in the cycle after the decision on its last line, one of size zero
+    // in the cycle after it passes.
+    function void stall_advance(longint t);
+      while (stall_head < tail && tickets[stall_head].recorded) begin
+        if (tickets[stall_head].size > 0) begin
+          if (!tickets[stall_head].decided || tickets[stall_head].decision_cycle + 1 > t)
+            break;
+          stall_bytes_seen = 1;
+          stall_bytes_decision = tickets[stall_head].decision_cycle;
+          stall_bytes_tickets = tickets[stall_head].decision_tickets;
+        end else begin
+          longint pass;
+          pass = tickets[stall_head].complete_cycle;
+          if (stall_zero_seen && stall_zero_pass + 1 > pass)
+            pass = stall_zero_pass + 1;
+          if (stall_bytes_seen && stall_bytes_decision + longint'(stall_bytes_tickets >= MERGE_LIMIT) > pass)
+            pass = stall_bytes_decision + longint'(stall_bytes_tickets >= MERGE_LIMIT);
+          if (pass + 1 > t)
+            break;
+          stall_zero_seen = 1;
+          stall_zero_pass = pass;
+        end
+        stall_head++;
+      end
+    endfunction
+
+    // Cycle t stalls when the credits returned before it are all spent by the
+    // lines up to t+5 and the head ticket is complete
+    function bit stall_at(longint t);
+      longint free;
+      stall_advance(t);
+      if (stall_head >= tail || !tickets[stall_head].recorded || t < tickets[stall_head].complete_cycle)
+        return 0;
+      free = longint'(CREDITS) + credit_sum[t - 1 - origin] - valid_sum[t + 5 - origin];
+      return free <= 0;
+    endfunction
+
+    // Called after the lines of cycle now are taken: every decision up to
+    // now-6 is then known
+    function void stall_step(longint now);
+      while (started && stall_evaluated < now - longint'(DECISION_DELAY)) begin
+        stall_evaluated++;
+        stall_sum.push_back(stall_sum[$] + longint'(stall_at(stall_evaluated)));
+      end
+    endfunction
+
+    // At a core reset's entry in cycle e: every ticket is gone, and the count
+    // holds only cycles after e
+    function void stall_core_reset(longint e);
+      while (started && stall_evaluated < e) begin
+        stall_evaluated++;
+        stall_sum.push_back(stall_sum[$]);
+      end
+      stall_base_low = e;
+      stall_base_high = e;
+    endfunction
+
+    // A clearing write performed somewhere in cycles first to last loses the
+    // stall cycles before the one it is performed in
+    function void stall_cleared(longint first, longint last);
+      stall_base_low = first - 1;
+      stall_base_high = last - 1;
+    endfunction
+
+    function longint stall_total(longint cycle);
+      if (cycle > stall_evaluated) begin
+        fail($sformatf("bench: stall count of cycle %0d asked before it is known", cycle));
+        return stall_sum[$];
+      end
+      return cycle <= origin ? 0 : stall_sum[cycle - origin];
+    endfunction
+
+    // Whether each of the last cycles evaluated was a stall cycle
+    function bit stall_run(int cycles);
+      return stall_evaluated - longint'(cycles) > origin
+             && stall_sum[$] - stall_total(stall_evaluated - longint'(cycles)) == longint'(cycles);
+    endfunction
+
+    // Whether the count stood still over the last cycles evaluated
+    function bit stall_still(int cycles);
+      return stall_evaluated - longint'(cycles) > origin
+             && stall_sum[$] == stall_total(stall_evaluated - longint'(cycles));
+    endfunction
+
+    // The values a read performed in cycles first to last may return
+    function void stall_bounds(longint first, longint last, output longint unsigned low,
+                               output longint unsigned high);
+      longint from;
+      longint to;
+      from = stall_total(first - longint'(STALL_VISIBLE)) - stall_total(stall_base_high);
+      to = stall_total(last - longint'(STALL_VISIBLE)) - stall_total(stall_base_low);
+      low = from < 0 ? 0 : from >= longint'(COUNT_MAX) ? COUNT_MAX : longint'(from);
+      high = to < 0 ? 0 : to >= longint'(COUNT_MAX) ? COUNT_MAX : longint'(to);
+    endfunction
   endclass
 
   // RECORDS
