// Unit test of the BIST sequencer and the top registers, with the partitions and traffic modelled.
module tb_oau_bist_seq;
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
  logic        bist_busy;
  logic        bist_finished;
  logic        bist_failed;
  logic [4:0]  bist_fail_partition;
  logic [31:0] bist_cycles;
  logic [8:0]  head = '0;
  logic [8:0]  tail = '0;
  logic        fill_idle = 1'b1;
  logic        record_idle = 1'b1;
  logic        hold_rsv;
  logic        hold_rec;
  logic [4:0]  start;
  logic [4:0]  done = '0;
  logic [4:0]  fail = '0;
  logic [3:0]  credits = 4'd8;
  logic        line_sent = 1'b0;

  oau_bist_seq u_bist_seq (
    .clk(clk),
    .reset_n(reset_n),
    .request(bist_request),
    .head(head),
    .tail(tail),
    .fill_idle(fill_idle),
    .record_idle(record_idle),
    .hold_rsv(hold_rsv),
    .hold_rec(hold_rec),
    .start(start),
    .done(done),
    .fail(fail),
    .busy(bist_busy),
    .finished(bist_finished),
    .failed(bist_failed),
    .fail_partition(bist_fail_partition),
    .cycles(bist_cycles)
  );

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
    .bist_busy(bist_busy),
    .bist_finished(bist_finished),
    .bist_failed(bist_failed),
    .bist_fail_partition(bist_fail_partition),
    .bist_cycles(bist_cycles),
    .head(head),
    .tail(tail),
    .credits(credits),
    .line_sent(line_sent),
    .credit_stall(1'b0)
  );

  int cycle = 0;
  int errors = 0;

  task automatic fail_check(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // REGISTER ACCESS
  // One reg_req cycle, then the answer in the next cycle.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] data, output logic error);
    @(posedge clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= value;
    @(posedge clk);
    reg_req <= 1'b0;
    @(negedge clk);
    data = reg_rdata;
    error = reg_error;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask, string name);
    logic [31:0] data;
    logic        error;
    access(1'b0, address, '0, data, error);
    if (error || (data & mask) != (value & mask)) begin
      fail_check($sformatf("%s reads %08h error %0b, expected %08h", name, data, error, value));
    end
  endtask

  task automatic expect_error(input bit write, input logic [7:0] address, string name);
    logic [31:0] data;
    logic        error;
    access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error) begin
      fail_check($sformatf("%s answers without error", name));
    end
  endtask

  // TRAFFIC MODEL
  // Reservations advance the tail until hold_rsv has come through two register
  // stages; the head follows the tail; a fill and records are outstanding at times.
  // When the hold arrives, the oldest ticket's record and a fill are late, so
  // the drain takes far longer than the sequencer's quiet time.
  logic [2:0] hold_rsv_seen;
  logic [2:0] hold_rec_seen;
  int         records_left = 0;
  bit         traffic = 1'b1;
  int         late = 0;
  bit         late_record = 1'b0;

  always @(posedge clk) begin
    hold_rsv_seen <= {hold_rsv_seen[1:0], hold_rsv};
    hold_rec_seen <= {hold_rec_seen[1:0], hold_rec};
    if (reset_n) begin
      if (traffic && !hold_rsv_seen[2] && $urandom_range(0, 3) == 0) begin
        tail <= tail + 1'b1;
        records_left++;
      end
      if (hold_rsv_seen[1] && !hold_rsv_seen[2]) begin
        late = 60;
        late_record = 1'b1;
        tail <= tail + 1'b1;
        records_left++;
      end else if (late > 0) begin
        late--;
      end
      if (head != tail && late == 0 && $urandom_range(0, 2) == 0) begin
        head <= head + 1'b1;
      end
      if (!hold_rsv_seen[2]) begin
        fill_idle <= $urandom_range(0, 9) != 0;
      end else begin
        fill_idle <= late < 30;
      end
      record_idle <= records_left == 0 && $urandom_range(0, 4) != 0;
      if (!hold_rec_seen[2]) begin
        if (late_record && late == 0) begin
          records_left--;
          late_record = 1'b0;
        end else if (records_left > int'(late_record) && $urandom_range(0, 1) == 0) begin
          records_left--;
        end
      end
      if (records_left > 0 && hold_rec_seen[2]) begin
        fail_check("a record is still in the path after hold_rec");
      end
    end
  end

  // PARTITION MODEL
  // Partition p raises done run_length[p] cycles after the cycle its start is
  // high, and holds it with fail until the next start. This block also counts
  // the cycles.
  int run_length [5];
  bit fail_pattern [5];
  int start_cycle = -1;
  int starts = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (start[p]) begin
        done[p] <= 1'b0;
        fail[p] <= 1'b0;
      end else if (start_cycle >= 0 && cycle + 1 - start_cycle == run_length[p]) begin
        done[p] <= 1'b1;
        fail[p] <= fail_pattern[p];
      end
    end
    if (start != '0) begin
      starts++;
      start_cycle = cycle;
      if (start != 5'b11111) begin
        fail_check($sformatf("start reaches partitions %05b only", start));
      end
      if (!hold_rsv || !hold_rec) begin
        fail_check("controllers started with a port open");
      end
      if (head != tail || !record_idle) begin
        fail_check("controllers started with traffic in flight");
      end
    end
    if (hold_rec && !hold_rsv) begin
      fail_check("records held without reservations held");
    end
    cycle++;
  end

  // ONE BIST RUN
  task automatic run_bist(input int lengths [5], input bit fails [5], input int expect_cycles);
    logic [31:0] data;
    logic        error;
    int          started;
    int          waited;
    logic [4:0]  fail_bits;
    run_length = lengths;
    fail_pattern = fails;
    fail_bits = '0;
    for (int p = 0; p < 5; p++) begin
      fail_bits[p] = fails[p];
    end
    started = starts;
    access(1'b1, 8'h01, 32'd1, data, error);
    if (error) begin
      fail_check("BIST_CTRL write answered with error");
    end
    expect_read(8'h01, 32'd1, 32'd1, "BIST_CTRL while running");
    // a second start while running is ignored
    access(1'b1, 8'h01, 32'd1, data, error);
    waited = 0;
    while (bist_busy && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (starts != started + 1) begin
      fail_check($sformatf("%0d starts for one BIST request", starts - started));
    end
    if (hold_rsv || hold_rec) begin
      fail_check("ports still held after BIST");
    end
    expect_read(8'h01, 32'd0, 32'd1, "BIST_CTRL after the run");
    expect_read(8'h02, {25'd0, fail_bits, |fail_bits, 1'b1}, 32'h7F, "BIST_STATUS");
    expect_read(8'h03, 32'(expect_cycles), 32'hFFFF_FFFF, "BIST_CYCLES");
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    logic        error;
    int          lengths [5];
    bit          fails [5];

    repeat (20) @(posedge clk);
    reset_n <= 1'b1;
    repeat (50) @(posedge clk);

    // REGISTERS
    expect_read(8'h00, 32'h0000_0100, 32'hFFFF_FFFF, "ID");
    expect_read(8'h02, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
    expect_error(1'b1, 8'h00, "write to ID");
    expect_error(1'b1, 8'h02, "write to BIST_STATUS");
    expect_error(1'b1, 8'h03, "write to BIST_CYCLES");
    expect_error(1'b1, 8'h04, "write to RELEASE_STATUS");
    expect_error(1'b0, 8'h07, "read of an unmapped address");
    expect_error(1'b1, 8'hFF, "write to an unmapped address");
    @(posedge clk);
    traffic = 1'b0;
    credits <= 4'd5;
    repeat (40) @(posedge clk);
    expect_read(8'h04, {4'd5, 3'd0, tail, 7'd0, head}, 32'hFFFF_FFFF, "RELEASE_STATUS");
    traffic = 1'b1;

    // LINE COUNT
    access(1'b1, 8'h05, 32'h1234, data, error);
    for (int i = 0; i < 37; i++) begin
      @(posedge clk);
      line_sent <= 1'b1;
      @(posedge clk);
      line_sent <= 1'b0;
    end
    expect_read(8'h05, 32'd37, 32'hFFFF_FFFF, "LINE_COUNT");
    access(1'b1, 8'h05, 32'd0, data, error);
    expect_read(8'h05, 32'd0, 32'hFFFF_FFFF, "LINE_COUNT after a write");

    // BIST, PASSING
    lengths = '{4000, 4100, 3900, 4217, 4001};
    fails = '{0, 0, 0, 0, 0};
    run_bist(lengths, fails, 4217);

    // BIST, FAILING IN TWO PARTITIONS
    lengths = '{300, 200, 250, 100, 280};
    fails = '{1, 0, 0, 1, 0};
    run_bist(lengths, fails, 300);

    // CORE RESET DURING BIST
    access(1'b1, 8'h01, 32'd1, data, error);
    repeat (200) @(posedge clk);
    reset_n <= 1'b0;
    repeat (20) @(posedge clk);
    reset_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (hold_rsv || hold_rec || bist_busy) begin
      fail_check("BIST state survives a core reset");
    end
    expect_read(8'h02, 32'd0, 32'hFFFF_FFFF, "BIST_STATUS after a core reset");

    if (errors == 0) begin
      $display("PASS bist_seq");
    end else begin
      $display("FAIL bist_seq: %0d errors", errors);
    end
    $finish;
  end

endmodule
