// Port FIFO behind the egress port register, one clock gate per entry
module talc_spine_port_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 148
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_se,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_word,
  input  logic             push,
  input  logic             pop,
  output logic [WIDTH-1:0] head_word,
  output logic             empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            entry_clk;
  logic [INDEX_WIDTH-1:0]      write_index_q;
  logic [INDEX_WIDTH-1:0]      read_index_q;
  logic [COUNT_WIDTH-1:0]      count_q;

  // Entries
  // Every incoming word is written to the free entry at the write index, and push only decides whether the index
  // moves on. This keeps out_ready, which arrives late, off the clock gate enables. When the FIFO is full a word can
  // only arrive in a cycle that also pops, so the head it overwrites has been read out at the same edge.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] entry_q;

    talc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_valid && write_index_q == INDEX_WIDTH'(index)),
      .test_enable (test_se),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      entry_q <= write_word;
    end

    assign entries[index] = entry_q;
  end

  assign head_word = entries[read_index_q];
  assign empty = count_q == '0;

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q == INDEX_WIDTH'(DEPTH - 1) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q == INDEX_WIDTH'(DEPTH - 1) ? '0 : read_index_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

endmodule
