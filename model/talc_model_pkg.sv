// Reference model of the Talc-FAS ports and registers
package talc_model_pkg;

  localparam int RING_WORDS = 512;
  localparam int MAX_WORDS = 128;
  localparam int OUTPUTS = 8;

  // The design is free to place its internal events anywhere inside these windows,
  // so the model decides nothing that falls inside one of them.
  localparam int SLOT_MIN = 1;
  localparam int SLOT_MAX = 8;
  localparam int COMMIT_MAX = 14;
  localparam int INFLIGHT_WORDS = 32;
  localparam int SEARCH_SLACK = 16;
  localparam int SWAP_MIN = 2;

  // Liveness bounds in cycles with out_ready high
  localparam int LIVE_BOUND = 2600;

  typedef enum int {STORED, MAYBE, DROPPED} status_t;

  class talc_packet;
    int id;
    int flow;
    int words;
    int last_bytes;
    bit marker;
    bit [15:0] sequence_number;
    bit [31:0] timestamp;
    bit frame_start;
    bit malformed;
    longint first_cycle;
    longint last_cycle;
    bit [127:0] data[];

    function new(int id, int flow, int words, int last_bytes, bit marker,
                 bit [15:0] sequence_number, bit [31:0] timestamp);
      this.id = id;
      this.flow = flow;
      this.words = words;
      this.last_bytes = last_bytes;
      this.marker = marker;
      this.sequence_number = sequence_number;
      this.timestamp = timestamp;
      this.frame_start = 0;
      this.malformed = (words > MAX_WORDS) || (words == 1 && last_bytes < 12);
      this.first_cycle = -1;
      this.last_cycle = -1;
      build();
    endfunction

    static function bit [31:0] tag(int id, int index);
      return {id[23:0], index[7:0]};
    endfunction

    static function bit [7:0] fill_byte(bit [31:0] tag_value, int lane);
      bit [31:0] mix;
      mix = tag_value * 32'h9E37_79B1 + lane * 32'h85EB_CA6B;
      mix = mix ^ (mix >> 15);
      return mix[7:0];
    endfunction

    // Network byte order: lane 0 carries the most significant byte of a field
    function void build();
      data = new[words];
      for (int k = 0; k < words; k++) begin
        bit [31:0] t;
        bit [127:0] w;
        t = tag(id, k);
        w = '0;
        if (k == 0) begin
          w[7:0] = 8'h80;
          w[15:8] = {marker, 7'd96};
          w[23:16] = sequence_number[15:8];
          w[31:24] = sequence_number[7:0];
          w[39:32] = timestamp[31:24];
          w[47:40] = timestamp[23:16];
          w[55:48] = timestamp[15:8];
          w[63:56] = timestamp[7:0];
          w[71:64] = flow[7:0];
          w[79:72] = id[23:16];
          w[87:80] = id[15:8];
          w[95:88] = id[7:0];
          w[103:96] = t[31:24];
          w[111:104] = t[23:16];
          w[119:112] = t[15:8];
          w[127:120] = t[7:0];
        end else begin
          w[7:0] = t[31:24];
          w[15:8] = t[23:16];
          w[23:16] = t[15:8];
          w[31:24] = t[7:0];
          for (int lane = 4; lane < 16; lane++)
            w[8*lane +: 8] = fill_byte(t, lane);
        end
        data[k] = w;
      end
    endfunction

    function bit [15:0] keep(int index);
      if (index != words - 1)
        return 16'hFFFF;
      return 16'((32'h1 << last_bytes) - 1);
    endfunction

    static function int id_of_first_word(bit [127:0] w);
      return {8'h00, w[79:72], w[87:80], w[95:88]};
    endfunction

    // Tag of a stored word, or -1 when the word belongs to no generated packet
    static function longint tag_of_word(bit [127:0] w);
      bit [31:0] t;
      bit fill_ok;
      t = {w[7:0], w[15:8], w[23:16], w[31:24]};
      fill_ok = 1;
      for (int lane = 4; lane < 16; lane++)
        if (w[8*lane +: 8] != fill_byte(t, lane))
          fill_ok = 0;
      if (fill_ok && t[7:0] != 0)
        return t;
      t = {w[103:96], w[111:104], w[119:112], w[127:120]};
      if (t[7:0] == 0 && w[7:0] == 8'h80 && {w[79:72], w[87:80], w[95:88]} == t[31:8])
        return t;
      return -1;
    endfunction
  endclass

  class talc_entry;
    talc_packet packet;
    status_t status;
    longint position;
    longint seen_early;
    longint seen_late;
    longint commit_early;
    longint commit_late;
    bit complete;
    bit discarded;
    bit discard_sure;
    longint discard_early;
    longint discard_late;
    bit in_high;
    bit judged;
    // Set while the entry is MAYBE because the design may have dropped it for room, which the high
    // bound of the overrun counter holds. Other MAYBE entries may have been discarded, which no
    // counter counts.
    bit overrun_open;
    int count_low;
    int count_high;
    int used_low;

    function new(talc_packet packet, status_t status, longint position, longint cycle);
      this.packet = packet;
      this.status = status;
      this.position = position;
      this.seen_early = cycle + SLOT_MIN;
      this.seen_late = cycle + SLOT_MAX;
      this.commit_early = 64'h3FFF_FFFF_FFFF_FFFF;
      this.commit_late = 64'h3FFF_FFFF_FFFF_FFFF;
      this.complete = 0;
      this.discarded = 0;
      this.discard_sure = 0;
      this.discard_early = 64'h3FFF_FFFF_FFFF_FFFF;
      this.discard_late = 64'h3FFF_FFFF_FFFF_FFFF;
      this.in_high = 1;
      this.judged = 0;
      this.overrun_open = 0;
    endfunction

    function bit surely_present(longint t);
      return status == STORED && complete && commit_late <= t && !(discarded && discard_early <= t);
    endfunction

    function bit possibly_present(longint t);
      return status != DROPPED && complete && commit_early <= t && !(discarded && discard_sure && discard_late < t);
    endfunction
  endclass

  // A counter known to lie between two values
  class talc_range;
    longint low;
    longint high;
    function new();
      low = 0;
      high = 0;
    endfunction
    function void add(longint low_step, longint high_step);
      low += low_step;
      high += high_step;
    endfunction
  endclass

  class talc_output;
    int number;
    int depth;

    // configuration
    bit [7:0] pending_flow;
    bit pending_enable;
    bit [31:0] pending_offset;
    bit [23:0] wait_limit;
    bit arm;
    bit force_cutover;
    longint arm_early;
    longint arm_late;
    longint source_early;
    longint source_late;

    // playing state
    bit current_valid;
    bit [7:0] current_flow;
    bit [31:0] current_offset;
    bit [15:0] sequence_offset;
    bit [15:0] last_sequence;
    bit [31:0] cutover_timestamp;
    talc_packet cutover_packet;
    talc_entry current_list[$];
    talc_entry pending_list[$];
    longint pending_position;
    int egress_remaining;

    // A pending slot that may still hold words of a committed packet stores behind them. Packets
    // past the free words are open, and once one is open the later positions are loose.
    bit protect_possible;
    longint protect_base;
    int protect_words;
    bit pending_loose;
    longint idle_since;

    // Packets of an old current slot that leave ahead of the new one when a cutover showed in the
    // registers first, each with the offsets of its cutover. After a matched cutover this is the
    // head packet, which the output committed to before the swap. After a forced cutover it is
    // every current packet stored before the frame start, which counts as sent, and the pending
    // slot stores nothing until the output has committed to the last of them (keep_open). Any
    // other cutover carries the head packet, which the output may have committed to, and the
    // sequence offset follows it only once it leaves (carried_adjust).
    talc_packet carried[$];
    bit [15:0] carried_sequence_offset[$];
    bit [31:0] carried_current_offset[$];
    bit [15:0] carried_last_sequence;
    bit carried_adjust;
    bit keep_open;
    // SEQUENCE_OFFSET shows its old value until the output has committed to the last kept packet
    bit [15:0] sequence_offset_before;

    // force written while a search may run, whose T stays held as the join
    bit forced_in_search;

    // search state
    bit marker_seen;
    bit marker_sure;
    bit marker_open;
    longint marker_early;
    longint marker_late;
    bit abandon_possible;
    bit [31:0] search_pending_offset;

    // counters
    longint cutovers;
    talc_range misses;
    talc_range overruns;
    talc_range malformed;

    function new(int number, int depth);
      this.number = number;
      this.depth = depth;
      misses = new();
      overruns = new();
      malformed = new();
      reset(0);
    endfunction

    function void reset(longint cycle);
      pending_flow = 0;
      pending_enable = 0;
      pending_offset = 0;
      wait_limit = 24'h00FFFF;
      arm = 0;
      force_cutover = 0;
      arm_early = cycle;
      arm_late = cycle;
      source_early = cycle;
      source_late = cycle;
      current_valid = 0;
      current_flow = 0;
      current_offset = 0;
      sequence_offset = 0;
      // Until the first packet after the main reset the next sequence number is 0
      last_sequence = 16'hFFFF;
      cutover_timestamp = 0;
      cutover_packet = null;
      current_list.delete();
      pending_list.delete();
      pending_position = 0;
      egress_remaining = 0;
      protect_possible = 0;
      protect_base = 0;
      protect_words = 0;
      pending_loose = 0;
      idle_since = cycle;
      carried.delete();
      carried_sequence_offset.delete();
      carried_current_offset.delete();
      carried_adjust = 0;
      keep_open = 0;
      forced_in_search = 0;
      marker_seen = 0;
      marker_sure = 0;
      marker_open = 0;
      marker_early = 0;
      marker_late = 0;
      abandon_possible = 0;
      search_pending_offset = 0;
      cutovers = 0;
      misses.low = 0;
      misses.high = 0;
      overruns.low = 0;
      overruns.high = 0;
      malformed.low = 0;
      malformed.high = 0;
    endfunction

    // Head of the current slot, skipping dropped entries
    function talc_entry head();
      foreach (current_list[i])
        if (current_list[i].status != DROPPED)
          return current_list[i];
      return null;
    endfunction

    // The current slot is judged between two bounds. The full bound holds every packet
    // that may be stored and frees nothing early. The lean bound holds only packets known to
    // be stored, and lets the design release the head packet (committed to sending) and
    // read as far ahead as it can.
    function int world_count(bit lean);
      int count;
      int offset;
      bit head_seen;
      count = 0;
      offset = egress_remaining;
      head_seen = 0;
      if (!lean && egress_remaining > 0)
        count++;
      if (!lean && carried.size() > 0)
        count++;
      foreach (current_list[i]) begin
        talc_entry e;
        e = current_list[i];
        if (e.status == DROPPED || !e.complete)
          continue;
        if (lean && e.status != STORED)
          continue;
        if (!lean || (head_seen && offset >= INFLIGHT_WORDS))
          count++;
        head_seen = 1;
        offset += e.packet.words;
      end
      return count;
    endfunction

    function int world_used(bit lean);
      int sum;
      sum = egress_remaining;
      if (!lean && carried.size() > 0)
        sum += carried[0].words;
      foreach (current_list[i]) begin
        talc_entry e;
        e = current_list[i];
        if (e.status == DROPPED || !e.complete || (lean && e.status != STORED))
          continue;
        sum += e.packet.words > MAX_WORDS ? MAX_WORDS : e.packet.words;
      end
      if (lean)
        sum -= INFLIGHT_WORDS + SLOT_MAX;
      return sum < 0 ? 0 : sum;
    endfunction

    function bit searching_possible(talc_entry y);
      return current_valid && arm && !force_cutover && marker_seen && y != null && y.packet.frame_start && y.complete;
    endfunction

    function bit searching_sure(talc_entry y);
      return searching_possible(y) && marker_sure && arm_late < marker_early && !abandon_possible;
    endfunction

    function longint search_start_early(talc_entry y);
      return marker_early > y.commit_early ? marker_early : y.commit_early;
    endfunction

    function longint search_start_late(talc_entry y);
      return (marker_late > y.commit_late ? marker_late : y.commit_late) + SEARCH_SLACK;
    endfunction

    function bit [31:0] search_target(talc_entry y);
      return y.packet.timestamp + current_offset - search_pending_offset;
    endfunction

    // Earliest and latest cycles at which the current slot may have run short of room during a
    // search: fewer than 128 free words or at most one free descriptor
    function void room_times(output longint possible_time, output longint sure_time);
      int count_all;
      int count_sure;
      int words_all;
      int words_sure;
      possible_time = 64'h3FFF_FFFF_FFFF_FFFF;
      sure_time = 64'h3FFF_FFFF_FFFF_FFFF;
      count_all = 0;
      count_sure = 0;
      words_all = 0;
      words_sure = 0;
      foreach (current_list[i]) begin
        talc_entry e;
        e = current_list[i];
        if (e.status == DROPPED)
          continue;
        count_all++;
        words_all += e.packet.words;
        if (e.status == STORED) begin
          count_sure++;
          words_sure += e.packet.words;
        end
        if ((count_all >= depth - 1 || words_all > RING_WORDS - MAX_WORDS - 1) && possible_time > e.seen_early)
          possible_time = e.seen_early;
        if ((count_sure >= depth - 1 || words_sure > RING_WORDS - MAX_WORDS + 1) && sure_time > e.seen_late + COMMIT_MAX + e.packet.words)
          sure_time = e.seen_late + COMMIT_MAX + e.packet.words;
      end
    endfunction
  endclass

  bit trace = 0;

  class talc_model;
    int depth;
    talc_output outputs[OUTPUTS];
    talc_packet packets[int];
    talc_packet history[int][$];
    bit flow_marker[256];
    int next_id;

    // spine counters, as cycles of each increment
    longint ingress_events[$];
    longint frame_start_events[$];
    longint malformed_frame_start_events[$];
    longint egress_events[$];

    // global egress progress
    longint word_cycles[$];
    longint ready_count;
    longint ready_history[$];
    longint history_base;
    bit holding;

    string last_error;

    // Offsets that rewrite the first word of the packet that egress_start accepted, and whether
    // that packet is the one that the output's last cutover took
    bit [15:0] start_sequence_offset;
    bit [31:0] start_current_offset;
    bit start_cutover;

    function new(int depth);
      this.depth = depth;
      foreach (outputs[o])
        outputs[o] = new(o, depth);
      next_id = 1;
      history_base = -1;
      ready_count = 0;
      reset(0);
    endfunction

    function void reset(longint cycle);
      foreach (outputs[o])
        outputs[o].reset(cycle);
      packets.delete();
      history.delete();
      foreach (flow_marker[f])
        flow_marker[f] = 0;
      ingress_events.delete();
      frame_start_events.delete();
      malformed_frame_start_events.delete();
      egress_events.delete();
      word_cycles.delete();
      holding = 0;
    endfunction

    function talc_packet make_packet(int flow, int words, int last_bytes, bit marker,
                                     bit [15:0] sequence_number, bit [31:0] timestamp);
      talc_packet p;
      p = new(next_id, flow, words, last_bytes, marker, sequence_number, timestamp);
      next_id++;
      if (next_id >= 24'hFFFFFF)
        next_id = 1;
      return p;
    endfunction

    static function longint count_upto(ref longint events[$], input longint cycle);
      int n;
      n = events.size();
      while (n > 0 && events[n - 1] > cycle)
        n--;
      return n;
    endfunction

    // Ready-cycle count at a past cycle, for the liveness bounds
    function longint ready_at(longint cycle);
      longint index;
      index = cycle - history_base;
      if (index < 0)
        return 0;
      if (index >= ready_history.size())
        return ready_count;
      return ready_history[index];
    endfunction

    // Earliest cycle from which the egress has had at most n cycles with out_ready high
    function longint ready_floor(int n);
      longint index;
      index = ready_history.size() - 1;
      while (index > 0 && ready_count - ready_history[index - 1] <= n)
        index--;
      return history_base + index;
    endfunction

    // Earliest cycle at which the design may have started to read a word that the egress
    // transfers later as word number index, from the bound on words in flight
    function longint read_floor(longint index);
      if (index - INFLIGHT_WORDS < 0 || index - INFLIGHT_WORDS >= word_cycles.size())
        return 0;
      return word_cycles[index - INFLIGHT_WORDS] - 12;
    endfunction

    // ---------------------------------------------------------------- ingress

    function void ingress_first(talc_packet p, longint cycle);
      p.first_cycle = cycle;
      p.frame_start = flow_marker[p.flow];
      flow_marker[p.flow] = p.marker;
      packets[p.id] = p;
      history[p.flow].push_back(p);
      if (history[p.flow].size() > 96)
        void'(history[p.flow].pop_front());
      foreach (outputs[o])
        slot_first(outputs[o], p, cycle);
    endfunction

    function void ingress_last(talc_packet p, longint cycle);
      p.last_cycle = cycle;
      ingress_events.push_back(cycle);
      if (p.frame_start) begin
        if (p.malformed)
          malformed_frame_start_events.push_back(cycle);
        else
          frame_start_events.push_back(cycle);
      end
      foreach (outputs[o])
        slot_last(outputs[o], p, cycle);
    endfunction

    // Pending slot: room for the new packet is made at its first word
    function void pending_store(talc_output out, talc_packet p, status_t status, longint cycle);
      talc_entry e;
      int count_high;
      int count_low;
      longint start;
      bit protect_drop;
      start = out.pending_position;
      protect_drop = out.protect_possible && !p.malformed
                     && start - out.protect_base + p.words > RING_WORDS - out.protect_words;
      foreach (out.pending_list[i]) begin
        talc_entry old;
        old = out.pending_list[i];
        if (!old.discarded && start - old.position > RING_WORDS - MAX_WORDS) begin
          old.discarded = 1;
          old.discard_sure = !out.pending_loose;
          old.discard_early = cycle + SLOT_MIN;
          old.discard_late = cycle + SLOT_MAX;
        end
      end
      count_high = 0;
      count_low = 0;
      foreach (out.pending_list[i])
        if (!out.pending_list[i].discarded) begin
          count_high++;
          if (out.pending_list[i].status == STORED)
            count_low++;
        end
      if (count_high >= out.depth) begin
        int first_index;
        first_index = -1;
        foreach (out.pending_list[i])
          if (first_index < 0 && !out.pending_list[i].discarded)
            first_index = i;
        out.pending_list[first_index].discarded = 1;
        out.pending_list[first_index].discard_sure = !out.pending_loose;
        out.pending_list[first_index].discard_early = cycle + SLOT_MIN;
        out.pending_list[first_index].discard_late = cycle + SLOT_MAX;
        if (out.pending_list[first_index].status == MAYBE && count_low >= out.depth) begin
          foreach (out.pending_list[i])
            if (i > first_index && !out.pending_list[i].discarded && out.pending_list[i].status == STORED) begin
              out.pending_list[i].discarded = 1;
              out.pending_list[i].discard_sure = 0;
              out.pending_list[i].discard_early = cycle + SLOT_MIN;
              out.pending_list[i].discard_late = cycle + SLOT_MAX;
              break;
            end
        end
      end
      e = new(p, status, start, cycle);
      if (protect_drop) begin
        if (e.status == STORED)
          e.status = MAYBE;
        e.overrun_open = 1;
        out.overruns.add(0, 1);
        out.pending_loose = 1;
      end
      out.pending_list.push_back(e);
      if (!p.malformed)
        out.pending_position += p.words;
      while (out.pending_list.size() > 0 && out.pending_list[0].discarded && out.pending_list[0].discard_sure
             && out.pending_list[0].discard_late + 4000 < cycle)
        void'(out.pending_list.pop_front());
    endfunction

    function void slot_first(talc_output out, talc_packet p, longint cycle);
      if (holding)
        return;

      // pending slot
      if (out.pending_enable && out.pending_flow == p.flow) begin
        status_t status;
        status = (cycle + SLOT_MIN > out.source_late && !out.keep_open) ? STORED : MAYBE;
        pending_store(out, p, status, cycle);
      end

      // current slot
      if (out.current_valid && out.current_flow == p.flow) begin
        talc_entry e;
        e = new(p, STORED, 0, cycle);
        e.count_low = out.world_count(0);
        e.count_high = out.world_count(1);
        e.used_low = out.world_used(0);
        e.in_high = 0;
        e.judged = 1;
        out.current_list.push_back(e);
      end
    endfunction

    function void slot_last(talc_output out, talc_packet p, longint cycle);
      bit malformed_sure;
      bit malformed_possible;
      malformed_sure = 0;
      malformed_possible = 0;

      // pending slot
      foreach (out.pending_list[i]) begin
        talc_entry e;
        e = out.pending_list[i];
        if (e.packet != p)
          continue;
        if (p.malformed) begin
          malformed_possible = 1;
          if (e.status == STORED)
            malformed_sure = 1;
          e.status = DROPPED;
          e.discarded = 1;
          e.discard_sure = 1;
          e.discard_early = cycle;
          e.discard_late = cycle;
        end else begin
          e.complete = 1;
          e.commit_early = cycle + SLOT_MIN;
          e.commit_late = cycle + COMMIT_MAX;
        end
      end

      // current slot
      foreach (out.current_list[i]) begin
        talc_entry e;
        bit fits_low;
        bit fits_high;
        e = out.current_list[i];
        if (e.packet != p || e.complete)
          continue;

        // carried over from the pending slot by a cutover, so stored under the pending rules
        if (!e.judged) begin
          e.complete = 1;
          e.commit_early = cycle + SLOT_MIN;
          e.commit_late = cycle + COMMIT_MAX;
          break;
        end
        if (p.malformed) begin
          malformed_sure = 1;
          malformed_possible = 1;
          e.status = DROPPED;
          out.current_list.delete(i);
          break;
        end
        // the ring check may act up to two words early
        fits_low = e.count_low < out.depth && e.used_low + p.words <= RING_WORDS - 2;
        fits_high = e.count_high < out.depth && out.world_used(1) + p.words <= RING_WORDS;
        e.complete = 1;
        e.commit_early = cycle + SLOT_MIN;
        e.commit_late = cycle + COMMIT_MAX;
        e.in_high = fits_high;
        if (trace)
          $display("trace %0d model output %0d packet %0d full %0d/%0d lean %0d/%0d fits %0d %0d", cycle, out.number,
                   p.id, e.count_low, e.used_low, e.count_high, out.world_used(1), fits_low, fits_high);
        if (fits_low && fits_high)
          e.status = STORED;
        else if (!fits_low && !fits_high) begin
          e.status = DROPPED;
          out.overruns.add(1, 1);
          out.current_list.delete(i);
        end else begin
          e.status = MAYBE;
          e.overrun_open = 1;
          out.overruns.add(0, 1);
        end
        break;
      end
      out.malformed.add(malformed_sure, malformed_possible);
    endfunction

    // Replays the recent packets of the pending source into a cleared pending slot,
    // for a slot that started storing somewhere inside the window
    function void rebuild_pending(talc_output out, longint since_early, longint since_late);
      out.pending_list.delete();
      out.source_early = since_early;
      out.source_late = since_late;
      out.protect_base = out.pending_position;
      out.pending_loose = 0;
      if (!out.pending_enable || !history.exists(out.pending_flow))
        return;
      foreach (history[out.pending_flow][i]) begin
        talc_packet p;
        status_t status;
        p = history[out.pending_flow][i];
        if (p.first_cycle + SLOT_MAX < since_early)
          continue;
        status = (p.first_cycle + SLOT_MIN > since_late) ? STORED : MAYBE;
        pending_store(out, p, status, p.first_cycle);
        if (p.last_cycle >= 0) begin
          talc_entry e;
          e = out.pending_list[$];
          if (p.malformed) begin
            e.status = DROPPED;
            e.discarded = 1;
            e.discard_sure = 1;
            e.discard_early = p.last_cycle;
            e.discard_late = p.last_cycle;
          end else begin
            e.complete = 1;
            e.commit_early = p.last_cycle + SLOT_MIN;
            e.commit_late = p.last_cycle + COMMIT_MAX;
          end
        end
      end
    endfunction

    // ---------------------------------------------------------------- egress

    function bit [127:0] rewritten_first_word(talc_packet p, bit [15:0] sequence_offset, bit [31:0] timestamp_offset);
      bit [127:0] w;
      bit [15:0] s;
      bit [31:0] t;
      w = p.data[0];
      s = p.sequence_number + sequence_offset;
      t = p.timestamp + timestamp_offset;
      w[23:16] = s[15:8];
      w[31:24] = s[7:0];
      w[39:32] = t[31:24];
      w[47:40] = t[23:16];
      w[55:48] = t[15:8];
      w[63:56] = t[7:0];
      return w;
    endfunction

    // Checks a packet that the design starts to send on an output as the next packet
    // of its current slot, and returns an empty string when that is legal
    function string check_current(talc_output out, talc_packet p, longint cycle);
      talc_entry y;
      int index;
      if (!out.current_valid)
        return "the output has no current source";
      index = -1;
      foreach (out.current_list[i])
        if (index < 0 && out.current_list[i].packet == p)
          index = i;
      if (index < 0)
        return "the packet is not stored in the current slot";
      if (!out.current_list[index].complete)
        return "the packet is sent before its last word arrived";
      for (int i = 0; i < index; i++)
        if (out.current_list[i].status == STORED)
          return $sformatf("stored packet %0d of flow %0d was skipped", out.current_list[i].packet.id,
                           out.current_list[i].packet.flow);
      y = out.current_list[index];

      // a search on this frame start must have ended first
      if (out.searching_possible(y) && out.marker_sure && out.arm_late < out.marker_early) begin
        longint start_early;
        longint room_possible;
        longint room_sure;
        bit miss_possible;
        start_early = out.search_start_early(y);
        out.room_times(room_possible, room_sure);
        miss_possible = out.abandon_possible || (cycle >= start_early + out.wait_limit) || (room_possible < cycle);
        if (!miss_possible)
          return $sformatf("frame start %0d was sent %0d cycles into a search with wait limit %0d and room left",
                           p.id, cycle - start_early, out.wait_limit);
        if (!out.abandon_possible) begin
          longint search_end;
          bit [31:0] target;
          search_end = start_early + out.wait_limit;
          if (room_sure < search_end)
            search_end = room_sure;
          target = out.search_target(y);
          foreach (out.pending_list[i]) begin
            talc_entry c;
            longint sure_from;
            c = out.pending_list[i];
            if (!c.packet.frame_start || c.packet.timestamp != target)
              continue;
            sure_from = c.commit_late > out.search_start_late(y) ? c.commit_late : out.search_start_late(y);
            sure_from += SEARCH_SLACK;
            if (c.surely_present(sure_from) && sure_from < search_end && !(c.discarded && c.discard_early <= sure_from))
              return $sformatf("the search missed although frame start %0d with timestamp %08x was stored",
                               c.packet.id, target);
          end
        end
      end

      // a forced cutover must not wait behind the current flow
      if (out.force_cutover && out.arm) begin
        foreach (out.pending_list[i]) begin
          talc_entry c;
          c = out.pending_list[i];
          if (c.packet.frame_start && c.status == STORED && c.complete && c.seen_early > out.arm_late
              && !c.discarded && c.commit_late + LIVE_BOUND / 4 < cycle && y.commit_early >= c.commit_late) begin
            return $sformatf("forced cutover to frame start %0d not taken %0d cycles after it was stored",
                             c.packet.id, cycle - c.commit_late);
          end
        end
      end
      return "";
    endfunction

    // Checks a packet that the design sends as the first packet after a cutover
    function string check_cutover(talc_output out, talc_packet p, longint cycle);
      talc_entry c;
      int index;
      talc_entry y;
      index = -1;
      foreach (out.pending_list[i])
        if (index < 0 && out.pending_list[i].packet == p)
          index = i;
      // a write that disables the source after the frame start was committed may follow the swap
      if (!out.pending_enable && out.source_late < cycle - SEARCH_SLACK
          && (index < 0 || out.source_early <= out.pending_list[index].commit_early))
        return "the pending source is disabled";
      if (index < 0)
        return "the packet is not stored in the pending slot";
      c = out.pending_list[index];
      if (c.status == DROPPED || !c.complete || c.commit_early > cycle - SWAP_MIN)
        return "the packet was not complete in the pending slot";
      if (c.discarded && c.discard_sure && c.discard_late < c.commit_early)
        return "the packet had been discarded from the pending slot";
      if (!p.frame_start)
        return "a cutover to a packet that is not a frame start";

      // no current source: the first stored frame start
      if (!out.current_valid) begin
        for (int i = 0; i < index; i++) begin
          talc_entry older;
          older = out.pending_list[i];
          if (older.packet.frame_start && older.surely_present(older.commit_late) && older.status == STORED
              && older.seen_early > out.source_late)
            return $sformatf("an output with no current source skipped frame start %0d", older.packet.id);
        end
        return "";
      end

      // forced: the first frame start stored after the arm
      if (out.arm && out.force_cutover) begin
        if (c.commit_late < out.arm_early)
          return "forced cutover to a frame start stored before the arm";
        for (int i = 0; i < index; i++) begin
          talc_entry older;
          older = out.pending_list[i];
          if (older.packet.frame_start && older.status == STORED && older.seen_early > out.arm_late
              && !older.discarded)
            return $sformatf("forced cutover skipped frame start %0d", older.packet.id);
        end
        return "";
      end

      // matched
      if (!out.arm)
        return "a cutover while the output is not armed";
      y = out.head();
      if (!out.searching_possible(y))
        return "a cutover although no search could be running";
      if (p.timestamp != out.search_target(y))
        return $sformatf("cutover to timestamp %08x, the target is %08x", p.timestamp, out.search_target(y));
      if (c.discarded && c.discard_sure && c.discard_late < out.search_start_early(y))
        return "the matched frame start had been discarded before the search";
      for (int i = 0; i < index; i++) begin
        talc_entry older;
        older = out.pending_list[i];
        if (older.packet.frame_start && older.packet.timestamp == p.timestamp
            && older.surely_present(cycle - SWAP_MIN) && older.commit_late < c.commit_early)
          return $sformatf("the search took frame start %0d, the older match %0d was stored", p.id, older.packet.id);
      end
      return "";
    endfunction

    function void take_current(talc_output out, talc_packet p, longint cycle);
      talc_entry y;
      // skipped entries were dropped for room
      while (out.current_list.size() > 0 && out.current_list[0].packet != p) begin
        talc_entry e;
        e = out.current_list.pop_front();
        if (e.status == MAYBE && e.overrun_open)
          out.overruns.add(1, 0);
      end
      y = out.current_list.pop_front();
      if (y.status == MAYBE && y.overrun_open)
        out.overruns.add(0, -1);

      // a frame start sent out of a search ends that search
      if (out.searching_possible(y)) begin
        bit sure;
        sure = out.marker_sure && out.arm_late < out.marker_early;
        if (out.abandon_possible || !sure)
          out.misses.add(0, 1);
        else
          out.misses.add(1, 1);
      end
      if (p.marker || !p.frame_start || out.searching_possible(y))
        out.marker_seen = 0;
      out.abandon_possible = 0;
    endfunction

    function void take_cutover(talc_output out, talc_packet p, longint cycle, bit sent = 1'b1);
      int index;
      longint swap_early;
      longint swap_late;
      talc_entry kept[$];
      index = -1;
      foreach (out.pending_list[i])
        if (index < 0 && out.pending_list[i].packet == p)
          index = i;
      swap_early = out.pending_list[index].commit_early;
      swap_late = cycle - SWAP_MIN;
      if (!sent && out.arm && out.force_cutover && out.current_valid && !out.forced_in_search) begin
        // a forced cutover keeps every current packet stored before the frame start, and they
        // count as sent, so the new sequence follows the last of them. Out of a search, T is the
        // join and stays held.
        bit kept;
        kept = 0;
        foreach (out.current_list[i]) begin
          talc_entry y;
          y = out.current_list[i];
          if (y.status != DROPPED && y.complete && y.commit_early < out.pending_list[index].commit_late) begin
            out.carried.push_back(y.packet);
            out.carried_sequence_offset.push_back(out.sequence_offset);
            out.carried_current_offset.push_back(out.current_offset);
            out.last_sequence = y.packet.sequence_number + out.sequence_offset;
            kept = 1;
          end
        end
        if (kept) begin
          out.keep_open = 1;
          out.sequence_offset_before = out.sequence_offset;
        end
      end else if (!sent && out.carried.size() == 0) begin
        talc_entry y;
        y = out.head();
        if (y != null && y.complete) begin
          out.carried.push_back(y.packet);
          out.carried_sequence_offset.push_back(out.sequence_offset);
          out.carried_current_offset.push_back(out.current_offset);
          out.carried_last_sequence = out.last_sequence;
          out.carried_adjust = 1;
        end
      end

      // words of committed or kept packets that the new pending slot may still have to read
      out.protect_words = 0;
      if (!sent) begin
        out.protect_words = out.egress_remaining;
        foreach (out.carried[k])
          out.protect_words += out.carried[k].words;
      end
      out.protect_possible = out.protect_words > 0;
      for (int i = index; i < out.pending_list.size(); i++) begin
        talc_entry e;
        int count;
        int used;
        e = out.pending_list[i];
        if (e.discarded && e.discard_sure && e.discard_late < swap_early && i != index)
          continue;
        // packets of a source written after the swap stay with the pending slot, which is rebuilt below
        if (e.packet.flow != p.flow)
          continue;
        if (e.discarded && i != index)
          e.status = MAYBE;
        e.discarded = 0;

        // a packet that may have arrived after the swap met the rules of the current slot
        count = 0;
        used = 0;
        foreach (kept[k]) begin
          count++;
          used += kept[k].packet.words;
        end
        if (i != index && e.seen_late >= swap_early && (count >= out.depth || used + e.packet.words > RING_WORDS - 1)) begin
          e.status = MAYBE;
          e.in_high = 0;
          if (!e.overrun_open)
            out.overruns.add(0, 1);
          e.overrun_open = 1;
        end
        kept.push_back(e);
      end
      out.sequence_offset = out.current_valid ? out.last_sequence + 16'd1 - p.sequence_number : 16'd0;
      out.current_offset = out.pending_offset;
      out.current_valid = 1;
      // the flow of the frame start that the swap took: a PENDING_SOURCE write after the swap, while
      // packets kept ahead of that frame start still leave, changes only the pending source
      out.current_flow = p.flow;
      out.cutovers++;
      out.cutover_timestamp = p.timestamp + out.current_offset;
      out.cutover_packet = p;
      out.arm = 0;
      out.force_cutover = 0;
      out.forced_in_search = 0;
      out.marker_seen = 0;
      out.abandon_possible = 0;
      out.current_list = kept;
      if (sent)
        void'(out.current_list.pop_front());
      rebuild_pending(out, swap_early, swap_late);
    endfunction

    // A cutover that the registers show before the egress does, while the egress is closed. The
    // earliest frame start that the rules allow is taken and stays unsent at the head of the slot.
    function string register_cutover(int port, longint cycle);
      talc_output out;
      out = outputs[port];
      foreach (out.pending_list[i]) begin
        talc_entry c;
        c = out.pending_list[i];
        if (!c.packet.frame_start || c.status == DROPPED || !c.complete)
          continue;
        if (check_cutover(out, c.packet, cycle) == "") begin
          take_cutover(out, c.packet, cycle, 1'b0);
          return "";
        end
      end
      return $sformatf("output %0d shows a cutover that no stored frame start allows", port);
    endfunction

    // A matched cutover that the registers show while the egress is closed. The output has
    // committed to the head packet, which closes the frame, and searched with the frame start
    // behind it. The head packet is carried and leaves with the offsets of that time.
    function string register_matched_cutover(int port, longint cycle);
      talc_output out;
      talc_entry y;
      bit [15:0] sent_sequence;
      out = outputs[port];
      y = out.head();
      if (y == null || y.status != STORED || !y.complete || !y.packet.marker || out.carried.size() > 0
          || out.egress_remaining > 0)
        return $sformatf("output %0d shows a matched cutover without a stored frame end to commit to", port);

      sent_sequence = y.packet.sequence_number + out.sequence_offset;
      out.carried.push_back(y.packet);
      out.carried_sequence_offset.push_back(out.sequence_offset);
      out.carried_current_offset.push_back(out.current_offset);
      out.carried_adjust = 0;
      out.last_sequence = sent_sequence;
      while (out.current_list[0] != y)
        void'(out.current_list.pop_front());
      void'(out.current_list.pop_front());

      // the frame end counts as sent, so the search ran on the frame start behind it
      out.marker_seen = 1;
      out.marker_sure = 1;
      out.marker_early = y.commit_early;
      out.marker_late = cycle;
      out.marker_open = 0;
      out.search_pending_offset = out.pending_offset;
      foreach (out.pending_list[i]) begin
        talc_entry c;
        c = out.pending_list[i];
        if (!c.packet.frame_start || c.status == DROPPED || !c.complete)
          continue;
        if (check_cutover(out, c.packet, cycle) == "") begin
          take_cutover(out, c.packet, cycle, 1'b0);
          return "";
        end
      end
      return $sformatf("output %0d shows a matched cutover that no stored frame start allows", port);
    endfunction

    // The design starts a packet on an output. Returns the packet, or null with last_error set.
    function talc_packet egress_start(int port, bit [127:0] first_word, longint cycle);
      talc_packet p;
      talc_output out;
      string current_error;
      string cutover_error;
      int id;
      last_error = "";
      out = outputs[port];
      id = talc_packet::id_of_first_word(first_word);
      if (!packets.exists(id)) begin
        last_error = $sformatf("output %0d sent a packet with unknown tag %06x", port, id);
        return null;
      end
      p = packets[id];
      if (p.malformed) begin
        last_error = $sformatf("output %0d sent malformed packet %0d", port, id);
        return null;
      end

      // committed before a cutover that showed in the registers, so the later swaps counted it as sent
      if (out.carried.size() > 0 && out.carried[0] == p) begin
        bit [15:0] sent_sequence;
        sent_sequence = p.sequence_number + out.carried_sequence_offset[0];
        start_sequence_offset = out.carried_sequence_offset.pop_front();
        start_current_offset = out.carried_current_offset.pop_front();
        void'(out.carried.pop_front());
        if (out.carried_adjust) begin
          out.sequence_offset += sent_sequence - out.carried_last_sequence;
          out.last_sequence = sent_sequence;
          out.carried_adjust = 0;
        end
        if (out.carried.size() == 0) begin
          if (out.keep_open)
            out.source_late = cycle;
          out.keep_open = 0;
        end
        start_cutover = 0;
        out.egress_remaining = p.words;
        out.idle_since = cycle;
        return p;
      end
      out.carried.delete();
      out.carried_sequence_offset.delete();
      out.carried_current_offset.delete();
      out.carried_adjust = 0;
      out.keep_open = 0;
      cutover_error = check_cutover(out, p, cycle);
      if (cutover_error == "" && out.arm && out.force_cutover && out.current_valid && !out.forced_in_search) begin
        talc_entry c;
        foreach (out.pending_list[i])
          if (out.pending_list[i].packet == p)
            c = out.pending_list[i];
        foreach (out.current_list[i]) begin
          talc_entry e;
          e = out.current_list[i];
          if (cutover_error == "" && e.status == STORED && e.complete && e.commit_late < c.commit_early)
            cutover_error = $sformatf("current packet %0d, stored before the frame start, was not sent", e.packet.id);
        end
      end
      if (cutover_error == "") begin
        take_cutover(out, p, cycle);
      end else begin
        current_error = check_current(out, p, cycle);
        if (current_error != "") begin
          last_error = $sformatf("output %0d packet %0d of flow %0d: %s (as a cutover: %s)", port, id, p.flow,
                                 current_error, cutover_error);
          return null;
        end
        take_current(out, p, cycle);
      end

      // marker of the current flow sent while armed
      if (p.marker && out.arm) begin
        longint early;
        early = read_floor(word_cycles.size());
        if (early < ready_floor(40))
          early = ready_floor(40);
        if (early < p.last_cycle + SLOT_MIN)
          early = p.last_cycle + SLOT_MIN;
        out.marker_seen = 1;
        out.marker_sure = early > out.arm_late;
        out.marker_early = early;
        out.marker_late = 64'h3FFF_FFFF_FFFF_FFFF;
        out.marker_open = 1;
        out.search_pending_offset = out.pending_offset;
      end
      out.last_sequence = p.sequence_number + out.sequence_offset;
      out.egress_remaining = p.words;
      out.idle_since = cycle;
      start_sequence_offset = out.sequence_offset;
      start_current_offset = out.current_offset;
      start_cutover = out.cutover_packet == p;
      if (start_cutover)
        out.cutover_packet = null;
      return p;
    endfunction

    function void egress_word(int port, longint cycle, bit last);
      talc_output out;
      out = outputs[port];
      word_cycles.push_back(cycle);
      if (out.egress_remaining > 0)
        out.egress_remaining--;
      if (out.egress_remaining == 0 && out.carried.size() == 0)
        out.protect_possible = 0;
      if (last) begin
        egress_events.push_back(cycle);
        out.idle_since = cycle;
        if (out.marker_open)
          out.marker_late = cycle;
        out.marker_open = 0;
      end
    endfunction

    // ---------------------------------------------------------------- registers

    function void write_begin(bit [15:0] address, bit [31:0] data, longint cycle);
      int slice;
      int index;
      talc_output out;
      if (address < 16'h1000 || address >= 16'h5000)
        return;
      slice = address[15:12] - 1;
      if (address[11:0] >= 12'h080)
        return;
      index = 2 * slice + address[6];
      out = outputs[index];
      case (address[5:2])
        4'h0: begin
          talc_entry y;
          y = out.head();
          if (out.searching_possible(y))
            out.abandon_possible = 1;
          out.pending_flow = data[7:0];
          out.pending_enable = data[8];
          out.source_early = cycle;
          out.source_late = 64'h3FFF_FFFF_FFFF_FFFF;
          out.protect_base = out.pending_position;
          out.pending_loose = 0;
          foreach (out.pending_list[i])
            if (!out.pending_list[i].discarded) begin
              out.pending_list[i].discarded = 1;
              out.pending_list[i].discard_sure = 1;
              out.pending_list[i].discard_early = cycle;
              out.pending_list[i].discard_late = 64'h3FFF_FFFF_FFFF_FFFF;
            end
        end
        // a search keeps the offset it started with
        4'h1: begin
          out.pending_offset = data;
          if (!out.searching_possible(out.head()))
            out.search_pending_offset = data;
        end
        4'h2: begin
          talc_entry y;
          y = out.head();
          if (!data[0] && out.searching_possible(y))
            out.abandon_possible = 1;
          out.forced_in_search = data[0] && data[1] && (out.forced_in_search || out.searching_possible(y));
          if (data[0] && !out.arm) begin
            out.marker_seen = 0;
            out.arm_early = cycle;
            out.arm_late = 64'h3FFF_FFFF_FFFF_FFFF;
          end
          out.arm = data[0];
          out.force_cutover = data[1];
        end
        4'h3: out.wait_limit = data[23:0];
        default: ;
      endcase
    endfunction

    function void write_end(bit [15:0] address, longint cycle);
      int index;
      talc_output out;
      if (address < 16'h1000 || address >= 16'h5000 || address[11:0] >= 12'h080)
        return;
      index = 2 * (address[15:12] - 1) + address[6];
      out = outputs[index];
      case (address[5:2])
        4'h0: begin
          out.source_late = cycle;
          foreach (out.pending_list[i])
            if (out.pending_list[i].discarded && out.pending_list[i].discard_late > cycle)
              out.pending_list[i].discard_late = cycle;
        end
        4'h2: if (out.arm && out.arm_late > cycle) out.arm_late = cycle;
        default: ;
      endcase
    endfunction

    // Expected read value as a range: the low and high value of a counter that may
    // move while the access crosses, or a single value
    function bit expected_read(bit [15:0] address, longint request_cycle, longint ack_cycle,
                               output longint low, output longint high);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      low = 0;
      high = 0;
      if (a < 16'h1000) begin
        case (a)
          16'h0000: begin low = 32'h5441_4C43; high = low; end
          16'h0004: begin low = {16'd0, 4'd2, 4'd4, 8'(depth)}; high = low; end
          16'h0020: begin
            low = count_upto(ingress_events, request_cycle - COMMIT_MAX);
            high = count_upto(ingress_events, ack_cycle);
          end
          16'h0024: begin
            low = count_upto(frame_start_events, request_cycle - COMMIT_MAX);
            high = count_upto(frame_start_events, ack_cycle) + count_upto(malformed_frame_start_events, ack_cycle);
          end
          16'h0028: begin
            low = count_upto(egress_events, request_cycle - COMMIT_MAX);
            high = count_upto(egress_events, ack_cycle);
          end
          16'h0010, 16'h0014, 16'h0018, 16'h001C: return 0;
          default: ;
        endcase
        return 1;
      end
      if (a >= 16'h5000 || a[11:0] >= 12'h080)
        return 1;
      begin
        talc_output out;
        out = outputs[2 * (a[15:12] - 1) + a[6]];
        case (a[5:2])
          4'h0: begin low = {23'd0, out.pending_enable, out.pending_flow}; high = low; end
          4'h1: begin low = out.pending_offset; high = low; end
          4'h2: begin
            talc_entry y;
            y = out.head();
            low = {30'd0, out.force_cutover, out.arm};
            high = low;
            if (out.searching_possible(y)) begin
              longint room_possible;
              longint room_sure;
              out.room_times(room_possible, room_sure);
              high = low | 4;
              if (out.searching_sure(y) && request_cycle > out.search_start_late(y)
                  && ack_cycle + SEARCH_SLACK < out.search_start_early(y) + out.wait_limit
                  && ack_cycle + SEARCH_SLACK < room_possible)
                low = high;
            end
          end
          4'h3: begin low = out.wait_limit; high = low; end
          4'h4: begin low = {23'd0, out.current_valid, out.current_flow}; high = low; end
          4'h5: begin low = out.current_offset; high = low; end
          4'h6: begin
            low = out.sequence_offset;
            high = low;
            if (out.keep_open && out.sequence_offset_before < low)
              low = out.sequence_offset_before;
            if (out.keep_open && out.sequence_offset_before > high)
              high = out.sequence_offset_before;
          end
          4'h7: begin low = out.cutovers; high = low; end
          4'h8: begin low = out.misses.low; high = out.misses.high; end
          4'h9: begin low = out.overruns.low; high = out.overruns.high; end
          4'hA: begin low = out.malformed.low; high = out.malformed.high; end
          4'hB: begin low = out.cutover_timestamp; high = low; end
          default: ;
        endcase
      end
      return 1;
    endfunction

    // ---------------------------------------------------------------- memory test

    function void bist_hold(longint cycle);
      holding = 1;
    endfunction

    // The slices clear their packets, searches and current sources, and store again
    // from the first word after the datapath resumes
    function void bist_end(longint cycle);
      holding = 0;
      foreach (outputs[o]) begin
        talc_output out;
        out = outputs[o];
        out.current_valid = 0;
        out.current_list.delete();
        out.pending_list.delete();
        out.arm = 0;
        out.force_cutover = 0;
        out.forced_in_search = 0;
        out.marker_seen = 0;
        out.abandon_possible = 0;
        out.egress_remaining = 0;
        out.carried.delete();
        out.carried_sequence_offset.delete();
        out.carried_current_offset.delete();
        out.carried_adjust = 0;
        out.keep_open = 0;
        out.protect_possible = 0;
        out.source_early = cycle - 1;
        out.source_late = cycle - 1;
        out.idle_since = cycle;
      end
    endfunction

    // ---------------------------------------------------------------- liveness

    function string tick(longint cycle, bit out_ready, bit running);
      if (history_base < 0)
        history_base = cycle;
      if (out_ready)
        ready_count++;
      ready_history.push_back(ready_count);
      if (holding || !running)
        return "";
      foreach (outputs[o]) begin
        talc_output out;
        talc_entry y;
        longint due;
        out = outputs[o];
        if (out.egress_remaining > 0)
          continue;
        y = out.head();

        // the next stored packet must leave
        if (out.current_valid && y != null && y.status == STORED && y.complete) begin
          longint since;
          since = y.commit_late > out.idle_since ? y.commit_late : out.idle_since;
          if (out.searching_possible(y)) begin
            longint room_possible;
            longint room_sure;
            longint limit;
            if (!out.searching_sure(y) || out.force_cutover)
              continue;
            out.room_times(room_possible, room_sure);
            limit = out.search_start_late(y) + out.wait_limit;
            if (room_sure < limit)
              limit = room_sure;
            since = limit > since ? limit : since;
          end
          if (ready_count - ready_at(since) > LIVE_BOUND)
            return $sformatf("output %0d has not sent stored packet %0d of flow %0d within %0d ready cycles",
                             o, y.packet.id, y.packet.flow, LIVE_BOUND);
        end

        // an output with no current source takes the first stored frame start
        if (!out.current_valid && out.pending_enable) begin
          foreach (out.pending_list[i]) begin
            talc_entry c;
            c = out.pending_list[i];
            if (c.packet.frame_start && c.surely_present(cycle) && c.seen_early > out.source_late) begin
              longint since;
              since = c.commit_late > out.idle_since ? c.commit_late : out.idle_since;
              if (ready_count - ready_at(since) > LIVE_BOUND)
                return $sformatf("output %0d with no current source has not taken frame start %0d", o, c.packet.id);
              break;
            end
          end
        end
      end
      return "";
    endfunction

    function void dump(int port);
      talc_output out;
      out = outputs[port];
      $display("  output %0d current %0d flow %0d arm %0d force %0d marker %0d sure %0d pending flow %0d enable %0d",
               port, out.current_valid, out.current_flow, out.arm, out.force_cutover, out.marker_seen,
               out.marker_sure, out.pending_flow, out.pending_enable);
      foreach (out.current_list[i])
        $display("  current packet %0d status %0d complete %0d seen %0d..%0d", out.current_list[i].packet.id,
                 out.current_list[i].status, out.current_list[i].complete, out.current_list[i].seen_early,
                 out.current_list[i].seen_late);
      foreach (out.pending_list[i])
        $display("  pending packet %0d status %0d complete %0d position %0d commit %0d..%0d discarded %0d sure %0d %0d..%0d",
                 out.pending_list[i].packet.id, out.pending_list[i].status, out.pending_list[i].complete,
                 out.pending_list[i].position, out.pending_list[i].commit_early, out.pending_list[i].commit_late,
                 out.pending_list[i].discarded, out.pending_list[i].discard_sure,
                 out.pending_list[i].discard_early, out.pending_list[i].discard_late);
    endfunction

    // Cycle since which an output surely has its next packet ready to post, for the
    // round-robin check. Far in the future when it may have none.
    function longint ready_since(int port);
      talc_output out;
      talc_entry y;
      out = outputs[port];
      y = out.head();
      if (holding || !out.current_valid || y == null || y.status != STORED || !y.complete || out.egress_remaining > 0)
        return 64'h3FFF_FFFF_FFFF_FFFF;
      if (out.searching_possible(y) || out.arm)
        return 64'h3FFF_FFFF_FFFF_FFFF;
      return y.commit_late > out.idle_since ? y.commit_late : out.idle_since;
    endfunction

    // Stored packets of the current slots that the design still has to send
    function int outstanding(int port);
      int count;
      count = 0;
      foreach (outputs[port].current_list[i])
        if (outputs[port].current_list[i].status == STORED)
          count++;
      return count;
    endfunction

    // After a drain, entries left undecided were dropped
    function void settle();
      foreach (outputs[o]) begin
        talc_output out;
        out = outputs[o];
        foreach (out.current_list[i])
          if (out.current_list[i].status == MAYBE) begin
            if (out.current_list[i].overrun_open)
              out.overruns.add(1, 0);
            out.current_list[i].status = DROPPED;
          end
      end
    endfunction
  endclass

endpackage
