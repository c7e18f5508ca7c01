// Slice sizing and shared constants
package talc_slice_pkg;

  // Descriptors per slot, 4 to 16
  parameter int DESCRIPTOR_DEPTH = 4;

  localparam int INDEX_WIDTH = $clog2(DESCRIPTOR_DEPTH);
  localparam int COUNT_WIDTH = $clog2(DESCRIPTOR_DEPTH + 1);

  // Ticks from the grant tick to the pop of word 0 (the slice constant L)
  localparam int POP_DELAY = 5;

  // Read lane sizes
  localparam int LANE_QUEUE_DEPTH = 3;
  localparam int LANE_STORAGE_WORDS = 3;

  // Output register word offsets
  localparam logic [3:0] REGISTER_PENDING_SOURCE  = 4'h0;
  localparam logic [3:0] REGISTER_PENDING_OFFSET  = 4'h1;
  localparam logic [3:0] REGISTER_CUTOVER         = 4'h2;
  localparam logic [3:0] REGISTER_WAIT_LIMIT      = 4'h3;
  localparam logic [3:0] REGISTER_CURRENT_SOURCE  = 4'h4;
  localparam logic [3:0] REGISTER_CURRENT_OFFSET  = 4'h5;
  localparam logic [3:0] REGISTER_SEQUENCE_OFFSET = 4'h6;
  localparam logic [3:0] REGISTER_CUTOVERS        = 4'h7;
  localparam logic [3:0] REGISTER_MISSES          = 4'h8;
  localparam logic [3:0] REGISTER_OVERRUN_DROPS   = 4'h9;
  localparam logic [3:0] REGISTER_MALFORMED_DROPS = 4'hA;
  localparam logic [3:0] REGISTER_CUTOVER_TIMESTAMP = 4'hB;

  localparam logic [23:0] WAIT_LIMIT_RESET = 24'h00FFFF;

endpackage
