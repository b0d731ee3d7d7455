// Miss and flush sequencer for the counter cache on the L2 fill port.
module oau_fill_ctrl
  import oau_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    ring_reset_core_n,

  // RESERVATION PIPELINE
  input  logic                    miss_valid,
  input  logic [COUNTER_BITS-1:0] miss_key,
  input  logic                    pipe_empty,

  // COUNTER CACHE
  input  logic [ENTRIES-1:0]      entry_valid,
  input  logic [ENTRIES-1:0]      oldest_entry,
  output logic [ENTRIES-1:0]      read_entry,
  input  logic [COUNTER_BITS-1:0] read_key,
  input  logic [OFFSET_BITS-1:0]  read_offset,
  output logic                    install_valid,
  output logic [ENTRIES-1:0]      install_entry,
  output logic [OFFSET_BITS-1:0]  install_offset,
  output logic [BASE_BITS-1:0]    install_base,
  output logic                    invalidate_valid,
  output logic [ENTRIES-1:0]      invalidate_entry,

  // CONTROL AND STATUS
  input  logic                    flush_start,
  output logic                    flush_busy,
  output logic                    fill_busy,
  output logic                    stale_event,

  // FILL PORT
  output logic                    fill_req_valid,
  output logic [95:0]             fill_req_data,
  input  logic                    fill_req_ready,
  input  logic                    fill_req_taken,  // a request accepted on l2f_req, a few cycles late
  input  logic                    fill_rsp_valid,
  input  logic [63:0]             fill_rsp_data,
  output logic                    fill_rsp_ready
);

  typedef enum logic [2:0] {
    IDLE,
    VICTIM,
    WRITE_BACK,
    READ,
    WAIT,
    INSTALL,
    FLUSH,
    FLUSH_WRITE
  } state_t;

  state_t                  state;
  logic [ENTRIES-1:0]      victim;
  logic [TAG_BITS-1:0]     tag;
  logic                    response_valid;
  logic [63:0]             response_data;
  logic                    response_match;
  logic                    installing;         // state is INSTALL, as a flop of its own
  logic [OFFSET_BITS-1:0]  fill_offset;
  logic [BASE_BITS-1:0]    fill_base;
  logic [ENTRIES-1:0]      free_entries;
  logic [ENTRIES-1:0]      first_free;
  logic [ENTRIES-1:0]      first_held;
  logic [ENTRIES-1:0]      choice;
  logic                    port_free;
  logic                    push_write_back;
  logic                    push_read;
  logic [TAG_BITS-1:0]     next_tag;
  logic [2:0]              outstanding;        // handed to the top, not yet accepted by L2
  logic                    handed_over;

  // Lowest set bit by prefix OR
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] seen;
    seen = bits;
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      seen = seen | (seen << d);
    end
    return bits & ~(seen << 1);
  endfunction

  // VICTIM CHOICE
  assign free_entries = ~entry_valid;
  assign first_free = lowest(free_entries);
  assign first_held = lowest(entry_valid);
  assign choice = (|free_entries) ? first_free : oldest_entry;

  // RESPONSE INPUT
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      fill_rsp_ready <= 1'b1;
      response_valid <= fill_rsp_valid && fill_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= fill_rsp_data;
  end

  assign response_match = state == WAIT && response_data[63:56] == tag;
  assign stale_event = response_valid && !response_match;

  // INSTALL
  // The fill is installed from flops in the cycle after its tag matched, because the install
  // reaches every entry of the cache and its age matrix.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      installing <= 1'b0;
    end else begin
      installing <= response_valid && response_match;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && response_match) begin
      fill_offset <= response_data[31:0];
      fill_base <= response_data[55:32];
    end
  end

  assign install_valid = installing;
  assign install_entry = victim;
  assign install_offset = fill_offset;
  assign install_base = fill_base;

  // WRITE-BACK SOURCE
  // A flush picks one held entry at a time into the victim register, then writes it back and
  // invalidates it, so the write-back always reads the cache through a flop.
  assign read_entry = victim;
  assign invalidate_valid = state == FLUSH_WRITE && port_free;
  assign invalidate_entry = victim;

  // REQUESTS
  assign port_free = !fill_req_valid;
  assign push_write_back = port_free && (state == WRITE_BACK || invalidate_valid);
  assign push_read = port_free && state == READ;
  assign next_tag = tag + 1'b1;

  // The fill tag is L2 link state: only power-on, both resets together, clears it.
  always_ff @(posedge clk) begin
    if (!core_reset_n && !ring_reset_core_n) begin
      tag <= '0;
    end else if (push_read) begin
      tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_req_valid <= 1'b0;
      fill_req_data <= '0;
    end else begin
      fill_req_valid <= push_write_back || push_read || (fill_req_valid && !fill_req_ready);
      if (push_write_back) begin
        fill_req_data <= {7'd0, 1'b1, 8'd0, read_offset, read_key};
      end else if (push_read) begin
        fill_req_data <= {7'd0, 1'b0, next_tag, 32'd0, miss_key};
      end
    end
  end

  // OUTSTANDING REQUESTS
  // A request stays outstanding from its handover to the top's fill path until L2 accepts it
  // on l2f_req. Up to four wait in the path's register slices and two more as late pulses.
  assign handed_over = fill_req_valid && fill_req_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(handed_over) - 3'(fill_req_taken);
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      flush_busy <= 1'b0;
      victim <= '0;
    end else begin
      if (flush_start) begin
        flush_busy <= 1'b1;
      end
      unique case (state)
        IDLE: begin
          if (miss_valid) begin
            state <= VICTIM;
          end else if (flush_busy && pipe_empty) begin
            state <= FLUSH;
          end
        end
        VICTIM: begin
          victim <= choice;
          state <= (|(choice & entry_valid)) ? WRITE_BACK : READ;
        end
        WRITE_BACK: begin
          if (port_free) begin
            state <= READ;
          end
        end
        READ: begin
          if (port_free) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response_valid && response_match) begin
            state <= INSTALL;
          end
        end
        INSTALL: begin
          state <= IDLE;
        end
        FLUSH: begin
          victim <= first_held;
          if (|entry_valid) begin
            state <= FLUSH_WRITE;
          end else if (port_free && outstanding == '0) begin
            state <= IDLE;
            flush_busy <= 1'b0;
          end
        end
        FLUSH_WRITE: begin
          if (port_free) begin
            state <= FLUSH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign fill_busy = (state != IDLE && state != FLUSH && state != FLUSH_WRITE) || fill_req_valid || outstanding != '0;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      assert (choice != '0 && (choice & (choice - 1'b1)) == '0)
        else $error("no victim for the counter cache");
      assert (installing == (state == INSTALL))
        else $error("install flop and state disagree");
      if (state == WRITE_BACK || state == FLUSH_WRITE) begin
        assert (|(victim & entry_valid))
          else $error("write-back of a free entry");
      end
      assert (!(fill_req_taken && outstanding == '0))
        else $error("fill request accepted by L2 without one outstanding");
      assert (!(handed_over && !fill_req_taken && outstanding == 3'd7))
        else $error("outstanding fill request count overflows");
      if (state == FLUSH || state == FLUSH_WRITE) begin
        assert (!miss_valid)
          else $error("miss during a flush");
      end
    end
  end

endmodule
