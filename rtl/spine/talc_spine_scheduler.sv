// Egress scheduler: grants slice requests one at a time, in round robin over the slices.
// A tick is a cycle in which hold is low here, one cycle before the row registers show it to the slices, and every
// grant is made in a tick. After an n-word grant the next n - 1 ticks carry no grant, so the words of successive
// packets reach the merge one per tick and never meet. The hold follows out_ready with one register.
module talc_spine_scheduler (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            running,
  input  logic            stop,
  input  logic            out_ready,

  input  logic [3:0]      request,
  input  logic [3:0][6:0] request_words,
  output logic [3:0]      grant,
  output logic            hold,

  input  logic            packet_done,
  output logic            idle,
  output logic            waiting
);

  // A slice sees its grant two edges after it is set here, changes its request pins one edge later, and the row
  // register shows the new request one edge after that. Until then its request is stale and must not be granted.
  logic [3:0]      grant_q;
  logic [3:0]      grant_delay1_q;
  logic [3:0]      grant_delay2_q;
  logic [3:0]      grant_delay3_q;
  logic            hold_q;
  logic [6:0]      granted_words_q;
  logic [6:0]      spacing_q;
  logic [6:0]      spacing_next;
  logic            spacing_clear_next;
  logic [1:0]      last_slice_q;
  logic [7:0]      outstanding_q;
  logic            waiting_q;

  logic            tick;
  logic            granting;
  logic [3:0]      eligible;
  logic            pick_valid;
  logic [1:0]      pick_index;
  logic            grant_next;

  assign tick = ~hold_q;
  assign granting = |grant_q;

  // Spacing
  always_comb begin
    if (granting) begin
      spacing_next = granted_words_q;
      spacing_clear_next = granted_words_q == 7'd0;
    end else if (tick && spacing_q != 7'd0) begin
      spacing_next = spacing_q - 7'd1;
      spacing_clear_next = spacing_q == 7'd1;
    end else begin
      spacing_next = spacing_q;
      spacing_clear_next = spacing_q == 7'd0;
    end
  end

  // Round robin pick
  assign eligible = request & ~(grant_q | grant_delay1_q | grant_delay2_q | grant_delay3_q);

  always_comb begin
    pick_valid = 1'b0;
    pick_index = last_slice_q;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_valid && eligible[2'(last_slice_q + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_index = 2'(last_slice_q + 2'(offset));
      end
    end
  end

  // out_ready decides both the hold and whether the next cycle is a tick that may carry a grant
  assign grant_next = pick_valid & spacing_clear_next & out_ready & running & ~stop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= '0;
      grant_delay1_q <= '0;
      grant_delay2_q <= '0;
      grant_delay3_q <= '0;
      hold_q <= 1'b1;
      spacing_q <= '0;
      last_slice_q <= '0;
    end else begin
      grant_q <= grant_next ? 4'(1 << pick_index) : 4'd0;
      grant_delay1_q <= grant_q;
      grant_delay2_q <= grant_delay1_q;
      grant_delay3_q <= grant_delay2_q;
      hold_q <= ~out_ready;
      spacing_q <= spacing_next;
      if (grant_next) begin
        last_slice_q <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    granted_words_q <= request_words[pick_index];
  end

  // Packets granted and not yet through the egress port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q <= '0;
    end else if (granting && !packet_done) begin
      outstanding_q <= outstanding_q + 8'd1;
    end else if (!granting && packet_done) begin
      outstanding_q <= outstanding_q - 8'd1;
    end
  end

  // Requests seen and not yet granted
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= |eligible;
    end
  end

  assign grant = grant_q;
  assign hold = hold_q;
  assign idle = outstanding_q == 8'd0 && !granting;
  assign waiting = waiting_q;

endmodule
