// Ingress port register, header extract and frame start lookup.
// A word transferred at edge E sits in the port register after E and in the header register after E+1, from where
// the row registers pick it up. The frame start table holds one bit per flow, the marker of that flow's previous
// packet, and is read and rewritten by every first word.
module talc_spine_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         main_reset_sync_n,
  input  logic         running,
  input  logic         hold_request,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic [7:0]   in_flow,

  output logic         header_valid,
  output logic         header_sop,
  output logic         header_last,
  output logic [127:0] header_data,
  output logic [15:0]  header_keep,
  output logic [7:0]   header_flow,
  output logic         header_frame_start,
  output logic         header_marker,
  output logic [31:0]  header_timestamp,
  output logic [15:0]  header_sequence,

  output logic         stopped,
  output logic         packet_event,
  output logic         frame_start_event
);

  logic         ready_q;
  logic         packet_open_q;
  logic         transfer;
  logic         packet_open_next;

  logic         port_valid_q;
  logic         port_sop_q;
  logic         port_last_q;
  logic [127:0] port_data_q;
  logic [15:0]  port_keep_q;
  logic [7:0]   port_flow_q;

  logic [255:0] frame_start_table_q;
  logic         frame_start_lookup;

  logic         header_valid_q;
  logic         header_sop_q;
  logic         header_last_q;
  logic [127:0] header_data_q;
  logic [15:0]  header_keep_q;
  logic [7:0]   header_flow_q;
  logic         header_frame_start_q;
  logic         header_marker_q;
  logic [31:0]  header_timestamp_q;
  logic [15:0]  header_sequence_q;

  logic         packet_event_q;
  logic         frame_start_event_q;

  // Handshake
  // The pin is gated by the synchronised reset itself, so it drops at once when rst_n falls.
  assign in_ready = ready_q & main_reset_sync_n;
  assign transfer = in_valid & in_ready;
  assign packet_open_next = transfer ? ~in_last : packet_open_q;

  // A memory test hold takes effect only where no packet is open after this edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      packet_open_q <= 1'b0;
    end else begin
      ready_q <= running & ~(hold_request & ~packet_open_next);
      packet_open_q <= packet_open_next;
    end
  end

  assign stopped = ~ready_q;

  // Port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    port_sop_q <= ~packet_open_q;
    port_last_q <= in_last;
    port_data_q <= in_data;
    port_keep_q <= in_keep;
    port_flow_q <= in_flow;
  end

  // Frame start table
  assign frame_start_lookup = frame_start_table_q[port_flow_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start_table_q <= '0;
    end else if (port_valid_q && port_sop_q) begin
      frame_start_table_q[port_flow_q] <= port_data_q[15];
    end
  end

  // Header register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid_q <= 1'b0;
    end else begin
      header_valid_q <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    header_sop_q <= port_sop_q;
    header_last_q <= port_last_q;
    header_data_q <= port_data_q;
    header_keep_q <= port_keep_q;
    header_flow_q <= port_flow_q;
    header_marker_q <= port_data_q[15];
    header_sequence_q <= {port_data_q[23:16], port_data_q[31:24]};
    header_timestamp_q <= {port_data_q[39:32], port_data_q[47:40], port_data_q[55:48], port_data_q[63:56]};
  end

  // The frame start bit is kept for the whole packet so that the counter can take it at the last word
  always_ff @(posedge clk) begin
    if (port_valid_q) begin
      header_frame_start_q <= port_sop_q ? frame_start_lookup : header_frame_start_q;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_event_q <= 1'b0;
      frame_start_event_q <= 1'b0;
    end else begin
      packet_event_q <= header_valid_q & header_last_q;
      frame_start_event_q <= header_valid_q & header_last_q & header_frame_start_q;
    end
  end

  assign header_valid = header_valid_q;
  assign header_sop = header_sop_q;
  assign header_last = header_last_q;
  assign header_data = header_data_q;
  assign header_keep = header_keep_q;
  assign header_flow = header_flow_q;
  assign header_frame_start = header_frame_start_q;
  assign header_marker = header_marker_q;
  assign header_timestamp = header_timestamp_q;
  assign header_sequence = header_sequence_q;
  assign packet_event = packet_event_q;
  assign frame_start_event = frame_start_event_q;

endmodule
