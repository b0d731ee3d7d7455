diff --git a/tests/unit/top/run.sh b/tests/unit/top/run.sh
index 4aea7d8..0522ca5 100755
--- a/tests/unit/top/run.sh
+++ b/tests/unit/top/run.sh
@@ -22,7 +22,7 @@ verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wall -Wno-fatal \
 misses=0
 
 # SCENARIOS
-for scenario in contiguous aligned unshared latency merge starve random reset; do
+for scenario in contiguous aligned unshared latency merge starve random reset stall; do
   log=$BUILD/$scenario.log
   "$BUILD/release/Vtb_oau_release" +scenario=$scenario +seed=$SEED >"$log" 2>&1 || true
   grep '^FIGURE' "$log" || true
@@ -58,6 +58,8 @@ fault_case latency bound "cycles after its last write"
 fault_case latency stray "not in flight"
 fault_case latency duplicate "already complete"
 fault_case starve descriptor "descriptor without a queue credit"
+fault_case stall complete_late "stall flag in cycle"
+fault_case stall complete_early "stall flag in cycle"
 
 # MUTANTS
 # Each changes one line of a copy of the RTL; the named assertion must fire.
@@ -123,6 +125,10 @@ mutant two_lines oau_sequencer.sv \
   "commit = complete \& has_credit \& ~head_spans;" \
   "commit = complete \& has_credit;" \
   unshared none "two lines closed in one cycle"
+mutant stall_delay oau_sequencer.sv \
+  "credit_stall <= ~has_credit \& (open_valid | complete);" \
+  "credit_stall <= \$past(~has_credit \& (open_valid | complete));" \
+  stall none "stall flag in cycle"
 
 # OTHER TOP BLOCKS
 build_other() {
@@ -181,6 +187,7 @@ other_mutant() {
   case $tb in
     oau_skid) files="$dir/rtl/oau_skid.sv $HERE/tb_oau_skid.sv" ;;
     oau_bist_seq) files="$dir/rtl/oau_pkg.sv $dir/rtl/oau_bist_seq.sv $dir/rtl/oau_top_regs.sv $HERE/tb_oau_bist_seq.sv" ;;
+    oau_top_regs) files="$dir/rtl/oau_pkg.sv $dir/rtl/oau_top_regs.sv $HERE/tb_oau_top_regs.sv" ;;
     oau_reset_tree) files="$dir/rtl/oau_reset_sync.sv $dir/rtl/oau_reset_tree.sv $HERE/tb_oau_reset_tree.sv" ;;
   esac
   build_other "$tb" "$dir/obj" $files || return
@@ -204,6 +211,23 @@ other_mutant bist_drain oau_bist_seq.sv "if (!tickets_drained) begin" "if (1'b0)
 other_mutant line_count oau_top_regs.sv "line_count <= line_count + 1'b1;" "line_count <= line_count + 2'd2;" \
   oau_bist_seq
 
+# L2 WRITE STALL COUNT
+if build_other oau_top_regs "$BUILD/top_regs" "$RTL/oau_pkg.sv" "$RTL/oau_top_regs.sv" "$HERE/tb_oau_top_regs.sv"; then
+  run_other top_regs "$BUILD/top_regs/Vtb_oau_top_regs" pass
+fi
+other_mutant stall_increment oau_top_regs.sv "stall_count <= stall_count + 1'b1;" \
+  "stall_count <= stall_count + 2'd2;" oau_top_regs
+other_mutant stall_saturate oau_top_regs.sv "end else if (credit_stall \&\& stall_count != '1) begin" \
+  "end else if (credit_stall) begin" oau_top_regs
+other_mutant stall_clear_priority oau_top_regs.sv \
+  "end else if (reg_req \&\& reg_write \&\& reg_addr == L2W_STALL_COUNT) begin" \
+  "end else if (reg_req \&\& reg_write \&\& reg_addr == L2W_STALL_COUNT \&\& !credit_stall) begin" oau_top_regs
+other_mutant stall_no_clear oau_top_regs.sv \
+  "end else if (reg_req \&\& reg_write \&\& reg_addr == L2W_STALL_COUNT) begin" "end else if (1'b0) begin" \
+  oau_top_regs
+other_mutant stall_read oau_top_regs.sv "read_value = stall_count;" "read_value = line_count;" oau_top_regs
+other_mutant stall_address oau_top_regs.sv "      L2W_STALL_COUNT: begin" "      8'h07: begin" oau_top_regs
+
 if build_other oau_reset_tree "$BUILD/reset_tree" "$RTL/oau_reset_sync.sv" "$RTL/oau_reset_tree.sv" \
   "$HERE/tb_oau_reset_tree.sv"; then
   run_other reset_tree "$BUILD/reset_tree/Vtb_oau_reset_tree" pass
@@ -223,6 +247,49 @@ if build_other oau_smoke "$BUILD/smoke" -Wno-SPECIFYIGN "$ROOT/tests/unit/common
   run_other smoke_bist "$BUILD/smoke/Vtb_oau_smoke" pass +mode=bist
 fi
 
+# STALL FLAG
+# The flag's terms are judged by the top bench's exact stall count, as only
+# the ports define the count.
+top_mutant() {
+  name=$1
+  file=$2
+  from=$3
+  to=$4
+  dir=$BUILD/mutant_$name
+  rm -rf "$dir"
+  mkdir -p "$dir/rtl"
+  cp "$RTL"/*.sv "$dir/rtl/"
+  sed -i "s/$from/$to/" "$dir/rtl/$file"
+  if cmp -s "$RTL/$file" "$dir/rtl/$file"; then
+    echo "MISS mutant $name: pattern not found in $file"
+    misses=$((misses + 1))
+    return
+  fi
+  verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$dir/obj" \
+    --top-module oau_tb "$ROOT/tb/oau_tb_pkg.sv" "$dir"/rtl/*.sv "$RTL/models/fakeregfile_128x64.sv" \
+    "$ROOT/tb/oau_tb.sv" -v "$KIT" >"$dir/build.log" 2>&1 || {
+    echo "MISS mutant $name does not build"
+    misses=$((misses + 1))
+    return
+  }
+  log=$BUILD/mutant_$name.log
+  (cd "$ROOT" && "$dir/obj/Voau_tb" +test=l2w_stall >"$log" 2>&1) || true
+  if grep -q "^BENCH PASS" "$log"; then
+    echo "MISS mutant $name survived"
+    misses=$((misses + 1))
+  else
+    echo "pass mutant $name seen: $(grep -m1 "BENCH FAIL" "$log" | cut -c1-150)"
+  fi
+}
+
+top_mutant flag_credit oau_sequencer.sv "credit_stall <= ~has_credit \& (open_valid | complete);" \
+  "credit_stall <= open_valid | complete;"
+top_mutant flag_open oau_sequencer.sv "credit_stall <= ~has_credit \& (open_valid | complete);" \
+  "credit_stall <= ~has_credit \& complete;"
+top_mutant flag_complete oau_sequencer.sv "credit_stall <= ~has_credit \& (open_valid | complete);" \
+  "credit_stall <= ~has_credit \& open_valid;"
+top_mutant flag_reset oau_sequencer.sv "credit_stall <= 1'b0;" "credit_stall <= 1'b1;"
+
 if [ "$misses" -ne 0 ]; then
   echo "$misses misses"
   exit 1
diff --git a/tests/unit/top/tb_oau_bist_seq.sv b/tests/unit/top/tb_oau_bist_seq.sv
index 060a7a6..a2dcc85 100644
--- a/tests/unit/top/tb_oau_bist_seq.sv
+++ b/tests/unit/top/tb_oau_bist_seq.sv
@@ -70,7 +70,8 @@ module tb_oau_bist_seq;
     .head(head),
     .tail(tail),
     .credits(credits),
-    .line_sent(line_sent)
+    .line_sent(line_sent),
+    .credit_stall(1'b0)
   );
 
   int cycle = 0;
@@ -259,7 +260,7 @@ module tb_oau_bist_seq;
     expect_error(1'b1, 8'h02, "write to BIST_STATUS");
     expect_error(1'b1, 8'h03, "write to BIST_CYCLES");
     expect_error(1'b1, 8'h04, "write to RELEASE_STATUS");
-    expect_error(1'b0, 8'h06, "read of an unmapped address");
+    expect_error(1'b0, 8'h07, "read of an unmapped address");
     expect_error(1'b1, 8'hFF, "write to an unmapped address");
     @(posedge clk);
     traffic = 1'b0;
diff --git a/tests/unit/top/tb_oau_release.sv b/tests/unit/top/tb_oau_release.sv
index baa794b..288ecf4 100644
--- a/tests/unit/top/tb_oau_release.sv
+++ b/tests/unit/top/tb_oau_release.sv
@@ -22,6 +22,11 @@ module tb_oau_release;
   int    starve_period;     // L2 withholds credits for starve_length of every starve_period cycles
   int    starve_length;
   int    alloc_lead;        // cycles between a ticket's allocation reaching release and its completion
+  int    withhold_percent;  // chance per cycle that L2 starts withholding credits
+  int    withhold_max;      // longest withholding, cycles
+  int    small_percent;     // share of sizes from 1 to 24 bytes when random
+  int    pause_percent;     // chance per cycle that completions pause
+  int    pause_max;         // longest pause, cycles
 
   localparam int WINDOW_LINES = 2 * TICKETS;
   localparam int RING = 16;
@@ -57,6 +62,7 @@ module tb_oau_release;
   logic                   l2w_sent;
   logic                   line_sent;
   logic [3:0]             credits;
+  logic                   credit_stall;
   logic [3:0]             rel_valid = '0;
   logic [511:0]           rel_data [4];
   logic [255:0]           lane_data [4];
@@ -92,7 +98,8 @@ module tb_oau_release;
     .l2w_credit(l2w_credit),
     .l2w_sent(l2w_sent),
     .line_sent(line_sent),
-    .credits(credits)
+    .credits(credits),
+    .credit_stall(credit_stall)
   );
 
   for (genvar s = 0; s < 4; s++) begin : g_lane
@@ -124,6 +131,10 @@ module tb_oau_release;
   bit     completed [];
   bit     abandoned [];     // in flight at a core reset
   int     received_bytes [];
+  int     complete_cycle [];    // first cycle in which it is complete at the head
+  bit     decided [];           // the line with its last bytes is decided
+  int     decision_cycle [];
+  int     decision_tickets [];  // tickets carried by that line
 
   longint expect_serial [longint];
   byte    expect_value [longint];
@@ -164,6 +175,8 @@ module tb_oau_release;
   logic [TICKET_BITS:0] head_seen = '0;
 
   int l2_credits = L2W_CREDITS;
+  int withheld_until = 0;
+  int paused_until = 0;
   int credit_return_cycle [$];
   int lines = 0;
   int first_line_cycle = -1;
@@ -213,7 +226,8 @@ module tb_oau_release;
     end
     previous_counter = counter;
     size[s] = fixed_size >= 0 ? fixed_size
-            : (random_range(0, 99) < zero_percent ? 0 : random_range(1, 128));
+            : (random_range(0, 99) < zero_percent ? 0
+               : random_range(1, small_percent > 0 && random_range(0, 99) < small_percent ? 24 : 128));
     offset = next_offset[counter];
     next_offset[counter] = offset + size[s];
     address[s] = (longint'(counter + 1) << 30) + offset;
@@ -223,6 +237,8 @@ module tb_oau_release;
     completed[s] = 1'b0;
     abandoned[s] = 1'b0;
     received_bytes[s] = 0;
+    complete_cycle[s] = -1;
+    decided[s] = 1'b0;
     allocate_cycle[s] = cycle;
     for (int i = 0; i < size[s]; i++) begin
       longint a;
@@ -263,6 +279,7 @@ module tb_oau_release;
   task automatic complete_ticket(int s);
     write_t w;
     landing[s] = cycle + (fault == "late_write" ? 6 : 2);
+    complete_cycle[s] = cycle + 1 + COMPLETE_DELAY + int'(fault == "complete_late") - int'(fault == "complete_early");
     completed[s] = 1'b1;
     completions++;
     last_completed = s;
@@ -339,6 +356,7 @@ module tb_oau_release;
     bit           any_poison;
     int           count;
     int           latest;
+    int           finished [$];
     count = 0;
     low = 1 << 30;
     high = -1;
@@ -372,6 +390,9 @@ module tb_oau_release;
           end
           received[a] = 1'b1;
           received_bytes[s]++;
+          if (received_bytes[s] == size[s]) begin
+            finished.push_back(s);
+          end
           if (data[8*b +: 8] != expect_value[a]) begin
             fail($sformatf("byte %0h of serial %0d: %02h, expected %02h", a, s, data[8*b +: 8], expect_value[a]));
           end
@@ -395,6 +416,11 @@ module tb_oau_release;
       end
     end
     last_line_max_serial = high;
+    foreach (finished[i]) begin
+      decided[finished[i]] = 1'b1;
+      decision_cycle[finished[i]] = cycle - DECISION_DELAY;
+      decision_tickets[finished[i]] = high - low + 1;
+    end
     if (high > low) begin
       merged_lines++;
     end
@@ -418,6 +444,139 @@ module tb_oau_release;
     last_line_cycle = cycle;
   endtask
 
+  // STALL FLAG
+  // The specification completes a ticket 11 cycles after its record is
+  // accepted, and the top takes 8 of them to bring its completion to cmp_valid
+  // here, so a ticket is complete 3 cycles after its cycle on cmp_valid.
+  localparam int COMPLETE_DELAY = 3;
+  localparam int DECISION_DELAY = 6;   // decision to send a line to its l2w_valid
+  localparam int MERGE_LIMIT = 4;
+
+  // Per cycle since power-on: l2w_credit and l2w_sent cycles up to and
+  // including it, the core reset and the flag. The credit sums run on through
+  // a core reset alone.
+  int credit_sum [$];
+  int sent_sum [$];
+  bit core_up [$];
+  logic flag_seen [$];
+
+  int stall_evaluated = -1;
+  int stall_head = 0;
+  bit bytes_seen = 1'b0;
+  int bytes_decision;
+  int bytes_tickets;
+  bit zero_seen = 1'b0;
+  int zero_pass;
+
+  int flags_checked = 0;
+  int flags_in_reset = 0;
+  int flags_skipped = 0;
+  int stall_cycles = 0;
+  int stall_zero_head = 0;
+  int stall_span_head = 0;
+  int stall_after_reset = 0;
+  int stall_onsets = 0;          // stalls that start as the head becomes complete
+  int merge_limit_passes = 0;
+  int stall_errors = 0;
+
+  // Moves the head past the tickets released by cycle t. A ticket with bytes
+  // goes in the cycle after the decision on its last line, one of size zero in
+  // the cycle after it passes.
+  function automatic void stall_advance(int t);
+    int pass;
+    bit limited;
+    while (stall_head < allocated && completed[stall_head]) begin
+      if (size[stall_head] > 0) begin
+        if (!decided[stall_head] || decision_cycle[stall_head] + 1 > t) begin
+          break;
+        end
+        bytes_seen = 1'b1;
+        bytes_decision = decision_cycle[stall_head];
+        bytes_tickets = decision_tickets[stall_head];
+      end else begin
+        pass = complete_cycle[stall_head];
+        limited = 1'b0;
+        if (zero_seen && zero_pass + 1 > pass) begin
+          pass = zero_pass + 1;
+        end
+        if (bytes_seen && bytes_decision + int'(bytes_tickets >= MERGE_LIMIT) > pass) begin
+          limited = bytes_tickets >= MERGE_LIMIT && bytes_decision + 1 > pass;
+          pass = bytes_decision + int'(bytes_tickets >= MERGE_LIMIT);
+        end
+        if (pass + 1 > t) begin
+          break;
+        end
+        merge_limit_passes += int'(limited);
+        zero_seen = 1'b1;
+        zero_pass = pass;
+      end
+      stall_head++;
+    end
+  endfunction
+
+  // Cycle t stalls when the credits returned before it are all spent by the
+  // lines up to t+5 and the head ticket is complete.
+  function automatic bit stall_at(int t);
+    int free;
+    stall_advance(t);
+    if (stall_head >= allocated || !completed[stall_head] || t < complete_cycle[stall_head]) begin
+      return 1'b0;
+    end
+    free = L2W_CREDITS + credit_sum[t - 1] - sent_sum[t + DECISION_DELAY - 1];
+    return free <= 0;
+  endfunction
+
+  // The flag of cycle t+1 answers for cycle t. A cycle in the core reset
+  // has none. The last five cycles before a core reset are not judged, because
+  // their lines can be cut off by the reset and the count loses them anyway.
+  task automatic stall_judge(int t);
+    bit expected;
+    bit near_reset;
+    if (!core_up[t]) begin
+      flags_in_reset++;
+      if (flag_seen[t + 1] !== 1'b0) begin
+        stall_errors++;
+        fail($sformatf("stall flag in cycle %0d is %b for a cycle in the core reset", t + 1, flag_seen[t + 1]));
+      end
+      return;
+    end
+    near_reset = 1'b0;
+    for (int k = t + 1; k < t + DECISION_DELAY; k++) begin
+      near_reset |= !core_up[k];
+    end
+    if (near_reset) begin
+      flags_skipped++;
+      return;
+    end
+    expected = stall_at(t);
+    flags_checked++;
+    if (expected) begin
+      stall_cycles++;
+      stall_zero_head += int'(size[stall_head] == 0);
+      stall_span_head += int'(int'(address[stall_head] % 128) + size[stall_head] > 128);
+      stall_after_reset += int'(resets > 0);
+      stall_onsets += int'(t == complete_cycle[stall_head]);
+    end
+    if (flag_seen[t + 1] !== expected) begin
+      stall_errors++;
+      fail($sformatf("stall flag in cycle %0d is %b, expected %b for cycle %0d (head serial %0d)", t + 1,
+                     flag_seen[t + 1], expected, t, stall_head));
+    end
+  endtask
+
+  // Called once the lines of cycle now are taken, so every decision up to
+  // now-6 and every line up to now are known.
+  task automatic stall_step(int now);
+    credit_sum.push_back((now > 0 ? credit_sum[now - 1] : 0) + int'(l2w_credit));
+    sent_sum.push_back((now > 0 ? sent_sum[now - 1] : 0) + int'(l2w_sent));
+    core_up.push_back(core_reset_n);
+    flag_seen.push_back(credit_stall);
+    while (stall_evaluated < now - (DECISION_DELAY - 1)) begin
+      stall_evaluated++;
+      stall_judge(stall_evaluated);
+    end
+  endtask
+
   // CYCLE
   // At each edge the outputs of the cycle that ends are observed, then the
   // inputs of the next cycle are driven.
@@ -436,7 +595,11 @@ module tb_oau_release;
     if (l2w_credit) begin
       l2_credits++;
     end
-    if (credit_return_cycle.size() > 0 && credit_return_cycle[0] <= cycle + 1) begin
+    stall_step(cycle);
+    if (withhold_percent > 0 && withheld_until <= cycle && random_range(0, 999) < 10 * withhold_percent) begin
+      withheld_until = cycle + random_range(1, withhold_max);
+    end
+    if (credit_return_cycle.size() > 0 && credit_return_cycle[0] <= cycle + 1 && withheld_until <= cycle) begin
       l2w_credit <= 1'b1;
       void'(credit_return_cycle.pop_front());
       if (fault == "credit" && fault_done == 0 && cycle > 500) begin
@@ -486,7 +649,10 @@ module tb_oau_release;
       end
 
       // at most one completion a cycle
-      if (cycle - last_completion_cycle >= spacing) begin
+      if (pause_percent > 0 && paused_until <= cycle && random_range(0, 999) < 10 * pause_percent) begin
+        paused_until = cycle + random_range(1, pause_max);
+      end
+      if (cycle - last_completion_cycle >= spacing && paused_until <= cycle) begin
         s = pick_completion();
         if (s >= 0) begin
           complete_ticket(s);
@@ -539,6 +705,9 @@ module tb_oau_release;
       end
       epoch = allocated;
       released_head = allocated;
+      stall_head = allocated;
+      bytes_seen = 1'b0;
+      zero_seen = 1'b0;
       desc_sent = allocated;
       desc_credits = DESC_QUEUE;
       credit_due.delete();
@@ -580,6 +749,11 @@ module tb_oau_release;
     starve_period = 0;
     starve_length = 0;
     alloc_lead = 2;
+    withhold_percent = 0;
+    withhold_max = 1;
+    small_percent = 0;
+    pause_percent = 0;
+    pause_max = 1;
 
     case (scenario)
       "contiguous": begin
@@ -644,6 +818,24 @@ module tb_oau_release;
         credit_delay_max = 40;
         reset_at = '{3001, 7003, 7077};
       end
+      "stall": begin
+        total = 12000;
+        counters = 3;
+        stay_percent = 85;
+        start_offset = 7;
+        zero_percent = 15;
+        small_percent = 60;
+        poison_percent = 5;
+        shuffle = 8;
+        credit_delay_min = 10;
+        credit_delay_max = 40;
+        withhold_percent = 1;
+        withhold_max = 120;
+        pause_percent = 4;
+        pause_max = 40;
+        spacing = 3;
+        reset_at = '{5003};
+      end
       default: begin
         $fatal(1, "unknown scenario %s", scenario);
       end
@@ -669,6 +861,10 @@ module tb_oau_release;
     abandoned = new[total];
     received_bytes = new[total];
     allocate_cycle = new[total];
+    complete_cycle = new[total];
+    decided = new[total];
+    decision_cycle = new[total];
+    decision_tickets = new[total];
     next_offset = new[counters];
     for (int k = 0; k < counters; k++) begin
       next_offset[k] = start_offset;
@@ -713,6 +909,24 @@ module tb_oau_release;
     $display("FIGURE %s release_latency_max %0d", scenario, latency_max);
     $display("FIGURE %s uncontended_completions %0d", scenario, uncontended_count);
     $display("FIGURE %s core_resets %0d", scenario, resets);
+    $display("FIGURE %s stall_flags_checked %0d", scenario, flags_checked);
+    $display("FIGURE %s stall_flags_in_reset %0d", scenario, flags_in_reset);
+    $display("FIGURE %s stall_flags_before_reset_unjudged %0d", scenario, flags_skipped);
+    $display("FIGURE %s stall_cycles %0d", scenario, stall_cycles);
+    $display("FIGURE %s stall_cycles_zero_head %0d", scenario, stall_zero_head);
+    $display("FIGURE %s stall_cycles_spanning_head %0d", scenario, stall_span_head);
+    $display("FIGURE %s stall_cycles_after_reset %0d", scenario, stall_after_reset);
+    $display("FIGURE %s zero_passes_after_merge_limit %0d", scenario, merge_limit_passes);
+    $display("FIGURE %s stall_cycles_head_just_complete %0d", scenario, stall_onsets);
+    $display("FIGURE %s stall_flag_mismatches %0d", scenario, stall_errors);
+    if (flags_checked < cycle / 2) begin
+      fail($sformatf("stall flag judged in only %0d of %0d cycles", flags_checked, cycle));
+    end
+    if (scenario == "stall" && (stall_cycles < 1000 || stall_zero_head < 20 || stall_span_head < 20
+                                || stall_after_reset < 100 || merge_limit_passes < 5
+                                || stall_onsets < 50)) begin
+      fail("stall scenario did not reach every case of the flag");
+    end
     if (errors == 0) begin
       $display("PASS %s seed %0d", scenario, seed);
     end else begin
diff --git a/tests/unit/top/tb_oau_top_regs.sv b/tests/unit/top/tb_oau_top_regs.sv
new file mode 100644
index 0000000..a8d358b
--- /dev/null
+++ b/tests/unit/top/tb_oau_top_regs.sv
@@ -0,0 +1,240 @@
+// Unit test of the top registers' L2 write stall count, cycle by cycle.
+module tb_oau_top_regs;
+  import oau_pkg::*;
+
+  logic clk = 1'b0;
+  logic reset_n = 1'b0;
+
+  always #370 clk = ~clk;
+
+  // DUT SIGNALS
+  logic        reg_req = 1'b0;
+  logic        reg_write = 1'b0;
+  logic [7:0]  reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic [31:0] reg_rdata;
+  logic        reg_error;
+  logic        bist_request;
+  logic [8:0]  head = 9'd3;
+  logic [8:0]  tail = 9'd17;
+  logic [3:0]  credits = 4'd6;
+  logic        line_sent = 1'b0;
+  logic        credit_stall = 1'b0;
+
+  oau_top_regs u_top_regs (
+    .clk(clk),
+    .reset_n(reset_n),
+    .reg_req(reg_req),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
+    .reg_wdata(reg_wdata),
+    .reg_rdata(reg_rdata),
+    .reg_error(reg_error),
+    .bist_request(bist_request),
+    .bist_busy(1'b0),
+    .bist_finished(1'b0),
+    .bist_failed(1'b0),
+    .bist_fail_partition(5'd0),
+    .bist_cycles(32'd0),
+    .head(head),
+    .tail(tail),
+    .credits(credits),
+    .line_sent(line_sent),
+    .credit_stall(credit_stall)
+  );
+
+  localparam logic [7:0] LINE_COUNT = 8'h05;
+  localparam logic [7:0] L2W_STALL_COUNT = 8'h06;
+  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;
+
+  int cycle = 0;
+  int errors = 0;
+  int reads_checked = 0;
+
+  task automatic fail_check(string message);
+    errors++;
+    $display("ERROR cycle %0d: %s", cycle, message);
+  endtask
+
+  // REFERENCE
+  // The stall input is the stall flag registered once, so a flag in cycle c
+  // stands for stall cycle c-1: it is read from cycle c+1 on, and a clearing
+  // write in cycle c drops it while the flag of cycle c+1 counts.
+  logic [31:0] stall_model = '0;
+  logic [31:0] line_model = '0;
+  bit          answer_due = 1'b0;
+  logic [7:0]  answer_addr;
+  bit          answer_write;
+  logic [31:0] answer_stall;
+  logic [31:0] answer_line;
+
+  always @(posedge clk) begin
+    // the answer to the access of the last cycle
+    if (answer_due && reset_n) begin
+      reads_checked++;
+      case (answer_addr)
+        L2W_STALL_COUNT: begin
+          if (reg_error !== 1'b0)
+            fail_check($sformatf("%s of L2W_STALL_COUNT answered with error", answer_write ? "write" : "read"));
+          if (!answer_write && reg_rdata !== answer_stall)
+            fail_check($sformatf("L2W_STALL_COUNT reads %08h, expected %08h", reg_rdata, answer_stall));
+        end
+        LINE_COUNT: begin
+          if (reg_error !== 1'b0 || (!answer_write && reg_rdata !== answer_line))
+            fail_check($sformatf("LINE_COUNT reads %08h error %b, expected %08h", reg_rdata, reg_error,
+                                 answer_line));
+        end
+        default: begin
+          if (reg_error !== 1'b1)
+            fail_check($sformatf("access to unmapped address %02h answered without error", answer_addr));
+        end
+      endcase
+    end
+    answer_due = reset_n && reg_req;
+    answer_addr = reg_addr;
+    answer_write = reg_write;
+    answer_stall = stall_model;
+    answer_line = line_model;
+
+    // the counts for the next cycle
+    if (!reset_n) begin
+      stall_model = '0;
+      line_model = '0;
+    end else begin
+      if (reg_req && reg_write && reg_addr == L2W_STALL_COUNT)
+        stall_model = '0;
+      else if (credit_stall && stall_model != COUNT_MAX)
+        stall_model++;
+      if (reg_req && reg_write && reg_addr == LINE_COUNT)
+        line_model = '0;
+      else if (line_sent && line_model != COUNT_MAX)
+        line_model++;
+    end
+    cycle++;
+  end
+
+  // DRIVERS
+  // Inputs change after the edge, one cycle's value at a time
+  task automatic step(bit stall, bit request = 1'b0, bit write = 1'b0, logic [7:0] address = L2W_STALL_COUNT,
+                      bit line = 1'b0);
+    @(posedge clk);
+    credit_stall <= stall;
+    line_sent <= line;
+    reg_req <= request;
+    reg_write <= write;
+    reg_addr <= address;
+    reg_wdata <= $urandom;
+  endtask
+
+  task automatic idle(int cycles);
+    repeat (cycles) step(1'b0);
+  endtask
+
+  task automatic expect_now(logic [31:0] value, string label);
+    step(1'b0, 1'b1, 1'b0, L2W_STALL_COUNT);
+    step(1'b0);
+    @(negedge clk);
+    if (reg_rdata !== value)
+      fail_check($sformatf("%s: L2W_STALL_COUNT reads %08h, expected %08h", label, reg_rdata, value));
+  endtask
+
+  // RUN
+  initial begin
+
+    repeat (20) step(1'($urandom_range(0, 1)));
+    @(posedge clk);
+    reset_n <= 1'b1;
+    credit_stall <= 1'b0;
+    idle(4);
+    expect_now(32'd0, "after reset with stalls in it");
+
+    // CLEARING WRITE AGAINST THE FLAG
+    // The write in cycle w, the flag in cycles w-1, w and w+1, reads in w+1 and w+2
+    for (int pattern = 0; pattern < 8; pattern++) begin
+
+      repeat (5) step(1'b1);
+      step(pattern[0]);
+      step(pattern[1], 1'b1, 1'b1, L2W_STALL_COUNT);
+      step(pattern[2], 1'b1, 1'b0, L2W_STALL_COUNT);
+      step(1'b0, 1'b1, 1'b0, L2W_STALL_COUNT);
+      step(1'b0);
+      @(negedge clk);
+      if (reg_rdata !== 32'(pattern[2]))
+        fail_check($sformatf("flags %03b around a clearing write: read two cycles after it gives %0d",
+                             pattern, reg_rdata));
+      idle(2);
+    end
+
+    // BACK-TO-BACK FLAGS AND READS
+    step(1'b0, 1'b1, 1'b1, L2W_STALL_COUNT);
+    for (int i = 0; i < 40; i++)
+      step(1'b1, 1'b1, 1'b0, L2W_STALL_COUNT);
+    idle(2);
+    expect_now(32'd40, "after 40 flags");
+
+    // LINE_COUNT AND THE STALL COUNT APART
+    for (int i = 0; i < 10; i++)
+      step(1'b1, 1'b0, 1'b0, L2W_STALL_COUNT, i < 7);
+    step(1'b1, 1'b1, 1'b1, LINE_COUNT, 1'b1);
+    idle(2);
+    expect_now(32'd51, "after a write of LINE_COUNT");
+    step(1'b0, 1'b1, 1'b1, L2W_STALL_COUNT, 1'b1);
+    step(1'b0, 1'b1, 1'b0, LINE_COUNT);
+    idle(2);
+
+    // RANDOM TRAFFIC
+    // Flags, lines and accesses at random in every cycle, every answer checked
+    for (int i = 0; i < 4000; i++) begin
+      bit request;
+      bit write;
+      logic [7:0] address;
+      int pick;
+      request = $urandom_range(0, 2) == 0;
+      write = $urandom_range(0, 6) == 0;
+      pick = $urandom_range(0, 9);
+      address = pick < 6 ? L2W_STALL_COUNT : pick < 8 ? LINE_COUNT : pick == 8 ? 8'h07 : 8'h46;
+      step(1'($urandom_range(0, 1)), request, write, address, $urandom_range(0, 3) == 0);
+    end
+    idle(2);
+
+    // SATURATION
+    // Four billion flags are out of reach, so the count is loaded near its top.
+    @(posedge clk);
+    force u_top_regs.stall_count = 32'hFFFF_FFFC;
+    stall_model = 32'hFFFF_FFFC;
+    @(negedge clk);
+    release u_top_regs.stall_count;
+    for (int i = 0; i < 8; i++)
+      step(1'b1, 1'b1, 1'b0, L2W_STALL_COUNT);
+    idle(2);
+    expect_now(COUNT_MAX, "saturated");
+    step(1'b1, 1'b1, 1'b1, L2W_STALL_COUNT);
+    step(1'b1);
+    idle(2);
+    expect_now(32'd1, "after a clear from saturation");
+
+    // CORE RESET
+    repeat (12) step(1'b1);
+    @(posedge clk);
+    reset_n <= 1'b0;
+    repeat (6) step(1'b1);
+    @(posedge clk);
+    reset_n <= 1'b1;
+    credit_stall <= 1'b0;
+    step(1'b0);
+    expect_now(32'd0, "after a core reset in a stall");
+    repeat (3) step(1'b1);
+    idle(2);
+    expect_now(32'd3, "after a core reset and three flags");
+
+    if (reads_checked < 1000)
+      fail_check($sformatf("only %0d answers checked", reads_checked));
+    if (errors == 0) begin
+      $display("PASS top_regs: %0d answers checked", reads_checked);
+    end else begin
+      $display("FAIL top_regs: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
