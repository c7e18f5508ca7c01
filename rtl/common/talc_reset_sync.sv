// Reset synchroniser: asynchronous assertion, release after three edges
module talc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 3'b000;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  // Scan test drives the reset straight from the pin
  assign sync_rst_n = test_mode ? async_rst_n : stages[2];

endmodule
