// Memory access records and fault selection shared by the memory models and the testbench
package talc_tb_pkg;

  import talc_model_pkg::*;

  typedef struct {
    realtime time_stamp;
    int slice;
    int memory;
    bit [7:0] address;
    bit [127:0] data;
  } access_t;

  access_t writes[$];
  access_t reads[$];
  bit record_enable = 1'b0;

  // Fault planted in one memory, matched by the model against its own path, and
  // optionally in every memory whose bit (8 * slice + memory) is set in fault_map
  localparam int FAULT_STUCK = 0;
  localparam int FAULT_NEIGHBOURHOOD = 1;

  bit fault_enable = 1'b0;
  int fault_kind = FAULT_STUCK;
  int fault_slice = 0;
  int fault_memory = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  bit [31:0] fault_map = '0;

  // Neighbourhood pattern-sensitive cell: bit fault_bit of word fault_address reads inverted
  // while the same bit of both adjacent words and both adjacent bits of its own word all hold
  // the opposite value. Keep it off the array edges.
  int fault_address = 1;

  // Slice and memory numbers from a hierarchical path such as
  // talc_fas_tb.dut.u_slice2.u_memory5.u_macro
  function automatic int path_number(string path, string key);
    int length;
    length = key.len();
    for (int i = 0; i + length < path.len(); i++)
      if (path.substr(i, i + length - 1) == key && path[i + length] >= "0" && path[i + length] <= "9")
        return path[i + length] - "0";
    return -1;
  endfunction

  function automatic void note_write(realtime t, int slice, int memory, bit [7:0] address, bit [127:0] data);
    access_t a;
    if (!record_enable)
      return;
    a.time_stamp = t;
    a.slice = slice;
    a.memory = memory;
    a.address = address;
    a.data = data;
    writes.push_back(a);
  endfunction

  function automatic void note_read(realtime t, int slice, int memory, bit [7:0] address, bit [127:0] data);
    access_t a;
    if (!record_enable)
      return;
    a.time_stamp = t;
    a.slice = slice;
    a.memory = memory;
    a.address = address;
    a.data = data;
    reads.push_back(a);
  endfunction

  // A media source: frames of packets sharing one RTP timestamp, marker on the last
  class talc_source;
    int flow;
    bit [15:0] sequence_number;
    bit [31:0] timestamp;
    int timestamp_step;
    int frame_packets;
    int position;
    int words_min;
    int words_max;
    int sent;

    function new(int flow, int frame_packets, int words_min, int words_max,
                 bit [15:0] sequence_number, bit [31:0] timestamp, int timestamp_step);
      this.flow = flow;
      this.frame_packets = frame_packets;
      this.words_min = words_min;
      this.words_max = words_max;
      this.sequence_number = sequence_number;
      this.timestamp = timestamp;
      this.timestamp_step = timestamp_step;
      // the first packet closes a frame, so the second one is a frame start
      this.position = frame_packets - 1;
      this.sent = 0;
    endfunction

    function bit frame_ends_next();
      return position == frame_packets - 1;
    endfunction

    function talc_packet next(talc_model model);
      talc_packet p;
      int words;
      int last_bytes;
      bit marker;
      words = $urandom_range(words_max, words_min);
      last_bytes = $urandom_range(16, 1);
      if (words == 1 && last_bytes < 12)
        last_bytes = 12 + $urandom_range(4, 0);
      marker = position == frame_packets - 1;
      p = model.make_packet(flow, words, last_bytes, marker, sequence_number, timestamp);
      sequence_number++;
      sent++;
      if (marker) begin
        position = 0;
        timestamp += timestamp_step;
      end else begin
        position++;
      end
      return p;
    endfunction
  endclass

endpackage
