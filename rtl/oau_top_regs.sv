// Top registers behind ring stop 0.
module oau_top_regs
  import oau_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [7:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only BIST_CTRL[0] takes a value. A write of any value clears a counter.
  input  logic [31:0]          reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,
  output logic                 bist_request,
  input  logic                 bist_busy,
  input  logic                 bist_finished,
  input  logic                 bist_failed,
  input  logic [4:0]           bist_fail_partition,
  input  logic [31:0]          bist_cycles,
  input  logic [TICKET_BITS:0] head,
  input  logic [TICKET_BITS:0] tail,
  input  logic [3:0]           credits,
  input  logic                 line_sent,
  input  logic                 credit_stall
);

  // ADDRESSES
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] BIST_CTRL = 8'h01;
  localparam logic [7:0] BIST_STATUS = 8'h02;
  localparam logic [7:0] BIST_CYCLES = 8'h03;
  localparam logic [7:0] RELEASE_STATUS = 8'h04;
  localparam logic [7:0] LINE_COUNT = 8'h05;
  localparam logic [7:0] L2W_STALL_COUNT = 8'h06;

  localparam logic [7:0] STOP = 8'd0;
  localparam logic [7:0] KIND = 8'd1;

  logic [31:0] line_count;
  logic [31:0] stall_count;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  // READ
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (reg_addr)
      ID: begin
        read_value = {16'd0, KIND, STOP};
      end
      BIST_CTRL: begin
        read_value = {31'd0, bist_busy};
        writable = 1'b1;
      end
      BIST_STATUS: begin
        read_value = {25'd0, bist_fail_partition, bist_failed, bist_finished};
      end
      BIST_CYCLES: begin
        read_value = bist_cycles;
      end
      RELEASE_STATUS: begin
        read_value = {credits, 3'd0, tail, 7'd0, head};
      end
      LINE_COUNT: begin
        read_value = line_count;
        writable = 1'b1;
      end
      L2W_STALL_COUNT: begin
        read_value = stall_count;
        writable = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_req) begin
      reg_rdata <= read_value;
      reg_error <= !mapped || (reg_write && !writable);
    end
  end

  // WRITE
  // A start is passed on as a pulse, which the sequencer ignores while busy.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= reg_req && reg_write && reg_addr == BIST_CTRL && reg_wdata[0];
    end
  end

  // LINE COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_count <= '0;
    end else if (reg_req && reg_write && reg_addr == LINE_COUNT) begin
      line_count <= '0;
    end else if (line_sent && line_count != '1) begin
      line_count <= line_count + 1'b1;
    end
  end

  // L2 WRITE STALL COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_count <= '0;
    end else if (reg_req && reg_write && reg_addr == L2W_STALL_COUNT) begin
      stall_count <= '0;
    end else if (credit_stall && stall_count != '1) begin
      stall_count <= stall_count + 1'b1;
    end
  end

endmodule
