// Spine registers and traffic counters
module talc_spine_registers (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        access,
  input  logic        write,
  input  logic [9:0]  index,
  input  logic        start_bit,
  output logic [31:0] rdata,

  input  logic        ingress_packet_event,
  input  logic        ingress_frame_start_event,
  input  logic        egress_packet_event,

  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [31:0] bist_fail_map,
  input  logic [31:0] bist_cycles
);

  localparam logic [31:0] IDENTITY = 32'h5441_4C43;
  localparam logic [31:0] CONFIGURATION = {16'd0, 4'd2, 4'd4, 8'(talc_slice_pkg::DESCRIPTOR_DEPTH)};

  // Word offsets
  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CONFIG_INDEX = 10'h001;
  localparam logic [9:0] BIST_CONTROL_INDEX = 10'h004;
  localparam logic [9:0] BIST_STATUS_INDEX = 10'h005;
  localparam logic [9:0] BIST_FAIL_MAP_INDEX = 10'h006;
  localparam logic [9:0] BIST_CYCLES_INDEX = 10'h007;
  localparam logic [9:0] INGRESS_PACKETS_INDEX = 10'h008;
  localparam logic [9:0] INGRESS_FRAME_STARTS_INDEX = 10'h009;
  localparam logic [9:0] EGRESS_PACKETS_INDEX = 10'h00A;

  logic [31:0] ingress_packets_q;
  logic [31:0] ingress_frame_starts_q;
  logic [31:0] egress_packets_q;

  // Counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_packets_q <= '0;
      ingress_frame_starts_q <= '0;
      egress_packets_q <= '0;
    end else begin
      if (ingress_packet_event) begin
        ingress_packets_q <= ingress_packets_q + 32'd1;
      end
      if (ingress_frame_start_event) begin
        ingress_frame_starts_q <= ingress_frame_starts_q + 32'd1;
      end
      if (egress_packet_event) begin
        egress_packets_q <= egress_packets_q + 32'd1;
      end
    end
  end

  // Writes
  assign bist_start = access && write && index == BIST_CONTROL_INDEX && start_bit;

  // Reads
  always_comb begin
    case (index)
      ID_INDEX: rdata = IDENTITY;
      CONFIG_INDEX: rdata = CONFIGURATION;
      BIST_CONTROL_INDEX: rdata = {31'd0, bist_running};
      BIST_STATUS_INDEX: rdata = {30'd0, bist_pass, bist_done};
      BIST_FAIL_MAP_INDEX: rdata = bist_fail_map;
      BIST_CYCLES_INDEX: rdata = bist_cycles;
      INGRESS_PACKETS_INDEX: rdata = ingress_packets_q;
      INGRESS_FRAME_STARTS_INDEX: rdata = ingress_frame_starts_q;
      EGRESS_PACKETS_INDEX: rdata = egress_packets_q;
      default: rdata = '0;
    endcase
  end

endmodule
