// Unit test of the top registers' L2 write stall count, cycle by cycle.
module tb_oau_top_regs;
  import oau_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #370 clk = ~clk;

  // DUT SIGNALS
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        bist_request;
  logic [8:0]  head = 9'd3;
  logic [8:0]  tail = 9'd17;
  logic [3:0]  credits = 4'd6;
  logic        line_sent = 1'b0;
  logic        credit_stall = 1'b0;

  oau_top_regs u_top_regs (
    .clk(clk),
    .reset_n(reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .bist_request(bist_request),
    .bist_busy(1'b0),
    .bist_finished(1'b0),
    .bist_failed(1'b0),
    .bist_fail_partition(5'd0),
    .bist_cycles(32'd0),
    .head(head),
    .tail(tail),
    .credits(credits),
    .line_sent(line_sent),
    .credit_stall(credit_stall)
  );

  localparam logic [7:0] LINE_COUNT = 8'h05;
  localparam logic [7:0] L2W_STALL_COUNT = 8'h06;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  int cycle = 0;
  int errors = 0;
  int reads_checked = 0;

  task automatic fail_check(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // REFERENCE
  // The stall input is the stall flag registered once, so a flag in cycle c
  // stands for stall cycle c-1: it is read from cycle c+1 on, and a clearing
  // write in cycle c drops it while the flag of cycle c+1 counts.
  logic [31:0] stall_model = '0;
  logic [31:0] line_model = '0;
  bit          answer_due = 1'b0;
  logic [7:0]  answer_addr;
  bit          answer_write;
  logic [31:0] answer_stall;
  logic [31:0] answer_line;

  always @(posedge clk) begin
    // the answer to the access of the last cycle
    if (answer_due && reset_n) begin
      reads_checked++;
      case (answer_addr)
        L2W_STALL_COUNT: begin
          if (reg_error !== 1'b0)
            fail_check($sformatf("%s of L2W_STALL_COUNT answered with error", answer_write ? "write" : "read"));
          if (!answer_write && reg_rdata !== answer_stall)
            fail_check($sformatf("L2W_STALL_COUNT reads %08h, expected %08h", reg_rdata, answer_stall));
        end
        LINE_COUNT: begin
          if (reg_error !== 1'b0 || (!answer_write && reg_rdata !== answer_line))
            fail_check($sformatf("LINE_COUNT reads %08h error %b, expected %08h", reg_rdata, reg_error,
                                 answer_line));
        end
        default: begin
          if (reg_error !== 1'b1)
            fail_check($sformatf("access to unmapped address %02h answered without error", answer_addr));
        end
      endcase
    end
    answer_due = reset_n && reg_req;
    answer_addr = reg_addr;
    answer_write = reg_write;
    answer_stall = stall_model;
    answer_line = line_model;

    // the counts for the next cycle
    if (!reset_n) begin
      stall_model = '0;
      line_model = '0;
    end else begin
      if (reg_req && reg_write && reg_addr == L2W_STALL_COUNT)
        stall_model = '0;
      else if (credit_stall && stall_model != COUNT_MAX)
        stall_model++;
      if (reg_req && reg_write && reg_addr == LINE_COUNT)
        line_model = '0;
      else if (line_sent && line_model != COUNT_MAX)
        line_model++;
    end
    cycle++;
  end

  // DRIVERS
  // Inputs change after the edge, one cycle's value at a time
  task automatic step(bit stall, bit request = 1'b0, bit write = 1'b0, logic [7:0] address = L2W_STALL_COUNT,
                      bit line = 1'b0);
    @(posedge clk);
    credit_stall <= stall;
    line_sent <= line;
    reg_req <= request;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= $urandom;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0);
  endtask

  task automatic expect_now(logic [31:0] value, string label);
    step(1'b0, 1'b1, 1'b0, L2W_STALL_COUNT);
    step(1'b0);
    @(negedge clk);
    if (reg_rdata !== value)
      fail_check($sformatf("%s: L2W_STALL_COUNT reads %08h, expected %08h", label, reg_rdata, value));
  endtask

  // RUN
  initial begin

    repeat (20) step(1'($urandom_range(0, 1)));
    @(posedge clk);
    reset_n <= 1'b1;
    credit_stall <= 1'b0;
    idle(4);
    expect_now(32'd0, "after reset with stalls in it");

    // CLEARING WRITE AGAINST THE FLAG
    // The write in cycle w, the flag in cycles w-1, w and w+1, reads in w+1 and w+2
    for (int pattern = 0; pattern < 8; pattern++) begin

      repeat (5) step(1'b1);
      step(pattern[0]);
      step(pattern[1], 1'b1, 1'b1, L2W_STALL_COUNT);
      step(pattern[2], 1'b1, 1'b0, L2W_STALL_COUNT);
      step(1'b0, 1'b1, 1'b0, L2W_STALL_COUNT);
      step(1'b0);
      @(negedge clk);
      if (reg_rdata !== 32'(pattern[2]))
        fail_check($sformatf("flags %03b around a clearing write: read two cycles after it gives %0d",
                             pattern, reg_rdata));
      idle(2);
    end

    // BACK-TO-BACK FLAGS AND READS
    step(1'b0, 1'b1, 1'b1, L2W_STALL_COUNT);
    for (int i = 0; i < 40; i++)
      step(1'b1, 1'b1, 1'b0, L2W_STALL_COUNT);
    idle(2);
    expect_now(32'd40, "after 40 flags");

    // LINE_COUNT AND THE STALL COUNT APART
    for (int i = 0; i < 10; i++)
      step(1'b1, 1'b0, 1'b0, L2W_STALL_COUNT, i < 7);
    step(1'b1, 1'b1, 1'b1, LINE_COUNT, 1'b1);
    idle(2);
    expect_now(32'd51, "after a write of LINE_COUNT");
    step(1'b0, 1'b1, 1'b1, L2W_STALL_COUNT, 1'b1);
    step(1'b0, 1'b1, 1'b0, LINE_COUNT);
    idle(2);

    // RANDOM TRAFFIC
    // Flags, lines and accesses at random in every cycle, every answer checked
    for (int i = 0; i < 4000; i++) begin
      bit request;
      bit write;
      logic [7:0] address;
      int pick;
      request = $urandom_range(0, 2) == 0;
      write = $urandom_range(0, 6) == 0;
      pick = $urandom_range(0, 9);
      address = pick < 6 ? L2W_STALL_COUNT : pick < 8 ? LINE_COUNT : pick == 8 ? 8'h07 : 8'h46;
      step(1'($urandom_range(0, 1)), request, write, address, $urandom_range(0, 3) == 0);
    end
    idle(2);

    // SATURATION
    // Four billion flags are out of reach, so the count is loaded near its top.
    @(posedge clk);
    force u_top_regs.stall_count = 32'hFFFF_FFFC;
    stall_model = 32'hFFFF_FFFC;
    @(negedge clk);
    release u_top_regs.stall_count;
    for (int i = 0; i < 8; i++)
      step(1'b1, 1'b1, 1'b0, L2W_STALL_COUNT);
    idle(2);
    expect_now(COUNT_MAX, "saturated");
    step(1'b1, 1'b1, 1'b1, L2W_STALL_COUNT);
    step(1'b1);
    idle(2);
    expect_now(32'd1, "after a clear from saturation");

    // CORE RESET
    repeat (12) step(1'b1);
    @(posedge clk);
    reset_n <= 1'b0;
    repeat (6) step(1'b1);
    @(posedge clk);
    reset_n <= 1'b1;
    credit_stall <= 1'b0;
    step(1'b0);
    expect_now(32'd0, "after a core reset in a stall");
    repeat (3) step(1'b1);
    idle(2);
    expect_now(32'd3, "after a core reset and three flags");

    if (reads_checked < 1000)
      fail_check($sformatf("only %0d answers checked", reads_checked));
    if (errors == 0) begin
      $display("PASS top_regs: %0d answers checked", reads_checked);
    end else begin
      $display("FAIL top_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
