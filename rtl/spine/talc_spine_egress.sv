// Egress final merge, port FIFO and port register.
// At most one row register holds a word in any cycle, so the final merge is a plain select. A word goes straight
// to the port register when the FIFO is empty and the port register is free or being transferred, and into the
// FIFO otherwise. The port register keeps its word until out_ready takes it.
module talc_spine_egress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         main_reset_sync_n,
  input  logic         test_se,

  input  logic         row0_valid,
  input  logic         row0_last,
  input  logic [127:0] row0_data,
  input  logic [15:0]  row0_keep,
  input  logic         row0_output,
  input  logic         row0_slice_b,
  input  logic         row1_valid,
  input  logic         row1_last,
  input  logic [127:0] row1_data,
  input  logic [15:0]  row1_keep,
  input  logic         row1_output,
  input  logic         row1_slice_b,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic [2:0]   out_port,

  output logic         packet_event
);

  // Hold round trip: out_ready low at edge X sets the scheduler hold at X, the row registers show it at X+1 and the
  // slices sample it at X+2, so the last pop is at X+1. A pop at P reaches the port stage at P+4 (slice pins after
  // P+2, row merge at P+3), so the six pops from X-4 to X+1 arrive while the port register is full.
  localparam int FIFO_DEPTH = 6;
  localparam int WORD_WIDTH = 3 + 1 + 16 + 128;

  logic                  incoming_valid;
  logic [WORD_WIDTH-1:0] incoming_word;
  logic [WORD_WIDTH-1:0] head_word;
  logic [WORD_WIDTH-1:0] next_word;
  logic                  fifo_empty;
  logic                  transfer;
  logic                  port_free;
  logic                  push;
  logic                  pop;

  logic                  valid_q;
  logic [127:0]          data_q;
  logic [15:0]           keep_q;
  logic                  last_q;
  logic [2:0]            port_q;
  logic                  packet_event_q;

  // Final merge, out_port = 2 * slice + output
  assign incoming_valid = row0_valid | row1_valid;
  assign incoming_word = row0_valid ? {row0_slice_b, 1'b0, row0_output, row0_last, row0_keep, row0_data}
                                    : {row1_slice_b, 1'b1, row1_output, row1_last, row1_keep, row1_data};

  // Handshake
  assign out_valid = valid_q & main_reset_sync_n;
  assign transfer = out_valid & out_ready;
  assign port_free = ~valid_q | transfer;
  assign push = incoming_valid & ~(fifo_empty & port_free);
  assign pop = port_free & ~fifo_empty;
  assign next_word = fifo_empty ? incoming_word : head_word;

  talc_spine_port_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (WORD_WIDTH)
  ) u_port_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_se     (test_se),
    .write_valid (incoming_valid),
    .write_word  (incoming_word),
    .push        (push),
    .pop         (pop),
    .head_word   (head_word),
    .empty       (fifo_empty)
  );

  // Port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      port_q <= '0;
      last_q <= 1'b0;
      keep_q <= '0;
    end else if (port_free) begin
      valid_q <= ~fifo_empty | incoming_valid;
      {port_q, last_q, keep_q} <= next_word[WORD_WIDTH-1:128];
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      data_q <= next_word[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_event_q <= 1'b0;
    end else begin
      packet_event_q <= transfer & last_q;
    end
  end

  assign out_data = data_q;
  assign out_keep = keep_q;
  assign out_last = last_q;
  assign out_port = port_q;
  assign packet_event = packet_event_q;

endmodule
