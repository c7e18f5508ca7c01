// Output controller: registers, slot roles and the cutover search.
// One slot plays the current source and the other stores the pending source.
// After a sent marker packet the next current frame start is held back and its
// timestamp, shifted by the offsets, is compared with the pending frame starts;
// the oldest match, still present in the swap cycle, swaps the slot roles.
module talc_slice_output
  import talc_slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bist_active,
  input  logic                        bist_end,

  // Register writes, already decoded
  input  logic                        write_pending_source,
  input  logic                        write_pending_offset,
  input  logic                        write_cutover,
  input  logic                        write_wait_limit,
  input  logic [31:0]                 write_data,

  output logic [8:0]                  pending_source,
  output logic [31:0]                 pending_offset,
  output logic [2:0]                  cutover_status,
  output logic [23:0]                 wait_limit,
  output logic [8:0]                  current_source,
  output logic [31:0]                 current_offset,
  output logic [15:0]                 sequence_offset,
  output logic [31:0]                 cutovers,
  output logic [31:0]                 misses,
  output logic [31:0]                 overrun_drops,
  output logic [31:0]                 malformed_drops,
  output logic [31:0]                 cutover_timestamp,

  // Roles and control of the two slots
  output logic [1:0]                  slot_current,
  output logic [1:0]                  slot_clear,
  output logic [1:0]                  slot_swap_in,
  output logic [INDEX_WIDTH-1:0]      swap_index,
  output logic [COUNT_WIDTH-1:0]      keep,
  output logic                        send_role,
  output logic [31:0]                 send_current_offset,
  output logic                        fresh_clear,
  output logic                        match_enable,
  output logic [31:0]                 match_target,
  output logic                        force_enable,
  output logic                        force_arming,
  output logic                        any_enable,

  // Ingress word at the slots
  input  logic                        word_valid,
  input  logic                        word_last,
  input  logic                        word_overlong,

  // Slot state
  input  logic [1:0]                  slot_overrun,
  input  logic [1:0]                  slot_malformed,
  input  logic [1:0]                  slot_first_word,
  input  logic [COUNT_WIDTH-1:0]      slot_count [2],
  input  logic [1:0]                  slot_head_marker,
  input  logic [1:0]                  slot_head_frame_start,
  input  logic [31:0]                 slot_head_timestamp [2],
  input  logic [INDEX_WIDTH-1:0]      slot_head_index [2],
  input  logic [1:0]                  slot_room_low,
  input  logic [15:0]                 slot_swap_sequence [2],
  input  logic [DESCRIPTOR_DEPTH-1:0] slot_candidate [2],
  input  logic [DESCRIPTOR_DEPTH-1:0] slot_valid [2],
  input  logic [DESCRIPTOR_DEPTH-1:0] slot_discard [2],
  input  logic [1:0]                  slot_retiring,
  input  logic [1:0]                  slot_keeping,

  // Egress
  output logic                        offer,
  input  logic                        post,
  input  logic                        post_summed,
  input  logic [15:0]                 following_sequence
);

  localparam int DEPTH = DESCRIPTOR_DEPTH;
  localparam int IW = INDEX_WIDTH;

  logic        role;
  logic        arm;
  logic        forced;
  logic        frame_end;
  logic        searching;
  logic        target_valid;
  logic [31:0] frame_timestamp;
  logic        target_half;
  logic        target_carry;
  logic        target_borrow;
  logic [16:0] target_low;
  logic [23:0] wait_count;
  logic [15:0] next_sequence;
  logic        found;
  logic        swap;
  logic        search_start;
  logic        search_skip;
  logic        search_miss;
  logic        search_abandon;

  logic current;
  logic pending;
  logic swap_event;
  logic miss_event;
  logic overrun_event;
  logic malformed_event;
  logic [15:0] swap_base;
  logic [15:0] swap_matched;
  logic draining;
  logic sequence_due;

  assign current = role;
  assign pending = !role;

  assign slot_current = role ? 2'b10 : 2'b01;

  // Cutover modes
  assign match_enable = searching && target_valid;
  assign force_enable = arm && forced && current_source[8];
  assign force_arming = write_cutover && (write_data[1:0] == 2'b11) && current_source[8];
  assign any_enable = !current_source[8] && pending_source[8];

  // Oldest candidate of the pending slot
  logic [DEPTH-1:0]    live_candidate;
  logic [IW-1:0]       oldest;
  logic                oldest_valid;

  assign live_candidate = slot_candidate[pending] & slot_valid[pending] & ~slot_discard[pending];

  always_comb begin
    logic [IW-1:0] index;
    oldest = '0;
    oldest_valid = 1'b0;
    for (int age = DEPTH - 1; age >= 0; age--) begin
      if (32'(slot_head_index[pending]) + age >= DEPTH) begin
        index = IW'(32'(slot_head_index[pending]) + age - DEPTH);
      end else begin
        index = IW'(32'(slot_head_index[pending]) + age);
      end
      if (live_candidate[index]) begin
        oldest = index;
        oldest_valid = 1'b1;
      end
    end
  end

  logic mode_active;
  logic post_recent;

  assign mode_active = searching || force_enable || any_enable;
  assign search_abandon = (write_pending_source || (write_cutover && !write_data[0])) && searching;

  // The oldest candidate is valid in the cycle after it is chosen unless a
  // retirement or a clear removes it then. The swap waits while the room step
  // discards it, or while a first word arrives whose room step would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      swap_index <= '0;
    end else begin
      found <= oldest_valid && mode_active && !swap && !write_pending_source && !bist_active && !bist_end;
      swap_index <= oldest;
    end
  end

  logic swap_discarded;

  assign swap_discarded = slot_discard[pending][swap_index] || (slot_first_word[pending] && slot_retiring[pending]);

  always_comb begin
    swap = found && mode_active && !swap_discarded && !draining && !sequence_due
           && !post_recent && !write_pending_source && !bist_active && !bist_end;
  end

  assign slot_swap_in = swap ? (role ? 2'b01 : 2'b10) : 2'b00;

  always_comb begin
    slot_clear = 2'b00;
    if (swap) begin
      slot_clear[current] = 1'b1;
    end
    if (write_pending_source) begin
      slot_clear[pending] = 1'b1;
    end
  end

  assign fresh_clear = write_cutover;

  // Search start at the next current frame start after a sent marker
  logic waiting;

  assign waiting = arm && !forced && current_source[8] && frame_end && !searching;
  assign search_start = waiting && (slot_count[current] != '0) && slot_head_frame_start[current] && !bist_active;
  assign search_skip = waiting && (slot_count[current] != '0) && !slot_head_frame_start[current];

  // A frame start stored before the search is found in its fifth cycle, so the
  // reserve ends the search only from then on.
  localparam logic [23:0] MATCH_CYCLES = 24'd4;

  assign search_miss = searching && !swap && !search_abandon
                       && ((wait_count >= wait_limit) || (slot_room_low[current] && (wait_count >= MATCH_CYCLES)));

  // A pending candidate holds the posts back, so a swap never meets a post in one
  // cycle. The cycle after a swap is also skipped while SEQUENCE_OFFSET settles.
  // Under a forced cutover the candidate flag itself holds them from the edge that
  // stores the frame start, so that no current packet stored after it is posted.
  // Only the pending slot raises candidates, so no role select is needed.
  logic candidate_any;
  logic forced_hold;

  assign candidate_any = (slot_candidate[0] | slot_candidate[1]) != '0;
  assign forced_hold = force_enable && candidate_any;

  // Current packets ahead of a forced frame start
  // The count follows the current slot until a candidate appears, and stops at the edge that
  // stores the frame start, so it holds the packets stored before it and not a copy of the frame
  // start in the current slot (the playing flow as pending source). A frame start that commits
  // in the cycle of the arming CUTOVER write is flagged at that edge too, for the same reason.
  logic [COUNT_WIDTH-1:0] ahead_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_count <= '0;
    end else if (!candidate_any) begin
      ahead_count <= slot_count[current] - COUNT_WIDTH'(post && !draining);
    end
  end

  // A forced swap keeps those packets in the old slot, and the output posts them first, with
  // the offsets that were in force before the swap. No other swap comes until they are posted.
  logic [31:0] kept_current_offset;

  assign draining = slot_keeping[pending];
  assign keep = (swap && force_enable && !searching) ? ahead_count : '0;
  assign send_role = role ^ draining;

  always_ff @(posedge clk) begin
    if (keep != '0) begin
      kept_current_offset <= current_offset;
    end
  end

  assign send_current_offset = draining ? kept_current_offset : current_offset;

  assign offer = current_source[8] && !swap_event && !bist_active && !bist_end
                 && (draining || ((slot_count[current] != '0) && !searching && !waiting && !found && !forced_hold
                                  && !sequence_due));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_recent <= 1'b0;
    end else begin
      post_recent <= post;
    end
  end

  // Offset difference in two halves, the borrow is taken by the target sum
  logic [16:0] difference_low;
  logic [15:0] difference_high;

  always_ff @(posedge clk) begin
    difference_low <= {1'b0, current_offset[15:0]} - {1'b0, pending_offset[15:0]};
    difference_high <= current_offset[31:16] - pending_offset[31:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_end) begin
      searching <= 1'b0;
      target_half <= 1'b0;
      target_valid <= 1'b0;
      frame_end <= 1'b0;
    end else if (swap || search_miss || search_abandon) begin
      searching <= 1'b0;
      target_half <= 1'b0;
      target_valid <= 1'b0;
      frame_end <= 1'b0;
    end else if (search_start) begin
      searching <= 1'b1;
      target_half <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      if (searching) begin
        target_half <= 1'b1;
        target_valid <= target_half;
      end
      if (search_skip || !arm) begin
        frame_end <= 1'b0;
      end else if (post && !draining && slot_head_marker[current]) begin
        frame_end <= 1'b1;
      end
    end
  end

  assign target_low = {1'b0, frame_timestamp[15:0]} + {1'b0, difference_low[15:0]};

  talc_slice_counter #(
    .WIDTH (24)
  ) u_wait (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (search_start),
    .increment (searching),
    .value     (wait_count)
  );

  always_ff @(posedge clk) begin
    if (search_start) begin
      frame_timestamp <= slot_head_timestamp[current];
    end
    // Target T + CURRENT_OFFSET - PENDING_OFFSET over two cycles
    if (searching && !target_half) begin
      match_target[31:16] <= frame_timestamp[31:16] + difference_high;
      target_carry <= target_low[16];
      target_borrow <= difference_low[16];
      match_target[15:0] <= target_low[15:0];
    end
    if (searching && target_half && !target_valid) begin
      match_target[31:16] <= match_target[31:16] + 16'(target_carry) - 16'(target_borrow);
    end
  end

  // SEQUENCE_OFFSET is formed in the cycle after the swap. After a swap that keeps packets, the kept
  // packets still leave with the old value, and the new flow follows the last of them, so it is
  // formed only once that one is posted and its sequence number has settled.
  logic sequence_settle;

  assign sequence_settle = sequence_due && !draining && !post_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_due <= 1'b0;
    end else if (keep != '0) begin
      sequence_due <= 1'b1;
    end else if (sequence_settle) begin
      sequence_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      swap_base <= current_source[8] ? next_sequence : 16'd0;
      swap_matched <= current_source[8] ? slot_swap_sequence[pending] : 16'd0;
    end
  end

  // Sequence number that follows the last sent packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= '0;
    end else if (post_summed) begin
      next_sequence <= following_sequence;
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role <= 1'b0;
      pending_source <= '0;
      pending_offset <= '0;
      arm <= 1'b0;
      forced <= 1'b0;
      wait_limit <= WAIT_LIMIT_RESET;
      current_source <= '0;
      current_offset <= '0;
      sequence_offset <= '0;
    end else begin
      if (write_pending_source) begin
        pending_source <= write_data[8:0];
      end
      if (write_pending_offset) begin
        pending_offset <= write_data;
      end
      if (write_wait_limit) begin
        wait_limit <= write_data[23:0];
      end

      if (swap) begin
        role <= !role;
        current_source <= {1'b1, pending_source[7:0]};
        current_offset <= pending_offset;
      end

      // A CUTOVER write in the swap cycle is taken after the swap
      if (write_cutover) begin
        arm <= write_data[0];
        forced <= write_data[1];
      end else if (swap || bist_end) begin
        arm <= 1'b0;
        forced <= 1'b0;
      end

      if (bist_end) begin
        current_source[8] <= 1'b0;
      end

      if (swap_event && !sequence_due) begin
        sequence_offset <= swap_base - swap_matched;
      end else if (sequence_settle) begin
        sequence_offset <= next_sequence - swap_matched;
      end
    end
  end

  assign cutover_status = {searching, forced, arm};

  // Timestamp that the first packet of the new source carries at the egress. In the cycle after the
  // swap the new current slot's head is the matched packet and CURRENT_OFFSET is the one that the
  // egress adds, so the sum is the egress's rewrite of that packet. It is taken at the edge at which
  // CUTOVERS counts the cutover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cutover_timestamp <= '0;
    end else if (swap_event) begin
      cutover_timestamp <= slot_head_timestamp[current] + current_offset;
    end
  end

  // Drop reason of a packet
  // A packet that a slot drops for room is counted at its last word, so that one longer than 128
  // words counts as malformed alone, and a packet dropped by both slots counts once.
  logic room_dropped;
  logic room_drop_now;
  logic packet_overrun;
  logic packet_malformed;

  assign room_drop_now = room_dropped || (slot_overrun != 2'b00);
  assign packet_malformed = (slot_malformed != 2'b00) || (word_valid && word_overlong && room_drop_now);
  assign packet_overrun = word_valid && word_last && !word_overlong && room_drop_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_dropped <= 1'b0;
    end else begin
      room_dropped <= room_drop_now && !packet_malformed && !packet_overrun;
    end
  end

  // Counters, one edge behind their events to keep the carry off the event logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_event <= 1'b0;
      miss_event <= 1'b0;
      overrun_event <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      swap_event <= swap;
      miss_event <= search_miss;
      overrun_event <= packet_overrun;
      malformed_event <= packet_malformed;
    end
  end

  talc_slice_counter u_cutovers (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .increment (swap_event),
    .value     (cutovers)
  );

  talc_slice_counter u_misses (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .increment (miss_event),
    .value     (misses)
  );

  talc_slice_counter u_overrun_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .increment (overrun_event),
    .value     (overrun_drops)
  );

  talc_slice_counter u_malformed_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .increment (malformed_event),
    .value     (malformed_drops)
  );

endmodule
