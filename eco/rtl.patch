diff --git a/rtl/oau.sv b/rtl/oau.sv
index 1cda1db..7fdd99f 100644
--- a/rtl/oau.sv
+++ b/rtl/oau.sv
@@ -489,6 +489,7 @@ module oau
   logic                 l2w_poison;
   logic                 line_sent;
   logic [3:0]           credits;
+  logic                 credit_stall;
 
   oau_release u_release (
     .clk(clk),
@@ -516,7 +517,8 @@ module oau
     .l2w_credit(l2w_credit),
     .l2w_sent(l2w_valid),
     .line_sent(line_sent),
-    .credits(credits)
+    .credits(credits),
+    .credit_stall(credit_stall)
   );
 
   // L2 LINE WRITE PORT
@@ -695,7 +697,8 @@ module oau
     .head(rel_head),
     .tail(alloc_tail),
     .credits(credits),
-    .line_sent(line_sent)
+    .line_sent(line_sent),
+    .credit_stall(credit_stall)
   );
 
 endmodule
diff --git a/rtl/oau_release.sv b/rtl/oau_release.sv
index c16e71b..6911bdd 100644
--- a/rtl/oau_release.sv
+++ b/rtl/oau_release.sv
@@ -31,7 +31,8 @@ module oau_release
   input  logic                   l2w_credit,
   input  logic                   l2w_sent,
   output logic                   line_sent,
-  output logic [3:0]             credits
+  output logic [3:0]             credits,
+  output logic                   credit_stall
 );
 
   logic [TICKETS-1:0]     complete;
@@ -125,6 +126,7 @@ module oau_release
     .line_address(line_address),
     .line_poison(line_poison),
     .head(rel_head),
+    .credit_stall(credit_stall),
     .cmp_valid(cmp_valid),
     .cmp_ticket(cmp_ticket)
   );
diff --git a/rtl/oau_sequencer.sv b/rtl/oau_sequencer.sv
index 36b0d10..612c231 100644
--- a/rtl/oau_sequencer.sv
+++ b/rtl/oau_sequencer.sv
@@ -31,6 +31,7 @@ module oau_sequencer
   output logic [LINE_BITS-1:0]   line_address,
   output logic                   line_poison,
   output logic [TICKET_BITS:0]   head,
+  output logic                   credit_stall,  // registered, for the stall counter
   input  logic                   cmp_valid,    // for the latency check only
   input  logic [TICKET_BITS-1:0] cmp_ticket    // for the latency check only
 );
@@ -118,6 +119,17 @@ module oau_sequencer
     end
   end
 
+  // CREDIT STALL
+  // An open line or a complete ticket waits at the head and no credit is
+  // free. The flag is registered here, far from the counter that reads it.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      credit_stall <= 1'b0;
+    end else begin
+      credit_stall <= ~has_credit & (open_valid | complete);
+    end
+  end
+
   // OPEN LINE COUNT
   // A ticket that spans leaves its second line open with itself alone in it.
   always_ff @(posedge clk) begin
diff --git a/rtl/oau_top_regs.sv b/rtl/oau_top_regs.sv
index d1a19b3..94805ec 100644
--- a/rtl/oau_top_regs.sv
+++ b/rtl/oau_top_regs.sv
@@ -8,7 +8,7 @@ module oau_top_regs
   input  logic                 reg_write,
   input  logic [7:0]           reg_addr,
   /* verilator lint_off UNUSEDSIGNAL */
-  // Only BIST_CTRL[0] takes a value. A write of any value clears LINE_COUNT.
+  // Only BIST_CTRL[0] takes a value. A write of any value clears a counter.
   input  logic [31:0]          reg_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [31:0]          reg_rdata,
@@ -22,7 +22,8 @@ module oau_top_regs
   input  logic [TICKET_BITS:0] head,
   input  logic [TICKET_BITS:0] tail,
   input  logic [3:0]           credits,
-  input  logic                 line_sent
+  input  logic                 line_sent,
+  input  logic                 credit_stall
 );
 
   // ADDRESSES
@@ -32,11 +33,13 @@ module oau_top_regs
   localparam logic [7:0] BIST_CYCLES = 8'h03;
   localparam logic [7:0] RELEASE_STATUS = 8'h04;
   localparam logic [7:0] LINE_COUNT = 8'h05;
+  localparam logic [7:0] L2W_STALL_COUNT = 8'h06;
 
   localparam logic [7:0] STOP = 8'd0;
   localparam logic [7:0] KIND = 8'd1;
 
   logic [31:0] line_count;
+  logic [31:0] stall_count;
   logic [31:0] read_value;
   logic        mapped;
   logic        writable;
@@ -67,6 +70,10 @@ module oau_top_regs
         read_value = line_count;
         writable = 1'b1;
       end
+      L2W_STALL_COUNT: begin
+        read_value = stall_count;
+        writable = 1'b1;
+      end
       default: begin
         mapped = 1'b0;
       end
@@ -104,4 +111,15 @@ module oau_top_regs
     end
   end
 
+  // L2 WRITE STALL COUNT
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      stall_count <= '0;
+    end else if (reg_req && reg_write && reg_addr == L2W_STALL_COUNT) begin
+      stall_count <= '0;
+    end else if (credit_stall && stall_count != '1) begin
+      stall_count <= stall_count + 1'b1;
+    end
+  end
+
 endmodule
