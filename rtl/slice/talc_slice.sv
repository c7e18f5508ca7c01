// Slice: four flow slots, two outputs and the egress over eight memories.
// Every port is registered here. An ingress word is matched against the slot
// sources one edge after its input register and written in its bank's phase
// at the next edge or, after a wait in the delay register, the one after.
// The egress reads granted packets in the other phase and sends them back.
module talc_slice
  import talc_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         source_valid,
  input  logic         source_sop,
  input  logic         source_last,
  input  logic [127:0] source_data,
  input  logic [15:0]  source_keep,
  input  logic [7:0]   source_flow,
  input  logic         source_frame_start,
  input  logic         source_marker,
  input  logic [31:0]  source_timestamp,
  input  logic [15:0]  source_sequence,

  output logic         egress_request,
  output logic         egress_request_output,
  output logic [6:0]   egress_request_words,
  output logic         egress_valid,
  output logic         egress_last,
  output logic [127:0] egress_data,
  output logic [15:0]  egress_keep,
  output logic         egress_output,
  input  logic         egress_grant,
  input  logic         egress_hold,

  input  logic         regbus_req,
  input  logic         regbus_write,
  input  logic [7:0]   regbus_addr,
  input  logic [31:0]  regbus_wdata,
  output logic         regbus_ack,
  output logic [31:0]  regbus_rdata,

  input  logic         bist_active,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail,

  input  logic         test_mode,
  // Scan inputs are connected when the chains are inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_se,
  input  logic [9:0]   test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   test_so
);

  // Scan chains are stitched by the flow after floorplan
  assign test_so = '0;

  // Reset, registered like every other input so that its tree starts at one flop
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers
  logic         word_valid;
  logic         word_sop;
  logic         word_last;
  logic [127:0] word_data;
  logic [15:0]  word_keep;
  logic [7:0]   word_flow;
  logic         word_frame_start;
  logic         word_marker;
  logic [31:0]  word_timestamp;
  logic [15:0]  word_sequence;
  logic         grant;
  logic         hold;
  logic         register_request;
  logic         register_write;
  logic [7:0]   register_address;
  logic [31:0]  register_data;
  logic         memory_test_active;
  logic         memory_test_valid;
  logic         memory_test_write;
  logic [7:0]   memory_test_address;
  logic         memory_test_check;
  logic         memory_test_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      grant <= 1'b0;
      hold <= 1'b1;
      register_request <= 1'b0;
      memory_test_active <= 1'b0;
      memory_test_valid <= 1'b0;
      memory_test_clear <= 1'b0;
    end else begin
      word_valid <= source_valid;
      grant <= egress_grant;
      hold <= egress_hold;
      register_request <= regbus_req;
      memory_test_active <= bist_active;
      memory_test_valid <= bist_valid;
      memory_test_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    word_sop <= source_sop;
    word_last <= source_last;
    word_data <= source_data;
    word_keep <= source_keep;
    word_flow <= source_flow;
    word_frame_start <= source_frame_start;
    word_marker <= source_marker;
    word_timestamp <= source_timestamp;
    word_sequence <= source_sequence;
    register_write <= regbus_write;
    register_address <= regbus_addr;
    register_data <= regbus_wdata;
    memory_test_write <= bist_write;
    memory_test_address <= bist_addr;
    memory_test_check <= bist_check;
  end

  // Bank phase
  logic phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // End of a memory test
  logic memory_test_was_active;
  logic memory_test_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_test_was_active <= 1'b0;
    end else begin
      memory_test_was_active <= memory_test_active;
    end
  end

  assign memory_test_end = memory_test_was_active && !memory_test_active;

  // Packet position and header
  logic [7:0]  packet_words;
  logic        word_short;
  logic        word_overlong;
  logic [6:0]  word_index;
  logic [3:0]  word_bytes;
  logic [31:0] header_timestamp;
  logic [15:0] header_sequence;
  logic        header_marker;
  logic        header_frame_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_words <= '0;
    end else if (word_valid) begin
      if (word_sop) begin
        packet_words <= 8'd1;
      end else if (packet_words != 8'hFF) begin
        packet_words <= packet_words + 8'd1;
      end
    end
  end

  assign word_short = word_sop && !word_keep[11];
  assign word_overlong = !word_sop && (packet_words >= 8'd128);
  assign word_index = word_sop ? 7'd0 : packet_words[6:0];

  always_comb begin
    word_bytes = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if (word_keep[k]) begin
        word_bytes = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_sop) begin
      header_timestamp <= word_timestamp;
      header_sequence <= word_sequence;
      header_marker <= word_marker;
      header_frame_start <= word_frame_start;
    end
  end

  // Fields of a packet committed in stage two
  logic [6:0]  commit_length;
  logic [3:0]  commit_bytes;
  logic [31:0] commit_timestamp;
  logic [15:0] commit_sequence;
  logic        commit_marker;
  logic        commit_frame_start;

  always_ff @(posedge clk) begin
    commit_length <= word_index;
    commit_bytes <= word_bytes;
    commit_timestamp <= word_sop ? word_timestamp : header_timestamp;
    commit_sequence <= word_sop ? word_sequence : header_sequence;
    commit_marker <= word_sop ? word_marker : header_marker;
    commit_frame_start <= word_sop ? word_frame_start : header_frame_start;
  end

  // Write data: stage two and the bank delay register
  logic [127:0] stage_data;
  logic [127:0] delay_data;

  always_ff @(posedge clk) begin
    stage_data <= word_data;
    delay_data <= stage_data;
  end

  // Output controllers
  logic [1:0]                  output_offer;
  logic [1:0]                  output_post;
  logic [1:0]                  output_summed;
  logic [15:0]                 following_sequence;
  logic [8:0]                  pending_source [2];
  logic [31:0]                 pending_offset [2];
  logic [2:0]                  cutover_status [2];
  logic [23:0]                 wait_limit [2];
  logic [8:0]                  current_source [2];
  logic [31:0]                 current_offset [2];
  logic [15:0]                 sequence_offset [2];
  logic [31:0]                 cutovers [2];
  logic [31:0]                 misses [2];
  logic [31:0]                 cutover_timestamp [2];
  logic [31:0]                 overrun_drops [2];
  logic [31:0]                 malformed_drops [2];
  logic [1:0]                  slot_current_of [2];
  logic [1:0]                  slot_clear_of [2];
  logic [1:0]                  slot_swap_in_of [2];
  logic [INDEX_WIDTH-1:0]      swap_index [2];
  logic [1:0]                  fresh_clear;
  logic [1:0]                  match_enable;
  logic [31:0]                 match_target [2];
  logic [1:0]                  force_enable;
  logic [1:0]                  force_arming;
  logic [COUNT_WIDTH-1:0]      keep [2];
  logic [1:0]                  send_role;
  logic [31:0]                 send_current_offset [2];
  logic [1:0]                  any_enable;

  // Slots
  logic [3:0]                  slot_write_valid;
  logic [3:0]                  slot_write_direct;
  logic [8:0]                  slot_write_address [4];
  logic [3:0]                  slot_delay_valid;
  logic [8:0]                  slot_delay_address [4];
  logic [3:0]                  slot_overrun;
  logic [3:0]                  slot_malformed;
  logic [3:0]                  slot_first_word;
  logic [8:0]                  slot_head_start [4];
  logic [6:0]                  slot_head_length [4];
  logic [3:0]                  slot_head_bytes [4];
  logic [31:0]                 slot_head_timestamp [4];
  logic [15:0]                 slot_head_sequence [4];
  logic [3:0]                  slot_head_marker;
  logic [3:0]                  slot_head_frame_start;
  logic [INDEX_WIDTH-1:0]      slot_head_index [4];
  logic [COUNT_WIDTH-1:0]      slot_count [4];
  logic [3:0]                  slot_room_low;
  logic [15:0]                 slot_swap_sequence [4];
  logic [DESCRIPTOR_DEPTH-1:0] slot_candidate [4];
  logic [DESCRIPTOR_DEPTH-1:0] slot_valid [4];
  logic [DESCRIPTOR_DEPTH-1:0] slot_discard [4];
  logic [3:0]                  slot_retiring;
  logic [3:0]                  slot_keeping;
  logic [3:0]                  read_request;
  logic [8:0]                  read_address [4];

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    localparam int OUTPUT = slot / 2;
    localparam int SIDE = slot % 2;

    logic       is_current;
    logic [8:0] source;

    assign is_current = slot_current_of[OUTPUT][SIDE];
    assign source = is_current ? current_source[OUTPUT] : pending_source[OUTPUT];

    talc_slice_slot u_slot (
      .clk                 (clk),
      .rst_n               (reset_n),
      .phase               (phase),
      .is_current          (is_current),
      .source_flow         (source[7:0]),
      .source_enable       (source[8]),
      .word_valid          (word_valid),
      .word_sop            (word_sop),
      .word_last           (word_last),
      .word_flow           (word_flow),
      .word_short          (word_short),
      .word_overlong       (word_overlong),
      .commit_length       (commit_length),
      .commit_bytes        (commit_bytes),
      .commit_timestamp    (commit_timestamp),
      .commit_sequence     (commit_sequence),
      .commit_marker       (commit_marker),
      .commit_frame_start  (commit_frame_start),
      .write_valid         (slot_write_valid[slot]),
      .write_direct        (slot_write_direct[slot]),
      .write_address       (slot_write_address[slot]),
      .delay_valid         (slot_delay_valid[slot]),
      .delay_address       (slot_delay_address[slot]),
      .overrun_drop        (slot_overrun[slot]),
      .malformed_drop      (slot_malformed[slot]),
      .first_word_accepted (slot_first_word[slot]),
      .head_start          (slot_head_start[slot]),
      .head_length         (slot_head_length[slot]),
      .head_bytes          (slot_head_bytes[slot]),
      .head_timestamp      (slot_head_timestamp[slot]),
      .head_sequence       (slot_head_sequence[slot]),
      .head_marker         (slot_head_marker[slot]),
      .head_frame_start    (slot_head_frame_start[slot]),
      .head_index          (slot_head_index[slot]),
      .count               (slot_count[slot]),
      .room_low            (slot_room_low[slot]),
      .post                (output_post[OUTPUT] && (send_role[OUTPUT] == 1'(SIDE))),
      .read                (read_request[slot]),
      .read_address        (read_address[slot]),
      .clear               (slot_clear_of[OUTPUT][SIDE]),
      .flush               (memory_test_end),
      .swap_in             (slot_swap_in_of[OUTPUT][SIDE]),
      .swap_index          (swap_index[OUTPUT]),
      .swap_sequence       (slot_swap_sequence[slot]),
      .keep                (keep[OUTPUT]),
      .keeping             (slot_keeping[slot]),
      .fresh_clear         (fresh_clear[OUTPUT]),
      .match_enable        (match_enable[OUTPUT]),
      .match_target        (match_target[OUTPUT]),
      .force_enable        (force_enable[OUTPUT]),
      .force_arming        (force_arming[OUTPUT]),
      .any_enable          (any_enable[OUTPUT]),
      .candidate           (slot_candidate[slot]),
      .entry_valid         (slot_valid[slot]),
      .discard             (slot_discard[slot]),
      .retiring            (slot_retiring[slot])
    );
  end

  // Register decode: word offset bit 4 is the output, bits 3 to 0 the register
  logic       register_hit;
  logic [1:0] write_output;

  assign register_hit = register_request && (register_address[7:5] == 3'b000);
  assign write_output[0] = register_hit && register_write && !register_address[4];
  assign write_output[1] = register_hit && register_write && register_address[4];

  for (genvar out = 0; out < 2; out++) begin : gen_output
    logic [COUNT_WIDTH-1:0]      pair_count [2];
    logic [31:0]                 pair_head_timestamp [2];
    logic [INDEX_WIDTH-1:0]      pair_head_index [2];
    logic [15:0]                 pair_swap_sequence [2];
    logic [DESCRIPTOR_DEPTH-1:0] pair_candidate [2];
    logic [DESCRIPTOR_DEPTH-1:0] pair_valid [2];
    logic [DESCRIPTOR_DEPTH-1:0] pair_discard [2];

    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign pair_count[side] = slot_count[2 * out + side];
      assign pair_head_timestamp[side] = slot_head_timestamp[2 * out + side];
      assign pair_head_index[side] = slot_head_index[2 * out + side];
      assign pair_swap_sequence[side] = slot_swap_sequence[2 * out + side];
      assign pair_candidate[side] = slot_candidate[2 * out + side];
      assign pair_valid[side] = slot_valid[2 * out + side];
      assign pair_discard[side] = slot_discard[2 * out + side];
    end

    talc_slice_output u_output (
      .clk                  (clk),
      .rst_n                (reset_n),
      .bist_active          (memory_test_active),
      .bist_end             (memory_test_end),
      .write_pending_source (write_output[out] && (register_address[3:0] == REGISTER_PENDING_SOURCE)),
      .write_pending_offset (write_output[out] && (register_address[3:0] == REGISTER_PENDING_OFFSET)),
      .write_cutover        (write_output[out] && (register_address[3:0] == REGISTER_CUTOVER)),
      .write_wait_limit     (write_output[out] && (register_address[3:0] == REGISTER_WAIT_LIMIT)),
      .write_data           (register_data),
      .pending_source       (pending_source[out]),
      .pending_offset       (pending_offset[out]),
      .cutover_status       (cutover_status[out]),
      .wait_limit           (wait_limit[out]),
      .current_source       (current_source[out]),
      .current_offset       (current_offset[out]),
      .sequence_offset      (sequence_offset[out]),
      .cutovers             (cutovers[out]),
      .misses               (misses[out]),
      .overrun_drops        (overrun_drops[out]),
      .malformed_drops      (malformed_drops[out]),
      .cutover_timestamp    (cutover_timestamp[out]),
      .slot_current         (slot_current_of[out]),
      .slot_clear           (slot_clear_of[out]),
      .slot_swap_in         (slot_swap_in_of[out]),
      .swap_index           (swap_index[out]),
      .keep                 (keep[out]),
      .send_role            (send_role[out]),
      .send_current_offset  (send_current_offset[out]),
      .fresh_clear          (fresh_clear[out]),
      .match_enable         (match_enable[out]),
      .match_target         (match_target[out]),
      .force_enable         (force_enable[out]),
      .force_arming         (force_arming[out]),
      .any_enable           (any_enable[out]),
      .word_valid           (word_valid),
      .word_last            (word_last),
      .word_overlong        (word_overlong),
      .slot_overrun         (slot_overrun[2 * out +: 2]),
      .slot_malformed       (slot_malformed[2 * out +: 2]),
      .slot_first_word      (slot_first_word[2 * out +: 2]),
      .slot_count           (pair_count),
      .slot_head_marker     (slot_head_marker[2 * out +: 2]),
      .slot_head_frame_start (slot_head_frame_start[2 * out +: 2]),
      .slot_head_timestamp  (pair_head_timestamp),
      .slot_head_index      (pair_head_index),
      .slot_room_low        (slot_room_low[2 * out +: 2]),
      .slot_swap_sequence   (pair_swap_sequence),
      .slot_candidate       (pair_candidate),
      .slot_valid           (pair_valid),
      .slot_discard         (pair_discard),
      .slot_retiring        (slot_retiring[2 * out +: 2]),
      .slot_keeping         (slot_keeping[2 * out +: 2]),
      .offer                (output_offer[out]),
      .post                 (output_post[out]),
      .post_summed          (output_summed[out]),
      .following_sequence   (following_sequence)
    );
  end

  // Egress
  logic [8:0]   offer_start [2];
  logic [6:0]   offer_length [2];
  logic [3:0]   offer_bytes [2];
  logic [31:0]  offer_timestamp [2];
  logic [15:0]  offer_sequence [2];
  logic [1:0]   offer_slot [2];
  logic [127:0] pair_data [4];

  for (genvar out = 0; out < 2; out++) begin : gen_offer
    assign offer_start[out] = slot_head_start[2 * out + int'(send_role[out])];
    assign offer_length[out] = slot_head_length[2 * out + int'(send_role[out])];
    assign offer_bytes[out] = slot_head_bytes[2 * out + int'(send_role[out])];
    assign offer_timestamp[out] = slot_head_timestamp[2 * out + int'(send_role[out])];
    assign offer_sequence[out] = slot_head_sequence[2 * out + int'(send_role[out])];
    assign offer_slot[out] = {out[0], send_role[out]};
  end

  talc_slice_egress u_egress (
    .clk               (clk),
    .rst_n             (reset_n),
    .phase             (phase),
    .bist_active       (memory_test_active),
    .offer             (output_offer),
    .head_start        (offer_start),
    .head_length       (offer_length),
    .head_bytes        (offer_bytes),
    .head_timestamp    (offer_timestamp),
    .head_sequence     (offer_sequence),
    .head_slot         (offer_slot),
    .current_offset    (send_current_offset),
    .sequence_offset   (sequence_offset),
    .post              (output_post),
    .post_summed       (output_summed),
    .following_sequence (following_sequence),
    .grant             (grant),
    .hold              (hold),
    .request           (egress_request),
    .request_output    (egress_request_output),
    .request_words     (egress_request_words),
    .out_valid         (egress_valid),
    .out_last          (egress_last),
    .out_data          (egress_data),
    .out_keep          (egress_keep),
    .out_output        (egress_output),
    .read_request      (read_request),
    .read_address      (read_address),
    .pair_data         (pair_data)
  );

  // Register reads, acknowledged one edge after the strobe is sampled
  logic [31:0] read_value;

  always_comb begin
    logic out;
    out = register_address[4];
    read_value = '0;
    if (register_address[7:5] == 3'b000) begin
      case (register_address[3:0])
        REGISTER_PENDING_SOURCE:  read_value = {23'd0, pending_source[out]};
        REGISTER_PENDING_OFFSET:  read_value = pending_offset[out];
        REGISTER_CUTOVER:         read_value = {29'd0, cutover_status[out]};
        REGISTER_WAIT_LIMIT:      read_value = {8'd0, wait_limit[out]};
        REGISTER_CURRENT_SOURCE:  read_value = {23'd0, current_source[out]};
        REGISTER_CURRENT_OFFSET:  read_value = current_offset[out];
        REGISTER_SEQUENCE_OFFSET: read_value = {16'd0, sequence_offset[out]};
        REGISTER_CUTOVERS:        read_value = cutovers[out];
        REGISTER_MISSES:          read_value = misses[out];
        REGISTER_OVERRUN_DROPS:   read_value = overrun_drops[out];
        REGISTER_MALFORMED_DROPS: read_value = malformed_drops[out];
        REGISTER_CUTOVER_TIMESTAMP: read_value = cutover_timestamp[out];
        default:                  read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      regbus_ack <= 1'b0;
      regbus_rdata <= '0;
    end else begin
      regbus_ack <= register_request;
      regbus_rdata <= (register_request && !register_write) ? read_value : 32'd0;
    end
  end

  // Functional memory access: bank p writes in phase p and reads otherwise
  logic         function_enable [8];
  logic         function_write [8];
  logic [7:0]   function_address [8];
  logic [127:0] function_data [8];

  always_comb begin
    for (int memory = 0; memory < 8; memory++) begin
      logic [1:0] slot;
      slot = 2'(memory / 2);
      function_data[memory] = slot_delay_valid[slot] ? delay_data : stage_data;
      if (phase == memory[0]) begin
        function_enable[memory] = (slot_write_valid[slot] && slot_write_direct[slot]) || slot_delay_valid[slot];
        function_write[memory] = 1'b1;
        function_address[memory] = slot_delay_valid[slot] ? slot_delay_address[slot][8:1] : slot_write_address[slot][8:1];
      end else begin
        function_enable[memory] = read_request[slot];
        function_write[memory] = 1'b0;
        function_address[memory] = read_address[slot][8:1];
      end
    end
  end

  // Collars
  logic         memory_enable [8];
  logic         memory_write [8];
  logic [7:0]   memory_address [8];
  logic [127:0] memory_data [8];
  logic [127:0] memory_read [8];
  logic [7:0]   memory_fail;

  for (genvar memory = 0; memory < 8; memory++) begin : gen_collar
    talc_slice_collar u_collar (
      .clk              (clk),
      .rst_n            (reset_n),
      .bist_active_pin  (bist_active),
      .bist_pattern_pin (bist_pattern),
      .bist_address_pin (bist_addr[0]),
      .bist_valid       (memory_test_valid),
      .bist_write       (memory_test_write),
      .bist_address     (memory_test_address),
      .bist_check       (memory_test_check),
      .bist_clear       (memory_test_clear),
      .function_enable  (function_enable[memory]),
      .function_write   (function_write[memory]),
      .function_address (function_address[memory]),
      .function_data    (function_data[memory]),
      .memory_enable    (memory_enable[memory]),
      .memory_write     (memory_write[memory]),
      .memory_address   (memory_address[memory]),
      .memory_data      (memory_data[memory]),
      .read_data        (memory_read[memory]),
      .fail             (memory_fail[memory])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= memory_fail;
    end
  end

  // Memories, memory m is bank m % 2 of slot m / 2
  talc_sram u_memory0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[0]),
    .write_enable (memory_write[0]),
    .address      (memory_address[0]),
    .write_data   (memory_data[0]),
    .read_data    (memory_read[0])
  );

  talc_sram u_memory1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[1]),
    .write_enable (memory_write[1]),
    .address      (memory_address[1]),
    .write_data   (memory_data[1]),
    .read_data    (memory_read[1])
  );

  talc_sram u_memory2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[2]),
    .write_enable (memory_write[2]),
    .address      (memory_address[2]),
    .write_data   (memory_data[2]),
    .read_data    (memory_read[2])
  );

  talc_sram u_memory3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[3]),
    .write_enable (memory_write[3]),
    .address      (memory_address[3]),
    .write_data   (memory_data[3]),
    .read_data    (memory_read[3])
  );

  talc_sram u_memory4 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[4]),
    .write_enable (memory_write[4]),
    .address      (memory_address[4]),
    .write_data   (memory_data[4]),
    .read_data    (memory_read[4])
  );

  talc_sram u_memory5 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[5]),
    .write_enable (memory_write[5]),
    .address      (memory_address[5]),
    .write_data   (memory_data[5]),
    .read_data    (memory_read[5])
  );

  talc_sram u_memory6 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[6]),
    .write_enable (memory_write[6]),
    .address      (memory_address[6]),
    .write_data   (memory_data[6]),
    .read_data    (memory_read[6])
  );

  talc_sram u_memory7 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (memory_enable[7]),
    .write_enable (memory_write[7]),
    .address      (memory_address[7]),
    .write_data   (memory_data[7]),
    .read_data    (memory_read[7])
  );

  // Pair mux: the bank read at the last edge is the one that owns writes now
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      pair_data[slot] = phase ? memory_read[2 * slot + 1] : memory_read[2 * slot];
    end
  end

endmodule
