// Reset synchroniser: asynchronous assertion, release after STAGES edges
module talc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // Scan test drives the reset straight from the pin
  assign sync_rst_n = test_mode ? async_rst_n : stages[STAGES-1];

endmodule
