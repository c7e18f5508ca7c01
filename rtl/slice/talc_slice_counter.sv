// Counter whose upper half takes its carry from a registered all-ones flag
module talc_slice_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW-1:0]  low;
  logic [HIGH-1:0] high;
  logic            low_full;

  assign value = {high, low};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + LOW'(1);
      if (low_full) begin
        high <= high + HIGH'(1);
      end
      low_full <= low == {{(LOW - 1){1'b1}}, 1'b0};
    end
  end

endmodule
