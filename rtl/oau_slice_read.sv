// Window read path of a slice.
module oau_slice_read (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              rd_valid,
  input  logic [7:0]        rd_ticket,
  output logic [15:0]       macro_ren,
  output logic [6:0]        macro_raddr,
  input  logic [15:0][63:0] macro_rdata,
  output logic [15:0][63:0] first,
  output logic              rel_valid,
  output logic [511:0]      rel_data
);

  logic       valid_1;
  logic [7:0] ticket_1;
  logic       valid_2;
  logic       pair_2;
  logic       valid_3;
  logic       pair_3;

  // EAST EDGE COMMAND
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    ticket_1 <= rd_ticket;
  end

  // MACRO READ PORTS
  // Ticket t is read from row t div 2 of banks 2(t mod 2) and 2(t mod 2)+1.
  for (genvar macro = 0; macro < 16; macro++) begin : gen_read
    assign macro_ren[macro] = valid_1 && ticket_1[0] == 1'((macro / 4) / 2);
  end

  assign macro_raddr = ticket_1[7:1];

  // FIRST FLOPS
  // Each macro's read data goes straight into its own flops, which load in every cycle. The
  // macro holds its output between reads, so the flops hold the last read too.
  for (genvar macro = 0; macro < 16; macro++) begin : gen_first
    always_ff @(posedge clk) begin
      first[macro] <= macro_rdata[macro];
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      rel_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    pair_2 <= ticket_1[0];
    pair_3 <= pair_2;
  end

  // [255:0] is line 2t from the even bank of the pair, [511:256] line 2t+1 from the odd one
  always_ff @(posedge clk) begin
    if (pair_3) begin
      rel_data <= {first[15], first[14], first[13], first[12], first[11], first[10], first[9], first[8]};
    end else begin
      rel_data <= {first[7], first[6], first[5], first[4], first[3], first[2], first[1], first[0]};
    end
  end

endmodule
