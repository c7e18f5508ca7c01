// Register port, reg_clk side.
// The csr pins are registered here and only the request flop crosses to clk. Address, data and direction stay
// frozen while the request is up, and csr_ack rises once the synchronised acknowledge is seen, taking the read
// data with it. The request stays down after that until csr_req has fallen and the acknowledge has dropped.
module talc_spine_register_port (
  input  logic        reg_clk,
  input  logic        reset_n,
  input  logic        main_reset_n,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  // Accesses are word aligned, so the two low address bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] csr_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  logic        csr_req_q;
  logic        request_q;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        acknowledge_sync;
  logic        main_reset_q;
  logic        stale_q;
  logic        ack_q;
  logic        ack_rise;
  logic        ack_rose_q;
  logic        withdraw;
  logic [31:0] rdata_q;

  talc_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Main reset, third stage
  // The two-stage synchroniser's output falls asynchronously, so no flop but this one samples it. csr_ack alone
  // takes the raw level, to be held low from the first edge of the reset.
  always_ff @(posedge reg_clk) begin
    main_reset_q <= main_reset_n;
  end

  // An acknowledge that was in flight when the main reset began belongs to an access that the clk side has lost.
  // It is marked stale while the main reset lasts and ignored until it has dropped, so the access is done again.
  // One taken at the edge that first registers the reset came after the reset had begun, so it is withdrawn at
  // the next edge and the request goes up again. csr_ack was held low in between.
  assign ack_rise = request_q & acknowledge_sync & ~stale_q & main_reset_q & ~ack_q;
  assign withdraw = ack_rose_q & ~main_reset_q;

  // Request and acknowledge
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      csr_req_q <= 1'b0;
      request_q <= 1'b0;
      ack_q <= 1'b0;
      ack_rose_q <= 1'b0;
      stale_q <= 1'b1;
    end else begin
      csr_req_q <= csr_req;
      ack_rose_q <= ack_rise;

      if (ack_rise) begin
        request_q <= 1'b0;
      end else if (withdraw || (csr_req_q && !ack_q && !acknowledge_sync)) begin
        request_q <= 1'b1;
      end

      if (ack_rise) begin
        ack_q <= 1'b1;
      end else if (withdraw || !csr_req_q) begin
        ack_q <= 1'b0;
      end

      if (!main_reset_q) begin
        stale_q <= acknowledge_sync;
      end else if (!acknowledge_sync) begin
        stale_q <= 1'b0;
      end
    end
  end

  // Command, frozen while the request is up and during the register reset
  always_ff @(posedge reg_clk) begin
    if (reset_n && !request_q) begin
      write_q <= csr_write;
      addr_q <= csr_addr[15:2];
      wdata_q <= csr_wdata;
    end
  end

  // Read data
  always_ff @(posedge reg_clk) begin
    if (ack_rise) begin
      rdata_q <= acknowledge_rdata;
    end
  end

  assign csr_ack = ack_q & main_reset_n & reset_n;
  assign csr_rdata = rdata_q;
  assign request = request_q;
  assign request_write = write_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;

endmodule
