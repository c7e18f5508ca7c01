`timescale 1ns/1ps

// Self-checking top-level testbench of talc_fas
module talc_fas_tb;

  import talc_model_pkg::*;
  import talc_tb_pkg::*;

  // ------------------------------------------------------------------ clocks

  real period_ns = 0.888;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the clk grid so that the two never keep a fixed phase
  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------ design

  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [15:0] in_keep = '0;
  logic in_last = 1'b0;
  logic [7:0] in_flow = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic [15:0] out_keep;
  logic out_last;
  logic [2:0] out_port;
  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic [47:0] test_si = '0;
  logic [47:0] test_so;

  talc_fas dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_last   (in_last),
    .in_flow   (in_flow),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_keep  (out_keep),
    .out_last  (out_last),
    .out_port  (out_port),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_ack   (csr_ack),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata),
    .test_mode (test_mode),
    .test_se   (test_se),
    .test_si   (test_si),
    .test_so   (test_so)
  );

  // ------------------------------------------------------------------ run state

  string test_name = "workload";
  talc_model model;
  int depth = 8;
  int errors = 0;
  longint cycle = 0;
  realtime edge_time = 0.0;
  bit checks_on = 1'b0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LONG = 3;
  localparam int READY_GAPS = 4;
  localparam int READY_PULSE = 5;
  localparam int READY_STALL = 6;
  int ready_mode = READY_HIGH;
  int stall_left = 0;
  int stall_delay = 0;
  int pulse_low = 4;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic bit [15:0] output_address(int o, int offset);
    return 16'(32'h1000 * (o / 2 + 1) + 32'h40 * (o % 2) + offset);
  endfunction

  localparam int PENDING_SOURCE = 'h00;
  localparam int PENDING_OFFSET = 'h04;
  localparam int CUTOVER = 'h08;
  localparam int WAIT_LIMIT = 'h0C;
  localparam int CURRENT_SOURCE = 'h10;
  localparam int CURRENT_OFFSET = 'h14;
  localparam int SEQUENCE_OFFSET = 'h18;
  localparam int CUTOVERS = 'h1C;
  localparam int MISSES = 'h20;
  localparam int OVERRUN_DROPS = 'h24;
  localparam int MALFORMED_DROPS = 'h28;
  localparam int CUTOVER_TIMESTAMP = 'h2C;

  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CONFIG = 16'h0004;
  localparam bit [15:0] BIST_CONTROL = 16'h0010;
  localparam bit [15:0] BIST_STATUS = 16'h0014;
  localparam bit [15:0] BIST_FAIL_MAP = 16'h0018;
  localparam bit [15:0] BIST_CYCLES = 16'h001C;
  localparam bit [15:0] INGRESS_PACKETS = 16'h0020;
  localparam bit [15:0] INGRESS_FRAME_STARTS = 16'h0024;
  localparam bit [15:0] EGRESS_PACKETS = 16'h0028;

  // ------------------------------------------------------------------ watchdog

  real watchdog_us = 150.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    talc_model_pkg::trace = trace;
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s did not finish in %0.0f us", test_name, watchdog_us));
    $finish(0);
  end

  // ------------------------------------------------------------------ ingress driver

  talc_packet send_queue[$];
  int idle_queue[$];
  talc_source feed[$];
  int feed_index = 0;
  bit feed_enable = 1'b0;
  bit ingress_gaps = 1'b0;
  bit ingress_junk = 1'b0;
  talc_packet word_packet = null;
  int word_index = 0;
  int idle_left = 0;
  bit packet_open = 1'b0;
  longint ingress_words = 0;
  longint ingress_tag_cycle[longint];
  bit measure = 1'b0;

  // A source that stops inside a packet: stall_cycles idle cycles before word stall_word
  int stall_word = -1;
  int stall_cycles = 0;
  longint stalled_end_cycle = -1;

  function automatic talc_packet next_ingress_packet();
    talc_packet p;
    if (send_queue.size() > 0) begin
      p = send_queue.pop_front();
      idle_left = idle_queue.pop_front();
      return p;
    end
    if (feed_enable && feed.size() > 0) begin
      p = feed[feed_index % feed.size()].next(model);
      feed_index++;
      return p;
    end
    return null;
  endfunction

  function automatic void drive_ingress();
    if (ingress_junk) begin
      in_valid <= 1'b1;
      in_data <= {$urandom, $urandom, $urandom, $urandom};
      in_keep <= 16'hFFFF;
      in_last <= $urandom_range(1, 0);
      in_flow <= $urandom;
      return;
    end
    if (word_packet == null)
      word_packet = next_ingress_packet();
    if (word_packet != null && word_index == stall_word && stall_cycles > 0) begin
      stall_cycles--;
      in_valid <= 1'b0;
      in_data <= {$urandom, $urandom, $urandom, $urandom};
      in_keep <= $urandom;
      in_last <= $urandom_range(1, 0);
      in_flow <= $urandom;
    end else if (word_packet != null && idle_left == 0 && !(ingress_gaps && $urandom_range(7, 0) == 0)) begin
      in_valid <= 1'b1;
      in_data <= word_packet.data[word_index];
      in_keep <= word_packet.keep(word_index);
      in_last <= word_index == word_packet.words - 1;
      in_flow <= word_packet.flow[7:0];
    end else begin
      if (idle_left > 0)
        idle_left--;
      in_valid <= 1'b0;
      in_data <= {$urandom, $urandom, $urandom, $urandom};
      in_keep <= $urandom;
      in_last <= $urandom_range(1, 0);
      in_flow <= $urandom;
    end
  endfunction

  bit trace = 1'b0;

  function automatic void ingress_transfer();
    talc_packet p;
    p = word_packet;
    if (ingress_junk || p == null)
      return;
    if (word_index == 0)
      model.ingress_first(p, cycle);
    if (trace && word_index == p.words - 1)
      $display("trace %0d in  packet %0d flow %0d words %0d marker %0d frame start %0d ts %08x from %0d", cycle,
               p.id, p.flow, p.words, p.marker, p.frame_start, p.timestamp, p.first_cycle);
    if (measure)
      ingress_tag_cycle[talc_packet::tag(p.id, word_index)] = cycle;
    ingress_words++;
    packet_open = 1'b1;
    word_index++;
    if (word_index == p.words) begin
      model.ingress_last(p, cycle);
      if (stall_word >= 0) begin
        stall_word = -1;
        stalled_end_cycle = cycle;
      end
      packet_open = 1'b0;
      word_packet = null;
      word_index = 0;
    end
  endfunction

  task automatic send(talc_packet p, int idle = 0);
    send_queue.push_back(p);
    idle_queue.push_back(idle);
  endtask

  task automatic wait_ingress_idle();
    while (send_queue.size() > 0 || word_packet != null)
      @(posedge clk);
  endtask

  task automatic abort_ingress();
    send_queue.delete();
    idle_queue.delete();
    word_packet = null;
    word_index = 0;
    idle_left = 0;
    packet_open = 1'b0;
  endtask

  // ------------------------------------------------------------------ egress monitor

  talc_packet egress_packet = null;
  bit egress_skip = 1'b0;
  int egress_index = 0;
  int egress_port_number = 0;
  bit [127:0] egress_first_word;
  bit hold_valid = 1'b0;
  bit [127:0] hold_data;
  bit [15:0] hold_keep;
  bit hold_last;
  bit [2:0] hold_port;
  longint egress_words = 0;
  longint last_not_ready = 0;
  longint read_tag_cycle[longint];
  int ingress_to_write_max = 0;
  int read_to_egress_max = 0;
  longint latency_samples = 0;

  // First packet of the new source after each cutover, as the egress showed it
  bit [31:0] egress_cutover_timestamp[OUTPUTS];
  longint egress_cutover_cycle[OUTPUTS];
  int egress_cutovers[OUTPUTS];

  function automatic bit [127:0] keep_mask(bit [15:0] keep);
    bit [127:0] mask;
    for (int lane = 0; lane < 16; lane++)
      mask[8*lane +: 8] = {8{keep[lane]}};
    return mask;
  endfunction

  // Slices are served in round robin, and each slice alternates its two outputs. A slice or
  // output that had a packet ready well before the previous grant of its rival must not be
  // passed over twice.
  longint slice_start[4] = '{-1, -1, -1, -1};
  longint port_start[8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  localparam int ORDER_MARGIN = 64;

  function automatic void round_robin(int port);
    int slice;
    longint previous;
    slice = port / 2;
    previous = slice_start[slice];
    if (previous >= 0) begin
      for (int other = 0; other < 4; other++) begin
        if (other == slice || slice_start[other] > previous)
          continue;
        for (int k = 0; k < 2; k++)
          if (model.ready_since(2 * other + k) + ORDER_MARGIN < previous)
            fail($sformatf("slice %0d was passed over: output %0d had a packet ready since cycle %0d",
                           other, 2 * other + k, model.ready_since(2 * other + k)));
      end
    end
    previous = port_start[port];
    if (previous >= 0 && port_start[port ^ 1] < previous && model.ready_since(port ^ 1) + ORDER_MARGIN < previous)
      fail($sformatf("output %0d was passed over by output %0d of its slice", port ^ 1, port));
    slice_start[slice] = cycle;
    port_start[port] = cycle;
  endfunction

  function automatic void egress_transfer();
    bit [127:0] expected;
    bit [127:0] mask;
    bit [15:0] keep;
    bit last;
    if (egress_skip) begin
      egress_skip = !out_last;
      return;
    end
    if (egress_packet == null) begin
      egress_packet = model.egress_start(out_port, out_data, cycle);
      if (egress_packet == null) begin
        fail(model.last_error);
        if (trace)
          model.dump(out_port);
        egress_skip = !out_last;
        return;
      end
      egress_first_word = model.rewritten_first_word(egress_packet, model.start_sequence_offset,
                                                     model.start_current_offset);
      if (model.start_cutover) begin
        egress_cutover_timestamp[out_port] = {out_data[39:32], out_data[47:40], out_data[55:48], out_data[63:56]};
        egress_cutover_cycle[out_port] = cycle;
        egress_cutovers[out_port]++;
      end
      round_robin(out_port);
      if (trace)
        $display("trace %0d out packet %0d flow %0d port %0d", cycle, egress_packet.id, egress_packet.flow, out_port);
      egress_index = 0;
      egress_port_number = out_port;
    end else if (out_port != egress_port_number) begin
      fail($sformatf("out_port changed from %0d to %0d inside packet %0d", egress_port_number, out_port,
                     egress_packet.id));
    end
    expected = egress_index == 0 ? egress_first_word : egress_packet.data[egress_index];
    keep = egress_packet.keep(egress_index);
    last = egress_index == egress_packet.words - 1;
    mask = keep_mask(keep);
    if (out_keep != keep)
      fail($sformatf("packet %0d word %0d: out_keep %04x, expected %04x", egress_packet.id, egress_index,
                     out_keep, keep));
    if (out_last != last)
      fail($sformatf("packet %0d word %0d: out_last %0d, expected %0d", egress_packet.id, egress_index,
                     out_last, last));
    if ((out_data & mask) != (expected & mask))
      fail($sformatf("packet %0d word %0d on output %0d: data %032x, expected %032x", egress_packet.id,
                     egress_index, out_port, out_data & mask, expected & mask));

    // read to egress, on words that saw out_ready high since their read
    if (measure) begin
      longint t;
      t = talc_packet::tag(egress_packet.id, egress_index);
      if (read_tag_cycle.exists(t) && read_tag_cycle[t] > last_not_ready) begin
        int latency;
        latency = int'(cycle - read_tag_cycle[t]);
        if (latency > read_to_egress_max)
          read_to_egress_max = latency;
        latency_samples++;
      end
    end

    model.egress_word(egress_port_number, cycle, last);
    egress_words++;
    egress_index++;
    if (last)
      egress_packet = null;
  endfunction

  function automatic void egress_monitor();
    if (hold_valid) begin
      if (!out_valid)
        fail("out_valid fell before its word was transferred");
      else if (out_data != hold_data || out_keep != hold_keep || out_last != hold_last || out_port != hold_port)
        fail("egress word changed while out_ready was low");
    end
    if (out_valid && out_ready)
      egress_transfer();
    hold_valid = out_valid && !out_ready;
    hold_data = out_data;
    hold_keep = out_keep;
    hold_last = out_last;
    hold_port = out_port;
  endfunction

  function automatic longint cycle_of(realtime t);
    return cycle - longint'((edge_time - t) / period_ns + 0.5);
  endfunction

  function automatic void memory_records();
    while (writes.size() > 0) begin
      access_t a;
      longint t;
      a = writes.pop_front();
      t = talc_packet::tag_of_word(a.data);
      if (measure && t >= 0 && ingress_tag_cycle.exists(t)) begin
        int latency;
        latency = int'(cycle_of(a.time_stamp) - ingress_tag_cycle[t] + 1);
        if (latency > ingress_to_write_max)
          ingress_to_write_max = latency;
      end
    end
    while (reads.size() > 0) begin
      access_t a;
      longint t;
      a = reads.pop_front();
      t = talc_packet::tag_of_word(a.data);
      if (measure && t >= 0)
        read_tag_cycle[t] = cycle_of(a.time_stamp);
    end
  endfunction

  // ------------------------------------------------------------------ reset and handshake checks

  bit rst_low_at_edge = 1'b0;
  bit rst_low_at_reg_edge = 1'b0;
  bit reg_rst_low_at_reg_edge = 1'b0;
  longint release_cycle = 0;
  bit bist_window = 1'b0;
  bit bist_ready_fell = 1'b0;
  bit fault_pending = 1'b0;
  int egress_quiet = 0;
  bit resume_seen = 1'b0;
  bit ack_previous = 1'b0;
  bit req_previous = 1'b0;
  bit ready_seen = 1'b0;

  always @(negedge clk) begin
    if (checks_on && rst_low_at_edge) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not low during the main reset");
      if (out_valid !== 1'b0)
        fail("out_valid is not low during the main reset");
    end
  end

  always @(negedge reg_clk) begin
    if (checks_on && (rst_low_at_reg_edge || reg_rst_low_at_reg_edge) && csr_ack !== 1'b0)
      fail($sformatf("csr_ack is high during the %s reset", rst_low_at_reg_edge ? "main" : "register"));
  end

  always @(posedge reg_clk) begin
    rst_low_at_reg_edge = !rst_n;
    reg_rst_low_at_reg_edge = !reg_rst_n;
    if (checks_on && rst_n && reg_rst_n) begin
      if (csr_ack && !ack_previous && !csr_req && !req_previous)
        fail("csr_ack rose without a request");
      if (!csr_ack && ack_previous && csr_req && req_previous)
        fail("csr_ack fell while csr_req was still high");
    end
    ack_previous = csr_ack;
    req_previous = csr_req;
  end

  // ------------------------------------------------------------------ clock cycle

  string tick_error;

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
    rst_low_at_edge = !rst_n;
    if (!rst_n)
      release_cycle = cycle;

    if (checks_on && rst_n) begin
      if (trace && in_ready === 1'b1 && cycle - release_cycle <= 8 && !ready_seen)
        $display("trace %0d in_ready high %0d cycles after rst_n", cycle, cycle - release_cycle);
      ready_seen = in_ready === 1'b1;
      if (in_ready !== 1'b1 && cycle - release_cycle > 8 && !bist_window)
        fail("in_ready is low in normal operation");
      if (in_ready !== 1'b1 && packet_open && cycle - release_cycle > 1)
        fail("in_ready fell inside a packet");
      if (bist_window && in_ready !== 1'b1)
        bist_ready_fell = 1'b1;
      // a planted fault lives for the memory test only, from when the datapath is empty
      egress_quiet = out_valid === 1'b1 ? 0 : egress_quiet + 1;
      if (fault_pending && bist_ready_fell && in_ready !== 1'b1 && egress_quiet > 30) begin
        fault_pending = 1'b0;
        fault_enable = 1'b1;
      end
      if (bist_window && bist_ready_fell && in_ready === 1'b1 && !resume_seen) begin
        resume_seen = 1'b1;
        fault_enable = 1'b0;
        model.bist_end(cycle);
      end
      if (in_valid && in_ready === 1'b1)
        ingress_transfer();
      egress_monitor();
      memory_records();
      tick_error = model.tick(cycle, out_ready, 1'b1);
      if (tick_error != "")
        fail(tick_error);
    end else begin
      ready_seen = 1'b0;
      if (model != null)
        void'(model.tick(cycle, out_ready, 1'b0));
      writes.delete();
      reads.delete();
      hold_valid = 1'b0;
    end
    if (!out_ready)
      last_not_ready = cycle;

    drive_ingress();
    case (ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      READY_RANDOM: out_ready <= $urandom_range(3, 0) != 0;
      READY_PULSE: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else begin
          stall_left = pulse_low;
          out_ready <= 1'b1;
        end
      end
      READY_STALL: begin
        if (stall_delay > 0) begin
          stall_delay--;
          out_ready <= 1'b1;
        end else if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else begin
          out_ready <= 1'b1;
        end
      end
      READY_GAPS: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else if (out_ready && $urandom_range(2, 0) == 0) begin
          stall_left = $urandom_range(9, 3);
          out_ready <= 1'b0;
        end else begin
          out_ready <= 1'b1;
        end
      end
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready <= 1'b0;
        end else if ($urandom_range(999, 0) < 3) begin
          stall_left = $urandom_range(700, 200);
          out_ready <= 1'b0;
        end else begin
          out_ready <= $urandom_range(5, 0) != 0;
        end
      end
    endcase
  end

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // ------------------------------------------------------------------ register port driver

  bit csr_hold_random = 1'b0;
  bit csr_reset_seen = 1'b0;
  bit csr_acknowledged = 1'b0;
  longint last_request_cycle = 0;
  longint last_ack_cycle = 0;

  task automatic csr_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input int hold = -1);
    int waited;
    csr_reset_seen = 1'b0;
    csr_acknowledged = 1'b0;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    @(posedge reg_clk);
    last_request_cycle = cycle;
    if (write)
      model.write_begin(address, data, cycle);
    if (trace && write)
      $display("trace %0d write %04x %08x", cycle, address, data);
    waited = 0;
    while (!csr_ack && waited < 2000) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!csr_ack) begin
      fail($sformatf("no csr_ack for %s of %04x", write ? "write" : "read", address));
      read_data = 0;
    end else begin
      read_data = csr_rdata;
    end
    csr_acknowledged = 1'b1;
    last_ack_cycle = cycle;
    if (trace)
      $display("trace %0d ack %04x after %0d cycles", cycle, address, waited);
    if (write)
      model.write_end(address, cycle);
    if (hold < 0)
      hold = csr_hold_random ? $urandom_range(12, 0) : 0;
    repeat (hold) begin
      @(posedge reg_clk);
      if (!csr_ack && !csr_reset_seen)
        fail("csr_ack fell while csr_req was held");
    end
    csr_req <= 1'b0;
    csr_write <= $urandom_range(1, 0);
    csr_addr <= $urandom;
    csr_wdata <= $urandom;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && waited < 100);
    if (csr_ack)
      fail("csr_ack did not fall after csr_req");
  endtask

  task automatic csr_write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read_register(bit [15:0] address, output bit [31:0] data);
    csr_access(1'b0, address, 32'h0, data);
  endtask

  // Reads a register and compares it with the model
  task automatic check_register(bit [15:0] address, string name = "");
    bit [31:0] value;
    longint low;
    longint high;
    csr_read_register(address, value);
    if (!model.expected_read(address, last_request_cycle, last_ack_cycle, low, high))
      return;
    if (trace)
      $display("trace %0d read %04x %08x, expected %0d to %0d", cycle, address, value, low, high);
    if (longint'(value) < low || longint'(value) > high) begin
      if (low == high)
        fail($sformatf("register %04x %s reads %08x, expected %08x", address, name, value, low));
      else
        fail($sformatf("register %04x %s reads %0d, expected %0d to %0d", address, name, value, low, high));
    end
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, string name = "");
    bit [31:0] value;
    csr_read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %04x %s reads %08x, expected %08x", address, name, value, expected));
  endtask

  task automatic check_output_registers(int o);
    string names[12] = '{"PENDING_SOURCE", "PENDING_OFFSET", "CUTOVER", "WAIT_LIMIT", "CURRENT_SOURCE",
                         "CURRENT_OFFSET", "SEQUENCE_OFFSET", "CUTOVERS", "MISSES", "OVERRUN_DROPS",
                         "MALFORMED_DROPS", "CUTOVER_TIMESTAMP"};
    for (int k = 0; k < 12; k++)
      check_register(output_address(o, 4 * k), $sformatf("%s of output %0d", names[k], o));
  endtask

  task automatic check_spine_counters();
    check_register(INGRESS_PACKETS, "INGRESS_PACKETS");
    check_register(INGRESS_FRAME_STARTS, "INGRESS_FRAME_STARTS");
    check_register(EGRESS_PACKETS, "EGRESS_PACKETS");
  endtask

  task automatic set_pending(int o, int flow, bit enable, bit [31:0] offset);
    csr_write_register(output_address(o, PENDING_OFFSET), offset);
    csr_write_register(output_address(o, PENDING_SOURCE), {23'd0, enable, flow[7:0]});
  endtask

  // ------------------------------------------------------------------ resets

  task automatic main_reset(int cycles = 16);
    @(negedge clk);
    rst_n = 1'b0;
    csr_reset_seen = 1'b1;
    model.reset(cycle);
    abort_ingress();
    egress_packet = null;
    egress_skip = 1'b0;
    slice_start = '{-1, -1, -1, -1};
    port_start = '{-1, -1, -1, -1, -1, -1, -1, -1};
    egress_cutovers = '{default: 0};
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int cycles = 8);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    csr_reset_seen = 1'b1;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // Main reset of minimum length in mid-packet, with in_valid held high throughout
  task automatic reset_in_mid_packet();
    while (!packet_open)
      @(posedge clk);
    ingress_junk = 1'b1;
    fork
      main_reset(16);
      begin
        @(posedge rst_n);
        ingress_junk = 1'b0;
      end
    join
    feed_enable = 1'b0;
  endtask

  // ------------------------------------------------------------------ traffic helpers

  // Waits until every stored packet has left and the egress has been idle for a while
  task automatic drain(int limit = 20000);
    int quiet;
    int waited;
    feed_enable = 1'b0;
    wait_ingress_idle();
    ready_mode = READY_HIGH;
    quiet = 0;
    waited = 0;
    while (quiet < 200 && waited < limit) begin
      bit busy;
      @(posedge clk);
      waited++;
      busy = egress_packet != null || out_valid;
      for (int o = 0; o < OUTPUTS; o++)
        if (model.outstanding(o) > 0)
          busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
    end
    if (quiet < 200)
      for (int o = 0; o < OUTPUTS; o++)
        if (model.outstanding(o) > 0)
          fail($sformatf("output %0d still holds %0d stored packets after the drain", o, model.outstanding(o)));
    model.settle();
  endtask

  task automatic wait_until_current(int o, int flow, int limit = 20000);
    int waited;
    waited = 0;
    while (!(model.outputs[o].current_valid && model.outputs[o].current_flow == flow) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("output %0d did not cut over to flow %0d within %0d cycles", o, flow, limit));
  endtask

  task automatic wait_cutovers(int o, int count, int limit);
    int waited;
    waited = 0;
    while (model.outputs[o].cutovers < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.outputs[o].cutovers < count)
      fail($sformatf("output %0d made %0d cutovers, expected %0d within %0d cycles", o,
                     model.outputs[o].cutovers, count, limit));
  endtask

  function automatic talc_source new_source(int flow, int frame_packets, int words_min, int words_max,
                                            bit [15:0] sequence_number = 0, bit [31:0] timestamp = 0, int step = 1500);
    talc_source s;
    s = new(flow, frame_packets, words_min, words_max, sequence_number, timestamp, step);
    return s;
  endfunction

  // Sends packets of several sources in turn
  task automatic send_round(talc_source sources[$], int rounds, int idle = 0);
    for (int r = 0; r < rounds; r++)
      foreach (sources[i])
        send(sources[i].next(model), idle);
  endtask

  task automatic send_frames(talc_source source, int frames, int idle = 0);
    for (int f = 0; f < frames; f++)
      for (int k = 0; k < source.frame_packets; k++)
        send(source.next(model), idle);
  endtask

  // Sends packets of one source up to and including its next marker
  task automatic send_to_frame_end(talc_source source, int idle = 0);
    bit done;
    done = 1'b0;
    while (!done) begin
      done = source.frame_ends_next();
      send(source.next(model), idle);
    end
  endtask

  // ------------------------------------------------------------------ start of a run

  task automatic start_run();
    bit [31:0] value;
    model = new(8);
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    wait_cycles(4);
    checks_on = 1'b1;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    register_reset(8);
    wait_cycles(10);
    expect_register(ID, 32'h5441_4C43, "ID");
    csr_read_register(CONFIG, value);
    depth = value[7:0];
    if (value[15:8] != 8'h24 || depth < 4 || depth > 16)
      fail($sformatf("CONFIG reads %08x", value));
    model = new(depth);
    model.reset(cycle);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  // ------------------------------------------------------------------ run: workload

  task automatic test_workload();
    talc_source sources[$];
    longint ingress_start;
    longint egress_start;
    longint ingress_count;
    longint egress_count;
    int window;
    real ingress_gbps;
    real egress_gbps;

    for (int o = 0; o < OUTPUTS; o++) begin
      sources.push_back(new_source(16 + 9 * o, 10, 24, 88, 16'($urandom), $urandom));
      set_pending(o, 16 + 9 * o, 1'b1, 32'h0100_0000 * o + 32'd7);
    end
    feed = sources;
    feed_enable = 1'b1;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 16 + 9 * o);

    // prefill behind a closed egress
    ready_mode = READY_LOW;
    wait_cycles(3000);
    ready_mode = READY_HIGH;
    wait_cycles(64);

    // measurement window, one word per cycle in both directions
    window = 8192;
    record_enable = 1'b1;
    measure = 1'b1;
    ingress_start = ingress_words;
    egress_start = egress_words;
    fork
      check_spine_counters();
    join_none
    wait_cycles(window);
    ingress_count = ingress_words - ingress_start;
    egress_count = egress_words - egress_start;
    measure = 1'b0;
    record_enable = 1'b0;

    drain();
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();

    ingress_gbps = ingress_count * 128.0 / (window * period_ns);
    egress_gbps = egress_count * 128.0 / (window * period_ns);
    $display("FIGURE ingress_gbps %0.2f", ingress_gbps);
    $display("FIGURE egress_gbps %0.2f", egress_gbps);
    $display("FIGURE ingress_to_write_cycles %0d", ingress_to_write_max);
    $display("FIGURE read_to_egress_cycles %0d", read_to_egress_max);
    $display("window %0d cycles, %0d words in, %0d words out, %0d latency samples", window, ingress_count,
             egress_count, latency_samples);
    if (ingress_gbps < 144.0)
      fail($sformatf("ingress carried %0.2f Gb/s, below 144.0", ingress_gbps));
    if (egress_gbps < 144.0)
      fail($sformatf("egress carried %0.2f Gb/s, below 144.0", egress_gbps));
    if (ingress_to_write_max == 0 || ingress_to_write_max > 8)
      fail($sformatf("ingress to memory write took %0d cycles, bound 8", ingress_to_write_max));
    if (latency_samples == 0 || read_to_egress_max > 9)
      fail($sformatf("memory read to egress took %0d cycles, bound 9", read_to_egress_max));
  endtask

  // ------------------------------------------------------------------ run: cutover

  // Synchronised sources share their frame timing. B and D carry a timestamp base
  // of their own, which the pending offset takes out again.
  task automatic test_cutover();
    talc_source a;
    talc_source b;
    talc_source c;
    talc_source d;
    talc_source all[$];
    talc_source playing[$];
    bit [31:0] base;
    base = $urandom;
    a = new_source(32, 6, 12, 30, 16'($urandom), base);
    b = new_source(33, 6, 12, 30, 16'($urandom), base + 7777);
    c = new_source(34, 6, 12, 30, 16'hFFF8, 32'hFFFF_F000);
    d = new_source(35, 6, 12, 30, 16'h0005, 32'h7FFF_F000);
    all = '{a, b, c, d};
    csr_hold_random = 1'b1;

    // first cutover after reset, three outputs on one source
    set_pending(0, 32, 1'b1, 32'd100);
    set_pending(1, 32, 1'b1, 32'd100);
    set_pending(2, 32, 1'b1, 32'd5000);
    set_pending(3, 34, 1'b1, 32'd0);
    send(b.next(model));
    send(b.next(model));
    send_round(all, 14);
    wait_ingress_idle();
    for (int o = 0; o < 3; o++)
      wait_until_current(o, 32);
    wait_until_current(3, 34);
    wait_cycles(300);
    for (int o = 0; o < 4; o++)
      check_output_registers(o);

    // pending source leading
    set_pending(0, 33, 1'b1, 32'd100 - 32'd7777);
    csr_write_register(output_address(0, CUTOVER), 32'h1);
    check_register(output_address(0, CUTOVER), "CUTOVER armed");
    send_round(all, 18);
    wait_ingress_idle();
    wait_until_current(0, 33, 4000);
    wait_cycles(300);
    check_output_registers(0);

    // pending source lagging, and the same flow on both sides of output 1
    set_pending(0, 32, 1'b1, 32'd100);
    csr_write_register(output_address(0, CUTOVER), 32'h1);
    csr_write_register(output_address(1, CUTOVER), 32'h1);

    // sequence and timestamp wrap across the cutover of output 3
    set_pending(3, 35, 1'b1, 32'h8000_0000);
    csr_write_register(output_address(3, CUTOVER), 32'h1);
    send_round(all, 24);
    wait_ingress_idle();
    wait_until_current(0, 32, 4000);
    wait_cutovers(1, 2, 4000);
    wait_until_current(3, 35, 4000);
    drain();
    for (int o = 0; o < 4; o++)
      check_output_registers(o);
    check_spine_counters();

    main_reset(16);
    lost_frame_start(playing);
    newest_match(playing);
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // The frame start after the marker is malformed, so the current slot holds none when the
  // search falls due. Each output must send on and search at the next frame end, while a
  // stored frame start heads its pending slot.
  task automatic lost_frame_start(output talc_source playing[$]);
    talc_source waiting[$];
    playing.delete();
    for (int o = 0; o < OUTPUTS; o++) begin
      playing.push_back(new_source(40 + o, 3, 2, 12, 16'($urandom), $urandom));
      waiting.push_back(new_source(48 + o, 2, 2, 12, 16'($urandom), $urandom));
      set_pending(o, 40 + o, 1'b1, 32'd0);
      csr_write_register(output_address(o, WAIT_LIMIT), 32'd400);
    end
    send_round(playing, 2);
    foreach (waiting[o])
      send_to_frame_end(waiting[o]);
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 40 + o);

    for (int o = 0; o < OUTPUTS; o++) begin
      set_pending(o, 48 + o, 1'b1, 32'd0);
      csr_write_register(output_address(o, CUTOVER), 32'h1);
    end
    foreach (waiting[o])
      send(waiting[o].next(model));
    foreach (playing[o]) begin
      send_to_frame_end(playing[o]);
      send(model.make_packet(40 + o, 1, 8, 1'b0, playing[o].sequence_number, playing[o].timestamp));
      send(playing[o].next(model));
    end
    wait_ingress_idle();
    wait_cycles(3000);

    // the next frame end starts a search, which misses
    foreach (playing[o])
      send_to_frame_end(playing[o]);
    send_round(playing, 2);
    wait_ingress_idle();
    wait_cycles(600);
    for (int o = 0; o < OUTPUTS; o++)
      csr_write_register(output_address(o, CUTOVER), 32'h0);
    drain();
    for (int o = 0; o < OUTPUTS; o++)
      if (model.outputs[o].misses.low != 1 || model.outputs[o].misses.high != 1)
        fail($sformatf("output %0d miss count %0d to %0d after a lost frame start, expected 1", o,
                       model.outputs[o].misses.low, model.outputs[o].misses.high));
  endtask

  // Eight matched cutovers on every output, each to the newest of four frame starts in a full
  // pending queue. A slot's head moves by one descriptor between its turns as the pending slot,
  // so the match takes every descriptor of both slots.
  task automatic newest_match(talc_source playing[$]);
    talc_source pair[OUTPUTS][2];
    talc_packet lead[OUTPUTS][$];
    for (int o = 0; o < OUTPUTS; o++) begin
      pair[o][0] = new_source(56 + o, 1, 1, 6, 16'($urandom), $urandom);
      pair[o][1] = new_source(64 + o, 1, 1, 6, 16'($urandom), $urandom);
    end
    for (int round = 0; round < 8; round++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        talc_source now;
        talc_source next;
        bit [31:0] newest;
        bit done;
        now = round == 0 ? playing[o] : pair[o][(round + 1) % 2];
        next = pair[o][round % 2];
        lead[o].delete();
        done = 1'b0;
        while (!done) begin
          done = now.frame_ends_next();
          lead[o].push_back(now.next(model));
        end
        lead[o].push_back(now.next(model));
        newest = next.timestamp + 3 * next.timestamp_step;
        set_pending(o, next.flow, 1'b1, lead[o][$].timestamp + model.outputs[o].current_offset - newest);
      end
      for (int k = 0; k < 4; k++)
        for (int o = 0; o < OUTPUTS; o++)
          send(pair[o][round % 2].next(model));
      wait_ingress_idle();
      wait_cycles(50);
      for (int o = 0; o < OUTPUTS; o++)
        csr_write_register(output_address(o, CUTOVER), 32'h1);
      foreach (lead[o])
        foreach (lead[o][k])
          send(lead[o][k]);
      wait_ingress_idle();
      for (int o = 0; o < OUTPUTS; o++)
        wait_until_current(o, pair[o][round % 2].flow, 3000);
    end
    drain();
  endtask

  // ------------------------------------------------------------------ run: gap

  // A sender with a vertical blanking gap longer than the wait limit
  task automatic test_gap();
    talc_source a;
    talc_source b;
    talc_source playing[$];
    talc_source leading[$];
    bit [31:0] base;
    base = $urandom;
    a = new_source(48, 4, 16, 40, 16'($urandom), base);
    b = new_source(49, 4, 16, 40, 16'($urandom), base);

    set_pending(4, 48, 1'b1, 32'd0);
    send_frames(a, 1);
    wait_ingress_idle();
    wait_until_current(4, 48);
    wait_cycles(200);

    csr_write_register(output_address(4, WAIT_LIMIT), 32'd1200);
    set_pending(4, 49, 1'b1, 32'd0);
    send_to_frame_end(b);
    send_frames(b, 1);
    send(a.next(model));
    wait_ingress_idle();
    wait_cycles(100);
    csr_write_register(output_address(4, CUTOVER), 32'h1);

    // frames with the pending source one packet behind, each followed by a long gap
    for (int f = 0; f < 3; f++) begin
      for (int k = 0; k < 4; k++) begin
        send(a.next(model));
        send(b.next(model));
      end
      wait_ingress_idle();
      wait_cycles(3000);
    end
    wait_until_current(4, 49, 100);
    check_output_registers(4);

    // searches ended by the wait limit alone
    csr_write_register(output_address(4, WAIT_LIMIT), 32'd300);
    set_pending(4, 50, 1'b1, 32'd0);
    csr_write_register(output_address(4, CUTOVER), 32'h1);
    for (int f = 0; f < 3; f++) begin
      send_frames(b, 1, 40);
      wait_ingress_idle();
      wait_cycles(1500);
    end
    drain();
    check_output_registers(4);
    if (model.outputs[4].misses.low != 2)
      fail($sformatf("output 4 counted %0d misses, expected 2", model.outputs[4].misses.low));
    check_spine_counters();

    // Wait limits of 4,094 cycles on every output, so that the first search stops just short of
    // 4,096 counts. A dead source misses by the wait limit twice, then a source one frame ahead
    // must match.
    main_reset(16);
    for (int o = 0; o < OUTPUTS; o++) begin
      playing.push_back(new_source(56 + o, 2, 2, 8, 16'($urandom), $urandom));
      set_pending(o, 56 + o, 1'b1, 32'd7);
      csr_write_register(output_address(o, WAIT_LIMIT), 32'd4094);
    end
    send_round(playing, 2);
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++) begin
      wait_until_current(o, 56 + o);
      set_pending(o, 72 + o, 1'b1, 32'd7);
      csr_write_register(output_address(o, CUTOVER), 32'h1);
    end
    send_round(playing, 2);
    wait_ingress_idle();
    wait_cycles(4400);

    // a second miss at 4,200 cycles, with the liveness margin after it
    for (int o = 0; o < OUTPUTS; o++)
      csr_write_register(output_address(o, WAIT_LIMIT), 32'd4200);
    send_round(playing, 2);
    wait_ingress_idle();
    wait_cycles(7000);
    for (int o = 0; o < OUTPUTS; o++) begin
      leading.push_back(new_source(88 + o, 2, 2, 8, 16'($urandom), playing[o].timestamp));
      set_pending(o, 88 + o, 1'b1, 32'd7);
    end
    send_round(leading, 2);
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      csr_write_register(output_address(o, CUTOVER), 32'h1);
    send_round(playing, 2);
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 88 + o, 2000);
    drain();
    for (int o = 0; o < OUTPUTS; o++) begin
      check_output_registers(o);
      if (model.outputs[o].misses.low != 2 || model.outputs[o].cutovers != 2)
        fail($sformatf("output %0d counted %0d misses and %0d cutovers, expected 2 and 2", o,
                       model.outputs[o].misses.low, model.outputs[o].cutovers));
    end
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: nomatch

  // A pending source that never matches must cost the current output no packet
  task automatic test_nomatch();
    talc_source a;
    a = new_source(64, 12, 40, 40, 16'($urandom), $urandom);

    set_pending(5, 64, 1'b1, 32'd55);
    send_frames(a, 1);
    wait_ingress_idle();
    wait_until_current(5, 64);
    wait_cycles(200);

    // dead source
    csr_write_register(output_address(5, WAIT_LIMIT), 32'd5000);
    set_pending(5, 65, 1'b1, 32'd55);
    csr_write_register(output_address(5, CUTOVER), 32'h1);
    send_frames(a, 4);
    wait_ingress_idle();
    wait_cycles(600);
    check_output_registers(5);
    if (model.outputs[5].misses.low != 4 || model.outputs[5].misses.high != 4)
      fail($sformatf("output 5 miss count %0d to %0d, expected 4", model.outputs[5].misses.low,
                     model.outputs[5].misses.high));

    // the current flow itself, with a wrong offset
    set_pending(5, 64, 1'b1, 32'd55 + 32'd777);
    csr_write_register(output_address(5, CUTOVER), 32'h1);
    send_frames(a, 3);
    wait_ingress_idle();
    wait_cycles(600);
    csr_write_register(output_address(5, CUTOVER), 32'h0);
    drain();
    check_output_registers(5);
    expect_register(output_address(5, OVERRUN_DROPS), 32'd0, "OVERRUN_DROPS of output 5");
    expect_register(output_address(5, MISSES), 32'd7, "MISSES of output 5");
    expect_register(output_address(5, CUTOVERS), 32'd1, "CUTOVERS of output 5");
    check_spine_counters();
    misses_by_position();
  endtask

  // Frames of three packets against a dead pending source, on output 0 of two slices, one of
  // which has cut over once more so that each slot plays. A frame start then heads its slot at
  // every descriptor in turn, and every frame end must start a search that ends in a miss.
  task automatic misses_by_position();
    int outputs[2] = '{4, 6};
    talc_source pair[$];
    talc_source spare;
    pair.push_back(new_source(66, 3, 4, 4, 16'($urandom), $urandom));
    pair.push_back(new_source(67, 3, 4, 4, 16'($urandom), $urandom));
    spare = new_source(68, 3, 4, 4, 16'($urandom), $urandom);
    foreach (outputs[i])
      set_pending(outputs[i], pair[i].flow, 1'b1, 32'd0);
    foreach (pair[i])
      send_frames(pair[i], 1);
    wait_ingress_idle();
    foreach (outputs[i])
      wait_until_current(outputs[i], pair[i].flow);
    arm_forced(6, spare.flow);
    send_frames(spare, 2);
    wait_ingress_idle();
    wait_until_current(6, spare.flow);
    pair[1] = spare;
    drain();

    foreach (outputs[i]) begin
      csr_write_register(output_address(outputs[i], WAIT_LIMIT), 32'd100);
      set_pending(outputs[i], 69, 1'b1, 32'd0);
      csr_write_register(output_address(outputs[i], CUTOVER), 32'h1);
    end
    send_round(pair, 24, 150);
    wait_ingress_idle();
    wait_cycles(600);
    foreach (outputs[i]) begin
      int o;
      o = outputs[i];
      csr_write_register(output_address(o, CUTOVER), 32'h0);
      if (model.outputs[o].misses.low < 7 || model.outputs[o].misses.low != model.outputs[o].misses.high)
        fail($sformatf("output %0d miss count %0d to %0d, expected an exact count of 7 or more", o,
                       model.outputs[o].misses.low, model.outputs[o].misses.high));
    end
    drain();
    foreach (outputs[i])
      check_output_registers(outputs[i]);
  endtask

  // ------------------------------------------------------------------ run: forced

  task automatic test_forced();
    talc_source a;
    talc_source b;
    talc_source c;
    talc_source pair[$];
    talc_source playing[$];
    talc_source alternate[OUTPUTS][2];
    a = new_source(80, 5, 10, 30, 16'($urandom), $urandom);
    b = new_source(81, 3, 10, 30, 16'($urandom), $urandom);
    c = new_source(82, 4, 10, 30, 16'($urandom), $urandom);

    set_pending(6, 80, 1'b1, 32'd9);
    set_pending(7, 80, 1'b1, 32'd9);
    send_frames(a, 1);
    wait_ingress_idle();
    wait_until_current(6, 80);
    wait_until_current(7, 80);

    // frame starts stored before the arm are not taken
    set_pending(6, 81, 1'b1, 32'd12345);
    send_frames(b, 2);
    wait_ingress_idle();
    wait_cycles(200);
    csr_write_register(output_address(6, CUTOVER), 32'h3);
    check_register(output_address(6, CUTOVER), "CUTOVER forced");
    pair = '{a, b};
    send_round(pair, 8);
    wait_ingress_idle();
    wait_until_current(6, 81, 3000);
    wait_cycles(200);
    check_output_registers(6);

    // current source stops in mid-frame
    send(b.next(model));
    set_pending(6, 82, 1'b1, 32'd777);
    set_pending(7, 82, 1'b1, 32'd0);
    wait_ingress_idle();
    wait_cycles(200);
    csr_write_register(output_address(6, CUTOVER), 32'h3);
    csr_write_register(output_address(7, CUTOVER), 32'h3);
    send_frames(c, 3);
    wait_ingress_idle();
    wait_until_current(6, 82, 3000);
    wait_until_current(7, 82, 3000);
    drain();
    check_output_registers(6);
    check_output_registers(7);

    // Forced cutovers on every output. A whole frame fills the pending queue before the arm, and
    // short packets of the pending flow follow the next frame start at once, so the pending slot
    // is still busy when the cutover falls due. Each round moves that frame start by three
    // descriptors in its slot, so eight rounds place it in every descriptor of both slots.
    for (int o = 0; o < 6; o++) begin
      playing.push_back(new_source(176 + o, 3, 4, 16, 16'($urandom), $urandom));
      set_pending(o, 176 + o, 1'b1, 32'd0);
    end
    playing.push_back(c);
    send_round(playing, 2);
    wait_ingress_idle();
    for (int o = 0; o < 6; o++)
      wait_until_current(o, 176 + o);
    for (int round = 0; round < 8; round++) begin
      talc_source burst[$];
      for (int o = 0; o < OUTPUTS; o++) begin
        burst.push_back(new_source(184 + 8 * round + o, 4, 1, 1, 16'($urandom), $urandom));
        csr_write_register(output_address(o, PENDING_SOURCE), 32'h100 | (184 + 8 * round + o));
      end
      send_round(burst, 5);
      wait_ingress_idle();
      wait_cycles(20);
      for (int o = 0; o < OUTPUTS; o++)
        csr_write_register(output_address(o, CUTOVER), 32'h3);
      send_round(playing, 2);
      foreach (burst[o])
        send_frames(burst[o], 1);
      wait_ingress_idle();
      for (int o = 0; o < OUTPUTS; o++)
        wait_until_current(o, 184 + 8 * round + o, 3000);
      playing = burst;
    end
    drain();
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();

    for (int o = 0; o < OUTPUTS; o++) begin
      alternate[o][0] = playing[o];
      alternate[o][0].frame_packets = 1;
      alternate[o][0].position = 0;
      alternate[o][1] = new_source(248 + o, 1, 1, 1, 16'($urandom), $urandom);
      send(alternate[o][1].next(model));
    end
    wait_ingress_idle();
    forced_while_posting(alternate);
    committed_packet_kept(alternate);
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // Forced cutovers while the current flow sends a one-word packet every nine cycles. The pending
  // frame start arrives one cycle later in each round, so that in some round the swap follows a
  // post of the current flow by two cycles and must still take its sequence number.
  task automatic forced_while_posting(talc_source pair[OUTPUTS][2]);
    for (int o = 0; o < OUTPUTS; o++)
      for (int round = 0; round < 8; round++) begin
        talc_source now;
        talc_source next;
        now = pair[o][round % 2];
        next = pair[o][(round + 1) % 2];
        csr_write_register(output_address(o, PENDING_SOURCE), 32'h100 | next.flow);
        csr_write_register(output_address(o, CUTOVER), 32'h3);
        repeat (4)
          send(now.next(model), 8);
        send(next.next(model), round);
        send(now.next(model), 7 - round);
        send(now.next(model), 8);
        wait_ingress_idle();
        wait_until_current(o, next.flow, 2000);
      end
    drain();
  endtask

  // Behind a closed egress, one output of each slice fills its current ring exactly, and its
  // first packet is committed to sending before the rest arrive. A forced cutover then makes that
  // slot pending, and the slot keeps the four packets behind the committed one, since they were
  // stored before the frame start. No packet of the new source or of a later pending source may be
  // stored over them, and when the egress opens, the committed packet and the kept ones leave
  // ahead of the new source. Two passes on each output use both slots.
  task automatic committed_packet_kept(talc_source pair[OUTPUTS][2]);
    talc_source filler;
    filler = new_source(83, 1, 120, 120, 16'($urandom), $urandom);
    for (int pass = 0; pass < 4; pass++) begin
      ready_mode = READY_LOW;
      wait_cycles(20);
      for (int s = 0; s < 4; s++) begin
        talc_source now;
        now = pair[2 * s + pass / 2][pass % 2];
        now.words_min = 32;
        now.words_max = 32;
        send(now.next(model));
        now.words_min = 120;
        now.words_max = 120;
        repeat (4)
          send(now.next(model));
      end
      wait_ingress_idle();
      wait_cycles(30);

      for (int s = 0; s < 4; s++) begin
        int o;
        o = 2 * s + pass / 2;
        csr_write_register(output_address(o, PENDING_SOURCE), 32'h100 | pair[o][1 - pass % 2].flow);
        csr_write_register(output_address(o, CUTOVER), 32'h3);
      end
      for (int s = 0; s < 4; s++) begin
        talc_source next;
        next = pair[2 * s + pass / 2][1 - pass % 2];
        next.words_min = 1;
        next.words_max = 1;
        send(next.next(model));
      end
      wait_ingress_idle();
      wait_cycles(40);
      for (int s = 0; s < 4; s++) begin
        talc_source next;
        next = pair[2 * s + pass / 2][1 - pass % 2];
        next.words_min = 8;
        next.words_max = 8;
        send(next.next(model));
      end
      wait_ingress_idle();
      wait_cycles(40);

      for (int s = 0; s < 4; s++)
        expect_register_cutover(2 * s + pass / 2, pair[2 * s + pass / 2][1 - pass % 2].flow,
                                "a forced cutover with the egress closed");

      // a new pending source while the old slot keeps its packets
      for (int s = 0; s < 4; s++)
        csr_write_register(output_address(2 * s + pass / 2, PENDING_SOURCE), 32'h100 | filler.flow);
      repeat (5)
        send(filler.next(model));
      wait_ingress_idle();
      wait_cycles(40);

      ready_mode = READY_HIGH;
      for (int s = 0; s < 4; s++)
        wait_until_current(2 * s + pass / 2, pair[2 * s + pass / 2][1 - pass % 2].flow, 2000);
      drain();
    end
  endtask

  // ------------------------------------------------------------------ run: race

  // The pending source leads by a whole descriptor queue, so the matching frame start is
  // the oldest one and the next pending packet retires it while the search runs
  task automatic test_race();
    talc_source a;
    talc_source b;
    talc_source c;
    bit [31:0] base;
    int b_words;
    base = $urandom;
    b_words = 384 / depth;
    if (b_words > 128)
      b_words = 128;
    a = new_source(96, 2, 8, 8, 16'($urandom), base);
    b = new_source(97, depth, b_words, b_words, 16'($urandom), base);
    c = new_source(98, 2, 4, 8, 16'($urandom), base);

    for (int o = 0; o < 6; o++)
      set_pending(o, 96, 1'b1, 32'd3);
    send_frames(a, 1);
    wait_ingress_idle();
    for (int o = 0; o < 6; o++)
      wait_until_current(o, 96);
    for (int o = 0; o < 6; o++) begin
      set_pending(o, 97, 1'b1, 32'd3);
      csr_write_register(output_address(o, WAIT_LIMIT), 32'd2000);
    end

    // B is spaced out except for the packet that races the search
    send_to_frame_end(b, 300);
    send_frames(b, 1, 300);
    wait_ingress_idle();
    for (int f = 0; f < 6; f++) begin
      int gaps[6] = '{0, 2, 4, 8, 12, 20};
      wait_cycles(100);
      csr_write_register(output_address(f, CUTOVER), 32'h1);
      send(a.next(model));
      send_to_frame_end(b, 300);
      send(a.next(model));
      send(b.next(model), gaps[f]);
      wait_ingress_idle();
      wait_cycles(2600);
    end
    for (int o = 0; o < 6; o++)
      csr_write_register(output_address(o, CUTOVER), 32'h0);
    drain();
    for (int o = 0; o < 6; o++)
      check_output_registers(o);

    // a new pending source while the slot holds the old source's matching frame start
    base = $urandom;
    a = new_source(99, 2, 4, 8, 16'($urandom), base);
    b = new_source(97, depth, b_words, b_words, 16'($urandom), base);
    c = new_source(98, 2, 4, 8, 16'($urandom), base);
    set_pending(6, 99, 1'b1, 32'd3);
    send(a.next(model));
    send(a.next(model));
    wait_ingress_idle();
    wait_until_current(6, 99);
    set_pending(6, 97, 1'b1, 32'd3);
    send(b.next(model));
    send_frames(b, 2);
    wait_ingress_idle();
    wait_cycles(200);
    set_pending(6, 98, 1'b1, 32'd3);
    send(c.next(model));
    wait_ingress_idle();
    csr_write_register(output_address(6, CUTOVER), 32'h1);
    send(a.next(model));
    send(a.next(model));
    send(c.next(model));
    send(c.next(model));
    send(c.next(model));
    send(a.next(model));
    wait_ingress_idle();
    wait_until_current(6, 98, 3000);
    drain();
    check_output_registers(6);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: drops

  task automatic test_drops();
    talc_source a;
    talc_source f;
    talc_source ring[$];
    talc_packet p;
    int words;
    int stored;
    longint drops_before;
    a = new_source(112, 1000, 88, 88, 16'($urandom), $urandom);
    f = new_source(113, 3, 4, 20, 16'($urandom), $urandom);

    set_pending(0, 112, 1'b1, 32'd0);
    set_pending(1, 113, 1'b1, 32'd0);
    send(a.next(model));
    send(a.next(model));
    send_frames(f, 2);
    wait_ingress_idle();
    wait_until_current(0, 112);
    wait_until_current(1, 113);
    set_pending(0, 112, 1'b0, 32'd0);
    set_pending(1, 113, 1'b0, 32'd0);
    drain();

    // ring overrun behind a closed egress
    drops_before = model.outputs[0].overruns.low;
    ready_mode = READY_LOW;
    wait_cycles(100);
    for (int k = 0; k < 10; k++)
      send(a.next(model));
    wait_ingress_idle();
    wait_cycles(100);
    drain();
    check_output_registers(0);
    stored = 10 - int'(model.outputs[0].overruns.low - drops_before);
    if (stored < 5 || stored > 6)
      fail($sformatf("%0d of ten 88-word packets were stored behind a closed egress", stored));

    // full descriptor queue
    drops_before = model.outputs[0].overruns.low;
    words = 480 / (depth + 3);
    if (words > 40)
      words = 40;
    a.words_min = words;
    a.words_max = words;
    ready_mode = READY_LOW;
    wait_cycles(100);
    for (int k = 0; k < depth + 3; k++)
      send(a.next(model));
    wait_ingress_idle();
    wait_cycles(100);
    drain();
    check_output_registers(0);
    stored = depth + 3 - int'(model.outputs[0].overruns.low - drops_before);
    if (stored < depth || stored > depth + 1)
      fail($sformatf("%0d of %0d packets were stored behind a closed egress, DESCRIPTOR_DEPTH is %0d", stored,
                     depth + 3, depth));

    // oversized and short packets, one of them a frame start
    a.words_min = 8;
    a.words_max = 60;
    send(a.next(model));
    p = model.make_packet(112, 129, 16, 1'b1, a.sequence_number, a.timestamp);
    send(p);
    p = model.make_packet(112, 200, 5, 1'b0, a.sequence_number, a.timestamp);
    send(p);
    send(a.next(model));
    p = model.make_packet(112, 1, 8, 1'b0, a.sequence_number, a.timestamp);
    send(p);
    p = model.make_packet(113, 1, 11, 1'b1, f.sequence_number, f.timestamp);
    send(p);
    send(f.next(model));
    p = model.make_packet(113, 130, 1, 1'b0, f.sequence_number, f.timestamp);
    send(p);
    send_frames(f, 1);
    p = model.make_packet(113, 128, 16, 1'b0, f.sequence_number, f.timestamp);
    send(p);
    p = model.make_packet(113, 1, 12, 1'b1, f.sequence_number, f.timestamp);
    send(p);
    send(a.next(model));
    drain();

    // a malformed packet that both slots of output 1 store counts once
    set_pending(1, 113, 1'b1, 32'd0);
    send(f.next(model));
    p = model.make_packet(113, 140, 16, 1'b0, f.sequence_number, f.timestamp);
    send(p);
    send(f.next(model));
    drain();
    check_output_registers(0);
    check_output_registers(1);
    expect_register(output_address(0, MALFORMED_DROPS), 32'd3, "MALFORMED_DROPS of output 0");
    expect_register(output_address(1, MALFORMED_DROPS), 32'd3, "MALFORMED_DROPS of output 1");
    check_spine_counters();

    // Ring overrun behind a closed egress on every output, from both slots of each. The first
    // packet of an output waits at the egress alone, so its ring fills before its descriptor
    // queue does, and the fifth packet of 120 words must be dropped.
    main_reset(16);
    for (int o = 0; o < OUTPUTS; o++) begin
      ring.push_back(new_source(120 + o, 1000, 120, 120, 16'($urandom), $urandom));
      set_pending(o, 120 + o, 1'b1, 32'd0);
    end
    send_round(ring, 2);
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 120 + o);
    drain();
    for (int phase = 0; phase < 4; phase++) begin
      if (phase == 2) begin
        ring.delete();
        for (int o = 0; o < OUTPUTS; o++) begin
          ring.push_back(new_source(136 + o, 1000, 120, 120, 16'($urandom), $urandom));
          set_pending(o, 136 + o, 1'b1, 32'd0);
          csr_write_register(output_address(o, CUTOVER), 32'h3);
        end
        send_round(ring, 2);
        wait_ingress_idle();
        for (int o = 0; o < OUTPUTS; o++)
          wait_until_current(o, 136 + o);
        drain();
      end
      ready_mode = READY_LOW;
      wait_cycles(20);
      for (int s = 0; s < 4; s++)
        send(ring[2 * s + phase % 2].next(model));
      wait_ingress_idle();
      wait_cycles(50);
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < 4; s++)
          send(ring[2 * s + phase % 2].next(model));
      wait_ingress_idle();
      wait_cycles(100);
      drain();
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      check_output_registers(o);
      if (model.outputs[o].overruns.low != 2)
        fail($sformatf("output %0d dropped %0d packets for room, expected 2", o, model.outputs[o].overruns.low));
    end
    check_spine_counters();

    overrun_while_reading(1, 0, 0);
    overrun_while_reading(1, 1, 0);
    overrun_while_reading(6, 0, 1100);
    overrun_while_reading(6, 1, 0);
    check_spine_counters();
  endtask

  // Ring overrun while the egress has stopped inside packet P, which the output has partly read.
  // P lies in ring words 128 to 255, so the oldest unread word has bit 7 set, and three packets of
  // 100 words fit in front of it with room to spare. With pass 1 the output cuts over once more,
  // so that its other slot plays. Short packets before P take MALFORMED_DROPS past 1,024.
  task automatic overrun_while_reading(int o, int pass, int short_packets);
    talc_source x;
    talc_source y;
    talc_source playing;
    talc_packet p;
    main_reset(16);
    x = new_source(100, 1, 8, 8, 16'($urandom), $urandom);
    y = new_source(101, 1, 8, 8, 16'($urandom), $urandom);

    // the first packet closes a frame, so the frame start takes ring words 8 to 127
    playing = x;
    set_pending(o, x.flow, 1'b1, 32'd0);
    send(x.next(model));
    x.words_min = 120;
    x.words_max = 120;
    send(x.next(model));
    wait_ingress_idle();
    wait_until_current(o, x.flow);
    if (pass == 1) begin
      arm_forced(o, y.flow);
      send(y.next(model));
      y.words_min = 120;
      y.words_max = 120;
      send(y.next(model));
      wait_ingress_idle();
      wait_until_current(o, y.flow);
      playing = y;
    end
    drain();

    for (int k = 0; k < short_packets; k++)
      send(model.make_packet(playing.flow, 1, 8, 1'b1, playing.sequence_number, playing.timestamp));

    playing.words_min = 128;
    playing.words_max = 128;
    p = playing.next(model);
    send(p);
    while (egress_packet != p)
      @(posedge clk);
    ready_mode = READY_LOW;
    playing.words_min = 100;
    playing.words_max = 100;
    repeat (3)
      send(playing.next(model));
    wait_ingress_idle();
    wait_cycles(50);
    drain();
    check_output_registers(o);
    expect_register(output_address(o, OVERRUN_DROPS), 32'd0, $sformatf("OVERRUN_DROPS of output %0d", o));
  endtask

  // A short packet makes room in a pending slot like any other. The slot holds four frame starts,
  // and a one-word packet of eight bytes follows, which must discard the oldest of them. A matched
  // search with that frame start as its target must then end in a miss. Outputs 2 and 5 store the
  // pending source in the first slot of their pair. Outputs 0 and 7 cut over once more first, so
  // that the second slot is pending.
  task automatic test_malformed_room();
    int outputs[4] = '{2, 5, 0, 7};
    foreach (outputs[i])
      short_packet_room(outputs[i], i >= 2, 40 + 4 * i);
  endtask

  task automatic short_packet_room(int o, bit other_slot, int flow_base);
    talc_source a;
    talc_source b;
    bit [31:0] offset;
    a = new_source(flow_base, 1, 4, 4, 16'($urandom), $urandom);
    b = new_source(flow_base + 1, 1, 4, 4, 16'($urandom), $urandom);
    set_pending(o, a.flow, 1'b1, 32'd0);
    send(a.next(model));
    send(a.next(model));
    wait_ingress_idle();
    wait_until_current(o, a.flow);
    if (other_slot) begin
      a = new_source(flow_base + 2, 1, 4, 4, 16'($urandom), $urandom);
      arm_forced(o, a.flow);
      send(a.next(model));
      send(a.next(model));
      wait_ingress_idle();
      wait_until_current(o, a.flow);
    end
    drain();

    // the first packet of b closes a frame, and the queue keeps the four frame starts after it
    offset = a.timestamp - b.timestamp;
    csr_write_register(output_address(o, WAIT_LIMIT), 32'd400);
    set_pending(o, b.flow, 1'b1, offset);
    repeat (5)
      send(b.next(model));
    send(model.make_packet(b.flow, 1, 8, 1'b1, b.sequence_number, b.timestamp));
    wait_ingress_idle();
    wait_cycles(20);

    // the search target is the oldest of the four
    csr_write_register(output_address(o, CUTOVER), 32'h1);
    send(a.next(model));
    send(a.next(model));
    wait_ingress_idle();
    wait_cycles(600);
    csr_write_register(output_address(o, CUTOVER), 32'h0);
    drain();
    check_output_registers(o);
    expect_register(output_address(o, MISSES), 32'd1, $sformatf("MISSES of output %0d", o));
    expect_register(output_address(o, CUTOVERS), other_slot ? 32'd2 : 32'd1, $sformatf("CUTOVERS of output %0d", o));
  endtask

  // Every dropped packet counts once, in one counter. Behind a closed egress, outputs 0 and 2
  // fill their current rings with one flow to about 112 free words, and output 2 also stores the
  // flow in its pending slot. A packet of 200 words runs out of room in both current slots before
  // its 129th word, and must count as malformed alone. Two one-word packets follow, of which the
  // second finds the descriptor queue full and counts as an overrun.
  task automatic test_drop_counts();
    int outputs[$] = '{0, 2};
    talc_source x;
    talc_source playing[$];
    x = new_source(150, 1000, 4, 4, 16'($urandom), $urandom);
    playing = '{x, x};
    play(outputs, playing);
    set_pending(0, x.flow, 1'b0, 32'd0);

    ready_mode = READY_LOW;
    wait_cycles(20);
    x.words_min = 100;
    x.words_max = 100;
    repeat (4)
      send(x.next(model));
    wait_ingress_idle();
    wait_cycles(30);
    send(model.make_packet(x.flow, 200, 16, 1'b0, x.sequence_number, x.timestamp));
    x.words_min = 1;
    x.words_max = 1;
    repeat (2)
      send(x.next(model));
    wait_ingress_idle();
    wait_cycles(40);
    drain();

    foreach (outputs[i]) begin
      check_output_registers(outputs[i]);
      expect_register(output_address(outputs[i], MALFORMED_DROPS), 32'd1,
                      $sformatf("MALFORMED_DROPS of output %0d", outputs[i]));
      expect_register(output_address(outputs[i], OVERRUN_DROPS), 32'd1,
                      $sformatf("OVERRUN_DROPS of output %0d", outputs[i]));
    end
    check_spine_counters();
  endtask

  // A pending slot that still holds a committed packet P stores new packets behind P, in the ring
  // words that P leaves free. Behind a closed egress, P of 32 words is committed, and a forced
  // cutover leaves P unread in the pending slot. A spacer source fills that slot up to P, and a
  // new pending source, which clears it again, then sends six packets of 120 words. The first four fill the 480 free words exactly.
  // The fifth and sixth must be dropped and counted in OVERRUN_DROPS, and the room step of the fifth
  // discards the first. Once P has left, a matched cutover to the second must send the second to the
  // fourth. Outputs 4 and 7 cut over once more first, so that P lies in the other slot of the pair.
  task automatic test_committed_room();
    int outputs[$] = '{0, 2, 4, 7};
    talc_source now[$];
    talc_source next[$];
    talc_source filler[$];
    talc_source spacer[$];
    talc_packet stored[$];
    foreach (outputs[i]) begin
      now.push_back(new_source(232 + i, 1, 4, 4, 16'($urandom), $urandom));
      next.push_back(new_source(240 + i, 1, 1, 1, 16'($urandom), $urandom));
      filler.push_back(new_source(248 + i, 1, 120, 120, 16'($urandom), $urandom));
      spacer.push_back(new_source(252 + i, 1, 120, 120, 16'($urandom), $urandom));
    end
    play(outputs, now);
    for (int i = 2; i < 4; i++) begin
      now[i] = new_source(236 + i, 1, 4, 4, 16'($urandom), $urandom);
      arm_forced(outputs[i], now[i].flow);
      send(now[i].next(model));
      send(now[i].next(model));
    end
    wait_ingress_idle();
    for (int i = 2; i < 4; i++)
      wait_until_current(outputs[i], now[i].flow);
    drain();

    // the first packet of a flow closes a frame, so the next one is a frame start
    foreach (outputs[i]) begin
      send(next[i].next(model));
      send(filler[i].next(model));
    end
    wait_ingress_idle();

    ready_mode = READY_LOW;
    wait_cycles(20);
    foreach (outputs[i]) begin
      now[i].words_min = 32;
      now[i].words_max = 32;
      send(now[i].next(model));
    end
    wait_ingress_idle();
    wait_cycles(30);

    foreach (outputs[i])
      arm_forced(outputs[i], next[i].flow);
    foreach (outputs[i])
      send(next[i].next(model));
    wait_ingress_idle();
    foreach (outputs[i])
      expect_register_cutover(outputs[i], next[i].flow, "a forced cutover with the egress closed");

    // a spacer source fills the pending slot behind P, which is cleared again below
    foreach (outputs[i])
      csr_write_register(output_address(outputs[i], PENDING_SOURCE), 32'h100 | spacer[i].flow);
    repeat (4)
      foreach (outputs[i])
        send(spacer[i].next(model));
    wait_ingress_idle();
    wait_cycles(40);

    // the pending slot now holds P unread
    foreach (outputs[i])
      csr_write_register(output_address(outputs[i], PENDING_SOURCE), 32'h100 | filler[i].flow);
    for (int k = 0; k < 6; k++)
      foreach (outputs[i]) begin
        talc_packet p;
        p = filler[i].next(model);
        if (k == 1)
          stored.push_back(p);
        send(p);
      end
    wait_ingress_idle();
    wait_cycles(40);
    foreach (outputs[i])
      expect_register(output_address(outputs[i], OVERRUN_DROPS), 32'd2,
                      $sformatf("OVERRUN_DROPS of output %0d with a committed packet in its pending slot",
                                outputs[i]));

    // P and the current frame start leave, then a matched cutover targets the second packet
    drain();
    foreach (outputs[i]) begin
      talc_packet frame_end;
      talc_packet frame_start;
      bit [31:0] offset;
      frame_end = next[i].next(model);
      frame_start = next[i].next(model);
      offset = frame_start.timestamp + model.outputs[outputs[i]].current_offset - stored[i].timestamp;
      csr_write_register(output_address(outputs[i], PENDING_OFFSET), offset);
      csr_write_register(output_address(outputs[i], CUTOVER), 32'h1);
      send(frame_end);
      wait_ingress_idle();
      wait_cycles(60);
      send(frame_start);
    end
    wait_ingress_idle();
    foreach (outputs[i])
      wait_until_current(outputs[i], filler[i].flow, 3000);
    drain();
    foreach (outputs[i]) begin
      check_output_registers(outputs[i]);
      expect_register(output_address(outputs[i], OVERRUN_DROPS), 32'd2,
                      $sformatf("OVERRUN_DROPS of output %0d", outputs[i]));
      expect_register(output_address(outputs[i], CUTOVERS), i < 2 ? 32'd3 : 32'd4,
                      $sformatf("CUTOVERS of output %0d", outputs[i]));
    end
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: backpressure

  task automatic test_backpressure();
    talc_source sources[$];
    for (int o = 0; o < OUTPUTS; o++) begin
      sources.push_back(new_source(128 + o, 1 + o, 1, o < 2 ? 128 : 40, 16'($urandom), $urandom));
      set_pending(o, 128 + o, 1'b1, $urandom);
    end
    feed = sources;
    feed_enable = 1'b1;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 128 + o);
    ingress_gaps = 1'b1;
    ready_mode = READY_LONG;
    fork
      begin
        wait_cycles(5000);
        check_spine_counters();
        check_output_registers(0);
      end
    join_none
    wait_cycles(14000);
    ready_mode = READY_RANDOM;
    wait_cycles(2000);
    drain(40000);
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();

    // One slice at a time, with one-word packets among longer ones and stalls of 4 to 10
    // cycles, so that the grants of one slice follow each other as closely as they can
    ingress_gaps = 1'b0;
    for (int s = 0; s < 4; s++) begin
      ready_mode = READY_GAPS;
      for (int k = 0; k < 60; k++)
        for (int o = 2 * s; o < 2 * s + 2; o++) begin
          int words;
          words = o % 2 == k / 30 ? 1 : $urandom_range(40, 4);
          sources[o].words_min = words;
          sources[o].words_max = words;
          send(sources[o].next(model), 8);
        end
      wait_ingress_idle();
      drain();
    end
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();

    // out_ready high for one cycle in every few, so that each tick can carry a grant
    ready_mode = READY_PULSE;
    for (int s = 0; s < 4; s++)
      for (int low = 1; low < 6; low++) begin
        pulse_low = low;
        for (int k = 0; k < 40; k++) begin
          int o;
          int words;
          // mostly one output in slices 0 and 2, both mixed in slices 1 and 3
          o = 2 * s + (k % 5 == 0 || (s % 2 == 1 && k % 2 == 0));
          words = $urandom_range(3, 1);
          sources[o].words_min = words;
          sources[o].words_max = words;
          send(sources[o].next(model), low);
        end
        wait_ingress_idle();
      end
    drain();
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: bist

  // The bound counts from the start write. A wait that the ports impose (a source stopped inside a
  // packet, or out_ready low) comes on top as allowance, since the test cannot start before it ends.
  longint bist_start_request = 0;
  longint bist_start_ack = 0;
  longint bist_done_ack = 0;

  task automatic run_memory_test(bit [31:0] expected_status, bit [31:0] expected_map, bit second_start,
                                 ref longint allowance);
    bit [31:0] value;
    longint start_request;
    longint start_ack;
    longint previous_request;
    longint done_ack;
    int polls;
    bist_window = 1'b1;
    resume_seen = 1'b0;
    bist_ready_fell = 1'b0;
    csr_write_register(BIST_CONTROL, 32'h1);
    start_request = last_request_cycle;
    start_ack = last_ack_cycle;
    bist_start_request = start_request;
    bist_start_ack = start_ack;
    model.bist_hold(start_ack);
    expect_register(BIST_CONTROL, 32'h1, "BIST_CONTROL while running");
    expect_register(BIST_STATUS, 32'h0, "BIST_STATUS while running");
    if (second_start) begin
      wait_cycles(1000);
      csr_write_register(BIST_CONTROL, 32'h1);
    end
    polls = 0;
    previous_request = start_ack;
    value = 0;
    while (!value[0] && polls < 400) begin
      previous_request = last_request_cycle;
      csr_read_register(BIST_STATUS, value);
      polls++;
    end
    done_ack = last_ack_cycle;
    bist_done_ack = done_ack;
    if (!resume_seen)
      fail("BIST_STATUS shows done before in_ready rose again");
    if (value != expected_status)
      fail($sformatf("BIST_STATUS reads %08x, expected %08x", value, expected_status));
    expect_register(BIST_FAIL_MAP, expected_map, "BIST_FAIL_MAP");
    expect_register(BIST_CONTROL, 32'h0, "BIST_CONTROL after the test");
    csr_read_register(BIST_CYCLES, value);
    if (allowance == 0)
      $display("FIGURE bist_cycles %0d", value);
    else
      $display("bist_cycles %0d, of which %0d cycles of wait at the ports", value, allowance);
    if (value > 20000 + allowance)
      fail($sformatf("memory test took %0d cycles, bound 20000 plus %0d cycles of wait at the ports", value,
                     allowance));
    if (longint'(value) > done_ack - start_request || longint'(value) < previous_request - start_ack)
      fail($sformatf("BIST_CYCLES %0d outside the %0d to %0d cycles seen at the port", value,
                     previous_request - start_ack, done_ack - start_request));
    bist_window = 1'b0;
  endtask

  task automatic test_bist();
    talc_source sources[$];
    longint no_allowance = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      sources.push_back(new_source(144 + o, 4, 1, 60, 16'($urandom), $urandom));
      set_pending(o, 144 + o, 1'b1, 32'd11 * o);
    end
    csr_write_register(output_address(3, WAIT_LIMIT), 32'h0012_3456);
    feed = sources;
    feed_enable = 1'b1;
    ingress_gaps = 1'b1;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 144 + o);
    csr_write_register(output_address(2, PENDING_SOURCE), 32'h100 | 146);
    csr_write_register(output_address(2, CUTOVER), 32'h1);

    // Clean test started during traffic, with a second start write that must be ignored.
    // Traffic stops once the datapath is held, so that the cleared state can be read.
    wait_cycles($urandom_range(300, 0));
    fork
      begin
        wait (bist_ready_fell);
        feed_enable = 1'b0;
      end
      run_memory_test(32'h3, 32'h0, 1'b1, no_allowance);
    join
    for (int o = 0; o < OUTPUTS; o++) begin
      bit [31:0] value;
      csr_read_register(output_address(o, CURRENT_SOURCE), value);
      if (value != 144 + o)
        fail($sformatf("CURRENT_SOURCE of output %0d reads %08x after a memory test", o, value));
      expect_register(output_address(o, CUTOVER), 32'h0, $sformatf("CUTOVER of output %0d", o));
    end
    check_output_registers(2);
    check_output_registers(3);
    feed_enable = 1'b1;

    // first cutover after a memory test
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 144 + o);

    // stuck bits, with the egress closed for a while
    fault_slice = 2;
    fault_memory = 5;
    fault_bit = 77;
    fault_value = 1'b1;
    fault_pending = 1'b1;
    ready_mode = READY_RANDOM;
    run_memory_test(32'h1, 32'h1 << 21, 1'b0, no_allowance);
    fault_enable = 1'b0;
    ready_mode = READY_HIGH;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 144 + o);
    fault_slice = 3;
    fault_memory = 0;
    fault_bit = 0;
    fault_value = 1'b0;
    fault_pending = 1'b1;
    run_memory_test(32'h1, 32'h1 << 24, 1'b0, no_allowance);
    fault_enable = 1'b0;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 144 + o);

    // many memories at once, to read the whole fail map
    fault_map = $urandom | 32'h8000_0001;
    fault_slice = 1;
    fault_memory = 2;
    fault_bit = $urandom_range(127, 0);
    fault_value = $urandom_range(1, 0);
    fault_pending = 1'b1;
    run_memory_test(32'h1, fault_map | 32'h0000_0400, 1'b0, no_allowance);
    fault_enable = 1'b0;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 144 + o);

    // the other memories, so that every memory fails once
    fault_map = ~fault_map & ~32'h0000_0400;
    fault_pending = 1'b1;
    run_memory_test(32'h1, fault_map | 32'h0000_0400, 1'b0, no_allowance);
    fault_enable = 1'b0;
    fault_map = '0;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 144 + o);

    // A neighbourhood pattern-sensitive cell in every memory. Only the checkerboard background
    // gives a cell the opposite value in all four neighbours, so every memory must fail.
    fault_kind = FAULT_NEIGHBOURHOOD;
    fault_map = '1;
    fault_address = $urandom_range(254, 1);
    fault_bit = $urandom_range(126, 1);
    fault_pending = 1'b1;
    run_memory_test(32'h1, 32'hFFFF_FFFF, 1'b0, no_allowance);
    fault_enable = 1'b0;
    fault_kind = FAULT_STUCK;
    fault_map = '0;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 144 + o);
    drain();
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ runs: cutovers over a committed packet

  // Waits until the registers show a cutover of an output to a flow, while the egress may be
  // closed, and lets the model take it there
  task automatic expect_register_cutover(int o, int flow, string what, int limit = 2000);
    bit [31:0] value;
    longint start;
    string error;
    start = cycle;
    value = 0;
    while (value != (32'h100 | flow) && cycle - start < limit)
      csr_read_register(output_address(o, CURRENT_SOURCE), value);
    if (value != (32'h100 | flow)) begin
      fail($sformatf("output %0d shows CURRENT_SOURCE %08x %0d cycles after %s, expected flow %0d", o, value,
                     cycle - start, what, flow));
      return;
    end
    error = model.register_cutover(o, cycle);
    if (error != "")
      fail(error);
  endtask

  // Plays a new source on each listed output and empties the egress
  task automatic play(int outputs[$], talc_source playing[$]);
    foreach (outputs[i]) begin
      playing[i].words_min = 4;
      playing[i].words_max = 4;
      set_pending(outputs[i], playing[i].flow, 1'b1, 32'd0);
    end
    foreach (outputs[i]) begin
      send(playing[i].next(model));
      send(playing[i].next(model));
    end
    wait_ingress_idle();
    foreach (outputs[i])
      wait_until_current(outputs[i], playing[i].flow);
    drain();
  endtask

  // Writes PENDING_SOURCE and then CUTOVER with arm and force
  task automatic arm_forced(int o, int flow);
    bit [15:0] address[2];
    bit [31:0] data[2];
    address[0] = output_address(o, PENDING_SOURCE);
    address[1] = output_address(o, CUTOVER);
    data[0] = 32'h100 | flow;
    data[1] = 32'h3;
    foreach (address[k])
      csr_write_register(address[k], data[k]);
  endtask

  // Behind a closed egress, an output commits to packet P, and a forced cutover makes its slot
  // pending with P unread. A second forced cutover is then armed on a new source. In the first
  // pass, nothing of the current flow was stored behind P, and a spacer source has filled the
  // pending slot up to P before the arm clears it. The first frame start of the new source must be
  // stored right behind P, and the second cutover takes it while the egress is still closed. In
  // the second pass, four packets of 120 words follow P before the first cutover, which keeps them.
  // The second cutover cannot take a frame start while they wait, and it takes the next one only
  // after they have left.
  task automatic pending_room_pass(bit keep_behind);
    int outputs[$] = '{0, 3, 4, 7};
    talc_source now[$];
    talc_source next[2][$];
    talc_source spacer[$];
    foreach (outputs[i]) begin
      now.push_back(new_source(208 + i, 1, 4, 4, 16'($urandom), $urandom));
      next[0].push_back(new_source(216 + i, 1, 1, 1, 16'($urandom), $urandom));
      next[1].push_back(new_source(224 + i, 1, 8, 8, 16'($urandom), $urandom));
      spacer.push_back(new_source(200 + i, 1, 120, 120, 16'($urandom), $urandom));
    end
    play(outputs, now);

    // the first packet of a flow closes a frame, so the next one is a frame start
    foreach (outputs[i])
      for (int step = 0; step < 2; step++)
        send(next[step][i].next(model));
    wait_ingress_idle();

    // P of 32 words, then in the second pass four of 120 fill the ring
    ready_mode = READY_LOW;
    wait_cycles(20);
    foreach (outputs[i]) begin
      now[i].words_min = 32;
      now[i].words_max = 32;
      send(now[i].next(model));
      if (keep_behind) begin
        now[i].words_min = 120;
        now[i].words_max = 120;
        repeat (4)
          send(now[i].next(model));
      end
    end
    wait_ingress_idle();
    wait_cycles(30);

    // the first cutover leaves P unread in the pending slot
    foreach (outputs[i])
      arm_forced(outputs[i], next[0][i].flow);
    foreach (outputs[i])
      send(next[0][i].next(model));
    wait_ingress_idle();
    foreach (outputs[i])
      expect_register_cutover(outputs[i], next[0][i].flow, "a forced cutover with the egress closed");

    // four spacer packets of 120 words fill the pending slot up to P
    if (!keep_behind) begin
      foreach (outputs[i])
        csr_write_register(output_address(outputs[i], PENDING_SOURCE), 32'h100 | spacer[i].flow);
      repeat (4)
        foreach (outputs[i])
          send(spacer[i].next(model));
      wait_ingress_idle();
      wait_cycles(40);
    end

    // the frame start of the second cutover reaches the pending slot
    foreach (outputs[i])
      arm_forced(outputs[i], next[1][i].flow);
    foreach (outputs[i])
      send(next[1][i].next(model));
    wait_ingress_idle();
    if (!keep_behind) begin
      foreach (outputs[i])
        expect_register_cutover(outputs[i], next[1][i].flow,
                                "a frame start reached a pending slot that holds a committed packet");
      wait_cycles(700);
      ready_mode = READY_HIGH;
      wait_cycles(400);
    end else begin
      wait_cycles(700);
      foreach (outputs[i])
        expect_register(output_address(outputs[i], CURRENT_SOURCE), 32'h100 | next[0][i].flow,
                        $sformatf("CURRENT_SOURCE of output %0d while its kept packets wait", outputs[i]));

      // the kept packets leave first, and only then does the slot store again
      drain();
    end

    foreach (outputs[i])
      send(next[1][i].next(model));
    wait_ingress_idle();
    foreach (outputs[i])
      wait_until_current(outputs[i], next[1][i].flow, 3000);
    drain();
    foreach (outputs[i])
      check_output_registers(outputs[i]);
    check_spine_counters();
  endtask

  task automatic test_pending_room();
    pending_room_pass(1'b0);
    main_reset(16);
    pending_room_pass(1'b1);
  endtask

  // Two forced cutovers of one output while packet P, committed before the first, is unread. P
  // leaves first once the egress opens. Unless the egress stays closed (mode 0), P has started on
  // the egress first, so the output is free to commit to the first frame start of the middle
  // source too. In mode 2 the egress then opens for one cycle in six, so that P is read while
  // the slots swap. The slot of P is current again after the second cutover, and packets of 128
  // words fill it up to the words of P still to be read.
  task automatic swap_twice(int o, int mode, int base_flow);
    int outputs[$];
    string events[2] = '{"the first forced cutover", "the second forced cutover"};
    talc_source now[$];
    talc_source next[2];
    talc_packet p;
    main_reset(16);
    outputs = '{o};
    now.push_back(new_source(base_flow, 1, 4, 4, 16'($urandom), $urandom));
    next[0] = new_source(base_flow + 1, 1, 4, 4, 16'($urandom), $urandom);
    next[1] = new_source(base_flow + 2, 1, 128, 128, 16'($urandom), $urandom);
    play(outputs, now);
    foreach (next[step])
      send(next[step].next(model));
    wait_ingress_idle();

    ready_mode = READY_LOW;
    wait_cycles(20);
    now[0].words_min = 128;
    now[0].words_max = 128;
    p = now[0].next(model);
    send(p);
    wait_ingress_idle();
    wait_cycles(30);
    if (mode != 0) begin
      ready_mode = READY_HIGH;
      while (egress_packet != p)
        @(posedge clk);
      pulse_low = 5;
      ready_mode = mode == 2 ? READY_PULSE : READY_LOW;
    end

    // after the first cutover a second frame start follows, which the output may commit to
    for (int step = 0; step < 2; step++) begin
      arm_forced(o, next[step].flow);
      send(next[step].next(model));
      wait_ingress_idle();
      expect_register_cutover(o, next[step].flow, events[step]);
      if (step == 0) begin
        send(next[step].next(model));
        wait_ingress_idle();
        wait_cycles(30);
      end
    end

    repeat (4)
      send(next[1].next(model), 4);
    wait_ingress_idle();
    wait_cycles(100);
    ready_mode = READY_HIGH;
    drain();
    check_output_registers(o);
  endtask

  task automatic test_swap_twice();
    int outputs[6] = '{1, 1, 6, 6, 3, 4};
    int modes[6] = '{1, 0, 2, 1, 2, 0};
    foreach (outputs[k])
      swap_twice(outputs[k], modes[k], 232 + 3 * k);
    check_spine_counters();
  endtask

  // A memory test started while a source has stopped inside a packet, and then while out_ready
  // is low inside a granted packet. The datapath is held only at packet boundaries and after the
  // granted packets have left, so the test waits for both.
  task automatic test_bist_wait();
    string waits[2] = '{"the open packet ended", "out_ready rose inside a granted packet"};
    talc_source sources[$];
    talc_packet p;
    longint allowance;
    longint waited_until;
    for (int o = 0; o < OUTPUTS; o++) begin
      sources.push_back(new_source(160 + o, 4, 1, 40, 16'($urandom), $urandom));
      set_pending(o, 160 + o, 1'b1, 32'd3 * o);
    end
    feed = sources;
    feed_enable = 1'b1;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 160 + o);

    for (int step = 0; step < 2; step++) begin
      if (step == 0) begin
        // source stopped for 6,000 cycles after word 10 of a 100-word packet
        feed_enable = 1'b0;
        wait_ingress_idle();
        sources[2].words_min = 100;
        sources[2].words_max = 100;
        p = sources[2].next(model);
        stall_word = 10;
        stall_cycles = 6000;
        stalled_end_cycle = -1;
        send(p);
        while (!(packet_open && word_packet == p && word_index == 10))
          @(posedge clk);
      end else begin
        // out_ready low for 4,000 cycles from inside a packet on the egress
        for (int o = 0; o < OUTPUTS; o++) begin
          sources[o].words_min = 60;
          sources[o].words_max = 90;
        end
        wait_cycles(600);
        while (!(egress_packet != null && egress_index == 20))
          @(posedge clk);
        ready_mode = READY_LOW;
      end
      allowance = 0;
      waited_until = -1;
      fork
        run_memory_test(32'h3, 32'h0, 1'b0, allowance);
        begin
          if (step == 0) begin
            while (stalled_end_cycle < 0)
              @(posedge clk);
            waited_until = stalled_end_cycle;
          end else begin
            wait_cycles(4000);
            ready_mode = READY_HIGH;
            waited_until = cycle;
          end
          allowance = waited_until - bist_start_request;
        end
        begin
          wait (bist_ready_fell);
          feed_enable = 1'b0;
        end
      join
      if (waited_until < bist_start_ack)
        fail($sformatf("%s at cycle %0d, before the start write was acknowledged at %0d", waits[step],
                       waited_until, bist_start_ack));
      if (bist_done_ack < waited_until + 5000)
        fail($sformatf("BIST_STATUS showed done %0d cycles after %s", bist_done_ack - waited_until, waits[step]));
      feed_enable = 1'b1;
      for (int o = 0; o < OUTPUTS; o++)
        wait_until_current(o, 160 + o);
    end
    drain();
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // Behind a closed egress, one output of each slice commits to its frame end, and a matched
  // cutover then completes while that packet is unread. A memory test starts, and out_ready rises
  // 200 to 1,000 cycles later. Each frame end must leave before the test clears the slots. The
  // second pass uses the other output of each slice.
  task automatic test_bist_committed();
    int outputs[2][4] = '{'{0, 3, 4, 7}, '{1, 2, 5, 6}};
    for (int pass = 0; pass < 2; pass++) begin
      int list[$];
      talc_source now[$];
      talc_source next[$];
      talc_packet frame_end[$];
      talc_packet start[$];
      talc_packet matched[$];
      longint left[4];
      longint allowance;
      bit finished;
      foreach (outputs[pass][i]) begin
        list.push_back(outputs[pass][i]);
        now.push_back(new_source(96 + 8 * pass + i, 2, 4, 4, 16'($urandom), $urandom));
      end
      play(list, now);

      // the next packet of each playing flow closes its frame, and T follows it
      foreach (list[i]) begin
        bit [31:0] pending_offset;
        bit [31:0] target;
        now[i].words_min = 20;
        now[i].words_max = 128;
        frame_end.push_back(now[i].next(model));
        now[i].words_min = 2;
        now[i].words_max = 8;
        start.push_back(now[i].next(model));
        pending_offset = $urandom;
        target = start[i].timestamp + model.outputs[list[i]].current_offset - pending_offset;
        next.push_back(new_source(100 + 8 * pass + i, 2, 2, 8, 16'($urandom), target - 32'd1500));
        set_pending(list[i], next[i].flow, 1'b1, pending_offset);
        send(next[i].next(model));
        matched.push_back(next[i].next(model));
        send(matched[i]);
      end
      wait_ingress_idle();
      wait_cycles(50);
      foreach (list[i])
        csr_write_register(output_address(list[i], CUTOVER), 32'h1);

      ready_mode = READY_LOW;
      wait_cycles(20);
      foreach (list[i])
        send(frame_end[i]);
      foreach (list[i])
        send(start[i]);
      wait_ingress_idle();

      // the cutover counts the frame end as sent
      foreach (list[i]) begin
        bit [31:0] count;
        bit [15:0] sequence_offset;
        string error;
        longint waited;
        int o;
        o = list[i];
        waited = cycle;
        count = 0;
        while (count != model.outputs[o].cutovers + 1 && cycle - waited < 3000)
          csr_read_register(output_address(o, CUTOVERS), count);
        if (count != model.outputs[o].cutovers + 1) begin
          fail($sformatf("output %0d made no matched cutover behind the closed egress", o));
          continue;
        end
        sequence_offset = frame_end[i].sequence_number + model.outputs[o].sequence_offset + 16'd1
                          - matched[i].sequence_number;
        expect_register(output_address(o, SEQUENCE_OFFSET), {16'd0, sequence_offset},
                        $sformatf("SEQUENCE_OFFSET of output %0d", o));
        error = model.register_matched_cutover(o, cycle);
        if (error != "")
          fail(error);
      end

      left = '{-1, -1, -1, -1};
      allowance = 0;
      finished = 1'b0;
      fork
        begin
          run_memory_test(32'h3, 32'h0, 1'b0, allowance);
          finished = 1'b1;
        end
        begin
          wait_cycles($urandom_range(1000, 200));
          ready_mode = READY_HIGH;
          allowance = cycle - bist_start_request;
        end
        while (!finished) begin
          @(posedge clk);
          foreach (list[i])
            if (left[i] < 0 && egress_packet == frame_end[i])
              left[i] = cycle;
        end
      join
      foreach (list[i]) begin
        if (left[i] < 0)
          fail($sformatf("output %0d: frame end %0d, committed before the memory test, never left", list[i],
                         frame_end[i].id));
        else if (left[i] > bist_done_ack)
          fail($sformatf("output %0d: frame end %0d left at cycle %0d, after BIST_STATUS showed done at %0d",
                         list[i], frame_end[i].id, left[i], bist_done_ack));
      end
      drain();
      foreach (list[i])
        check_output_registers(list[i]);
    end
    check_spine_counters();
  endtask

  // BIST_STATUS read back to back through memory tests without traffic. Every read must return 0
  // until done and 3 from then on. The first test gives BIST_CYCLES, and each later one aims a read
  // at the last few cycles before done, until a read has landed there.
  task automatic test_bist_status();
    longint duration;
    bit placed;
    duration = 0;
    placed = 1'b0;
    for (int test = 0; test < 8 && !placed; test++) begin
      longint start;
      bit [31:0] value;
      bit [31:0] cycles;
      int reads;
      bist_window = 1'b1;
      resume_seen = 1'b0;
      bist_ready_fell = 1'b0;
      csr_write_register(BIST_CONTROL, 32'h1);
      start = last_request_cycle;
      model.bist_hold(last_ack_cycle);

      // A read counts from the second reg_clk edge after the call
      if (test > 0)
        while (cycle + 9 < start + duration - 3)
          @(posedge reg_clk);
      value = 0;
      reads = 0;
      while (!value[0] && reads < 400) begin
        longint offset;
        csr_read_register(BIST_STATUS, value);
        reads++;
        offset = last_request_cycle - start;
        if (trace)
          $display("trace %0d BIST_STATUS %08x read %0d cycles after the start write", cycle, value, offset);
        if (test > 0 && offset >= duration - 3 && offset < duration)
          placed = 1'b1;
        if (value != 32'h0 && value != 32'h3)
          fail($sformatf("BIST_STATUS reads %08x %0d cycles after the start write, BIST_CYCLES %0d", value, offset,
                         duration));
      end
      if (value != 32'h3)
        fail($sformatf("BIST_STATUS reads %08x after %0d reads, expected 00000003", value, reads));
      if (!resume_seen)
        fail("BIST_STATUS shows done before in_ready rose again");
      csr_read_register(BIST_CYCLES, cycles);
      if (test > 0 && cycles != duration)
        fail($sformatf("BIST_CYCLES reads %0d, the previous test without traffic took %0d", cycles, duration));
      duration = cycles;
      bist_window = 1'b0;
    end
    if (!placed)
      fail("no read of BIST_STATUS was placed in the three cycles before done");
  endtask

  // ------------------------------------------------------------------ run: reset_main

  bit [31:0] reset_read_value;

  task automatic check_reset_values();
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
    expect_register(BIST_CONTROL, 32'h0, "BIST_CONTROL after reset");
    expect_register(BIST_STATUS, 32'h0, "BIST_STATUS after reset");
    expect_register(BIST_FAIL_MAP, 32'h0, "BIST_FAIL_MAP after reset");
    expect_register(BIST_CYCLES, 32'h0, "BIST_CYCLES after reset");
  endtask

  // Main reset at a chosen register-clock cycle of an access
  task automatic reset_during_access(bit write, bit [15:0] address, bit [31:0] data, int delay,
                                     output bit acknowledged_before);
    acknowledged_before = 1'b0;
    fork
      csr_access(write, address, data, reset_read_value);
      begin
        @(posedge reg_clk);
        repeat (delay) @(posedge reg_clk);
        #0.3;
        acknowledged_before = csr_acknowledged || csr_ack;
        if (trace)
          $display("trace %0d reset at access cycle %0d, csr_ack %0d, csr_req %0d", cycle, delay, csr_ack, csr_req);
        main_reset(16);
      end
    join
  endtask

  // An acknowledge that was high when the main reset started rises again while the request is held
  task automatic expect_ack_again();
    int waited;
    waited = 0;
    while (!csr_ack && waited < 40) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!csr_ack)
      fail("csr_ack did not rise again after the main reset while csr_req was held");
  endtask

  // Forced cutover of an output whose current source has sent nothing since the main reset.
  // The egress stays closed and the other output of the slice gets its packet ready first, so
  // the output cannot commit to its first packet before the cutover. The new frame start has
  // sequence number 0, the one value for which both readings of the last sent sequence number
  // give the same SEQUENCE_OFFSET.
  task automatic cutover_before_first_packet(int subject, output talc_source playing[$]);
    talc_source other[4];
    talc_source first[4];
    talc_source second[4];
    bit [31:0] value;
    ready_mode = READY_LOW;
    for (int s = 0; s < 4; s++) begin
      other[s] = new_source(168 + 2 * s + 1 - subject, 2, 2, 8, 16'($urandom), $urandom);
      first[s] = new_source(184 + 2 * s + subject, 2, 2, 8, 16'($urandom), $urandom);
      second[s] = new_source(200 + 2 * s + subject, 2, 1, 4, 16'hFFFF, $urandom);
      set_pending(2 * s + 1 - subject, 168 + 2 * s + 1 - subject, 1'b1, 32'd0);
    end
    for (int s = 0; s < 4; s++) begin
      send(other[s].next(model));
      send(other[s].next(model));
    end
    wait_ingress_idle();
    wait_cycles(100);

    for (int s = 0; s < 4; s++)
      set_pending(2 * s + subject, 184 + 2 * s + subject, 1'b1, 32'd1000);
    for (int s = 0; s < 4; s++) begin
      send(first[s].next(model));
      send(first[s].next(model));
    end
    wait_ingress_idle();
    wait_cycles(100);

    // The registers show the first cutover while the egress cannot
    for (int s = 0; s < 4; s++) begin
      int o;
      o = 2 * s + subject;
      csr_read_register(output_address(o, CURRENT_SOURCE), value);
      if (value[8]) begin
        string error;
        if (value != (32'h100 | (184 + o)))
          fail($sformatf("CURRENT_SOURCE of output %0d reads %08x before its first packet", o, value));
        error = model.register_cutover(o, cycle);
        if (error != "")
          fail(error);
      end
      set_pending(o, 200 + o, 1'b1, 32'd2000);
      csr_write_register(output_address(o, CUTOVER), 32'h3);
    end
    for (int s = 0; s < 4; s++) begin
      send(second[s].next(model));
      send(second[s].next(model));
    end
    wait_ingress_idle();
    wait_cycles(100);

    ready_mode = READY_HIGH;
    playing.delete();
    for (int s = 0; s < 4; s++) begin
      wait_until_current(2 * s + subject, 200 + 2 * s + subject, 3000);
      wait_until_current(2 * s + 1 - subject, 168 + 2 * s + 1 - subject, 3000);
      if (subject == 0)
        playing = {playing, second[s], other[s]};
      else
        playing = {playing, other[s], second[s]};
    end
    drain();
  endtask

  task automatic test_reset_main();
    talc_source sources[$];
    talc_source playing[$];
    bit acknowledged;
    bit [31:0] value;
    for (int o = 0; o < OUTPUTS; o++) begin
      sources.push_back(new_source(160 + o, 3, 1, 64, 16'($urandom), $urandom));
      set_pending(o, 160 + o, 1'b1, 32'd1);
    end
    feed = sources;
    feed_enable = 1'b1;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 160 + o);
    wait_cycles($urandom_range(200, 20));

    // main reset alone in mid-traffic, at its minimum length, then an access at once
    reset_in_mid_packet();
    csr_write_register(output_address(0, PENDING_OFFSET), 32'hCAFE_0001);
    expect_register(output_address(0, PENDING_OFFSET), 32'hCAFE_0001, "PENDING_OFFSET after the first access");
    csr_write_register(output_address(0, PENDING_OFFSET), 32'h0);
    check_reset_values();

    // first cutover after reset
    for (int o = 0; o < OUTPUTS; o++)
      set_pending(o, 160 + o, 1'b1, 32'd2);
    feed_enable = 1'b1;
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 160 + o);
    feed_enable = 1'b0;
    drain();

    // main reset in each register-clock cycle of a write and of a read
    for (int k = 0; k < 16; k++) begin
      reset_during_access(1'b1, output_address(1, PENDING_OFFSET), 32'h1000 + k, k, acknowledged);
      expect_register(output_address(1, PENDING_OFFSET), acknowledged ? 32'h0 : 32'h1000 + k,
                      $sformatf("PENDING_OFFSET after a reset at access cycle %0d", k));
      model.reset(cycle);
    end
    csr_write_register(output_address(1, PENDING_OFFSET), 32'h0);
    for (int k = 0; k < 16; k += 2) begin
      reset_during_access(1'b0, ID, 32'h0, k, acknowledged);
      if (reset_read_value != 32'h5441_4C43)
        fail($sformatf("ID read across a reset at access cycle %0d returned %08x", k, reset_read_value));
    end

    // request held high after the acknowledge across a main reset
    fork
      csr_access(1'b1, output_address(2, PENDING_SOURCE), 32'h1AB, value, 80);
      begin
        @(posedge csr_ack);
        repeat (5) @(posedge reg_clk);
        main_reset(16);
        expect_ack_again();
      end
    join
    model.reset(cycle);
    expect_register(output_address(2, PENDING_SOURCE), 32'h0, "PENDING_SOURCE after a held request");
    bist_window = 1'b1;
    fork
      csr_access(1'b1, BIST_CONTROL, 32'h1, value, 80);
      begin
        @(posedge csr_ack);
        repeat (3) @(posedge reg_clk);
        main_reset(16);
        wait_cycles(12);
        bist_window = 1'b0;
        expect_ack_again();
      end
    join
    model.reset(cycle);
    wait_cycles(7000);
    expect_register(BIST_STATUS, 32'h0, "BIST_STATUS after a held start request");
    expect_register(BIST_CONTROL, 32'h0, "BIST_CONTROL after a held start request");
    check_reset_values();

    // forced cutover before the first packet of a source, each after a reset in mid-traffic
    for (int o = 0; o < OUTPUTS; o++)
      set_pending(o, 160 + o, 1'b1, 32'd3);
    feed = sources;
    for (int subject = 0; subject < 2; subject++) begin
      feed_enable = 1'b1;
      if (subject == 0)
        for (int o = 0; o < OUTPUTS; o++)
          wait_until_current(o, 160 + o);
      wait_cycles($urandom_range(400, 200));
      reset_in_mid_packet();
      cutover_before_first_packet(subject, playing);
      feed = playing;
    end
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: reset_register

  task automatic raw_request(bit write, bit [15:0] address, bit [31:0] data);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
  endtask

  task automatic watch_no_ack(int cycles, string what);
    repeat (cycles) begin
      @(posedge reg_clk);
      if (csr_ack)
        fail($sformatf("csr_ack rose %s", what));
    end
  endtask

  task automatic test_reset_register();
    talc_source sources[$];
    bit [31:0] value;
    bit [31:0] reference;
    for (int o = 0; o < 4; o++) begin
      sources.push_back(new_source(176 + o, 4, 1, 48, 16'($urandom), $urandom));
      set_pending(o, 176 + o, 1'b1, 32'd5);
    end
    feed = sources;
    feed_enable = 1'b1;
    for (int o = 0; o < 4; o++)
      wait_until_current(o, 176 + o);

    // register reset alone in mid-traffic
    wait_cycles($urandom_range(100, 10));
    register_reset(8);
    csr_write_register(output_address(3, PENDING_OFFSET), 32'hBEEF_0000);
    expect_register(output_address(3, PENDING_OFFSET), 32'hBEEF_0000, "PENDING_OFFSET after the first access");
    for (int o = 0; o < 4; o++)
      check_register(output_address(o, PENDING_SOURCE), "PENDING_SOURCE after a register reset");
    reference = 32'hBEEF_0000;

    // request raised in each cycle of a register reset and dropped before its end
    for (int k = 0; k < 8; k++) begin
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (k) @(posedge reg_clk);
      raw_request(1'b1, output_address(3, PENDING_OFFSET), 32'h2000 + k);
      repeat (8 - k) @(posedge reg_clk);
      csr_req <= 1'b0;
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      watch_no_ack(40, "for a request dropped inside a register reset");
      expect_register(output_address(3, PENDING_OFFSET), reference,
                      $sformatf("PENDING_OFFSET after a request in register reset cycle %0d", k));
    end

    // request held through a register reset
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    raw_request(1'b1, output_address(3, PENDING_OFFSET), 32'h3000);
    model.write_begin(output_address(3, PENDING_OFFSET), 32'h3000, cycle);
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!csr_ack && waited < 200) begin
        @(posedge reg_clk);
        waited++;
      end
      if (!csr_ack)
        fail("a request held through a register reset was not acknowledged");
      model.write_end(output_address(3, PENDING_OFFSET), cycle);
      csr_req <= 1'b0;
      while (csr_ack)
        @(posedge reg_clk);
    end
    expect_register(output_address(3, PENDING_OFFSET), 32'h3000, "PENDING_OFFSET after a held request");
    reference = 32'h3000;

    // register reset in each cycle of an access
    for (int k = 0; k < 24; k++) begin
      @(posedge reg_clk);
      raw_request(1'b1, output_address(3, PENDING_OFFSET), 32'h4000 + k);
      repeat (k + 1) @(posedge reg_clk);
      if (csr_ack) begin
        csr_req <= 1'b0;
        while (csr_ack)
          @(posedge reg_clk);
        reference = 32'h4000 + k;
        continue;
      end
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      @(posedge reg_clk);
      csr_req <= 1'b0;
      repeat (7) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      watch_no_ack(40, "after a register reset inside an access");
      csr_read_register(output_address(3, PENDING_OFFSET), value);
      if (value != reference && value != 32'h4000 + k)
        fail($sformatf("PENDING_OFFSET reads %08x after a register reset at access cycle %0d", value, k));
      reference = value;
    end
    model.outputs[3].pending_offset = reference;

    // both resets together, in either order
    for (int order = 0; order < 3; order++) begin
      ingress_junk = 1'b0;
      fork
        begin
          if (order == 2)
            #5.3;
          main_reset(16);
        end
        begin
          if (order == 1)
            #3.1;
          register_reset(8);
        end
      join
      csr_write_register(output_address(0, WAIT_LIMIT), 32'h0000_0123 + order);
      expect_register(output_address(0, WAIT_LIMIT), 32'h0000_0123 + order, "WAIT_LIMIT after both resets");
      for (int o = 0; o < 4; o++)
        set_pending(o, 176 + o, 1'b1, 32'd6);
      feed_enable = 1'b1;
      for (int o = 0; o < 4; o++)
        wait_until_current(o, 176 + o);
    end
    drain();
    for (int o = 0; o < 4; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: reset_transfer

  // Main reset offset_ns after a register-clock edge of an access, held for the given clk cycles. It falls
  // before the next register-clock edge, so csr_ack as sampled here is its value when the reset starts.
  task automatic reset_at_offset(bit write, bit [15:0] address, bit [31:0] data, int delay, real offset_ns,
                                 int cycles, output bit acknowledged_before);
    acknowledged_before = 1'b0;
    fork
      csr_access(write, address, data, reset_read_value);
      begin
        @(posedge reg_clk);
        repeat (delay) @(posedge reg_clk);
        #(offset_ns);
        acknowledged_before = csr_acknowledged || csr_ack;
        if (trace)
          $display("trace %0d reset at access cycle %0d + %0.2f ns for %0d cycles, csr_ack %0d", cycle, delay,
                   offset_ns, cycles, csr_ack);
        main_reset(cycles);
      end
    join
  endtask

  // The main reset falls at four points of each register-clock cycle of a transfer and rises at many points of
  // a register-clock cycle. Every access completes. An access that csr_ack had not acknowledged when the reset
  // started is performed after the reset, so a write holds its data and a read returns the cleared register.
  // One that it had acknowledged is not performed again.
  task automatic test_reset_transfer();
    real offsets[4] = '{0.3, 1.3, 2.3, 3.05};
    bit acknowledged;
    bit [15:0] address;
    bit [31:0] data;
    address = output_address(1, PENDING_OFFSET);

    // fall in each quarter of each cycle of a write
    for (int k = 0; k < 12; k++)
      for (int i = 0; i < 4; i++) begin
        data = 32'h6000 + 4 * k + i;
        reset_at_offset(1'b1, address, data, k, offsets[i], 16, acknowledged);
        expect_register(address, acknowledged ? 32'h0 : data,
                        $sformatf("PENDING_OFFSET after a reset at access cycle %0d + %0.2f ns", k, offsets[i]));
        model.reset(cycle);
      end

    // the same for a read of a register that the reset clears
    for (int k = 0; k < 12; k++)
      for (int i = 0; i < 4; i += 2) begin
        data = 32'hA500_0000 + 4 * k + i;
        csr_write_register(address, data);
        reset_at_offset(1'b0, address, 32'h0, k, offsets[i], 16, acknowledged);
        if (reset_read_value != (acknowledged ? data : 32'h0))
          fail($sformatf("read across a reset at access cycle %0d + %0.2f ns returned %08x, csr_ack %0d", k,
                         offsets[i], reset_read_value, acknowledged));
        model.reset(cycle);
      end

    // a request outstanding through the reset, with the reset's end moved over a register-clock cycle. A spine
    // register is acknowledged soonest after the reset, a slice register some cycles later.
    for (int cycles = 16; cycles < 25; cycles++)
      for (int i = 0; i < 4; i++) begin
        data = 32'h7000 + 4 * cycles + i;
        reset_at_offset(1'b1, address, data, 1, offsets[i], cycles, acknowledged);
        if (acknowledged)
          fail("a write was acknowledged before the reset");
        expect_register(address, data, $sformatf("PENDING_OFFSET after a reset of %0d cycles", cycles));
        model.reset(cycle);
        reset_at_offset(1'b0, ID, 32'h0, 1, offsets[i], cycles, acknowledged);
        if (acknowledged)
          fail("a read was acknowledged before the reset");
        if (reset_read_value != 32'h5441_4C43)
          fail($sformatf("ID read across a reset of %0d cycles returned %08x", cycles, reset_read_value));
        model.reset(cycle);
      end

    csr_write_register(address, 32'h0);
    check_reset_values();
  endtask

  // ------------------------------------------------------------------ run: registers

  // Decoding, read-only registers and the cases where requests meet
  task automatic test_registers();
    talc_source a;
    talc_source b;
    talc_source c;
    bit [15:0] unmapped[10] = '{16'h0008, 16'h002C, 16'h0FFC, 16'h1030, 16'h107C, 16'h1080, 16'h4FFC, 16'h10C0,
                                16'h5000, 16'hFFFC};
    a = new_source(192, 4, 8, 24, 16'($urandom), $urandom);
    b = new_source(193, 4, 8, 24, 16'($urandom), $urandom);
    csr_hold_random = 1'b1;

    csr_write_register(ID, 32'h0);
    csr_write_register(CONFIG, 32'h0);
    csr_write_register(BIST_STATUS, 32'h3);
    csr_write_register(BIST_CONTROL, 32'h0);
    expect_register(ID + 16'h1, 32'h5441_4C43, "ID with low address bits set");
    check_register(CONFIG + 16'h3, "CONFIG with low address bits set");
    expect_register(BIST_STATUS, 32'h0, "BIST_STATUS after a write");

    // output registers and read-only writes
    for (int o = 0; o < OUTPUTS; o++) begin
      csr_write_register(output_address(o, PENDING_SOURCE), 32'hFFFF_FE00 | (o * 37));
      csr_write_register(output_address(o, PENDING_OFFSET), 32'h8000_0001 << o);
      csr_write_register(output_address(o, WAIT_LIMIT), 32'hFF00_0000 | (32'h1 << (3 * o)));
      csr_write_register(output_address(o, CUTOVER), 32'hFFFF_FFFE);
      for (int k = 4; k < 12; k++)
        csr_write_register(output_address(o, 4 * k), 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      csr_write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "an unmapped address");
    end
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    for (int o = 0; o < OUTPUTS; o++) begin
      csr_write_register(output_address(o, CUTOVER), 32'h0);
      csr_write_register(output_address(o, PENDING_SOURCE), 32'h0);
      csr_write_register(output_address(o, WAIT_LIMIT), 32'h0000_FFFF);
    end

    // pending source written while armed
    set_pending(1, 192, 1'b1, 32'd0);
    send_frames(a, 1);
    wait_ingress_idle();
    wait_until_current(1, 192);
    csr_write_register(output_address(1, CUTOVER), 32'h1);
    set_pending(1, 193, 1'b1, 32'd0);
    check_register(output_address(1, CUTOVER), "CUTOVER after a pending source write");

    // disarm during a search abandons it without a miss
    csr_write_register(output_address(1, WAIT_LIMIT), 32'd50000);
    set_pending(1, 194, 1'b1, 32'd0);
    send_frames(a, 1);
    send(a.next(model));
    wait_ingress_idle();
    wait_cycles(300);
    check_register(output_address(1, CUTOVER), "CUTOVER during a search");
    csr_write_register(output_address(1, CUTOVER), 32'h0);
    wait_cycles(300);
    check_output_registers(1);

    // a pending source write during a search abandons it too
    csr_write_register(output_address(1, CUTOVER), 32'h1);
    send_frames(a, 1);
    send(a.next(model));
    wait_ingress_idle();
    wait_cycles(300);
    set_pending(1, 194, 1'b1, 32'd0);
    wait_cycles(300);
    check_output_registers(1);

    // force written during a search takes effect at once
    set_pending(1, 193, 1'b1, 32'd0);
    send_frames(a, 1);
    send(a.next(model));
    wait_ingress_idle();
    wait_cycles(300);
    check_register(output_address(1, CUTOVER), "CUTOVER during a search");
    csr_write_register(output_address(1, CUTOVER), 32'h3);
    send_frames(b, 2);
    send_frames(a, 1);
    wait_ingress_idle();
    wait_until_current(1, 193, 3000);
    wait_cycles(300);

    // pending offset written during a search
    send_to_frame_end(b);
    c = new_source(195, 4, 8, 24, 16'($urandom), b.timestamp - 32'd500);
    c.position = 0;
    set_pending(1, 195, 1'b1, 32'd500);
    wait_ingress_idle();
    wait_cycles(100);
    csr_write_register(output_address(1, CUTOVER), 32'h1);
    send_frames(b, 1);
    send(b.next(model));
    wait_ingress_idle();
    wait_cycles(300);
    csr_write_register(output_address(1, PENDING_OFFSET), 32'd777);
    check_register(output_address(1, CUTOVER), "CUTOVER during a search");
    send_frames(c, 1);
    send(c.next(model));
    send_frames(b, 1);
    wait_ingress_idle();
    wait_until_current(1, 195, 3000);
    drain();
    check_output_registers(1);
    expect_register(output_address(1, CURRENT_OFFSET), 32'd777, "CURRENT_OFFSET of output 1");
    check_spine_counters();
  endtask

  // Every bit of the writable output registers, high and low on each output
  task automatic register_patterns();
    bit [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    foreach (patterns[i])
      for (int o = 0; o < OUTPUTS; o++) begin
        csr_write_register(output_address(o, PENDING_OFFSET), patterns[i]);
        csr_write_register(output_address(o, WAIT_LIMIT), patterns[i]);
        csr_write_register(output_address(o, PENDING_SOURCE), patterns[i] & 32'h0000_01FF);
        check_register(output_address(o, PENDING_OFFSET), $sformatf("PENDING_OFFSET of output %0d", o));
        check_register(output_address(o, WAIT_LIMIT), $sformatf("WAIT_LIMIT of output %0d", o));
        check_register(output_address(o, PENDING_SOURCE), $sformatf("PENDING_SOURCE of output %0d", o));
      end
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
  endtask

  // MALFORMED_DROPS of every output past 65,536. The flow plays in the current slots only, and
  // the low half stops at 0xFFFF for a while, so the carry into the upper half must be held until
  // the next drop.
  task automatic malformed_carry();
    talc_source a;
    int total = 65540;
    a = new_source(60, 1, 4, 4, 16'($urandom), $urandom);
    for (int o = 0; o < OUTPUTS; o++)
      set_pending(o, a.flow, 1'b1, 32'd0);
    send(a.next(model));
    send(a.next(model));
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++) begin
      wait_until_current(o, a.flow);
      set_pending(o, a.flow, 1'b0, 32'd0);
    end
    drain();

    for (int k = 0; k < total; k++)
      send(model.make_packet(a.flow, 1, 8, 1'b0, 16'(k), 32'd0), k == 65535 ? 40 : 0);
    wait_ingress_idle();
    drain();
    for (int o = 0; o < OUTPUTS; o++) begin
      expect_register(output_address(o, MALFORMED_DROPS), 32'(total), $sformatf("MALFORMED_DROPS of output %0d", o));
      check_output_registers(o);
    end
    check_spine_counters();
  endtask

  // An armed output must see the marker of a packet that leaves a full descriptor queue. The
  // output is armed behind a closed egress, and its current slot fills with one-packet frames,
  // while a dead pending source turns every search into a miss. As the egress opens, 128-word
  // packets of an unused flow with the marker clear pass the ingress. Two passes use both slots of
  // every output.
  task automatic marker_full_queue();
    talc_source playing[OUTPUTS];
    for (int pass = 0; pass < 2; pass++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        playing[o] = new_source(64 + 8 * pass + o, 1, 16, 16, 16'($urandom), $urandom);
        set_pending(o, playing[o].flow, 1'b1, 32'd0);
        if (pass == 1)
          csr_write_register(output_address(o, CUTOVER), 32'h3);
      end
      for (int k = 0; k < 2; k++)
        for (int o = 0; o < OUTPUTS; o++)
          send(playing[o].next(model));
      wait_ingress_idle();
      for (int o = 0; o < OUTPUTS; o++)
        wait_until_current(o, playing[o].flow);
      drain();

      ready_mode = READY_LOW;
      for (int o = 0; o < OUTPUTS; o++) begin
        set_pending(o, 90, 1'b1, 32'd0);
        csr_write_register(output_address(o, WAIT_LIMIT), 32'd60);
        csr_write_register(output_address(o, CUTOVER), 32'h1);
      end
      for (int k = 0; k < 7; k++)
        for (int o = 0; o < OUTPUTS; o++)
          send(playing[o].next(model));
      wait_ingress_idle();
      wait_cycles(100);

      repeat (8)
        send(model.make_packet(91, 128, 16, 1'b0, 16'd0, 32'd0));
      wait_cycles(20);
      ready_mode = READY_HIGH;
      wait_ingress_idle();
      for (int o = 0; o < OUTPUTS; o++)
        csr_write_register(output_address(o, CUTOVER), 32'h0);
      drain();
      for (int o = 0; o < OUTPUTS; o++)
        check_output_registers(o);
    end
  endtask

  // A cleared pending slot restarts right behind its committed packet P of 32 words, so four
  // packets of 120 words fill its ring up to P. A forced cutover armed after the third must take
  // the fourth. Before the clear, a spacer source has filled the slot behind P, so its write
  // position stands at P's first word. Four passes give every slot the role of the cleared slot.
  task automatic restart_room();
    talc_source now[OUTPUTS];
    talc_source next[OUTPUTS];
    talc_source filler;
    talc_source spacer;
    int outputs[$];
    int flow;
    flow = 1;
    for (int o = 0; o < OUTPUTS; o++) begin
      now[o] = new_source(flow, 1, 4, 4, 16'($urandom), $urandom);
      flow++;
      set_pending(o, now[o].flow, 1'b1, 32'd0);
    end
    for (int k = 0; k < 2; k++)
      for (int o = 0; o < OUTPUTS; o++)
        send(now[o].next(model));
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, now[o].flow);
    drain();

    for (int pass = 0; pass < 4; pass++) begin
      outputs.delete();
      for (int s = 0; s < 4; s++)
        outputs.push_back(2 * s + pass / 2);

      // one more cutover swaps the slots for the second pass of an output
      if (pass % 2 == 1) begin
        foreach (outputs[i]) begin
          now[outputs[i]] = new_source(flow, 1, 4, 4, 16'($urandom), $urandom);
          flow++;
          arm_forced(outputs[i], now[outputs[i]].flow);
        end
        for (int k = 0; k < 2; k++)
          foreach (outputs[i])
            send(now[outputs[i]].next(model));
        wait_ingress_idle();
        foreach (outputs[i])
          wait_until_current(outputs[i], now[outputs[i]].flow);
        drain();
      end

      // the first packet of each new flow closes a frame
      foreach (outputs[i]) begin
        next[outputs[i]] = new_source(flow, 1, 1, 1, 16'($urandom), $urandom);
        flow++;
        send(next[outputs[i]].next(model));
      end
      filler = new_source(flow, 1, 120, 120, 16'($urandom), $urandom);
      flow++;
      spacer = new_source(flow, 1, 120, 120, 16'($urandom), $urandom);
      flow++;
      wait_ingress_idle();

      // P of 32 words
      ready_mode = READY_LOW;
      wait_cycles(20);
      foreach (outputs[i]) begin
        now[outputs[i]].words_min = 32;
        now[outputs[i]].words_max = 32;
        send(now[outputs[i]].next(model));
      end
      wait_ingress_idle();
      wait_cycles(30);

      foreach (outputs[i])
        arm_forced(outputs[i], next[outputs[i]].flow);
      foreach (outputs[i])
        send(next[outputs[i]].next(model));
      wait_ingress_idle();
      wait_cycles(40);
      foreach (outputs[i])
        expect_register_cutover(outputs[i], next[outputs[i]].flow, "a forced cutover with the egress closed");

      // four spacer packets of 120 words fill the ring up to P
      foreach (outputs[i])
        csr_write_register(output_address(outputs[i], PENDING_SOURCE), 32'h100 | spacer.flow);
      repeat (4)
        send(spacer.next(model));
      wait_ingress_idle();
      wait_cycles(40);

      // the slot of P restarts behind it, and the fourth filler packet ends at its first word
      foreach (outputs[i])
        csr_write_register(output_address(outputs[i], PENDING_SOURCE), 32'h100 | filler.flow);
      repeat (3)
        send(filler.next(model));
      wait_ingress_idle();
      wait_cycles(40);
      foreach (outputs[i])
        csr_write_register(output_address(outputs[i], CUTOVER), 32'h3);
      send(filler.next(model));
      wait_ingress_idle();
      wait_cycles(40);
      foreach (outputs[i])
        expect_register_cutover(outputs[i], filler.flow, "a forced cutover to a packet that ends at a committed packet");

      ready_mode = READY_HIGH;
      drain();
      foreach (outputs[i]) begin
        check_output_registers(outputs[i]);
        now[outputs[i]] = filler;
      end
    end
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ runs: cutover timestamp

  // Compares CUTOVER_TIMESTAMP of an output with the value that the stimulus gives and with the model
  task automatic check_cutover_timestamp(int o, bit [31:0] expected, string what);
    bit [31:0] value;
    csr_read_register(output_address(o, CUTOVER_TIMESTAMP), value);
    if (value != expected)
      fail($sformatf("CUTOVER_TIMESTAMP of output %0d reads %08x %s, expected %08x", o, value, what, expected));
    if (model.outputs[o].cutover_timestamp != expected)
      fail($sformatf("model holds CUTOVER_TIMESTAMP %08x for output %0d %s, the stimulus gives %08x",
                     model.outputs[o].cutover_timestamp, o, what, expected));
  endtask

  // The register against the timestamp that the egress showed on the first packet of the new source
  task automatic check_egress_timestamp(int o, int count, bit [31:0] expected, string what);
    if (egress_cutovers[o] != count)
      fail($sformatf("output %0d sent %0d first packets of a new source %s, expected %0d", o, egress_cutovers[o],
                     what, count));
    else if (egress_cutover_timestamp[o] != expected)
      fail($sformatf("output %0d sent the first packet of its new source with timestamp %08x %s, expected %08x", o,
                     egress_cutover_timestamp[o], what, expected));
  endtask

  // Reads CUTOVER_TIMESTAMP of one output back to back while a cutover moves it from old_value to
  // new_value, each time after a read of CUTOVERS when with_count is set. A read must return one of
  // the two whole values, and the new one once CUTOVERS has counted the cutover, once an earlier read
  // has returned it, and once the first packet of the new source has left at the egress.
  task automatic watch_cutover_timestamp(int o, bit [31:0] old_value, bit [31:0] new_value, bit with_count,
                                         int limit = 6000);
    longint start;
    longint count_before;
    int egress_before;
    bit counted;
    bit seen_new;
    int reads_after;
    int reads;
    if (old_value == new_value)
      fail($sformatf("output %0d: the cutover keeps CUTOVER_TIMESTAMP at %08x, so the reads cannot tell", o,
                     new_value));
    start = cycle;
    count_before = model.outputs[o].cutovers;
    egress_before = egress_cutovers[o];
    counted = 1'b0;
    seen_new = 1'b0;
    reads_after = 0;
    reads = 0;
    while (reads_after < 3 && cycle - start < limit) begin
      bit [31:0] count;
      bit [31:0] value;
      bit left;
      if (with_count) begin
        csr_read_register(output_address(o, CUTOVERS), count);
        if (count != count_before && count != count_before + 1)
          fail($sformatf("CUTOVERS of output %0d reads %0d during one cutover from %0d", o, count, count_before));
        if (count == count_before + 1)
          counted = 1'b1;
      end
      left = egress_cutovers[o] != egress_before;
      csr_read_register(output_address(o, CUTOVER_TIMESTAMP), value);
      reads++;
      if (value != old_value && value != new_value)
        fail($sformatf("CUTOVER_TIMESTAMP of output %0d reads %08x during a cutover from %08x to %08x", o, value,
                       old_value, new_value));
      else if (value == old_value && counted)
        fail($sformatf("CUTOVER_TIMESTAMP of output %0d reads the old value %08x after CUTOVERS counted it", o,
                       value));
      else if (value == old_value && seen_new)
        fail($sformatf("CUTOVER_TIMESTAMP of output %0d went back to %08x", o, value));
      else if (value == old_value && left)
        fail($sformatf("CUTOVER_TIMESTAMP of output %0d reads %08x after the new source left at cycle %0d", o,
                       value, egress_cutover_cycle[o]));
      if (value == new_value)
        seen_new = 1'b1;
      if (seen_new && (counted || !with_count))
        reads_after++;
    end
    if (!seen_new)
      fail($sformatf("CUTOVER_TIMESTAMP of output %0d did not read %08x within %0d cycles", o, new_value, limit));
    else if (with_count && !counted)
      fail($sformatf("CUTOVERS of output %0d did not count the cutover within %0d cycles", o, limit));
    if (trace)
      $display("trace %0d output %0d CUTOVER_TIMESTAMP %08x to %08x over %0d reads", cycle, o, old_value, new_value,
               reads);
  endtask

  // Matched cutover of output o from its current source to a new one. The current frame ends and
  // its next frame start T is held, and the new source stores a frame start with the target of T.
  task automatic matched_timestamp_cutover(int o, talc_source now, ref talc_source next, input int flow);
    talc_packet lead[$];
    bit [31:0] pending_offset;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit done;
    int sent;
    old_value = model.outputs[o].cutover_timestamp;
    sent = egress_cutovers[o];
    pending_offset = $urandom;
    done = 1'b0;
    while (!done) begin
      done = now.frame_ends_next();
      lead.push_back(now.next(model));
    end
    lead.push_back(now.next(model));
    new_value = lead[$].timestamp + model.outputs[o].current_offset;
    next = new_source(flow, 2, 2, 8, 16'($urandom), new_value - pending_offset - 32'd1500);

    set_pending(o, flow, 1'b1, pending_offset);
    send_frames(next, 2);
    wait_ingress_idle();
    wait_cycles(50);
    csr_write_register(output_address(o, CUTOVER), 32'h1);
    fork
      watch_cutover_timestamp(o, old_value, new_value, 1'b1);
      begin
        foreach (lead[k])
          send(lead[k], k == lead.size() - 1 ? $urandom_range(400, 0) : 0);
        wait_ingress_idle();
      end
    join
    wait_until_current(o, flow, 3000);
    check_cutover_timestamp(o, new_value, "after a matched cutover");
    check_egress_timestamp(o, sent + 1, new_value, "after a matched cutover");
  endtask

  // Forced cutover of output o while its current source keeps sending. The new source closes a
  // frame before the arm, so its first frame start comes after it.
  task automatic forced_timestamp_cutover(int o, talc_source now, ref talc_source next, input int flow);
    talc_packet start;
    bit [31:0] pending_offset;
    bit [31:0] old_value;
    bit [31:0] new_value;
    int sent;
    old_value = model.outputs[o].cutover_timestamp;
    sent = egress_cutovers[o];
    pending_offset = $urandom;
    next = new_source(flow, 2, 2, 8, 16'($urandom), $urandom);

    set_pending(o, flow, 1'b1, pending_offset);
    send(next.next(model));
    wait_ingress_idle();
    wait_cycles(50);
    csr_write_register(output_address(o, CUTOVER), 32'h3);
    start = next.next(model);
    new_value = start.timestamp + pending_offset;
    fork
      watch_cutover_timestamp(o, old_value, new_value, 1'b0);
      begin
        send(now.next(model));
        send(now.next(model));
        send(start, $urandom_range(400, 0));
        send(now.next(model));
        send(next.next(model));
        wait_ingress_idle();
      end
    join
    wait_until_current(o, flow, 3000);
    check_cutover_timestamp(o, new_value, "after a forced cutover");
    check_egress_timestamp(o, sent + 1, new_value, "after a forced cutover");
  endtask

  // Matched and forced cutovers on every output, then a miss and register writes that must leave
  // the value, and a main reset that must clear it
  task automatic test_cutover_timestamp();
    talc_source playing[OUTPUTS];
    talc_source next;
    bit [31:0] offset[OUTPUTS];
    bit [31:0] expected[OUTPUTS];
    bit [31:0] value;

    // first cutover of an output with no current source
    for (int o = 0; o < OUTPUTS; o++) begin
      check_cutover_timestamp(o, 32'h0, "after the main reset");
      playing[o] = new_source(80 + o, 2, 2, 8, 16'($urandom), $urandom, $urandom);
      offset[o] = $urandom;
      set_pending(o, 80 + o, 1'b1, offset[o]);
      send(playing[o].next(model));
    end
    wait_ingress_idle();
    wait_cycles(100);
    for (int o = 0; o < OUTPUTS; o++) begin
      talc_packet start;
      check_cutover_timestamp(o, 32'h0, "before the first frame start");
      start = playing[o].next(model);
      expected[o] = start.timestamp + offset[o];
      send(start);
    end
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 80 + o);
    for (int o = 0; o < OUTPUTS; o++) begin
      check_cutover_timestamp(o, expected[o], "after the first cutover");
      check_egress_timestamp(o, 1, expected[o], "after the first cutover");
    end
    drain();

    // matched, then forced, one output at a time
    for (int o = 0; o < OUTPUTS; o++) begin
      matched_timestamp_cutover(o, playing[o], next, 88 + o);
      playing[o] = next;
      drain();
      forced_timestamp_cutover(o, playing[o], next, 96 + o);
      playing[o] = next;
      drain();
    end

    // A search against a dead source misses, and writes of every writable register follow. None
    // of them may move the value, while the current flows send frames with new timestamps.
    for (int o = 0; o < OUTPUTS; o++) begin
      expected[o] = model.outputs[o].cutover_timestamp;
      set_pending(o, 120 + o, 1'b1, $urandom);
      csr_write_register(output_address(o, WAIT_LIMIT), 32'd100);
      csr_write_register(output_address(o, CUTOVER), 32'h1);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      send_to_frame_end(playing[o]);
      send_frames(playing[o], 1);
    end
    wait_ingress_idle();
    wait_cycles(400);
    for (int o = 0; o < OUTPUTS; o++) begin
      csr_read_register(output_address(o, MISSES), value);
      if (value == 0)
        fail($sformatf("output %0d counted no miss against a dead source", o));
      check_cutover_timestamp(o, expected[o], "after a miss");
      csr_write_register(output_address(o, CUTOVER), 32'h0);
      csr_write_register(output_address(o, PENDING_OFFSET), $urandom);
      csr_write_register(output_address(o, PENDING_SOURCE), 32'h100 | (120 + o));
      csr_write_register(output_address(o, WAIT_LIMIT), 32'h00FF_FFFF);
      check_cutover_timestamp(o, expected[o], "after register writes");
    end
    foreach (playing[o])
      send_frames(playing[o], 2);
    drain();
    for (int o = 0; o < OUTPUTS; o++) begin
      check_cutover_timestamp(o, expected[o], "after more frames of the current source");
      check_output_registers(o);
    end
    check_spine_counters();

    main_reset(16);
    for (int o = 0; o < OUTPUTS; o++)
      if (expected[o] != 0)
        check_cutover_timestamp(o, 32'h0, "after a main reset that followed cutovers");
  endtask

  // With the egress closed, every output takes its first frame start after the main reset. The new
  // value must read once CUTOVERS has counted the cutover, while the packet has not left.
  task automatic test_timestamp_before_egress();
    talc_source playing[OUTPUTS];
    bit [31:0] expected[OUTPUTS];
    bit [31:0] offset[OUTPUTS];
    ready_mode = READY_LOW;
    for (int o = 0; o < OUTPUTS; o++) begin
      playing[o] = new_source(104 + o, 2, 2, 8, 16'($urandom), $urandom);
      offset[o] = $urandom;
      set_pending(o, 104 + o, 1'b1, offset[o]);
      send(playing[o].next(model));
    end
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++) begin
      talc_packet start;
      start = playing[o].next(model);
      expected[o] = start.timestamp + offset[o];
      fork
        watch_cutover_timestamp(o, 32'h0, expected[o], 1'b1);
        send(start, $urandom_range(400, 0));
      join
      if (egress_cutovers[o] != 0)
        fail($sformatf("output %0d sent a packet while out_ready was low", o));
      expect_register_cutover(o, 104 + o, "its first frame start with the egress closed");
    end
    for (int o = 0; o < OUTPUTS; o++)
      check_cutover_timestamp(o, expected[o], "with the egress closed");
    ready_mode = READY_HIGH;
    foreach (playing[o])
      send_frames(playing[o], 1);
    drain();
    for (int o = 0; o < OUTPUTS; o++) begin
      check_egress_timestamp(o, 1, expected[o], "once the egress opened");
      check_output_registers(o);
    end
  endtask

  // A memory test leaves the value. Each output then has no current source and keeps the value of
  // its last cutover before the test until its next cutover, which sets the new one. Output 3 has
  // its pending source disabled for a while, so it stays without a current source as its flow goes on.
  task automatic test_timestamp_memory_test();
    talc_source playing[$];
    bit [31:0] kept[OUTPUTS];
    bit [31:0] expected[OUTPUTS];
    bit [31:0] offset[OUTPUTS];
    bit [31:0] value;
    longint no_allowance = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      playing.push_back(new_source(112 + o, 2, 2, 8, 16'($urandom), $urandom));
      set_pending(o, 112 + o, 1'b1, $urandom);
    end
    send_round(playing, 3);
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      wait_until_current(o, 112 + o);
    drain();
    for (int o = 0; o < OUTPUTS; o++) begin
      kept[o] = model.outputs[o].cutover_timestamp;
      check_egress_timestamp(o, 1, kept[o], "before the memory test");
      check_cutover_timestamp(o, kept[o], "before the memory test");
    end

    run_memory_test(32'h3, 32'h0, 1'b0, no_allowance);
    for (int o = 0; o < OUTPUTS; o++) begin
      csr_read_register(output_address(o, CURRENT_SOURCE), value);
      if (value != 112 + o)
        fail($sformatf("CURRENT_SOURCE of output %0d reads %08x after a memory test", o, value));
      check_cutover_timestamp(o, kept[o], "after the memory test");
      offset[o] = $urandom;
      csr_write_register(output_address(o, PENDING_OFFSET), offset[o]);
    end
    csr_write_register(output_address(3, PENDING_SOURCE), 112 + 3);

    // each flow's packet after its marker is the next frame start
    for (int o = 0; o < OUTPUTS; o++) begin
      talc_packet start;
      start = playing[o].next(model);
      expected[o] = start.timestamp + offset[o];
      send(start);
    end
    send_round(playing, 2);
    wait_ingress_idle();
    for (int o = 0; o < OUTPUTS; o++)
      if (o != 3)
        wait_until_current(o, 112 + o);
    drain();
    for (int o = 0; o < OUTPUTS; o++) begin
      if (o == 3) begin
        check_cutover_timestamp(o, kept[o], "with no current source after the memory test");
        continue;
      end
      check_cutover_timestamp(o, expected[o], "after the first cutover that followed the memory test");
      check_egress_timestamp(o, 2, expected[o], "after the memory test");
    end

    // output 3 takes its next frame start once its pending source is enabled
    csr_write_register(output_address(3, PENDING_SOURCE), 32'h100 | (112 + 3));
    send_to_frame_end(playing[3]);
    begin
      talc_packet start;
      start = playing[3].next(model);
      expected[3] = start.timestamp + offset[3];
      send(start);
    end
    send_to_frame_end(playing[3]);
    wait_ingress_idle();
    wait_until_current(3, 112 + 3);
    drain();
    check_cutover_timestamp(3, expected[3], "after its first cutover that followed the memory test");
    check_egress_timestamp(3, 2, expected[3], "after the memory test");
    for (int o = 0; o < OUTPUTS; o++)
      check_output_registers(o);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ runs: cutover under back-to-back traffic

  // Ids of the packets that leave on one port, in order, while watching is set. A word is
  // transferred at the edge after a falling edge that shows out_valid and out_ready high.
  int watched[$];
  bit watching = 1'b0;

  task automatic watch_port(int port);
    bit first;
    first = 1'b1;
    watched.delete();
    while (watching) begin
      @(negedge clk);
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (first && out_port == 3'(port))
          watched.push_back(talc_packet::id_of_first_word(out_data));
        first = out_last;
      end
    end
  endtask

  // Sends packets with the given idle cycles before each, and records what leaves on the port until
  // the egress has drained
  task automatic send_watched(int port, talc_packet packets[$], int idle[$]);
    watching = 1'b1;
    fork
      watch_port(port);
      begin
        foreach (packets[k])
          send(packets[k], idle[k]);
        wait_ingress_idle();
        drain();
        watching = 1'b0;
      end
    join
  endtask

  function automatic string id_list(int ids[$]);
    string text;
    text = "";
    foreach (ids[k])
      text = {text, k == 0 ? "" : " ", $sformatf("%0d", ids[k])};
    return text;
  endfunction

  function automatic void expect_watched(int port, int expected[$], string what);
    bit same;
    same = watched.size() == expected.size();
    foreach (expected[k])
      if (same && watched[k] != expected[k])
        same = 1'b0;
    if (!same)
      fail($sformatf("output %0d sent packets [%s] %s, expected [%s]", port, id_list(watched), what,
                     id_list(expected)));
  endfunction

  // Next packet of a source with its length and marker given, keeping its sequence and frame timing
  function automatic talc_packet packet_of(talc_source source, int words, int last_bytes, bit marker);
    talc_packet p;
    p = model.make_packet(source.flow, words, last_bytes, marker, source.sequence_number, source.timestamp);
    source.sequence_number++;
    if (marker)
      source.timestamp += source.timestamp_step;
    return p;
  endfunction

  // A forced cutover takes the first frame start F that the pending slot stores after the arm, and
  // the current slot must post nothing that it stored from F on. With the playing flow as pending
  // source (PENDING_SOURCE names it after every cutover), F must leave once, as the first packet of
  // the cutover. With another pending source, a current packet Q that ends right after F, or one and
  // two cycles later, must never leave.
  task automatic forced_cut_point();
    talc_source now;
    talc_source next;
    talc_packet packets[$];
    int idle[$];
    int expected[$];
    int outputs[3] = '{0, 2, 4};
    int played[$];
    talc_source playing[$];

    now = new_source(100, 2, 4, 4, 16'($urandom), $urandom);
    set_pending(3, now.flow, 1'b1, 32'd0);
    send(packet_of(now, 4, 16, 1'b1));
    send(packet_of(now, 4, 16, 1'b0));
    send(packet_of(now, 4, 16, 1'b0));
    wait_ingress_idle();
    wait_until_current(3, now.flow);
    drain();
    csr_write_register(output_address(3, PENDING_SOURCE), 32'h164);
    csr_write_register(output_address(3, PENDING_OFFSET), 32'h0);
    csr_write_register(output_address(3, CUTOVER), 32'h3);
    packets = '{packet_of(now, 2, 16, 1'b1), packet_of(now, 14, 16, 1'b0), packet_of(now, 14, 16, 1'b1)};
    idle = '{0, 0, 0};
    send_watched(3, packets, idle);
    expected = '{packets[0].id, packets[1].id, packets[2].id};
    expect_watched(3, expected, "after a forced cutover to its own flow");
    expect_register(output_address(3, CUTOVERS), 32'd2, "CUTOVERS of output 3");
    check_output_registers(3);

    foreach (outputs[gap]) begin
      int o;
      talc_packet start;
      talc_packet late;
      o = outputs[gap];
      now = new_source(101 + 2 * gap, 2, 4, 4, 16'($urandom), $urandom);
      next = new_source(102 + 2 * gap, 2, 4, 4, 16'($urandom), $urandom);
      played = '{o};
      playing = '{now};
      play(played, playing);
      set_pending(o, next.flow, 1'b1, 32'd0);
      send(packet_of(next, 1, 12, 1'b1));
      wait_ingress_idle();
      csr_write_register(output_address(o, CUTOVER), 32'h3);
      start = packet_of(next, 16, 16, 1'b0);
      late = packet_of(now, 1, 12, 1'b0);
      packets = '{start, late};
      idle = '{0, gap};
      send_watched(o, packets, idle);
      expected = '{start.id};
      expect_watched(o, expected, $sformatf("with a current packet %0d cycles behind the frame start", gap));
      wait_until_current(o, next.flow, 100);
      check_output_registers(o);
    end
    check_spine_counters();
  endtask

  // Under a forced arm the output keeps sending its current flow until the pending slot stores a frame
  // start (interface specification, section Forced cutover). On each output in turn, the pending
  // source sends nothing while six packets of the current flow arrive, and each must leave. The
  // pending source's frame start then completes the cutover.
  task automatic forced_keeps_current();
    for (int o = 0; o < OUTPUTS; o++) begin
      talc_source now;
      talc_source next;
      talc_packet packets[$];
      int idle[$];
      int expected[$];
      int played[$];
      talc_source playing[$];
      now = new_source(120 + 2 * o, 2, 4, 4, 16'($urandom), $urandom);
      next = new_source(121 + 2 * o, 2, 4, 4, 16'($urandom), $urandom);
      played = '{o};
      playing = '{now};
      play(played, playing);
      arm_forced(o, next.flow);
      packets.delete();
      idle.delete();
      expected.delete();
      for (int k = 0; k < 6; k++) begin
        packets.push_back(packet_of(now, 4, 16, k % 2 == 1));
        idle.push_back(0);
        expected.push_back(packets[k].id);
      end
      send_watched(o, packets, idle);
      expect_watched(o, expected, "under a forced arm with no pending frame start");
      send(packet_of(next, 2, 16, 1'b1));
      send(packet_of(next, 2, 16, 1'b0));
      wait_ingress_idle();
      wait_until_current(o, next.flow, 200);
      drain();
      check_output_registers(o);
    end
    check_spine_counters();
  endtask

  // A forced cutover to the playing flow, with the CUTOVER write swept one cycle at a time across the
  // store of that flow's next frame start F (interface specification, section Forced cutover). Output 3
  // plays the flow with the same flow pending and no offset, the usual state after a cutover. Each step
  // writes CUTOVER with arm and force while F and a packet with the marker arrive. Whether the cutover
  // takes F or waits for the next frame start, which the step sends once the write is acknowledged, each
  // packet must leave once and in order, and CUTOVERS must rise by one. With
  // second_frame, a second frame start G and a packet with the marker follow at once, so that a cutover
  // armed after F's store takes G while the packet between them still waits to be posted.
  task automatic forced_arm_sweep(bit second_frame);
    talc_source now;
    talc_packet packets[$];
    int idle[$];
    int expected[$];

    now = new_source(110, 2, 4, 4, 16'($urandom), $urandom);
    set_pending(3, now.flow, 1'b1, 32'd0);
    send(packet_of(now, 4, 16, 1'b1));
    send(packet_of(now, 4, 16, 1'b0));
    send(packet_of(now, 3, 16, 1'b1));
    wait_ingress_idle();
    wait_until_current(3, now.flow);
    drain();
    for (int lead = 0; lead < 28; lead++) begin
      packets = '{packet_of(now, 5, 16, 1'b0), packet_of(now, 3, 16, 1'b1)};
      idle = '{lead, 0};
      if (second_frame) begin
        packets.push_back(packet_of(now, 2, 16, 1'b0));
        packets.push_back(packet_of(now, 2, 16, 1'b1));
        idle = '{lead, 0, 0, 0};
      end
      fork
        csr_write_register(output_address(3, CUTOVER), 32'h3);
        send_watched(3, packets, idle);
      join
      expected.delete();
      foreach (packets[k])
        expected.push_back(packets[k].id);
      expect_watched(3, expected, $sformatf("with the forced arm written %0d cycles before the frame start", lead));
      // A cutover still armed takes the next frame start, so that every step starts unarmed with one
      // cutover more
      packets = '{packet_of(now, 4, 16, 1'b0), packet_of(now, 3, 16, 1'b1)};
      send_watched(3, packets, '{0, 0});
      expected = '{packets[0].id, packets[1].id};
      expect_watched(3, expected, $sformatf("after the forced arm written %0d cycles before the frame start", lead));
      expect_register(output_address(3, CUTOVERS), 32'(lead + 2),
                      $sformatf("CUTOVERS of output 3 after the arm written %0d cycles before the frame start", lead));
    end
    check_output_registers(3);
    check_spine_counters();
  endtask

  // A forced cutover must send every current packet stored before the pending slot's frame start F,
  // even those still waiting to be posted behind the packet being sent (interface specification,
  // section Forced cutover). The current flow sends a 32-word packet A and two 2-word packets B and
  // C, and F follows C after a gap swept from 0 to 48 cycles, then a packet with the marker M. A, B,
  // C, F and M must leave once and in that order. Output 4 has another flow pending, whose last
  // packet had the marker. Output 6 has the playing flow pending, which sends a frame start ahead of
  // the arm, so that C carries the marker and F is the flow's own next frame start.
  task automatic forced_queued_behind();
    int outputs[2] = '{4, 6};
    foreach (outputs[variant]) begin
      int o;
      bit own;
      talc_source flows[2];
      o = outputs[variant];
      own = variant == 1;
      flows[0] = new_source(130 + 2 * variant, 2, 4, 4, 16'($urandom), $urandom);
      flows[1] = own ? flows[0] : new_source(131 + 2 * variant, 2, 4, 4, 16'($urandom), $urandom);
      begin
        int played[$];
        talc_source playing[$];
        played = '{o};
        playing = '{flows[0]};
        play(played, playing);
      end
      for (int step = 0; step < 25; step++) begin
        talc_source now;
        talc_source next;
        talc_packet packets[$];
        int idle[$];
        int expected[$];
        bit [31:0] cutovers;
        now = flows[step % 2];
        next = flows[(step + 1) % 2];
        csr_read_register(output_address(o, CUTOVERS), cutovers);
        set_pending(o, next.flow, 1'b1, 32'd0);
        // The packet before A must close a frame of the pending source, or open one of the playing flow
        send(packet_of(next, 1, 12, !own));
        wait_ingress_idle();
        // The model must see that packet stored before the arm, or it may read its egress as the cutover
        wait_cycles(20);
        csr_write_register(output_address(o, CUTOVER), 32'h3);
        packets = '{packet_of(now, 32, 16, 1'b0), packet_of(now, 2, 16, 1'b0), packet_of(now, 2, 16, own),
                    packet_of(next, 4, 16, 1'b0), packet_of(next, 2, 16, 1'b1)};
        idle = '{0, 0, 0, 2 * step, 0};
        send_watched(o, packets, idle);
        expected.delete();
        foreach (packets[k])
          expected.push_back(packets[k].id);
        expect_watched(o, expected, $sformatf("with %s pending and the frame start %0d cycles behind C",
                                              own ? "the playing flow" : "another flow", 2 * step));
        if (!own)
          wait_until_current(o, next.flow, 100);
        expect_register(output_address(o, CUTOVERS), cutovers + 1,
                        $sformatf("CUTOVERS of output %0d with the frame start %0d cycles behind C", o, 2 * step));
      end
      check_output_registers(o);
    end
    check_spine_counters();
  endtask

  // A write of PENDING_SOURCE does not discard the packets that a forced cutover keeps, and a word
  // of a packet that the output has committed to sending is never overwritten (interface
  // specification, sections Forced cutover and Committed words in the pending slot). Output 4
  // plays one flow, and a forced cutover to a second flow takes its frame start F behind a 32-word
  // current packet A and two 2-word packets B and C, so the old slot keeps what A leaves waiting.
  // A third flow then sends 3-word packets back to back, and PENDING_SOURCE is written at a time
  // swept from 0 to 60 cycles after F's last word, so that the write lands after the swap: to the
  // third flow, to it without enable, and to the flow that now plays, whose packets then follow on
  // the port. Each sweep runs once with out_ready high and once with it held low for 160 cycles
  // from A's first word, in steps of one cycle for the first and of three for the others. A, B, C,
  // F and the packet behind F must leave once, in that order and with their own words.
  localparam int KEPT_OUTPUT = 4;

  task automatic pending_write_kept();
    talc_source flows[2];
    talc_source third;
    int step;
    step = 0;
    flows[0] = new_source(140, 2, 4, 4, 16'($urandom), $urandom);
    flows[1] = new_source(141, 2, 4, 4, 16'($urandom), $urandom);
    third = new_source(142, 4, 3, 3, 16'($urandom), $urandom);
    begin
      int played[$];
      talc_source playing[$];
      played = '{KEPT_OUTPUT};
      playing = '{flows[0]};
      play(played, playing);
    end
    // One task call a step, so that the loops unroll no copies of the step
    // Every delay with the third flow written and out_ready high, every third delay in the other runs
    for (int run = 0; run < 6; run++) begin
      for (int delay = 0; delay <= 60; delay += run == 0 ? 1 : 3) begin
        pending_write_kept_step(flows[step % 2], flows[(step + 1) % 2], third, run % 3, run >= 3, delay);
        step++;
      end
      check_output_registers(KEPT_OUTPUT);
    end
    check_spine_counters();
  endtask

  // target 0 writes the third flow, 1 the third flow without enable, 2 the flow that the cutover plays
  task automatic pending_write_kept_step(talc_source now, talc_source next, talc_source third, int target,
                                         bit closed, int delay);
    talc_source behind;
    talc_packet packets[$];
    int idle[$];
    int expected[$];
    bit [31:0] cutovers;
    bit [31:0] written;
    string what;
    behind = target == 2 ? next : third;
    written = {23'd0, target != 1, 8'(behind.flow)};
    what = $sformatf("with PENDING_SOURCE written %08x %0d cycles after F's last word, out_ready %s",
                     written, delay, closed ? "low for 160 cycles" : "high");
    csr_read_register(output_address(KEPT_OUTPUT, CUTOVERS), cutovers);
    set_pending(KEPT_OUTPUT, next.flow, 1'b1, 32'd0);
    send(packet_of(next, 1, 12, 1'b1));
    wait_ingress_idle();
    wait_cycles(20);
    csr_write_register(output_address(KEPT_OUTPUT, CUTOVER), 32'h3);
    packets = '{packet_of(now, 32, 16, 1'b0), packet_of(now, 2, 16, 1'b0), packet_of(now, 2, 16, 1'b0),
                packet_of(next, 4, 16, 1'b0), packet_of(next, 2, 16, 1'b1)};
    idle = '{0, 0, 0, 0, 0};
    while (packets.size() < 45) begin
      packets.push_back(packet_of(behind, 3, 16, packets.size() % 4 == 0));
      idle.push_back(0);
    end
    // Nothing else may leave, except with the playing flow written: its packets fill the current
    // slot's descriptor queue behind A and some are dropped (plan, section Open weaknesses), so only
    // the first five are compared then, and the model judges every packet that leaves
    expected.delete();
    for (int k = 0; k < 5; k++)
      expected.push_back(packets[k].id);
    if (closed)
      ready_mode = READY_LOW;
    fork
      send_watched(KEPT_OUTPUT, packets, idle);
      begin
        if (closed) begin
          wait_cycles(160);
          ready_mode = READY_HIGH;
        end
      end
      begin
        // the last words of A, B, C and F
        for (int last = 0; last < 4; last++)
          do
            @(posedge clk);
          while (!(in_valid === 1'b1 && in_last === 1'b1));
        wait_cycles(delay);
        csr_write_register(output_address(KEPT_OUTPUT, PENDING_SOURCE), written);
      end
    join
    while (target == 2 && watched.size() > 5)
      void'(watched.pop_back());
    expect_watched(KEPT_OUTPUT, expected, what);
    wait_until_current(KEPT_OUTPUT, next.flow, 100);
    expect_register(output_address(KEPT_OUTPUT, CUTOVERS), cutovers + 1,
                    $sformatf("CUTOVERS of output %0d %s", KEPT_OUTPUT, what));
  endtask

  // A matched cutover must find a frame start that the pending slot stored before the search
  // started, although the current slot reaches its reserve of descriptors two cycles into the
  // search. First with the playing flow as pending source, so that the pending slot stores T itself,
  // then with a second flow whose frame start matches T.
  task automatic stored_match_room();
    talc_source now;
    talc_source next;
    talc_packet start;
    talc_packet packets[$];
    int idle[$] = '{0, 0, 0};
    int expected[$];
    int played[$] = '{5};
    talc_source playing[$];
    bit [31:0] offset;
    bit [31:0] value;

    now = new_source(246, 2, 4, 4, 16'($urandom), $urandom);
    set_pending(2, now.flow, 1'b1, 32'h777);
    send(packet_of(now, 4, 16, 1'b1));
    send(packet_of(now, 4, 16, 1'b0));
    wait_ingress_idle();
    wait_until_current(2, now.flow);
    drain();
    csr_write_register(output_address(2, PENDING_SOURCE), 32'h1F6);
    csr_write_register(output_address(2, PENDING_OFFSET), 32'h777);
    csr_write_register(output_address(2, WAIT_LIMIT), 32'hFFFF);
    csr_write_register(output_address(2, CUTOVER), 32'h1);
    send(packet_of(now, 2, 16, 1'b1));
    wait_ingress_idle();
    drain();
    packets = '{packet_of(now, 1, 12, 1'b0), packet_of(now, 1, 12, 1'b0), packet_of(now, 1, 12, 1'b1)};
    send_watched(2, packets, idle);
    expected = '{packets[0].id, packets[1].id, packets[2].id};
    expect_watched(2, expected, "after a cutover to its own flow");
    expect_register(output_address(2, MISSES), 32'd0, "MISSES of output 2");
    expect_register(output_address(2, CUTOVERS), 32'd2, "CUTOVERS of output 2");
    expect_register(output_address(2, CUTOVER), 32'd0, "CUTOVER of output 2");
    check_cutover_timestamp(2, packets[0].timestamp + 32'h777, "after a cutover to its own flow");
    check_output_registers(2);

    now = new_source(247, 2, 4, 4, 16'($urandom), $urandom);
    next = new_source(248, 2, 4, 4, 16'($urandom), $urandom);
    playing = '{now};
    play(played, playing);
    packets = '{packet_of(next, 1, 12, 1'b1), packet_of(next, 3, 16, 1'b0)};
    start = packets[1];
    offset = now.timestamp + now.timestamp_step - start.timestamp;
    set_pending(5, next.flow, 1'b1, offset);
    send(packets[0]);
    send(start);
    wait_ingress_idle();
    csr_write_register(output_address(5, CUTOVER), 32'h1);
    send(packet_of(now, 2, 16, 1'b1));
    wait_ingress_idle();
    drain();
    packets = '{packet_of(now, 1, 12, 1'b0), packet_of(now, 1, 12, 1'b0), packet_of(now, 1, 12, 1'b1)};
    send_watched(5, packets, idle);
    expected = '{start.id};
    expect_watched(5, expected, "after a cutover to a stored frame start");
    expect_register(output_address(5, MISSES), 32'd0, "MISSES of output 5");
    csr_read_register(output_address(5, CURRENT_SOURCE), value);
    if (value != (32'h100 | next.flow))
      fail($sformatf("CURRENT_SOURCE of output 5 reads %08x, expected %08x", value, 32'h100 | next.flow));
    check_output_registers(5);
    check_spine_counters();
  endtask

  // A pending flow sends one- or two-word packets back to back, so that its slot takes a first word
  // or retires packets in every cycle. Outputs with no current source, a forced cutover with an idle
  // current flow and a matched cutover must each take their frame start while the burst runs.
  task automatic burst_cutover();
    int words_min[6] = '{1, 2, 1, 1, 1, 1};
    int words_max[6] = '{1, 2, 2, 1, 1, 1};
    int frame_packets[6] = '{1, 1, 4, 8, 1, 1};
    string what[6] = '{"one-word packets", "two-word packets", "frames of four short packets",
                       "frames of eight one-word packets", "one-word packets after a forced arm",
                       "one-word packets during a search"};
    for (int o = 0; o < 6; o++) begin
      talc_source burst;
      talc_source now;
      talc_packet packets[$];
      int idle[$];
      int taken;
      int outputs[$];
      talc_source playing[$];
      burst = new_source(120 + o, frame_packets[o], words_min[o], words_max[o], 16'($urandom), $urandom);

      // the first packet of a flow closes a frame, so the second one is the first frame start
      taken = 1;
      if (o < 4) begin
        set_pending(o, burst.flow, 1'b1, 32'd0);
      end else begin
        now = new_source(130 + o, 2, 4, 4, 16'($urandom), $urandom);
        outputs = '{o};
        playing = '{now};
        play(outputs, playing);
      end
      if (o == 4)
        arm_forced(o, burst.flow);

      // the current frame ends, and T waits while the burst brings its match as packet 24
      if (o == 5) begin
        burst.timestamp = now.timestamp + now.timestamp_step - 24 * burst.timestamp_step;
        set_pending(o, burst.flow, 1'b1, 32'd0);
        csr_write_register(output_address(o, WAIT_LIMIT), 32'd1000);
        csr_write_register(output_address(o, CUTOVER), 32'h1);
        send(now.next(model));
        wait_ingress_idle();
        drain();
        packets.push_back(now.next(model));
        idle.push_back(0);
        taken = 25;
      end

      for (int k = 0; k < 64; k++) begin
        packets.push_back(burst.next(model));
        idle.push_back(0);
      end
      send_watched(o, packets, idle);
      if (watched.size() == 0 || watched[0] != packets[taken].id)
        fail($sformatf("output %0d sent packets [%s] after a burst of %s, expected packet %0d first", o,
                       id_list(watched), what[o], packets[taken].id));
      expect_register(output_address(o, CUTOVERS), o < 4 ? 32'd1 : 32'd2,
                      $sformatf("CUTOVERS of output %0d after a burst of %s", o, what[o]));
      check_output_registers(o);
    end
  endtask

  // ------------------------------------------------------------------ run: return behind a committed packet

  // Behind a closed egress, an output commits to frame end F, and a forced cutover leaves F unread
  // in the pending slot. A second forced cutover returns the output to that slot, which stores the
  // new source's one-word marker packet right behind F and the 5-word frame start X behind that.
  // Once the egress opens, F, the middle source's frame start, which the second cutover keeps, and X
  // must leave whole and in that order. F takes lengths of either parity, the
  // egress stays closed for an odd or even number of cycles, and the return goes to a new flow or
  // back to the flow of F. The first cutover is forced, since a matched one needs F to count as
  // sent, which the ports show only once F leaves.
  task automatic return_behind_committed(int o, int frame_end_words, int closed, bit back, int base_flow);
    int outputs[$];
    talc_source playing[$];
    talc_source middle;
    talc_source last;
    main_reset(16);
    outputs = '{o};
    playing.push_back(new_source(base_flow, 2, 4, 4, 16'($urandom), $urandom));
    middle = new_source(base_flow + 1, 2, 1, 1, 16'($urandom), $urandom);
    last = back ? playing[0] : new_source(base_flow + 2, 2, 1, 1, 16'($urandom), $urandom);
    play(outputs, playing);

    // the first packet of a flow closes a frame, so the next one is a frame start
    send(middle.next(model));
    wait_ingress_idle();

    ready_mode = READY_LOW;
    wait_cycles(20);
    playing[0].words_min = frame_end_words;
    playing[0].words_max = frame_end_words;
    send(playing[0].next(model));
    wait_ingress_idle();
    wait_cycles(30);

    arm_forced(o, middle.flow);
    middle.words_min = 3;
    middle.words_max = 3;
    send(middle.next(model));
    wait_ingress_idle();
    expect_register_cutover(o, middle.flow, "a forced cutover with the egress closed");

    // A frame start T of the old flow, which no slot stores now, so that the one-word packet of a
    // return to that flow is no frame start. Sent before the cutover, T would be kept in the slot of
    // F and leave ahead of the middle source.
    playing[0].words_min = 2;
    playing[0].words_max = 2;
    send(playing[0].next(model));
    wait_ingress_idle();

    // a one-word marker packet, then X
    arm_forced(o, last.flow);
    last.words_min = 1;
    last.words_max = 1;
    send(last.next(model));
    last.words_min = 5;
    last.words_max = 5;
    send(last.next(model));
    wait_ingress_idle();
    expect_register_cutover(o, last.flow, "a forced cutover back to the slot of F");
    wait_cycles(closed);

    ready_mode = READY_HIGH;
    drain();
    check_output_registers(o);
    expect_register(output_address(o, CUTOVERS), 32'd3, $sformatf("CUTOVERS of output %0d", o));
  endtask

  task automatic test_return_behind_committed();
    int lengths[8] = '{20, 21, 37, 64, 95, 118, 22, 23};
    for (int k = 0; k < 16; k++)
      return_behind_committed(k % 8, lengths[k % 8], 300 + k / 8, k % 2 == 1, 120 + 3 * (k % 8));
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: one slice at full rate

  // Sends packets of 5 words from the listed sources in turn, back to back at one word per cycle,
  // and checks that the egress carries them at one word per cycle with no drop
  task automatic full_rate_burst(int outputs[$], talc_source sources[$], int packets);
    longint start_words;
    longint first;
    longint last;
    longint total;
    real rate;
    string names;
    names = outputs.size() == 1 ? "output" : "outputs";
    foreach (outputs[i])
      names = {names, i == 0 ? " " : " and ", $sformatf("%0d", outputs[i])};
    foreach (sources[i]) begin
      sources[i].words_min = 5;
      sources[i].words_max = 5;
    end
    start_words = egress_words;
    total = 5 * packets;
    for (int k = 0; k < packets; k++)
      send(sources[k % sources.size()].next(model));
    first = -1;
    last = cycle;
    while (egress_words - start_words < total && cycle - last < 200) begin
      @(negedge clk);
      if (out_valid && out_ready) begin
        if (first < 0)
          first = cycle;
        last = cycle;
      end
    end
    drain();
    rate = real'(egress_words - start_words) / real'(last - first + 1);
    $display("%0d packets of 5 words from %s: %0d words out in %0d cycles, %0.3f words per cycle",
             packets, names, egress_words - start_words, last - first + 1, rate);
    if (egress_words - start_words != total)
      fail($sformatf("%0d of %0d words left the egress", egress_words - start_words, total));
    if (rate < 0.99)
      fail($sformatf("the egress carried %0.3f words per cycle from %s, expected 1", rate, names));
    foreach (outputs[i]) begin
      expect_register(output_address(outputs[i], OVERRUN_DROPS), 32'd0,
                      $sformatf("OVERRUN_DROPS of output %0d", outputs[i]));
      check_output_registers(outputs[i]);
    end
  endtask

  // Both outputs of slice 2 play flows of their own with no other traffic, first in turn and then
  // output 4 alone. A slice must keep up with 5-word packets.
  task automatic test_slice_full_rate();
    int outputs[$] = '{4, 5};
    talc_source sources[$];
    foreach (outputs[i])
      sources.push_back(new_source(200 + i, 4, 5, 5, 16'($urandom), $urandom));
    play(outputs, sources);
    full_rate_burst(outputs, sources, 240);
    full_rate_burst('{4}, '{sources[0]}, 300);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: a stall behind a one-word grant

  // Behind a closed egress, one output of a slice stores packets of 12, 4 and 4 words and the
  // other two one-word packets, so that a one-word packet leaves between each pair of the first
  // output. The egress then opens, and out_ready falls for 4 or 5 cycles, starting at each cycle
  // of a window around the grant of the first one-word packet. A stall from that grant on lets
  // the 4-word packet be granted while its read lane still reads the 12-word one. The four passes
  // of each stall cover both read lanes (a pass sends five packets) and both cycle parities.
  task automatic grant_stall(int s);
    talc_source long_source;
    talc_source short_source;
    talc_source sources[$];
    int outputs[$];
    outputs = '{2 * s, 2 * s + 1};
    long_source = new_source(60 + 2 * s, 3, 4, 4, 16'($urandom), $urandom);
    short_source = new_source(61 + 2 * s, 2, 1, 1, 16'($urandom), $urandom);
    sources = '{long_source, short_source};
    play(outputs, sources);
    short_source.words_min = 1;
    short_source.words_max = 1;
    for (int low = 4; low <= 5; low++)
      for (int high = 10; high <= 16; high++)
        for (int pass = 0; pass < 4; pass++) begin
          int waited;
          ready_mode = READY_LOW;
          wait_cycles(2);
          long_source.words_min = 12;
          long_source.words_max = 12;
          send(long_source.next(model));
          long_source.words_min = 4;
          long_source.words_max = 4;
          send(short_source.next(model));
          send(long_source.next(model));
          send(short_source.next(model));
          send(long_source.next(model));
          wait_ingress_idle();
          wait_cycles(30);
          while (cycle % 2 != pass / 2)
            @(posedge clk);
          stall_delay = high;
          stall_left = low;
          ready_mode = READY_STALL;
          waited = 0;
          while ((model.outstanding(outputs[0]) > 0 || model.outstanding(outputs[1]) > 0 || egress_packet != null)
                 && waited < 2000) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= 2000)
            fail($sformatf("slice %0d still holds packets 2,000 cycles after a stall of %0d cycles", s, low));
        end
    drain();
    foreach (outputs[i])
      check_output_registers(outputs[i]);
  endtask

  task automatic test_grant_stall();
    for (int s = 0; s < 4; s++)
      grant_stall(s);
    check_spine_counters();
  endtask

  // ------------------------------------------------------------------ run: short packets behind a long one

  // Output 2 plays a flow with no other traffic, and the flow sends a 128-word packet with shorter
  // packets right behind it at one word per cycle. The short packets wait for their grants while the
  // long one leaves, and the words arrive no faster than the egress sends them, so none may be
  // dropped. Two more passes put the short packets on output 3, the other output of the slice.
  task automatic long_packet_burst(talc_source long_source, talc_source short_source, int words, int packets);
    int outputs[$] = '{2, 3};
    bit [31:0] earlier_drops[2];
    foreach (outputs[i])
      csr_read_register(output_address(outputs[i], OVERRUN_DROPS), earlier_drops[i]);
    long_source.words_min = 128;
    long_source.words_max = 128;
    send(long_source.next(model));
    short_source.words_min = words;
    short_source.words_max = words;
    for (int k = 0; k < packets; k++)
      send(short_source.next(model));
    drain();
    foreach (outputs[i])
      expect_register(output_address(outputs[i], OVERRUN_DROPS), earlier_drops[i],
                      $sformatf("OVERRUN_DROPS of output %0d after %0d packets of %0d words behind 128",
                                outputs[i], packets, words));
  endtask

  task automatic test_long_packet_queue();
    int outputs[$] = '{2, 3};
    int words[$] = '{12, 20, 8, 5};
    int packets[$] = '{10, 6, 16, 40};
    talc_source sources[$];
    sources = '{new_source(80, 4, 4, 4, 16'($urandom), $urandom), new_source(81, 4, 4, 4, 16'($urandom), $urandom)};
    play(outputs, sources);
    foreach (words[k])
      long_packet_burst(sources[0], sources[0], words[k], packets[k]);
    long_packet_burst(sources[0], sources[1], 12, 10);
    long_packet_burst(sources[0], sources[1], 5, 40);
    foreach (outputs[i])
      check_output_registers(outputs[i]);
    check_spine_counters();
  endtask

  // A run may name several cases, separated by commas, with a main reset between them
  function automatic void split_names(string text, ref string names[$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic next_case();
    drain();
    feed_enable = 1'b0;
    ingress_gaps = 1'b0;
    csr_hold_random = 1'b0;
    ready_mode = READY_HIGH;
    main_reset(16);
  endtask

  initial begin
    string names[$];
    start_run();
    $display("run %s, DESCRIPTOR_DEPTH %0d, clk period %0.3f ns", test_name, depth, period_ns);
    split_names(test_name, names);
    foreach (names[i]) begin
      if (i > 0)
        next_case();
      case (names[i])
        "workload": test_workload();
        "cutover": test_cutover();
        "gap": test_gap();
        "nomatch": test_nomatch();
        "forced": test_forced();
        "race": test_race();
        "drops": test_drops();
        "backpressure": test_backpressure();
        "bist": test_bist();
        "reset_main": test_reset_main();
        "reset_register": test_reset_register();
        "reset_transfer": test_reset_transfer();
        "registers": test_registers();
        "swap_twice": test_swap_twice();
        "register_patterns": register_patterns();
        "malformed_carry": malformed_carry();
        "marker_full_queue": marker_full_queue();
        "restart_room": restart_room();
        "pending_room": test_pending_room();
        "bist_wait": test_bist_wait();
        "bist_committed": test_bist_committed();
        "bist_status": test_bist_status();
        "malformed_room": test_malformed_room();
        "drop_counts": test_drop_counts();
        "committed_room": test_committed_room();
        "cutover_timestamp": test_cutover_timestamp();
        "timestamp_before_egress": test_timestamp_before_egress();
        "timestamp_memory_test": test_timestamp_memory_test();
        "forced_cut_point": forced_cut_point();
        "forced_arm_at_store": forced_arm_sweep(1'b0);
        "forced_arm_queued": begin
          forced_arm_sweep(1'b1);
          next_case();
          forced_queued_behind();
        end
        "forced_keeps_current": forced_keeps_current();
        "pending_write_kept": pending_write_kept();
        "stored_match_room": stored_match_room();
        "burst_cutover": burst_cutover();
        "return_behind_committed": test_return_behind_committed();
        "slice_full_rate": test_slice_full_rate();
        "grant_stall": test_grant_stall();
        "long_packet_queue": test_long_packet_queue();
        default: fail($sformatf("unknown run %s", names[i]));
      endcase
    end
    finish_run();
  end

endmodule
