// Register port, clk side.
// A synchronised request is taken in IDLE, where the frozen command is copied into clk registers. Spine registers
// and unmapped addresses finish in DECODE, and slice windows go out as one register bus strobe and finish on the
// slice's acknowledge. An access that has started always runs to its end, but the acknowledge level is raised only
// if the request stayed up throughout, and it falls once the request does.
module talc_spine_register_access (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        running,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,

  output logic        spine_access,
  output logic        spine_write,
  output logic [9:0]  spine_index,
  input  logic [31:0] spine_rdata,

  output logic [3:0]  command_req,
  output logic        command_write,
  output logic [7:0]  command_addr,
  output logic [31:0] command_wdata,
  input  logic        reply_ack,
  input  logic [31:0] reply_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        request_sync;
  logic        dropped_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        acknowledge_q;
  logic [31:0] rdata_q;
  logic [3:0]  command_req_q;

  logic [3:0]  window;
  logic        spine_window;
  logic        slice_window;
  logic [1:0]  slice_index;
  logic        finishing;

  talc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Decode
  assign window = addr_q[15:12];
  assign spine_window = window == 4'd0;
  assign slice_window = window >= 4'd1 && window <= 4'd4 && addr_q[11:10] == 2'b00;
  assign slice_index = 2'(window - 4'd1);

  assign spine_access = state_q == DECODE && spine_window;
  assign spine_write = write_q;
  assign spine_index = addr_q[11:2];

  assign finishing = (state_q == DECODE && !slice_window) || (state_q == SLICE_WAIT && reply_ack);

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      dropped_q <= 1'b0;
      acknowledge_q <= 1'b0;
      command_req_q <= '0;
    end else begin
      command_req_q <= '0;

      case (state_q)
        IDLE: begin
          dropped_q <= 1'b0;
          if (request_sync && running) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          if (!request_sync) begin
            dropped_q <= 1'b1;
          end
          if (slice_window) begin
            command_req_q <= 4'(1 << slice_index);
            state_q <= SLICE_WAIT;
          end else if (request_sync && !dropped_q) begin
            acknowledge_q <= 1'b1;
            state_q <= ACKNOWLEDGE;
          end else begin
            state_q <= IDLE;
          end
        end

        SLICE_WAIT: begin
          if (!request_sync) begin
            dropped_q <= 1'b1;
          end
          if (reply_ack) begin
            if (request_sync && !dropped_q) begin
              acknowledge_q <= 1'b1;
              state_q <= ACKNOWLEDGE;
            end else begin
              state_q <= IDLE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Command copy
  // The reg_clk command has been stable since before the request crossed, so it is taken here as plain data,
  // qualified by the synchronised request.
  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_sync) begin
      write_q <= request_write;
      addr_q <= request_addr;
      wdata_q <= request_wdata;
    end
  end

  // Read data, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (finishing) begin
      if (state_q == SLICE_WAIT) begin
        rdata_q <= reply_rdata;
      end else if (spine_window) begin
        rdata_q <= spine_rdata;
      end else begin
        rdata_q <= '0;
      end
    end
  end

  assign acknowledge = acknowledge_q;
  assign acknowledge_rdata = rdata_q;
  assign command_req = command_req_q;
  assign command_write = write_q;
  assign command_addr = addr_q[9:2];
  assign command_wdata = wdata_q;

endmodule
