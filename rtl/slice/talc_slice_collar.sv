// BIST collar of one memory: input mux and a two-stage compare of the read data
module talc_slice_collar (
  input  logic         clk,
  input  logic         rst_n,

  // Slice pins, registered here
  input  logic         bist_active_pin,
  input  logic [1:0]   bist_pattern_pin,
  input  logic         bist_address_pin,

  // Slice input registers
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_check,
  input  logic         bist_clear,

  input  logic         function_enable,
  input  logic         function_write,
  input  logic [7:0]   function_address,
  input  logic [127:0] function_data,

  output logic         memory_enable,
  output logic         memory_write,
  output logic [7:0]   memory_address,
  output logic [127:0] memory_data,
  input  logic [127:0] read_data,

  output logic         fail
);

  // Select and pattern bits, one copy in each collar
  // Each collar registers the mux select, the two pattern bits and address bit 0 from the slice's pins at the
  // edge of the slice's own input registers, so the values are those of the shared registers but reach their
  // 64 to 138 mux cells from beside this memory. From one register at the pin edge, the select took 672 ps to
  // memory 7 after routing (make signoff 6). The pattern gates stay behind the flops, so that a pin reaches a
  // collar flop through wire and buffers alone: formed before the flops from bist_addr[0], the odd bit missed
  // setup by 20.9 ps in collars 3 to 7 (make signoff 10). Synthesis would merge the eight equal copies, hence
  // keep. Pattern bit j is pattern[0] ^ (pattern[1] & (j[0] ^ address[0])).
  logic       bist_active;
  logic [1:0] pattern;
  logic       address_bit;
  logic       even_bit;
  logic       odd_bit;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_active_pin;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pattern <= bist_pattern_pin;
    address_bit <= bist_address_pin;
  end

  assign even_bit = pattern[0] ^ (pattern[1] & address_bit);
  assign odd_bit = pattern[0] ^ (pattern[1] & !address_bit);

  // Input mux
  always_comb begin
    if (bist_active) begin
      memory_enable = bist_valid;
      memory_write = bist_write;
      memory_address = bist_address;
      for (int j = 0; j < 64; j++) begin
        memory_data[2 * j] = even_bit;
        memory_data[2 * j + 1] = odd_bit;
      end
    end else begin
      memory_enable = function_enable;
      memory_write = function_write;
      memory_address = function_address;
      memory_data = function_data;
    end
  end

  // Expected word follows the read by one edge
  logic checking;
  logic expected_even;
  logic expected_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      expected_even <= 1'b0;
      expected_odd <= 1'b0;
    end else begin
      checking <= bist_active && bist_valid && !bist_write && bist_check;
      expected_even <= even_bit;
      expected_odd <= odd_bit;
    end
  end

  // XOR and partial ORs, then the sticky flag
  logic [127:0] difference;
  logic [7:0]   partial;
  logic [7:0]   partial_fail;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      difference[2 * j] = read_data[2 * j] ^ expected_even;
      difference[2 * j + 1] = read_data[2 * j + 1] ^ expected_odd;
    end
    for (int k = 0; k < 8; k++) begin
      partial[k] = |difference[16 * k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_fail <= '0;
      fail <= 1'b0;
    end else begin
      partial_fail <= checking ? partial : 8'h00;
      if (bist_clear) begin
        fail <= 1'b0;
      end else if (partial_fail != 8'h00) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
