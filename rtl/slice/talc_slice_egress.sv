// Egress: request, read lanes and the slice output register.
// The two outputs take turns in posting their next packet to the spine. A
// granted packet goes to the next of two read lanes, which reads it in bank
// phase up to three words ahead of its pops into a small ring of registers.
// Word k is popped at tick POP_DELAY + k after the grant tick and leaves the
// slice on the second edge after its pop edge, with its header rewritten.
module talc_slice_egress
  import talc_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase,
  input  logic         bist_active,

  // Packets on offer
  input  logic [1:0]   offer,
  input  logic [8:0]   head_start [2],
  input  logic [6:0]   head_length [2],
  input  logic [3:0]   head_bytes [2],
  input  logic [31:0]  head_timestamp [2],
  input  logic [15:0]  head_sequence [2],
  input  logic [1:0]   head_slot [2],
  input  logic [31:0]  current_offset [2],
  input  logic [15:0]  sequence_offset [2],
  output logic [1:0]   post,
  output logic [1:0]   post_summed,
  output logic [15:0]  following_sequence,

  // Spine side, registered at the pins
  input  logic         grant,
  input  logic         hold,
  output logic         request,
  output logic         request_output,
  output logic [6:0]   request_words,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_output,

  // Memory reads
  output logic [3:0]   read_request,
  output logic [8:0]   read_address [4],
  input  logic [127:0] pair_data [4]
);

  localparam int LANE_DEPTH = LANE_QUEUE_DEPTH;
  localparam int STORE_WORDS = LANE_STORAGE_WORDS;

  // Request
  logic        round_robin;
  logic        post_any;
  logic        post_output;
  logic        summing;
  logic        carrying;
  logic        timestamp_carry;
  logic [16:0] timestamp_low;
  logic [1:0]  request_slot;
  logic [8:0]  request_start;
  logic [3:0]  request_bytes;
  logic [31:0] request_timestamp;
  logic [15:0] request_sequence;
  logic [31:0] request_timestamp_offset;
  logic [15:0] request_sequence_offset;
  logic        accept;
  logic        post_hold;

  assign post_output = offer[round_robin] ? round_robin : !round_robin;
  // The next packet is posted in the cycle that takes the grant, so the request pins show no gap
  // and the spine can grant the slice again after its five-cycle round trip
  assign post_any = (offer != 2'b00) && (!request || grant) && !bist_active && !post_hold;
  assign post[0] = post_any && !post_output;
  assign post[1] = post_any && post_output;

  assign accept = grant && request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_output <= 1'b0;
      request_words <= '0;
      round_robin <= 1'b0;
      summing <= 1'b0;
      carrying <= 1'b0;
    end else begin
      summing <= post_any;
      carrying <= summing;
      if (accept) begin
        request <= 1'b0;
      end
      if (post_any) begin
        request <= 1'b1;
        request_output <= post_output;
        request_words <= head_length[post_output];
        round_robin <= !post_output;
      end
    end
  end

  // Sums are formed in the cycle after the post, before any grant can arrive. The
  // carry into the upper timestamp half follows a cycle later, and a grant in that
  // cycle takes it on the way into the pop schedule.
  logic [31:0] granted_timestamp;

  assign timestamp_low = {1'b0, request_timestamp[15:0]} + {1'b0, request_timestamp_offset[15:0]};
  assign granted_timestamp[15:0] = request_timestamp[15:0];
  assign granted_timestamp[31:16] = request_timestamp[31:16] + 16'(carrying && timestamp_carry);

  logic [15:0] posted_sequence;

  assign posted_sequence = request_sequence + request_sequence_offset;

  // Sent sequence number plus one in one adder, bit 0 only brings in the carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] following_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign following_sum = {request_sequence, 1'b1} + {request_sequence_offset, 1'b1};
  assign following_sequence = following_sum[16:1];

  assign post_summed[0] = summing && !request_output;
  assign post_summed[1] = summing && request_output;

  always_ff @(posedge clk) begin
    if (post_any) begin
      request_slot <= head_slot[post_output];
      request_start <= head_start[post_output];
      request_bytes <= head_bytes[post_output];
      request_timestamp <= head_timestamp[post_output];
      request_sequence <= head_sequence[post_output];
      request_timestamp_offset <= current_offset[post_output];
      request_sequence_offset <= sequence_offset[post_output];
    end else if (summing) begin
      request_timestamp <= {request_timestamp[31:16] + request_timestamp_offset[31:16], timestamp_low[15:0]};
      timestamp_carry <= timestamp_low[16];
      request_sequence <= posted_sequence;
    end else if (carrying) begin
      request_timestamp[31:16] <= request_timestamp[31:16] + 16'(timestamp_carry);
    end
  end

  // Lane of the next grant
  logic next_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= 1'b0;
    end else if (accept) begin
      next_lane <= !next_lane;
    end
  end

  // Pop schedule: a grant travels POP_DELAY ticks to its first pop
  logic tick;
  logic        delay_valid [POP_DELAY];
  logic        delay_lane [POP_DELAY];
  logic        delay_output [POP_DELAY];
  logic [6:0]  delay_length [POP_DELAY];
  logic [3:0]  delay_bytes [POP_DELAY];
  logic [31:0] delay_timestamp [POP_DELAY];
  logic [15:0] delay_sequence [POP_DELAY];

  assign tick = !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < POP_DELAY; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else if (tick) begin
      delay_valid[0] <= accept;
      for (int i = 1; i < POP_DELAY; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      delay_lane[0] <= next_lane;
      delay_output[0] <= request_output;
      delay_length[0] <= request_words;
      delay_bytes[0] <= request_bytes;
      delay_timestamp[0] <= granted_timestamp;
      delay_sequence[0] <= request_sequence;
      for (int i = 1; i < POP_DELAY; i++) begin
        delay_lane[i] <= delay_lane[i - 1];
        delay_output[i] <= delay_output[i - 1];
        delay_length[i] <= delay_length[i - 1];
        delay_bytes[i] <= delay_bytes[i - 1];
        delay_timestamp[i] <= delay_timestamp[i - 1];
        delay_sequence[i] <= delay_sequence[i - 1];
      end
    end
  end

  // Pops
  logic        popping;
  logic        popping_lane;
  logic        popping_output;
  logic [6:0]  popping_remaining;
  logic [3:0]  popping_bytes;
  logic        pop_start;
  logic        pop_now;
  logic        pop_now_lane;
  logic [1:0]  pop_lane_now;

  assign pop_start = tick && delay_valid[POP_DELAY - 1];
  assign pop_now = pop_start || (tick && popping);
  assign pop_now_lane = pop_start ? delay_lane[POP_DELAY - 1] : popping_lane;
  assign pop_lane_now[0] = pop_now && !pop_now_lane;
  assign pop_lane_now[1] = pop_now && pop_now_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popping <= 1'b0;
      popping_lane <= 1'b0;
      popping_output <= 1'b0;
      popping_remaining <= '0;
      popping_bytes <= '0;
    end else if (pop_start) begin
      popping <= delay_length[POP_DELAY - 1] != '0;
      popping_lane <= delay_lane[POP_DELAY - 1];
      popping_output <= delay_output[POP_DELAY - 1];
      popping_remaining <= delay_length[POP_DELAY - 1] - 7'd1;
      popping_bytes <= delay_bytes[POP_DELAY - 1];
    end else if (tick && popping) begin
      popping <= popping_remaining != '0;
      popping_remaining <= popping_remaining - 7'd1;
    end
  end

  logic        popped;
  logic        popped_lane;
  logic        popped_first;
  logic        popped_last;
  logic        popped_output;
  logic [3:0]  popped_bytes;
  logic [31:0] popped_timestamp;
  logic [15:0] popped_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      popped_lane <= 1'b0;
      popped_first <= 1'b0;
      popped_last <= 1'b0;
      popped_output <= 1'b0;
      popped_bytes <= '0;
    end else begin
      popped <= pop_now;
      popped_lane <= pop_now_lane;
      popped_first <= pop_start;
      if (pop_start) begin
        popped_last <= delay_length[POP_DELAY - 1] == '0;
        popped_output <= delay_output[POP_DELAY - 1];
        popped_bytes <= delay_bytes[POP_DELAY - 1];
      end else begin
        popped_last <= popping_remaining == '0;
        popped_output <= popping_output;
        popped_bytes <= popping_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_start) begin
      popped_timestamp <= delay_timestamp[POP_DELAY - 1];
      popped_sequence <= delay_sequence[POP_DELAY - 1];
    end
  end

  // Lane queues of granted packets, oldest first
  logic [1:0]  queue_slot [2][LANE_DEPTH];
  logic [8:0]  queue_address [2][LANE_DEPTH];
  logic [6:0]  queue_remaining [2][LANE_DEPTH];
  logic [1:0]  queue_wait [2][LANE_DEPTH];
  logic [1:0]  queue_count [2];
  logic [1:0]  outstanding [2];
  logic [1:0]  issue;
  logic [1:0]  finish;

  // A lane reads a slot only after the packets of that slot granted before its own
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic blocked;
      logic room;
      blocked = 1'b0;
      for (int j = 0; j < LANE_DEPTH; j++) begin
        if ((2'(j) < queue_wait[lane][0]) && (queue_slot[1 - lane][j] == queue_slot[lane][0])) begin
          blocked = 1'b1;
        end
      end
      room = (outstanding[lane] != 2'd3) || pop_lane_now[lane];
      issue[lane] = (queue_count[lane] != '0) && !blocked && room
                    && (queue_address[lane][0][0] == phase) && !bist_active;
      finish[lane] = issue[lane] && (queue_remaining[lane][0] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        queue_count[lane] <= '0;
        outstanding[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        queue_count[lane] <= queue_count[lane] - 2'(finish[lane])
                             + 2'(accept && (next_lane == lane[0]));
        outstanding[lane] <= outstanding[lane] + 2'(issue[lane]) - 2'(pop_lane_now[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] slot_next [LANE_DEPTH];
      logic [8:0] address_next [LANE_DEPTH];
      logic [6:0] remaining_next [LANE_DEPTH];
      logic [1:0] wait_next [LANE_DEPTH];
      logic [1:0] pushed_wait;
      logic       push_here;

      for (int j = 0; j < LANE_DEPTH; j++) begin
        slot_next[j] = queue_slot[lane][j];
        address_next[j] = queue_address[lane][j];
        remaining_next[j] = queue_remaining[lane][j];
        wait_next[j] = queue_wait[lane][j];
      end

      if (issue[lane]) begin
        address_next[0] = queue_address[lane][0] + 9'd1;
        remaining_next[0] = queue_remaining[lane][0] - 7'd1;
      end

      if (finish[lane]) begin
        for (int j = 0; j < LANE_DEPTH - 1; j++) begin
          slot_next[j] = slot_next[j + 1];
          address_next[j] = address_next[j + 1];
          remaining_next[j] = remaining_next[j + 1];
          wait_next[j] = wait_next[j + 1];
        end
      end

      if (finish[1 - lane]) begin
        for (int j = 0; j < LANE_DEPTH; j++) begin
          if (wait_next[j] != '0) begin
            wait_next[j] = wait_next[j] - 2'd1;
          end
        end
      end

      // The push position and the new entry's wait are chosen from values
      // formed before the finish is known
      pushed_wait = finish[1 - lane] ? queue_count[1 - lane] - 2'd1 : queue_count[1 - lane];
      for (int j = 0; j < LANE_DEPTH; j++) begin
        if (finish[lane]) begin
          push_here = queue_count[lane] == 2'(j + 1);
        end else begin
          push_here = queue_count[lane] == 2'(j);
        end
        if (accept && (next_lane == lane[0]) && push_here) begin
          slot_next[j] = request_slot;
          address_next[j] = request_start;
          remaining_next[j] = request_words;
          wait_next[j] = pushed_wait;
        end
      end

      for (int j = 0; j < LANE_DEPTH; j++) begin
        queue_slot[lane][j] <= slot_next[j];
        queue_address[lane][j] <= address_next[j];
        queue_remaining[lane][j] <= remaining_next[j];
        queue_wait[lane][j] <= wait_next[j];
      end
    end
  end

  // Return to a slot that is still being read
  // Packets of one slot are granted as if they lay back to back in its ring. A cutover back into a
  // slot with posted words still unread can leave a gap behind them, and a first word in the bank of
  // the last unread word is then read one cycle too late for its pop. Posts therefore wait until
  // the slot has been read. The hold is a register and stops both outputs, to keep it off the
  // offer path.
  logic [1:0] role_seen;
  logic [1:0] role_change;
  logic [1:0] swapped;
  logic [3:0] slot_queued;
  logic       hold_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_queued[slot] = request && (request_slot == 2'(slot));
      for (int lane = 0; lane < 2; lane++) begin
        for (int j = 0; j < LANE_DEPTH; j++) begin
          if ((2'(j) < queue_count[lane]) && (queue_slot[lane][j] == 2'(slot))) begin
            slot_queued[slot] = 1'b1;
          end
        end
      end
    end
    hold_next = 1'b0;
    for (int out = 0; out < 2; out++) begin
      role_change[out] = head_slot[out][0] != role_seen[out];
      if ((swapped[out] || role_change[out]) && slot_queued[head_slot[out]]) begin
        hold_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role_seen <= '0;
      swapped <= '0;
      post_hold <= 1'b0;
    end else begin
      for (int out = 0; out < 2; out++) begin
        role_seen[out] <= head_slot[out][0];
        swapped[out] <= !post[out] && (swapped[out] || role_change[out]);
      end
      post_hold <= hold_next;
    end
  end

  // Reads issued now, one per slot at most
  logic [3:0] slot_issue;
  logic [8:0] slot_issue_address [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_issue[slot] = 1'b0;
      slot_issue_address[slot] = queue_address[0][0];
      for (int lane = 0; lane < 2; lane++) begin
        if (issue[lane] && (queue_slot[lane][0] == 2'(slot))) begin
          slot_issue[slot] = 1'b1;
          slot_issue_address[slot] = queue_address[lane][0];
        end
      end
    end
  end

  // The slots see each read one edge later, which only extends the protection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= '0;
    end else begin
      read_request <= slot_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      read_address[slot] <= slot_issue_address[slot];
    end
  end

  // Read data in flight
  logic [1:0] addressed;
  logic [1:0] addressed_slot [2];
  logic [1:0] fetched;
  logic [1:0] fetched_slot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addressed <= '0;
      fetched <= '0;
    end else begin
      addressed <= issue;
      fetched <= addressed;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      addressed_slot[lane] <= queue_slot[lane][0];
      fetched_slot[lane] <= addressed_slot[lane];
    end
  end

  // Lane storage: the read data register and the two-word buffer form one ring
  logic [127:0] store [2][STORE_WORDS];
  logic [1:0]   store_write [2];
  logic [1:0]   store_read [2];

  function automatic logic [1:0] store_next(input logic [1:0] pointer);
    return (pointer == 2'(STORE_WORDS - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (fetched[lane]) begin
        store[lane][store_write[lane]] <= pair_data[fetched_slot[lane]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        store_write[lane] <= '0;
        store_read[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (fetched[lane]) begin
          store_write[lane] <= store_next(store_write[lane]);
        end
        if (popped && (popped_lane == lane[0])) begin
          store_read[lane] <= store_next(store_read[lane]);
        end
      end
    end
  end

  // Header rewrite and output register
  logic [127:0] word;
  logic [15:0]  last_keep;

  always_comb begin
    word = store[popped_lane][store_read[popped_lane]];
    if (popped_first) begin
      word[23:16] = popped_sequence[15:8];
      word[31:24] = popped_sequence[7:0];
      word[39:32] = popped_timestamp[31:24];
      word[47:40] = popped_timestamp[23:16];
      word[55:48] = popped_timestamp[15:8];
      word[63:56] = popped_timestamp[7:0];
    end
    for (int k = 0; k < 16; k++) begin
      last_keep[k] = 4'(k) <= popped_bytes;
    end
  end

  // Idle words are zero so that the spine can merge the slices with an OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
      out_keep <= '0;
      out_output <= 1'b0;
    end else begin
      out_valid <= popped;
      out_last <= popped && popped_last;
      out_data <= popped ? word : '0;
      out_keep <= !popped ? 16'h0000 : popped_last ? last_keep : 16'hFFFF;
      out_output <= popped && popped_output;
    end
  end

endmodule
