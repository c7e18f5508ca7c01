// Behavioural model of the 256x128 kit memory for simulation
`timescale 1ns/1ps
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic [31:0] noise;
  int slice_number;
  int memory_number;

  initial begin
    slice_number = talc_tb_pkg::path_number($sformatf("%m"), "u_slice");
    memory_number = talc_tb_pkg::path_number($sformatf("%m"), "u_memory");
    noise = 32'h1234_5678 ^ (slice_number * 32'h0101_0101) ^ (memory_number * 32'h1111_0000);
  end

  function automatic bit faulty();
    if (!talc_tb_pkg::fault_enable || slice_number < 0 || memory_number < 0)
      return 1'b0;
    return (talc_tb_pkg::fault_slice == slice_number && talc_tb_pkg::fault_memory == memory_number)
        || talc_tb_pkg::fault_map[8 * slice_number + memory_number];
  endfunction

  function automatic bit stuck();
    return faulty() && talc_tb_pkg::fault_kind == talc_tb_pkg::FAULT_STUCK;
  endfunction

  // Neighbourhood fault, seen at a read of the victim word
  function automatic bit sensitised(logic [7:0] address);
    int a;
    int j;
    logic victim;
    if (!faulty() || talc_tb_pkg::fault_kind != talc_tb_pkg::FAULT_NEIGHBOURHOOD)
      return 1'b0;
    a = talc_tb_pkg::fault_address;
    j = talc_tb_pkg::fault_bit;
    if (int'(address) != a)
      return 1'b0;
    victim = mem[a][j];
    return mem[a - 1][j] === !victim && mem[a + 1][j] === !victim
        && mem[a][j - 1] === !victim && mem[a][j + 1] === !victim;
  endfunction

  // A write replaces the word, unlike the kit's model. After an idle edge rd_out changes to
  // a value that it did not hold, so that a design using stale read data fails.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        logic [127:0] stored;
        stored = wd_in;
        if (stuck())
          stored[talc_tb_pkg::fault_bit] = talc_tb_pkg::fault_value;
        mem[addr_in] <= stored;
        rd_out <= mem[addr_in];
        talc_tb_pkg::note_write($realtime, slice_number, memory_number, addr_in, wd_in);
      end else begin
        logic [127:0] word;
        word = mem[addr_in];
        if (stuck())
          word[talc_tb_pkg::fault_bit] = talc_tb_pkg::fault_value;
        if (sensitised(addr_in))
          word[talc_tb_pkg::fault_bit] = !word[talc_tb_pkg::fault_bit];
        rd_out <= word;
        talc_tb_pkg::note_read($realtime, slice_number, memory_number, addr_in, word);
      end
    end else begin
      noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      rd_out <= rd_out ^ {noise, ~noise, noise ^ 32'hA5A5_5A5A, noise | 32'h1};
    end
  end

endmodule
