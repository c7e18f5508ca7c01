// Four-state model of the 256x128 kit memory for the unknown-output simulation
`timescale 1ns/1ps
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer row;

  // An unknown enable or address may write anywhere, so it spoils the whole array.
  // The kit gives no read data after an idle edge, so rd_out turns unknown then.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= 128'bx;
      end
      rd_out <= 128'bx;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
