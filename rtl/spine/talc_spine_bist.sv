// Memory BIST controller.
// A start holds the ingress at a packet boundary. Once it has stopped the grants stop, and after the granted packets
// have left the egress port a short bist_active pulse stops the slices from posting. The clear at its fall leaves
// the packets that they had posted as the only ones to grant and send. Then bist_active rises for a bist_clear pulse
// and March C- over addresses 0 to 255 with the solid and then the checkerboard background, one operation per cycle
// on all 32 memories, and once the last compare has reached the row registers the fail flags are taken, bist_active
// falls and the datapath resumes.
module talc_spine_bist (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            start,
  input  logic            ingress_stopped,
  input  logic            egress_idle,
  input  logic            egress_waiting,
  output logic            grant_stop,

  output logic            march_active,
  output logic            march_valid,
  output logic            march_write,
  output logic [7:0]      march_addr,
  output logic [1:0]      march_pattern,
  output logic            march_check,
  output logic            march_clear,
  input  logic [3:0][7:0] fail,

  output logic            running,
  output logic            done,
  output logic            pass,
  output logic [31:0]     fail_map,
  output logic [31:0]     cycles
);

  // in_ready falls at the edge E of the last ingress transfer at the earliest, and that word is in its memory by
  // E+7. The slices then sample bist_active at E + SETTLE_WAIT + 5 at the earliest, after the last write.
  localparam logic [3:0] SETTLE_WAIT = 4'd4;

  // bist_active rises here at edge A and the slices sample it at A+2, so a request posted by then shows in
  // egress_waiting from A+4. It falls at A + FREEZE_WAIT + 1, one edge later.
  localparam logic [3:0] FREEZE_WAIT = 4'd4;

  // The last operation leaves here at edge c, the slices sample it at c+2, their fail flags show it by c+8 and the
  // row registers by c+9, so the flags are taken at c+10.
  localparam logic [3:0] COMPARE_WAIT = 4'd9;

  // bist_active falls at the slices two edges after it falls here, and they clear their flow state at the edge
  // after that. The datapath is released and done is set only then.
  localparam logic [3:0] RESUME_WAIT = 4'd3;

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    SETTLE,
    EMPTY,
    FREEZE,
    SEND,
    CLEAR,
    MARCH,
    COMPARE,
    RESUME
  } state_t;

  state_t      state_q;
  logic [3:0]  wait_q;
  logic [31:0] elapsed_q;

  logic        background_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [7:0]  address_q;

  logic        active_q;
  logic        grant_stop_q;
  logic        clear_q;
  logic        valid_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [1:0]  pattern_q;
  logic        check_q;

  logic        done_q;
  logic        pass_q;
  logic [31:0] fail_map_q;
  logic [31:0] cycles_q;

  logic        operation_write;
  logic        operation_value;
  logic        two_operations;
  logic        descending;
  logic        element_end;
  logic        last_operation;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_operations = element_q != 3'd0 && element_q != 3'd5;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign operation_write = element_q == 3'd0 || second_q;
  assign operation_value = operation_write ? element_q[0] : ~element_q[0];
  assign element_end = (!two_operations || second_q) && address_q == (descending ? 8'd0 : 8'd255);
  assign last_operation = element_end && element_q == 3'd5 && background_q;

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      active_q <= 1'b0;
      grant_stop_q <= 1'b0;
      clear_q <= 1'b0;
      valid_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_map_q <= '0;
      cycles_q <= '0;
      elapsed_q <= '0;
    end else begin
      clear_q <= 1'b0;
      valid_q <= 1'b0;
      if (state_q != IDLE) begin
        elapsed_q <= elapsed_q + 32'd1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            done_q <= 1'b0;
            pass_q <= 1'b0;
            elapsed_q <= '0;
            state_q <= DRAIN;
          end
        end

        // Grants go on until the ingress has stopped, so that the egress stays busy while it waits
        DRAIN: begin
          if (ingress_stopped) begin
            wait_q <= SETTLE_WAIT;
            state_q <= SETTLE;
          end
        end

        SETTLE: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            grant_stop_q <= 1'b1;
            state_q <= EMPTY;
          end
        end

        EMPTY: begin
          if (egress_idle) begin
            active_q <= 1'b1;
            wait_q <= FREEZE_WAIT;
            state_q <= FREEZE;
          end
        end

        // The slices keep their posted requests through bist_active, but they can read the packets only once it is
        // low again, so the grants wait for the fall.
        FREEZE: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            active_q <= 1'b0;
            grant_stop_q <= 1'b0;
            state_q <= SEND;
          end
        end

        SEND: begin
          if (egress_idle && !egress_waiting) begin
            active_q <= 1'b1;
            grant_stop_q <= 1'b1;
            state_q <= CLEAR;
          end
        end

        CLEAR: begin
          clear_q <= 1'b1;
          state_q <= MARCH;
        end

        MARCH: begin
          valid_q <= 1'b1;
          if (last_operation) begin
            wait_q <= COMPARE_WAIT;
            state_q <= COMPARE;
          end
        end

        COMPARE: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            fail_map_q <= fail;
            active_q <= 1'b0;
            wait_q <= RESUME_WAIT;
            state_q <= RESUME;
          end
        end

        RESUME: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            done_q <= 1'b1;
            pass_q <= fail_map_q == '0;
            grant_stop_q <= 1'b0;
            cycles_q <= elapsed_q + 32'd1;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Address and element
  always_ff @(posedge clk) begin
    if (state_q != MARCH) begin
      background_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 8'd0;
    end else if (two_operations && !second_q) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      if (!element_end) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else if (element_q == 3'd5) begin
        background_q <= 1'b1;
        element_q <= 3'd0;
        address_q <= 8'd0;
      end else begin
        element_q <= element_q + 3'd1;
        address_q <= element_q == 3'd2 || element_q == 3'd3 ? 8'd255 : 8'd0;
      end
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    write_q <= operation_write;
    addr_q <= address_q;
    pattern_q <= {background_q, operation_value};
    check_q <= ~operation_write;
  end

  assign running = state_q != IDLE;
  assign grant_stop = grant_stop_q;
  assign march_active = active_q;
  assign march_valid = valid_q;
  assign march_write = write_q;
  assign march_addr = addr_q;
  assign march_pattern = pattern_q;
  assign march_check = check_q;
  assign march_clear = clear_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail_map = fail_map_q;
  assign cycles = cycles_q;

endmodule
