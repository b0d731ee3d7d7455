// Reorder window slice of sixteen register file macros in four banks.
module oau_slice
  import oau_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  core_reset_n,
  input  logic                  ring_reset_n,
  input  logic                  core_reset_ring_n,
  input  logic                  ring_reset_core_n,
  input  logic [2:0]            stop_id,
  input  logic                  wr_valid,
  input  logic [7:0]            wr_ticket,
  input  logic [255:0]          wr_data,
  input  logic [31:0]           wr_mask_lo,
  input  logic [31:0]           wr_mask_hi,
  input  logic                  rd_valid,
  input  logic [7:0]            rd_ticket,
  output logic                  rel_valid,
  output logic [511:0]          rel_data,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic                  bist_fail,
  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,
  // Scan ports stay unconnected until the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [SLICE_SCAN-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  test_mode,
  output logic [SLICE_SCAN-1:0] scan_out
);

  logic [2:0]  stop_id_ring;
  logic [2:0]  stop_id_core;
  logic        bist_start_q;

  logic [15:0]       macro_wen;
  logic [15:0][6:0]  macro_waddr;
  logic [15:0][63:0] macro_wdata;
  logic [15:0][63:0] macro_wmask;
  logic [15:0]       macro_ren;
  logic [6:0]        macro_raddr;
  logic [15:0][63:0] macro_rdata;
  logic [15:0][63:0] first;

  logic              bist_active;
  logic [7:0]        bist_wen;           // one copy for each facing pair
  logic [7:0][6:0]   bist_waddr;
  logic [7:0][63:0]  bist_wdata;
  logic [7:0][63:0]  bist_wmask;
  logic [7:0]        bist_ren;
  logic [7:0][6:0]   bist_raddr;
  logic [15:0]       bist_macro_wen;
  logic [15:0][6:0]  bist_macro_waddr;
  logic [15:0][63:0] bist_macro_wdata;
  logic [15:0][63:0] bist_macro_wmask;
  logic [15:0]       bist_macro_ren;
  logic [15:0][6:0]  bist_macro_raddr;
  logic [15:0]       bist_fail_macro;

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  // Every slice register is read-only, so the write data is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] reg_rdata;
  logic        reg_error;

  // PORT FLOPS
  // Each domain takes its own copy of the tied stop_id.
  always_ff @(posedge ring_clk) begin
    stop_id_ring <= stop_id;
  end

  always_ff @(posedge clk) begin
    stop_id_core <= stop_id;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // WRITE PATH
  oau_slice_write u_write (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .wr_valid(wr_valid),
    .wr_ticket(wr_ticket),
    .wr_data(wr_data),
    .wr_mask_lo(wr_mask_lo),
    .wr_mask_hi(wr_mask_hi),
    .macro_wen(macro_wen),
    .macro_waddr(macro_waddr),
    .macro_wdata(macro_wdata),
    .macro_wmask(macro_wmask)
  );

  // BIST GROUPS
  // The floorplan sets banks 0 and 2, and banks 1 and 3, of each column face to
  // face. Each such pair takes its own copy of the BIST controller's macro
  // inputs, so that their last flops can stand in the pair's gap.
  for (genvar macro = 0; macro < 16; macro++) begin : gen_bist_group
    localparam int GROUP = 2 * (macro % 4) + (macro / 4) % 2;

    assign bist_macro_wen[macro] = bist_wen[GROUP];
    assign bist_macro_waddr[macro] = bist_waddr[GROUP];
    assign bist_macro_wdata[macro] = bist_wdata[GROUP];
    assign bist_macro_wmask[macro] = bist_wmask[GROUP];
    assign bist_macro_ren[macro] = bist_ren[GROUP];
    assign bist_macro_raddr[macro] = bist_raddr[GROUP];
  end

  // MACROS
  // The floorplan places the macros by their names (u_bank<b>_col<c>).
  oau_rf128x64 u_bank0_col0 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[0]),
    .waddr(macro_waddr[0]),
    .wdata(macro_wdata[0]),
    .wmask(macro_wmask[0]),
    .ren(macro_ren[0]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[0]),
    .bist_waddr(bist_macro_waddr[0]),
    .bist_wdata(bist_macro_wdata[0]),
    .bist_wmask(bist_macro_wmask[0]),
    .bist_ren(bist_macro_ren[0]),
    .bist_raddr(bist_macro_raddr[0]),
    .rdata(macro_rdata[0])
  );

  oau_rf128x64 u_bank0_col1 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[1]),
    .waddr(macro_waddr[1]),
    .wdata(macro_wdata[1]),
    .wmask(macro_wmask[1]),
    .ren(macro_ren[1]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[1]),
    .bist_waddr(bist_macro_waddr[1]),
    .bist_wdata(bist_macro_wdata[1]),
    .bist_wmask(bist_macro_wmask[1]),
    .bist_ren(bist_macro_ren[1]),
    .bist_raddr(bist_macro_raddr[1]),
    .rdata(macro_rdata[1])
  );

  oau_rf128x64 u_bank0_col2 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[2]),
    .waddr(macro_waddr[2]),
    .wdata(macro_wdata[2]),
    .wmask(macro_wmask[2]),
    .ren(macro_ren[2]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[2]),
    .bist_waddr(bist_macro_waddr[2]),
    .bist_wdata(bist_macro_wdata[2]),
    .bist_wmask(bist_macro_wmask[2]),
    .bist_ren(bist_macro_ren[2]),
    .bist_raddr(bist_macro_raddr[2]),
    .rdata(macro_rdata[2])
  );

  oau_rf128x64 u_bank0_col3 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[3]),
    .waddr(macro_waddr[3]),
    .wdata(macro_wdata[3]),
    .wmask(macro_wmask[3]),
    .ren(macro_ren[3]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[3]),
    .bist_waddr(bist_macro_waddr[3]),
    .bist_wdata(bist_macro_wdata[3]),
    .bist_wmask(bist_macro_wmask[3]),
    .bist_ren(bist_macro_ren[3]),
    .bist_raddr(bist_macro_raddr[3]),
    .rdata(macro_rdata[3])
  );

  oau_rf128x64 u_bank1_col0 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[4]),
    .waddr(macro_waddr[4]),
    .wdata(macro_wdata[4]),
    .wmask(macro_wmask[4]),
    .ren(macro_ren[4]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[4]),
    .bist_waddr(bist_macro_waddr[4]),
    .bist_wdata(bist_macro_wdata[4]),
    .bist_wmask(bist_macro_wmask[4]),
    .bist_ren(bist_macro_ren[4]),
    .bist_raddr(bist_macro_raddr[4]),
    .rdata(macro_rdata[4])
  );

  oau_rf128x64 u_bank1_col1 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[5]),
    .waddr(macro_waddr[5]),
    .wdata(macro_wdata[5]),
    .wmask(macro_wmask[5]),
    .ren(macro_ren[5]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[5]),
    .bist_waddr(bist_macro_waddr[5]),
    .bist_wdata(bist_macro_wdata[5]),
    .bist_wmask(bist_macro_wmask[5]),
    .bist_ren(bist_macro_ren[5]),
    .bist_raddr(bist_macro_raddr[5]),
    .rdata(macro_rdata[5])
  );

  oau_rf128x64 u_bank1_col2 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[6]),
    .waddr(macro_waddr[6]),
    .wdata(macro_wdata[6]),
    .wmask(macro_wmask[6]),
    .ren(macro_ren[6]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[6]),
    .bist_waddr(bist_macro_waddr[6]),
    .bist_wdata(bist_macro_wdata[6]),
    .bist_wmask(bist_macro_wmask[6]),
    .bist_ren(bist_macro_ren[6]),
    .bist_raddr(bist_macro_raddr[6]),
    .rdata(macro_rdata[6])
  );

  oau_rf128x64 u_bank1_col3 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[7]),
    .waddr(macro_waddr[7]),
    .wdata(macro_wdata[7]),
    .wmask(macro_wmask[7]),
    .ren(macro_ren[7]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[7]),
    .bist_waddr(bist_macro_waddr[7]),
    .bist_wdata(bist_macro_wdata[7]),
    .bist_wmask(bist_macro_wmask[7]),
    .bist_ren(bist_macro_ren[7]),
    .bist_raddr(bist_macro_raddr[7]),
    .rdata(macro_rdata[7])
  );

  oau_rf128x64 u_bank2_col0 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[8]),
    .waddr(macro_waddr[8]),
    .wdata(macro_wdata[8]),
    .wmask(macro_wmask[8]),
    .ren(macro_ren[8]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[8]),
    .bist_waddr(bist_macro_waddr[8]),
    .bist_wdata(bist_macro_wdata[8]),
    .bist_wmask(bist_macro_wmask[8]),
    .bist_ren(bist_macro_ren[8]),
    .bist_raddr(bist_macro_raddr[8]),
    .rdata(macro_rdata[8])
  );

  oau_rf128x64 u_bank2_col1 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[9]),
    .waddr(macro_waddr[9]),
    .wdata(macro_wdata[9]),
    .wmask(macro_wmask[9]),
    .ren(macro_ren[9]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[9]),
    .bist_waddr(bist_macro_waddr[9]),
    .bist_wdata(bist_macro_wdata[9]),
    .bist_wmask(bist_macro_wmask[9]),
    .bist_ren(bist_macro_ren[9]),
    .bist_raddr(bist_macro_raddr[9]),
    .rdata(macro_rdata[9])
  );

  oau_rf128x64 u_bank2_col2 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[10]),
    .waddr(macro_waddr[10]),
    .wdata(macro_wdata[10]),
    .wmask(macro_wmask[10]),
    .ren(macro_ren[10]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[10]),
    .bist_waddr(bist_macro_waddr[10]),
    .bist_wdata(bist_macro_wdata[10]),
    .bist_wmask(bist_macro_wmask[10]),
    .bist_ren(bist_macro_ren[10]),
    .bist_raddr(bist_macro_raddr[10]),
    .rdata(macro_rdata[10])
  );

  oau_rf128x64 u_bank2_col3 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[11]),
    .waddr(macro_waddr[11]),
    .wdata(macro_wdata[11]),
    .wmask(macro_wmask[11]),
    .ren(macro_ren[11]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[11]),
    .bist_waddr(bist_macro_waddr[11]),
    .bist_wdata(bist_macro_wdata[11]),
    .bist_wmask(bist_macro_wmask[11]),
    .bist_ren(bist_macro_ren[11]),
    .bist_raddr(bist_macro_raddr[11]),
    .rdata(macro_rdata[11])
  );

  oau_rf128x64 u_bank3_col0 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[12]),
    .waddr(macro_waddr[12]),
    .wdata(macro_wdata[12]),
    .wmask(macro_wmask[12]),
    .ren(macro_ren[12]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[12]),
    .bist_waddr(bist_macro_waddr[12]),
    .bist_wdata(bist_macro_wdata[12]),
    .bist_wmask(bist_macro_wmask[12]),
    .bist_ren(bist_macro_ren[12]),
    .bist_raddr(bist_macro_raddr[12]),
    .rdata(macro_rdata[12])
  );

  oau_rf128x64 u_bank3_col1 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[13]),
    .waddr(macro_waddr[13]),
    .wdata(macro_wdata[13]),
    .wmask(macro_wmask[13]),
    .ren(macro_ren[13]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[13]),
    .bist_waddr(bist_macro_waddr[13]),
    .bist_wdata(bist_macro_wdata[13]),
    .bist_wmask(bist_macro_wmask[13]),
    .bist_ren(bist_macro_ren[13]),
    .bist_raddr(bist_macro_raddr[13]),
    .rdata(macro_rdata[13])
  );

  oau_rf128x64 u_bank3_col2 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[14]),
    .waddr(macro_waddr[14]),
    .wdata(macro_wdata[14]),
    .wmask(macro_wmask[14]),
    .ren(macro_ren[14]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[14]),
    .bist_waddr(bist_macro_waddr[14]),
    .bist_wdata(bist_macro_wdata[14]),
    .bist_wmask(bist_macro_wmask[14]),
    .bist_ren(bist_macro_ren[14]),
    .bist_raddr(bist_macro_raddr[14]),
    .rdata(macro_rdata[14])
  );

  oau_rf128x64 u_bank3_col3 (
    .clk(clk),
    .bist_active(bist_active),
    .wen(macro_wen[15]),
    .waddr(macro_waddr[15]),
    .wdata(macro_wdata[15]),
    .wmask(macro_wmask[15]),
    .ren(macro_ren[15]),
    .raddr(macro_raddr),
    .bist_wen(bist_macro_wen[15]),
    .bist_waddr(bist_macro_waddr[15]),
    .bist_wdata(bist_macro_wdata[15]),
    .bist_wmask(bist_macro_wmask[15]),
    .bist_ren(bist_macro_ren[15]),
    .bist_raddr(bist_macro_raddr[15]),
    .rdata(macro_rdata[15])
  );

  // READ PATH
  oau_slice_read u_read (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .rd_valid(rd_valid),
    .rd_ticket(rd_ticket),
    .macro_ren(macro_ren),
    .macro_raddr(macro_raddr),
    .macro_rdata(macro_rdata),
    .first(first),
    .rel_valid(rel_valid),
    .rel_data(rel_data)
  );

  // BIST
  oau_bist #(.MACROS(16), .GROUPS(8)) u_bist (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .start(bist_start_q),
    .active(bist_active),
    .wen(bist_wen),
    .waddr(bist_waddr),
    .wdata(bist_wdata),
    .wmask(bist_wmask),
    .ren(bist_ren),
    .raddr(bist_raddr),
    .rdata(first),
    .done(bist_done),
    .fail(bist_fail),
    .fail_macro(bist_fail_macro)
  );

  // RING STOP AND REGISTERS
  oau_ring_stop u_ring_stop (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .core_reset_ring_n(core_reset_ring_n),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .stop_id(stop_id_ring),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  oau_slice_regs u_regs (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .stop_id(stop_id_core),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // SCAN
  assign scan_out = '0;

endmodule
