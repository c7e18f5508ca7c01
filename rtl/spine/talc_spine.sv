// Spine of Talc-FAS: every register outside the four slices.
// Ingress words are registered at the port, get their header fields and frame start bit, and are broadcast to the
// slices through one register per row. Egress words come back through one merge register per row and leave through
// the port register, with a port FIFO for back-pressure, under the scheduler's grants. The register port, the BIST
// controller and the reset pipeline for the slices are here too.
module talc_spine (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [127:0]         in_data,
  input  logic [15:0]          in_keep,
  input  logic                 in_last,
  input  logic [7:0]           in_flow,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [127:0]         out_data,
  output logic [15:0]          out_keep,
  output logic                 out_last,
  output logic [2:0]           out_port,

  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 csr_req,
  output logic                 csr_ack,
  input  logic                 csr_write,
  input  logic [15:0]          csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic [31:0]          csr_rdata,

  input  logic                 test_mode,
  input  logic                 test_se,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]           test_si,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]           test_so,

  // Slice pins, indexed by slice
  output logic [3:0]           slice_rst_n,

  output logic [3:0]           source_valid,
  output logic [3:0]           source_sop,
  output logic [3:0]           source_last,
  output logic [3:0][127:0]    source_data,
  output logic [3:0][15:0]     source_keep,
  output logic [3:0][7:0]      source_flow,
  output logic [3:0]           source_frame_start,
  output logic [3:0]           source_marker,
  output logic [3:0][31:0]     source_timestamp,
  output logic [3:0][15:0]     source_sequence,

  input  logic [3:0]           egress_request,
  input  logic [3:0][6:0]      egress_request_words,
  input  logic [3:0]           egress_valid,
  input  logic [3:0]           egress_last,
  input  logic [3:0][127:0]    egress_data,
  input  logic [3:0][15:0]     egress_keep,
  input  logic [3:0]           egress_output,
  output logic [3:0]           egress_grant,
  output logic [3:0]           egress_hold,

  output logic [3:0]           regbus_req,
  output logic [3:0]           regbus_write,
  output logic [3:0][7:0]      regbus_addr,
  output logic [3:0][31:0]     regbus_wdata,
  input  logic [3:0]           regbus_ack,
  input  logic [3:0][31:0]     regbus_rdata,

  output logic [3:0]           bist_active,
  output logic [3:0]           bist_valid,
  output logic [3:0]           bist_write,
  output logic [3:0][7:0]      bist_addr,
  output logic [3:0][1:0]      bist_pattern,
  output logic [3:0]           bist_check,
  output logic [3:0]           bist_clear,
  input  logic [3:0][7:0]      bist_fail
);

  // Resets
  logic main_reset_sync_n;
  logic core_reset_n_q;
  logic running_q;
  logic register_reset_sync_n;
  logic main_reset_register_sync_n;

  // Ingress
  logic         header_valid;
  logic         header_sop;
  logic         header_last;
  logic [127:0] header_data;
  logic [15:0]  header_keep;
  logic [7:0]   header_flow;
  logic         header_frame_start;
  logic         header_marker;
  logic [31:0]  header_timestamp;
  logic [15:0]  header_sequence;
  logic         ingress_stopped;
  logic         ingress_packet_event;
  logic         ingress_frame_start_event;

  // Egress
  logic [3:0]      grant;
  logic            hold;
  logic [3:0]      request;
  logic [3:0][6:0] request_words;
  logic            egress_idle;
  logic            egress_waiting;
  logic            egress_packet_event;
  logic [1:0]      merge_valid;
  logic [1:0]      merge_last;
  logic [1:0][127:0] merge_data;
  logic [1:0][15:0] merge_keep;
  logic [1:0]      merge_output;
  logic [1:0]      merge_slice_b;

  // Register port
  logic        request_level;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic [31:0] acknowledge_rdata;
  logic        spine_access;
  logic        spine_write;
  logic [9:0]  spine_index;
  logic [31:0] spine_rdata;
  logic [3:0]  command_req;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic [1:0]  reply_ack;
  logic [1:0][31:0] reply_rdata;

  // BIST
  logic            bist_start;
  logic            bist_running;
  logic            bist_grant_stop;
  logic            bist_done;
  logic            bist_pass;
  logic [31:0]     bist_fail_map;
  logic [31:0]     bist_cycles;
  logic            march_active;
  logic            march_valid;
  logic            march_write;
  logic [7:0]      march_addr;
  logic [1:0]      march_pattern;
  logic            march_check;
  logic            march_clear;
  logic [3:0][7:0] fail;

  // Reset pipeline
  talc_reset_sync u_main_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (main_reset_sync_n)
  );

  // The row registers take this one edge later and drive the slice rst_n pins, and nothing is accepted at the
  // ports until running_q has seen both rows released.
  always_ff @(posedge clk) begin
    core_reset_n_q <= main_reset_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n_q) begin
      running_q <= 1'b0;
    end else begin
      running_q <= &slice_rst_n;
    end
  end

  talc_reset_sync u_register_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (register_reset_sync_n)
  );

  // Two stages only, because the register port adds a third as a plain flop that all its logic takes the main
  // reset from, so it leaves the reset at the third reg_clk edge after rst_n rises. One edge later, the first
  // acknowledge after the reset could already be seen there, and it would be marked stale and hang the access.
  talc_reset_sync #(
    .STAGES (2)
  ) u_main_reset_register_sync (
    .clk         (reg_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (main_reset_register_sync_n)
  );

  // Ingress
  talc_spine_ingress u_ingress (
    .clk                (clk),
    .reset_n            (core_reset_n_q),
    .main_reset_sync_n  (main_reset_sync_n),
    .running            (running_q),
    .hold_request       (bist_running),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_keep            (in_keep),
    .in_last            (in_last),
    .in_flow            (in_flow),
    .header_valid       (header_valid),
    .header_sop         (header_sop),
    .header_last        (header_last),
    .header_data        (header_data),
    .header_keep        (header_keep),
    .header_flow        (header_flow),
    .header_frame_start (header_frame_start),
    .header_marker      (header_marker),
    .header_timestamp   (header_timestamp),
    .header_sequence    (header_sequence),
    .stopped            (ingress_stopped),
    .packet_event       (ingress_packet_event),
    .frame_start_event  (ingress_frame_start_event)
  );

  // Rows: row 0 serves slices 0 and 2 at the south end, row 1 slices 1 and 3 at the north end
  for (genvar row = 0; row < 2; row++) begin : g_row
    talc_spine_row u_row (
      .clk                    (clk),
      .reset_n                (core_reset_n_q),
      .slice_rst_n            (slice_rst_n[row]),
      .header_valid           (header_valid),
      .header_sop             (header_sop),
      .header_last            (header_last),
      .header_data            (header_data),
      .header_keep            (header_keep),
      .header_flow            (header_flow),
      .header_frame_start     (header_frame_start),
      .header_marker          (header_marker),
      .header_timestamp       (header_timestamp),
      .header_sequence        (header_sequence),
      .source_valid           (source_valid[row]),
      .source_sop             (source_sop[row]),
      .source_last            (source_last[row]),
      .source_data            (source_data[row]),
      .source_keep            (source_keep[row]),
      .source_flow            (source_flow[row]),
      .source_frame_start     (source_frame_start[row]),
      .source_marker          (source_marker[row]),
      .source_timestamp       (source_timestamp[row]),
      .source_sequence        (source_sequence[row]),
      .grant_a                (grant[row]),
      .grant_b                (grant[row + 2]),
      .hold                   (hold),
      .egress_grant_a         (egress_grant[row]),
      .egress_grant_b         (egress_grant[row + 2]),
      .egress_hold            (egress_hold[row]),
      .egress_request_a       (egress_request[row]),
      .egress_request_b       (egress_request[row + 2]),
      .egress_request_words_a (egress_request_words[row]),
      .egress_request_words_b (egress_request_words[row + 2]),
      .request_a              (request[row]),
      .request_b              (request[row + 2]),
      .request_words_a        (request_words[row]),
      .request_words_b        (request_words[row + 2]),
      .egress_valid_a         (egress_valid[row]),
      .egress_valid_b         (egress_valid[row + 2]),
      .egress_last_a          (egress_last[row]),
      .egress_last_b          (egress_last[row + 2]),
      .egress_data_a          (egress_data[row]),
      .egress_data_b          (egress_data[row + 2]),
      .egress_keep_a          (egress_keep[row]),
      .egress_keep_b          (egress_keep[row + 2]),
      .egress_output_a        (egress_output[row]),
      .egress_output_b        (egress_output[row + 2]),
      .merge_valid            (merge_valid[row]),
      .merge_last             (merge_last[row]),
      .merge_data             (merge_data[row]),
      .merge_keep             (merge_keep[row]),
      .merge_output           (merge_output[row]),
      .merge_slice_b          (merge_slice_b[row]),
      .command_req_a          (command_req[row]),
      .command_req_b          (command_req[row + 2]),
      .command_write          (command_write),
      .command_addr           (command_addr),
      .command_wdata          (command_wdata),
      .regbus_req_a           (regbus_req[row]),
      .regbus_req_b           (regbus_req[row + 2]),
      .regbus_write           (regbus_write[row]),
      .regbus_addr            (regbus_addr[row]),
      .regbus_wdata           (regbus_wdata[row]),
      .regbus_ack_a           (regbus_ack[row]),
      .regbus_ack_b           (regbus_ack[row + 2]),
      .regbus_rdata_a         (regbus_rdata[row]),
      .regbus_rdata_b         (regbus_rdata[row + 2]),
      .reply_ack              (reply_ack[row]),
      .reply_rdata            (reply_rdata[row]),
      .march_active           (march_active),
      .march_valid            (march_valid),
      .march_write            (march_write),
      .march_addr             (march_addr),
      .march_pattern          (march_pattern),
      .march_check            (march_check),
      .march_clear            (march_clear),
      .bist_active            (bist_active[row]),
      .bist_valid             (bist_valid[row]),
      .bist_write             (bist_write[row]),
      .bist_addr              (bist_addr[row]),
      .bist_pattern           (bist_pattern[row]),
      .bist_check             (bist_check[row]),
      .bist_clear             (bist_clear[row]),
      .bist_fail_a            (bist_fail[row]),
      .bist_fail_b            (bist_fail[row + 2]),
      .fail_a                 (fail[row]),
      .fail_b                 (fail[row + 2])
    );

    // Slice b of the row shares every broadcast register with slice a
    assign slice_rst_n[row + 2] = slice_rst_n[row];
    assign source_valid[row + 2] = source_valid[row];
    assign source_sop[row + 2] = source_sop[row];
    assign source_last[row + 2] = source_last[row];
    assign source_data[row + 2] = source_data[row];
    assign source_keep[row + 2] = source_keep[row];
    assign source_flow[row + 2] = source_flow[row];
    assign source_frame_start[row + 2] = source_frame_start[row];
    assign source_marker[row + 2] = source_marker[row];
    assign source_timestamp[row + 2] = source_timestamp[row];
    assign source_sequence[row + 2] = source_sequence[row];
    assign egress_hold[row + 2] = egress_hold[row];
    assign regbus_write[row + 2] = regbus_write[row];
    assign regbus_addr[row + 2] = regbus_addr[row];
    assign regbus_wdata[row + 2] = regbus_wdata[row];
    assign bist_active[row + 2] = bist_active[row];
    assign bist_valid[row + 2] = bist_valid[row];
    assign bist_write[row + 2] = bist_write[row];
    assign bist_addr[row + 2] = bist_addr[row];
    assign bist_pattern[row + 2] = bist_pattern[row];
    assign bist_check[row + 2] = bist_check[row];
    assign bist_clear[row + 2] = bist_clear[row];
  end

  // Egress scheduler
  talc_spine_scheduler u_scheduler (
    .clk           (clk),
    .reset_n       (core_reset_n_q),
    .running       (running_q),
    .stop          (bist_grant_stop),
    .out_ready     (out_ready),
    .request       (request),
    .request_words (request_words),
    .grant         (grant),
    .hold          (hold),
    .packet_done   (egress_packet_event),
    .idle          (egress_idle),
    .waiting       (egress_waiting)
  );

  // Egress port
  talc_spine_egress u_egress (
    .clk               (clk),
    .reset_n           (core_reset_n_q),
    .main_reset_sync_n (main_reset_sync_n),
    .test_se           (test_se),
    .row0_valid        (merge_valid[0]),
    .row0_last         (merge_last[0]),
    .row0_data         (merge_data[0]),
    .row0_keep         (merge_keep[0]),
    .row0_output       (merge_output[0]),
    .row0_slice_b      (merge_slice_b[0]),
    .row1_valid        (merge_valid[1]),
    .row1_last         (merge_last[1]),
    .row1_data         (merge_data[1]),
    .row1_keep         (merge_keep[1]),
    .row1_output       (merge_output[1]),
    .row1_slice_b      (merge_slice_b[1]),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_port          (out_port),
    .packet_event      (egress_packet_event)
  );

  // Register port
  talc_spine_register_port u_register_port (
    .reg_clk           (reg_clk),
    .reset_n           (register_reset_sync_n),
    .main_reset_n      (main_reset_register_sync_n),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .request           (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge_level),
    .acknowledge_rdata (acknowledge_rdata)
  );

  talc_spine_register_access u_register_access (
    .clk               (clk),
    .reset_n           (core_reset_n_q),
    .running           (running_q),
    .request           (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge_level),
    .acknowledge_rdata (acknowledge_rdata),
    .spine_access      (spine_access),
    .spine_write       (spine_write),
    .spine_index       (spine_index),
    .spine_rdata       (spine_rdata),
    .command_req       (command_req),
    .command_write     (command_write),
    .command_addr      (command_addr),
    .command_wdata     (command_wdata),
    .reply_ack         (|reply_ack),
    .reply_rdata       (reply_ack[0] ? reply_rdata[0] : reply_rdata[1])
  );

  talc_spine_registers u_registers (
    .clk                       (clk),
    .reset_n                   (core_reset_n_q),
    .access                    (spine_access),
    .write                     (spine_write),
    .index                     (spine_index),
    .start_bit                 (command_wdata[0]),
    .rdata                     (spine_rdata),
    .ingress_packet_event      (ingress_packet_event),
    .ingress_frame_start_event (ingress_frame_start_event),
    .egress_packet_event       (egress_packet_event),
    .bist_start                (bist_start),
    .bist_running              (bist_running),
    .bist_done                 (bist_done),
    .bist_pass                 (bist_pass),
    .bist_fail_map             (bist_fail_map),
    .bist_cycles               (bist_cycles)
  );

  // Memory BIST
  talc_spine_bist u_bist (
    .clk             (clk),
    .reset_n         (core_reset_n_q),
    .start           (bist_start),
    .ingress_stopped (ingress_stopped),
    .egress_idle     (egress_idle),
    .egress_waiting  (egress_waiting),
    .grant_stop      (bist_grant_stop),
    .march_active    (march_active),
    .march_valid     (march_valid),
    .march_write     (march_write),
    .march_addr      (march_addr),
    .march_pattern   (march_pattern),
    .march_check     (march_check),
    .march_clear     (march_clear),
    .fail            (fail),
    .running         (bist_running),
    .done            (bist_done),
    .pass            (bist_pass),
    .fail_map        (bist_fail_map),
    .cycles          (bist_cycles)
  );

  // Scan
  // The flow inserts and stitches the spine's eight chains after floorplan, so in RTL these pins have no load and
  // the outputs are tied off.
  assign test_so = '0;

endmodule
