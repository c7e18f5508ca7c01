// Four-state run of the RTL, in which no control output may be unknown after the resets
`timescale 1ps/1ps
module xprop_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [15:0]  in_keep = '0;
  logic         in_last = 1'b0;
  logic [7:0]   in_flow = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic [2:0]   out_port;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic         test_mode = 1'b0;
  logic         test_se = 1'b0;
  logic [47:0]  test_si = '0;
  logic [47:0]  test_so;

  talc_fas dut (.*);

  always #444 clk = ~clk;
  always #2000 reg_clk = ~reg_clk;

  // Control outputs of the top and of the four slices
  wire [3:0] request_output = {dut.u_slice3.egress_request_output, dut.u_slice2.egress_request_output,
                               dut.u_slice1.egress_request_output, dut.u_slice0.egress_request_output};
  wire [22:0] top_controls = {in_ready, out_valid, out_last, out_port, out_keep, csr_ack};
  wire [83:0] slice_controls = {dut.egress_request, request_output, dut.egress_request_words, dut.egress_valid,
                                dut.egress_last, dut.egress_output, dut.regbus_ack, dut.bist_fail};

  // Sampling
  // Checks start at the first falling clk edge after both resets have ended. Data counts
  // only while it is qualified.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int egress_packets = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(top_controls) || $isunknown(slice_controls) || (out_valid && $isunknown(out_data)) || (csr_ack && $isunknown(csr_rdata))) begin
        unknown_samples++;
        if (unknown_samples <= 10) begin
          $display("%0t ps: unknown output, top %b, slices %b", $time, top_controls, slice_controls);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready && out_last === 1'b1) begin
      egress_packets++;
    end
  end

  // Register port
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    wait (csr_ack === 1'b1);
    @(negedge reg_clk);
    read_data = csr_rdata;
    csr_req = 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  // Ingress. Word 0 carries the RTP header, the rest random bytes.
  task automatic send_packet(input logic [7:0] flow, input int words, input bit marker,
                             input logic [15:0] sequence_number, input logic [31:0] timestamp);
    for (int word = 0; word < words; word++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_flow = flow;
      in_keep = 16'hFFFF;
      in_last = (word == words - 1);
      in_data = {$urandom, $urandom, $urandom, $urandom};
      if (word == 0) begin
        in_data[63:0] = {timestamp[7:0], timestamp[15:8], timestamp[23:16], timestamp[31:24],
                         sequence_number[7:0], sequence_number[15:8], marker, 7'd96, 8'h80};
      end
      while (in_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  logic [31:0] read_data;
  logic [31:0] identity;
  logic [31:0] cutovers;

  initial begin
    // Both resets at their minimum lengths, 16 clk and 8 reg_clk cycles
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    // Pending sources of slice 0 output 0 (flow 5) and slice 2 output 1 (flow 9)
    register_access(1'b1, 16'h1000, 32'h105, read_data);
    register_access(1'b1, 16'h3040, 32'h109, read_data);

    // Traffic. The first packet of each flow carries the marker, so its second packet is a
    // frame start, which gives an output with no current source its first cutover.
    for (int packet = 0; packet < 4; packet++) begin
      send_packet(8'd5, 3, 1'b1, 16'(100 + packet), 32'(9000 * packet));
      send_packet(8'd9, 2 + packet, 1'b1, 16'(200 + packet), 32'(3000 * packet));
    end
    repeat (200) @(negedge clk);

    register_access(1'b0, 16'h0000, 32'h0, identity);
    register_access(1'b0, 16'h101C, 32'h0, cutovers);
    repeat (20) @(negedge clk);

    $display("samples %0d, unknown %0d, egress packets %0d, ID 0x%08h, slice 0 output 0 cutovers %0d",
             samples, unknown_samples, egress_packets, identity, cutovers);
    if (unknown_samples != 0) begin
      $display("XPROP FAIL: %0d samples with an unknown control output", unknown_samples);
    end else if (egress_packets == 0 || identity !== 32'h5441_4C43) begin
      $display("XPROP FAIL: the stimulus did not reach the egress or the register port");
    end else begin
      $display("XPROP PASS: no control output unknown in %0d samples", samples);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("XPROP FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
