// Talc-FAS top level: the spine and the four slices
module talc_fas (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic [7:0]   in_flow,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic [2:0]   out_port,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         test_mode,
  input  logic         test_se,
  input  logic [47:0]  test_si,
  output logic [47:0]  test_so
);

  logic [3:0]        slice_rst_n;

  logic [3:0]        source_valid;
  logic [3:0]        source_sop;
  logic [3:0]        source_last;
  logic [3:0][127:0] source_data;
  logic [3:0][15:0]  source_keep;
  logic [3:0][7:0]   source_flow;
  logic [3:0]        source_frame_start;
  logic [3:0]        source_marker;
  logic [3:0][31:0]  source_timestamp;
  logic [3:0][15:0]  source_sequence;

  logic [3:0]        egress_request;
  logic [3:0][6:0]   egress_request_words;
  logic [3:0]        egress_valid;
  logic [3:0]        egress_last;
  logic [3:0][127:0] egress_data;
  logic [3:0][15:0]  egress_keep;
  logic [3:0]        egress_output;
  logic [3:0]        egress_grant;
  logic [3:0]        egress_hold;

  logic [3:0]        regbus_req;
  logic [3:0]        regbus_write;
  logic [3:0][7:0]   regbus_addr;
  logic [3:0][31:0]  regbus_wdata;
  logic [3:0]        regbus_ack;
  logic [3:0][31:0]  regbus_rdata;

  logic [3:0]        bist_active;
  logic [3:0]        bist_valid;
  logic [3:0]        bist_write;
  logic [3:0][7:0]   bist_addr;
  logic [3:0][1:0]   bist_pattern;
  logic [3:0]        bist_check;
  logic [3:0]        bist_clear;
  logic [3:0][7:0]   bist_fail;

  talc_spine u_spine (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_keep              (in_keep),
    .in_last              (in_last),
    .in_flow              (in_flow),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_keep             (out_keep),
    .out_last             (out_last),
    .out_port             (out_port),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .csr_req              (csr_req),
    .csr_ack              (csr_ack),
    .csr_write            (csr_write),
    .csr_addr             (csr_addr),
    .csr_wdata            (csr_wdata),
    .csr_rdata            (csr_rdata),
    .test_mode            (test_mode),
    .test_se              (test_se),
    .test_si              (test_si[7:0]),
    .test_so              (test_so[7:0]),
    .slice_rst_n          (slice_rst_n),
    .source_valid         (source_valid),
    .source_sop           (source_sop),
    .source_last          (source_last),
    .source_data          (source_data),
    .source_keep          (source_keep),
    .source_flow          (source_flow),
    .source_frame_start   (source_frame_start),
    .source_marker        (source_marker),
    .source_timestamp     (source_timestamp),
    .source_sequence      (source_sequence),
    .egress_request       (egress_request),
    .egress_request_words (egress_request_words),
    .egress_valid         (egress_valid),
    .egress_last          (egress_last),
    .egress_data          (egress_data),
    .egress_keep          (egress_keep),
    .egress_output        (egress_output),
    .egress_grant         (egress_grant),
    .egress_hold          (egress_hold),
    .regbus_req           (regbus_req),
    .regbus_write         (regbus_write),
    .regbus_addr          (regbus_addr),
    .regbus_wdata         (regbus_wdata),
    .regbus_ack           (regbus_ack),
    .regbus_rdata         (regbus_rdata),
    .bist_active          (bist_active),
    .bist_valid           (bist_valid),
    .bist_write           (bist_write),
    .bist_addr            (bist_addr),
    .bist_pattern         (bist_pattern),
    .bist_check           (bist_check),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail)
  );

  // Slice 0, south-east
  // The spine does not need the output number of a request, since it returns with the data on egress_output.
  talc_slice u_slice0 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[0]),
    .source_valid          (source_valid[0]),
    .source_sop            (source_sop[0]),
    .source_last           (source_last[0]),
    .source_data           (source_data[0]),
    .source_keep           (source_keep[0]),
    .source_flow           (source_flow[0]),
    .source_frame_start    (source_frame_start[0]),
    .source_marker         (source_marker[0]),
    .source_timestamp      (source_timestamp[0]),
    .source_sequence       (source_sequence[0]),
    .egress_request        (egress_request[0]),
    // verilator lint_off PINCONNECTEMPTY
    .egress_request_output (),
    // verilator lint_on PINCONNECTEMPTY
    .egress_request_words  (egress_request_words[0]),
    .egress_valid          (egress_valid[0]),
    .egress_last           (egress_last[0]),
    .egress_data           (egress_data[0]),
    .egress_keep           (egress_keep[0]),
    .egress_output         (egress_output[0]),
    .egress_grant          (egress_grant[0]),
    .egress_hold           (egress_hold[0]),
    .regbus_req            (regbus_req[0]),
    .regbus_write          (regbus_write[0]),
    .regbus_addr           (regbus_addr[0]),
    .regbus_wdata          (regbus_wdata[0]),
    .regbus_ack            (regbus_ack[0]),
    .regbus_rdata          (regbus_rdata[0]),
    .bist_active           (bist_active[0]),
    .bist_valid            (bist_valid[0]),
    .bist_write            (bist_write[0]),
    .bist_addr             (bist_addr[0]),
    .bist_pattern          (bist_pattern[0]),
    .bist_check            (bist_check[0]),
    .bist_clear            (bist_clear[0]),
    .bist_fail             (bist_fail[0]),
    .test_mode             (test_mode),
    .test_se               (test_se),
    .test_si               (test_si[17:8]),
    .test_so               (test_so[17:8])
  );

  // Slice 1, north-east
  talc_slice u_slice1 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[1]),
    .source_valid          (source_valid[1]),
    .source_sop            (source_sop[1]),
    .source_last           (source_last[1]),
    .source_data           (source_data[1]),
    .source_keep           (source_keep[1]),
    .source_flow           (source_flow[1]),
    .source_frame_start    (source_frame_start[1]),
    .source_marker         (source_marker[1]),
    .source_timestamp      (source_timestamp[1]),
    .source_sequence       (source_sequence[1]),
    .egress_request        (egress_request[1]),
    // verilator lint_off PINCONNECTEMPTY
    .egress_request_output (),
    // verilator lint_on PINCONNECTEMPTY
    .egress_request_words  (egress_request_words[1]),
    .egress_valid          (egress_valid[1]),
    .egress_last           (egress_last[1]),
    .egress_data           (egress_data[1]),
    .egress_keep           (egress_keep[1]),
    .egress_output         (egress_output[1]),
    .egress_grant          (egress_grant[1]),
    .egress_hold           (egress_hold[1]),
    .regbus_req            (regbus_req[1]),
    .regbus_write          (regbus_write[1]),
    .regbus_addr           (regbus_addr[1]),
    .regbus_wdata          (regbus_wdata[1]),
    .regbus_ack            (regbus_ack[1]),
    .regbus_rdata          (regbus_rdata[1]),
    .bist_active           (bist_active[1]),
    .bist_valid            (bist_valid[1]),
    .bist_write            (bist_write[1]),
    .bist_addr             (bist_addr[1]),
    .bist_pattern          (bist_pattern[1]),
    .bist_check            (bist_check[1]),
    .bist_clear            (bist_clear[1]),
    .bist_fail             (bist_fail[1]),
    .test_mode             (test_mode),
    .test_se               (test_se),
    .test_si               (test_si[27:18]),
    .test_so               (test_so[27:18])
  );

  // Slice 2, south-west, mirrored
  talc_slice u_slice2 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[2]),
    .source_valid          (source_valid[2]),
    .source_sop            (source_sop[2]),
    .source_last           (source_last[2]),
    .source_data           (source_data[2]),
    .source_keep           (source_keep[2]),
    .source_flow           (source_flow[2]),
    .source_frame_start    (source_frame_start[2]),
    .source_marker         (source_marker[2]),
    .source_timestamp      (source_timestamp[2]),
    .source_sequence       (source_sequence[2]),
    .egress_request        (egress_request[2]),
    // verilator lint_off PINCONNECTEMPTY
    .egress_request_output (),
    // verilator lint_on PINCONNECTEMPTY
    .egress_request_words  (egress_request_words[2]),
    .egress_valid          (egress_valid[2]),
    .egress_last           (egress_last[2]),
    .egress_data           (egress_data[2]),
    .egress_keep           (egress_keep[2]),
    .egress_output         (egress_output[2]),
    .egress_grant          (egress_grant[2]),
    .egress_hold           (egress_hold[2]),
    .regbus_req            (regbus_req[2]),
    .regbus_write          (regbus_write[2]),
    .regbus_addr           (regbus_addr[2]),
    .regbus_wdata          (regbus_wdata[2]),
    .regbus_ack            (regbus_ack[2]),
    .regbus_rdata          (regbus_rdata[2]),
    .bist_active           (bist_active[2]),
    .bist_valid            (bist_valid[2]),
    .bist_write            (bist_write[2]),
    .bist_addr             (bist_addr[2]),
    .bist_pattern          (bist_pattern[2]),
    .bist_check            (bist_check[2]),
    .bist_clear            (bist_clear[2]),
    .bist_fail             (bist_fail[2]),
    .test_mode             (test_mode),
    .test_se               (test_se),
    .test_si               (test_si[37:28]),
    .test_so               (test_so[37:28])
  );

  // Slice 3, north-west, mirrored
  talc_slice u_slice3 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[3]),
    .source_valid          (source_valid[3]),
    .source_sop            (source_sop[3]),
    .source_last           (source_last[3]),
    .source_data           (source_data[3]),
    .source_keep           (source_keep[3]),
    .source_flow           (source_flow[3]),
    .source_frame_start    (source_frame_start[3]),
    .source_marker         (source_marker[3]),
    .source_timestamp      (source_timestamp[3]),
    .source_sequence       (source_sequence[3]),
    .egress_request        (egress_request[3]),
    // verilator lint_off PINCONNECTEMPTY
    .egress_request_output (),
    // verilator lint_on PINCONNECTEMPTY
    .egress_request_words  (egress_request_words[3]),
    .egress_valid          (egress_valid[3]),
    .egress_last           (egress_last[3]),
    .egress_data           (egress_data[3]),
    .egress_keep           (egress_keep[3]),
    .egress_output         (egress_output[3]),
    .egress_grant          (egress_grant[3]),
    .egress_hold           (egress_hold[3]),
    .regbus_req            (regbus_req[3]),
    .regbus_write          (regbus_write[3]),
    .regbus_addr           (regbus_addr[3]),
    .regbus_wdata          (regbus_wdata[3]),
    .regbus_ack            (regbus_ack[3]),
    .regbus_rdata          (regbus_rdata[3]),
    .bist_active           (bist_active[3]),
    .bist_valid            (bist_valid[3]),
    .bist_write            (bist_write[3]),
    .bist_addr             (bist_addr[3]),
    .bist_pattern          (bist_pattern[3]),
    .bist_check            (bist_check[3]),
    .bist_clear            (bist_clear[3]),
    .bist_fail             (bist_fail[3]),
    .test_mode             (test_mode),
    .test_se               (test_se),
    .test_si               (test_si[47:38]),
    .test_so               (test_so[47:38])
  );

endmodule
