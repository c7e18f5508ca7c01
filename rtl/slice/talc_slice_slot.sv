// One flow slot: a 512-word ring over two memories and its descriptor queue.
// A packet is stored from a first word of the slot's source and committed as a
// descriptor at its last word. Drops rewind the write pointer to the packet's
// start, so the stored packets always lie back to back behind it. In the
// pending role each first word retires the packets that the new one could
// overwrite. A packet that would overwrite a word still to be sent is dropped.
module talc_slice_slot
  import talc_slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        phase,

  input  logic                        is_current,
  input  logic [7:0]                  source_flow,
  input  logic                        source_enable,

  input  logic                        word_valid,
  input  logic                        word_sop,
  input  logic                        word_last,
  input  logic [7:0]                  word_flow,
  input  logic                        word_short,
  input  logic                        word_overlong,
  input  logic [6:0]                  commit_length,
  input  logic [3:0]                  commit_bytes,
  input  logic [31:0]                 commit_timestamp,
  input  logic [15:0]                 commit_sequence,
  input  logic                        commit_marker,
  input  logic                        commit_frame_start,

  output logic                        write_valid,
  output logic                        write_direct,
  output logic [8:0]                  write_address,
  output logic                        delay_valid,
  output logic [8:0]                  delay_address,

  output logic                        overrun_drop,
  output logic                        malformed_drop,
  output logic                        first_word_accepted,

  output logic [8:0]                  head_start,
  output logic [6:0]                  head_length,
  output logic [3:0]                  head_bytes,
  output logic [31:0]                 head_timestamp,
  output logic [15:0]                 head_sequence,
  output logic                        head_marker,
  output logic                        head_frame_start,
  output logic [INDEX_WIDTH-1:0]      head_index,
  output logic [COUNT_WIDTH-1:0]      count,
  output logic                        room_low,

  input  logic                        post,
  input  logic                        read,
  input  logic [8:0]                  read_address,

  input  logic                        clear,
  input  logic                        flush,
  input  logic                        swap_in,
  input  logic [INDEX_WIDTH-1:0]      swap_index,
  output logic [15:0]                 swap_sequence,
  input  logic [COUNT_WIDTH-1:0]      keep,
  output logic                        keeping,
  input  logic                        fresh_clear,

  input  logic                        match_enable,
  input  logic [31:0]                 match_target,
  input  logic                        force_enable,
  input  logic                        force_arming,
  input  logic                        any_enable,
  output logic [DESCRIPTOR_DEPTH-1:0] candidate,
  output logic [DESCRIPTOR_DEPTH-1:0] entry_valid,
  output logic [DESCRIPTOR_DEPTH-1:0] discard,
  output logic                        retiring
);

  localparam int DEPTH = DESCRIPTOR_DEPTH;
  localparam int IW = INDEX_WIDTH;
  localparam int CW = COUNT_WIDTH;

  function automatic logic [IW-1:0] index_add(input logic [IW-1:0] base, input logic [CW-1:0] offset);
    logic [CW:0] sum;
    sum = {{(CW + 1 - IW){1'b0}}, base} + {1'b0, offset};
    if (sum >= (CW + 1)'(DEPTH)) begin
      sum = sum - (CW + 1)'(DEPTH);
    end
    return sum[IW-1:0];
  endfunction

  // Modulo 2^CW is exact here because the distance is below DEPTH
  function automatic logic [CW-1:0] index_distance(input logic [IW-1:0] from, input logic [IW-1:0] to);
    if (to >= from) begin
      return CW'(to) - CW'(from);
    end
    return CW'(to) + CW'(DEPTH) - CW'(from);
  endfunction

  // Descriptor queue
  logic [8:0]          entry_start [DEPTH];
  logic [6:0]          entry_length [DEPTH];
  logic [3:0]          entry_bytes [DEPTH];
  logic [31:0]         entry_timestamp [DEPTH];
  logic [15:0]         entry_sequence [DEPTH];
  logic [DEPTH-1:0]    entry_marker;
  logic [DEPTH-1:0]    entry_frame_start;
  logic [DEPTH-1:0]    entry_fresh;
  logic [IW-1:0]       head_pointer;
  logic [IW-1:0]       tail_pointer;
  logic [CW-1:0]       entry_count;

  // Write side
  logic [8:0]          write_pointer;
  logic [8:0]          packet_start;
  logic                storing;

  // Words posted to the egress and not yet read
  logic [9:0]          unread_words;
  logic [8:0]          protect_pointer;
  logic                posted;
  logic [6:0]          posted_length;
  logic [8:0]          posted_start;
  logic [8:0]          protect_end;

  // Stage two
  logic                commit_pending;
  logic [8:0]          commit_start;
  logic                retire_pending;
  logic [DEPTH-1:0]    retire_window;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid[i] = index_distance(head_pointer, IW'(i)) < entry_count;
    end
  end

  assign head_start = entry_start[head_pointer];
  assign head_length = entry_length[head_pointer];
  assign head_bytes = entry_bytes[head_pointer];
  assign head_timestamp = entry_timestamp[head_pointer];
  assign head_sequence = entry_sequence[head_pointer];
  assign head_marker = entry_marker[head_pointer];
  assign head_frame_start = entry_frame_start[head_pointer];
  assign head_index = head_pointer;
  assign count = entry_count;
  assign swap_sequence = entry_sequence[swap_index];

  // Packets that a forced cutover keeps for sending
  // A clear by a forced swap keeps the oldest keep entries of the old current slot, which are
  // then posted from the pending role ahead of the new current slot. The slot stores nothing
  // and raises no candidate until they are all posted, so the queue holds them alone.
  logic [CW-1:0] kept;

  assign keeping = kept != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      kept <= '0;
    end else if (clear && (keep != '0)) begin
      kept <= keep;
    end else if (post && !is_current) begin
      kept <= kept - CW'(1);
    end
  end

  // Oldest word still needed. The overrun check uses it one edge late, which can
  // only make it stricter: the base moves back only when the slot was empty.
  logic       unread_any;
  logic       stored_any;
  logic [8:0] keep_base;
  logic       unread_seen;
  logic       stored_seen;
  logic [8:0] keep_seen;
  logic       ring_full;
  logic       protect_full;

  assign unread_any = (unread_words != '0) || posted;
  assign stored_any = unread_any || (entry_count != '0);
  assign keep_base = (unread_words != '0) ? protect_pointer : posted ? posted_start : head_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_seen <= 1'b0;
      stored_seen <= 1'b0;
      keep_seen <= '0;
    end else begin
      unread_seen <= unread_any;
      stored_seen <= stored_any;
      keep_seen <= keep_base;
    end
  end

  assign ring_full = stored_seen && (write_pointer == keep_seen);
  assign protect_full = unread_seen && (write_pointer == keep_seen);

  logic       write_blocked;
  logic       queue_full;

  assign write_blocked = is_current ? ring_full : protect_full;
  assign queue_full = (CW + 1)'(entry_count) + (CW + 1)'(commit_pending) >= (CW + 1)'(DEPTH);

  // Stage one: accept, drop and address
  logic       sop_match;
  logic       write_now;
  logic       commit_now;
  logic       retire_now;
  logic       storing_next;
  logic [8:0] write_pointer_next;
  logic [8:0] packet_start_next;
  logic       overrun_now;
  logic       malformed_now;

  assign sop_match = word_valid && word_sop && source_enable && !keeping && (word_flow == source_flow);

  always_comb begin
    write_now = 1'b0;
    commit_now = 1'b0;
    retire_now = 1'b0;
    overrun_now = 1'b0;
    malformed_now = 1'b0;
    storing_next = storing;
    write_pointer_next = write_pointer;
    packet_start_next = packet_start;

    if (word_valid && word_sop) begin
      storing_next = 1'b0;
      if (sop_match) begin
        if (word_short) begin
          malformed_now = 1'b1;
          retire_now = !is_current;
        end else if (is_current && (queue_full || ring_full)) begin
          overrun_now = 1'b1;
        end else if (!is_current && protect_full) begin
          overrun_now = 1'b1;
          retire_now = 1'b1;
        end else begin
          write_now = 1'b1;
          commit_now = word_last;
          retire_now = !is_current;
          storing_next = !word_last;
          packet_start_next = write_pointer;
          write_pointer_next = write_pointer + 9'd1;
        end
      end
    end else if (word_valid && storing) begin
      if (word_overlong) begin
        malformed_now = 1'b1;
        storing_next = 1'b0;
        write_pointer_next = packet_start;
      end else if (write_blocked) begin
        overrun_now = 1'b1;
        storing_next = 1'b0;
        write_pointer_next = packet_start;
      end else begin
        write_now = 1'b1;
        commit_now = word_last;
        storing_next = !word_last;
        write_pointer_next = write_pointer + 9'd1;
      end
    end

    if (clear || flush) begin
      commit_now = 1'b0;
      retire_now = 1'b0;
      storing_next = 1'b0;
    end

    // A slot that turns current makes no room, since the swap has already checked that the new
    // packet fits behind the matched entry
    if (swap_in) begin
      retire_now = 1'b0;
    end

    // A cleared slot that still has posted words to read restarts right behind them. Its ring
    // may be full up to those words, and a pending slot must find room for its next packet.
    // protect_end marks the end of the posted words only once no packet is kept and none was
    // posted in the cycle before, so otherwise the pointer stays behind every stored word.
    if (clear && unread_any && (keep == '0) && !keeping && !posted) begin
      write_pointer_next = protect_end;
    end
  end

  assign overrun_drop = overrun_now;
  assign malformed_drop = malformed_now;
  assign first_word_accepted = sop_match;

  // Packets that the new first word could overwrite, less those leaving now
  logic [DEPTH-1:0] window_now;
  logic [CW-1:0]    window_count;
  logic [CW-1:0]    retire_count;

  always_comb begin
    window_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      window_now[i] = ((entry_start[i] - write_pointer) < 9'd128) && entry_valid[i] && !discard[i];
      window_count = window_count + CW'(window_now[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing <= 1'b0;
      write_pointer <= '0;
      packet_start <= '0;
      write_valid <= 1'b0;
      write_direct <= 1'b0;
      write_address <= '0;
      delay_valid <= 1'b0;
      delay_address <= '0;
      commit_pending <= 1'b0;
      commit_start <= '0;
      retire_pending <= 1'b0;
      retire_window <= '0;
      retire_count <= '0;
    end else begin
      storing <= storing_next;
      write_pointer <= write_pointer_next;
      packet_start <= packet_start_next;

      // Bank phase: the word goes straight in if its bank owns the next cycle
      write_valid <= write_now;
      write_address <= write_pointer;
      write_direct <= write_pointer[0] == !phase;
      delay_valid <= write_valid && !write_direct;
      delay_address <= write_address;

      commit_pending <= commit_now;
      commit_start <= word_sop ? write_pointer : packet_start;
      retire_pending <= retire_now;
      retire_window <= window_now;
      retire_count <= window_count;
    end
  end

  // Entries that a room step at a first word in this cycle could discard, were the slot to swap
  // in at swap_index now: those that start within reach of the write pointer, and the new head
  // itself when the queue after the swap would have no descriptor left for the new packet. The
  // reach is registered against the last write pointer, so it runs one word further.
  logic [DEPTH-1:0] reach;
  logic             swap_full;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      reach[i] <= (entry_start[i] - write_pointer) <= 9'd128;
    end
  end

  assign swap_full = (swap_index == tail_pointer) || (commit_pending && (swap_index == index_add(tail_pointer, CW'(1))));
  assign retiring = reach[swap_index] || swap_full;

  // Stage two: retire, post, swap, commit
  logic [DEPTH-1:0] retire_mask;
  logic             retire_oldest;

  assign retire_mask = retire_pending ? retire_window : '0;

  // The window hits leave room unless there were none and the queue is full
  assign retire_oldest = retire_pending && (retire_count == '0) && (entry_count == CW'(DEPTH));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      discard[i] = flush || retire_mask[i] || (retire_oldest && (head_pointer == IW'(i)));
    end
  end

  // The late post and swap only select among counts formed in parallel
  logic [CW-1:0] retire_removed;
  logic [CW-1:0] count_after_swap;
  logic [CW-1:0] count_after_post;
  logic [CW-1:0] count_after_retire;
  logic [IW-1:0] head_after_post;
  logic [IW-1:0] head_after_retire;

  assign retire_removed = retire_pending ? retire_count + CW'(retire_oldest) : '0;
  assign count_after_swap = entry_count - index_distance(head_pointer, swap_index) + CW'(commit_pending);
  assign count_after_post = entry_count - CW'(1) + CW'(commit_pending);
  assign count_after_retire = entry_count - retire_removed + CW'(commit_pending);
  assign head_after_post = index_add(head_pointer, CW'(1));
  assign head_after_retire = index_add(head_pointer, retire_removed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      entry_count <= '0;
    end else if (flush || (clear && !keeping && (keep == '0))) begin
      tail_pointer <= head_pointer;
      entry_count <= '0;
    end else if (clear && (keep != '0)) begin
      tail_pointer <= index_add(head_pointer, keep);
      entry_count <= keep;
    end else if (keeping) begin
      if (post) begin
        head_pointer <= head_after_post;
        entry_count <= entry_count - CW'(1);
      end
    end else begin
      tail_pointer <= index_add(tail_pointer, CW'(commit_pending));
      if (swap_in) begin
        head_pointer <= swap_index;
        entry_count <= count_after_swap;
      end else if (post) begin
        head_pointer <= head_after_post;
        entry_count <= count_after_post;
      end else begin
        head_pointer <= head_after_retire;
        entry_count <= count_after_retire;
      end
    end
  end

  // The entry is written even when a clear drops the commit, since it is then not counted
  always_ff @(posedge clk) begin
    if (commit_pending) begin
      entry_start[tail_pointer] <= commit_start;
      entry_length[tail_pointer] <= commit_length;
      entry_bytes[tail_pointer] <= commit_bytes;
      entry_timestamp[tail_pointer] <= commit_timestamp;
      entry_sequence[tail_pointer] <= commit_sequence;
      entry_marker[tail_pointer] <= commit_marker;
      entry_frame_start[tail_pointer] <= commit_frame_start;
    end
  end

  // Frame starts stored since the last CUTOVER write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_fresh <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (commit_pending && (tail_pointer == IW'(i))) begin
          entry_fresh[i] <= 1'b1;
        end else if (fresh_clear) begin
          entry_fresh[i] <= 1'b0;
        end
      end
    end
  end

  // Protection of posted words until they are read. A post is added one edge
  // later, and its start covers the packet in the meantime. The memory test's
  // flush keeps it, because the posted packets are still sent after the flush.
  logic [9:0]  unread_after_read;
  logic [9:0]  unread_addend;
  logic        unread_carry;
  // Bit 0 of the sum only brings in the carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] unread_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted <= 1'b0;
    end else begin
      posted <= post;
    end
  end

  always_ff @(posedge clk) begin
    posted_length <= head_length;
    posted_start <= head_start;
  end

  // End of the last posted packet, so the unread words lie from protect_pointer up to it. No reset:
  // it is read only while posted words are unread, and every post loads it first.
  always_ff @(posedge clk) begin
    if (posted) begin
      protect_end <= posted_start + 9'(posted_length) + 9'd1;
    end
  end

  assign unread_after_read = unread_words - 10'(read);

  // One adder: a post adds the length plus one, a read takes one away
  always_comb begin
    if (posted) begin
      unread_addend = 10'(posted_length);
      unread_carry = !read;
    end else begin
      unread_addend = read ? 10'h3FF : 10'h000;
      unread_carry = 1'b0;
    end
  end

  assign unread_sum = {unread_words, 1'b1} + {unread_addend, unread_carry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_words <= '0;
      protect_pointer <= '0;
    end else begin
      unread_words <= unread_sum[10:1];
      if (posted && (unread_after_read == '0)) begin
        protect_pointer <= posted_start;
      end else if (read) begin
        protect_pointer <= read_address + 9'd1;
      end
    end
  end

  // Room left for the current flow during a search
  // The last descriptor stays free for the packet that arrives while T drains, like the 128-word reserve.
  logic [8:0] free_words;

  assign free_words = keep_base - write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_low <= 1'b0;
    end else begin
      room_low <= (stored_any && (free_words < 9'd128)) || (entry_count >= CW'(DEPTH - 1));
    end
  end

  // Cutover candidates of the pending slot, compared against the entries as they stand. A frame
  // start that commits now is compared on its way in, so it is a candidate from the edge that
  // stores it, also in the cycle of the CUTOVER write that arms a forced cutover.
  logic commit_candidate;

  assign commit_candidate = commit_pending && commit_frame_start
                            && ((match_enable && (commit_timestamp == match_target)) || force_enable || force_arming
                                || any_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        candidate[i] <= !is_current && !clear && !flush && !keeping
                        && ((entry_valid[i] && entry_frame_start[i] && !discard[i]
                             && ((match_enable && (entry_timestamp[i] == match_target))
                                 || (force_enable && entry_fresh[i])
                                 || any_enable))
                            || (commit_candidate && (tail_pointer == IW'(i))));
      end
    end
  end

endmodule
