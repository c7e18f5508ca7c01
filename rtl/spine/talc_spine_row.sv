// Boundary registers beside one slice row, for slice a (south-east or north-east) and slice b (its mirror).
// Every signal between the spine and a slice passes exactly one of these registers, so the wire to each slice pin
// has the same length in all four contexts. The egress words of the two slices are merged here, which is safe
// because the scheduler never lets two slices pop in the same tick.
module talc_spine_row (
  input  logic         clk,
  input  logic         reset_n,

  // Reset pipeline
  output logic         slice_rst_n,

  // Source broadcast
  input  logic         header_valid,
  input  logic         header_sop,
  input  logic         header_last,
  input  logic [127:0] header_data,
  input  logic [15:0]  header_keep,
  input  logic [7:0]   header_flow,
  input  logic         header_frame_start,
  input  logic         header_marker,
  input  logic [31:0]  header_timestamp,
  input  logic [15:0]  header_sequence,
  output logic         source_valid,
  output logic         source_sop,
  output logic         source_last,
  output logic [127:0] source_data,
  output logic [15:0]  source_keep,
  output logic [7:0]   source_flow,
  output logic         source_frame_start,
  output logic         source_marker,
  output logic [31:0]  source_timestamp,
  output logic [15:0]  source_sequence,

  // Egress control
  input  logic         grant_a,
  input  logic         grant_b,
  input  logic         hold,
  output logic         egress_grant_a,
  output logic         egress_grant_b,
  output logic         egress_hold,
  input  logic         egress_request_a,
  input  logic         egress_request_b,
  input  logic [6:0]   egress_request_words_a,
  input  logic [6:0]   egress_request_words_b,
  output logic         request_a,
  output logic         request_b,
  output logic [6:0]   request_words_a,
  output logic [6:0]   request_words_b,

  // Egress data
  input  logic         egress_valid_a,
  input  logic         egress_valid_b,
  input  logic         egress_last_a,
  input  logic         egress_last_b,
  input  logic [127:0] egress_data_a,
  input  logic [127:0] egress_data_b,
  input  logic [15:0]  egress_keep_a,
  input  logic [15:0]  egress_keep_b,
  input  logic         egress_output_a,
  input  logic         egress_output_b,
  output logic         merge_valid,
  output logic         merge_last,
  output logic [127:0] merge_data,
  output logic [15:0]  merge_keep,
  output logic         merge_output,
  output logic         merge_slice_b,

  // Register bus
  input  logic         command_req_a,
  input  logic         command_req_b,
  input  logic         command_write,
  input  logic [7:0]   command_addr,
  input  logic [31:0]  command_wdata,
  output logic         regbus_req_a,
  output logic         regbus_req_b,
  output logic         regbus_write,
  output logic [7:0]   regbus_addr,
  output logic [31:0]  regbus_wdata,
  input  logic         regbus_ack_a,
  input  logic         regbus_ack_b,
  input  logic [31:0]  regbus_rdata_a,
  input  logic [31:0]  regbus_rdata_b,
  output logic         reply_ack,
  output logic [31:0]  reply_rdata,

  // BIST bus
  input  logic         march_active,
  input  logic         march_valid,
  input  logic         march_write,
  input  logic [7:0]   march_addr,
  input  logic [1:0]   march_pattern,
  input  logic         march_check,
  input  logic         march_clear,
  output logic         bist_active,
  output logic         bist_valid,
  output logic         bist_write,
  output logic [7:0]   bist_addr,
  output logic [1:0]   bist_pattern,
  output logic         bist_check,
  output logic         bist_clear,
  input  logic [7:0]   bist_fail_a,
  input  logic [7:0]   bist_fail_b,
  output logic [7:0]   fail_a,
  output logic [7:0]   fail_b
);

  // Reset pipeline
  // This register has no reset of its own because it carries the reset, one edge after the spine's own
  always_ff @(posedge clk) begin
    slice_rst_n <= reset_n;
  end

  // Source broadcast
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_valid <= 1'b0;
      source_sop <= 1'b0;
      source_last <= 1'b0;
    end else begin
      source_valid <= header_valid;
      source_sop <= header_valid & header_sop;
      source_last <= header_valid & header_last;
    end
  end

  always_ff @(posedge clk) begin
    source_data <= header_data;
    source_keep <= header_keep;
    source_flow <= header_flow;
    source_frame_start <= header_frame_start;
    source_marker <= header_marker;
    source_timestamp <= header_timestamp;
    source_sequence <= header_sequence;
  end

  // Grant and hold
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egress_grant_a <= 1'b0;
      egress_grant_b <= 1'b0;
      egress_hold <= 1'b1;
    end else begin
      egress_grant_a <= grant_a;
      egress_grant_b <= grant_b;
      egress_hold <= hold;
    end
  end

  // Requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_a <= 1'b0;
      request_b <= 1'b0;
    end else begin
      request_a <= egress_request_a;
      request_b <= egress_request_b;
    end
  end

  always_ff @(posedge clk) begin
    request_words_a <= egress_request_words_a;
    request_words_b <= egress_request_words_b;
  end

  // Row merge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= egress_valid_a | egress_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    merge_last <= egress_valid_a ? egress_last_a : egress_last_b;
    merge_data <= egress_valid_a ? egress_data_a : egress_data_b;
    merge_keep <= egress_valid_a ? egress_keep_a : egress_keep_b;
    merge_output <= egress_valid_a ? egress_output_a : egress_output_b;
    merge_slice_b <= ~egress_valid_a;
  end

  // Register bus out
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      regbus_req_a <= 1'b0;
      regbus_req_b <= 1'b0;
    end else begin
      regbus_req_a <= command_req_a;
      regbus_req_b <= command_req_b;
    end
  end

  always_ff @(posedge clk) begin
    regbus_write <= command_write;
    regbus_addr <= command_addr;
    regbus_wdata <= command_wdata;
  end

  // Register bus back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reply_ack <= 1'b0;
    end else begin
      reply_ack <= regbus_ack_a | regbus_ack_b;
    end
  end

  always_ff @(posedge clk) begin
    reply_rdata <= regbus_ack_a ? regbus_rdata_a : regbus_rdata_b;
  end

  // BIST bus out
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_active <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_active <= march_active;
      bist_valid <= march_valid;
      bist_clear <= march_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= march_write;
    bist_addr <= march_addr;
    bist_pattern <= march_pattern;
    bist_check <= march_check;
  end

  // BIST fail flags back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_a <= '0;
      fail_b <= '0;
    end else begin
      fail_a <= bist_fail_a;
      fail_b <= bist_fail_b;
    end
  end

endmodule
