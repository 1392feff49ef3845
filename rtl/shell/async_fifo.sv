// ============================================================================
// async_fifo.sv : Gray-pointer clock-crossing FIFO with reset handshake
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wclk,
  input  logic                  wrst_n,
  input  logic                  wvalid,
  output logic                  wready,
  input  logic [WIDTH-1:0]      wdata,
  output logic [DEPTH_LOG2:0]   wlevel,

  input  logic                  rclk,
  input  logic                  rrst_n,
  output logic                  rvalid,
  input  logic                  rready,
  output logic [WIDTH-1:0]      rdata
);

  localparam int AW = DEPTH_LOG2;

  function automatic logic [AW:0] bin2gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] gray2bin(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] mem [0:(1<<AW)-1];

  // Reset handshake. A side in reset raises req and keeps it until the other
  // side acks. The other side acks only after it has closed its port and
  // zeroed its pointers. The requester zeroes its visible Gray pointer on the
  // ack, never on its own reset, so a pointer jump is never seen by an open
  // side. A side opens only when no req or ack is up in either direction.
  logic wreq, wack, wopen;
  logic rreq, rack, ropen;
  logic rreq_at_w, rack_at_w;
  logic wreq_at_r, wack_at_r;

  logic [AW:0] wbin, wbin_plus1, wgray, rgray_at_w, full_pattern;
  logic [AW:0] rbin, rbin_plus1, rbin_next, rgray, wgray_at_r;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic wzero, wfull, wpush;

  sync_bit #(.WIDTH(2)) u_sync_r2w_handshake (
    .clk(wclk), .rst_n(1'b1), .d({rreq, rack}), .q({rreq_at_w, rack_at_w}));

  // pointer copy is cleared while closed
  sync_bit #(.WIDTH(AW+1)) u_sync_rgray (
    .clk(wclk), .rst_n(wopen), .d(rgray), .q(rgray_at_w));

  assign wzero        = rreq_at_w | (wreq & rack_at_w);
  assign full_pattern = {~rgray_at_w[AW:AW-1], rgray_at_w[AW-2:0]};
  assign wready       = wrst_n & wopen & !wfull;
  assign wpush        = wvalid & wready;

  // handshake state
  always_ff @(posedge wclk) begin
    wack <= rreq_at_w;
    if (!wrst_n)        wreq <= 1'b1;
    else if (rack_at_w) wreq <= 1'b0;
    wopen <= wrst_n & !wreq & !wack & !rreq_at_w & !rack_at_w;
  end

  // Pointers. Full is registered against the read pointer of this cycle, so
  // it may clear one cycle late but is never early.
  always_ff @(posedge wclk) begin
    if (!wrst_n || wzero) begin
      wbin       <= '0;
      wbin_plus1 <= (AW+1)'(1);
    end else if (wpush) begin
      wbin       <= wbin_plus1;
      wbin_plus1 <= wbin_plus1 + 1'b1;
    end

    if (wzero)      wgray <= '0;
    else if (wpush) wgray <= bin2gray(wbin_plus1);

    if (wzero)      wfull <= 1'b0;
    else if (wpush) wfull <= bin2gray(wbin_plus1) == full_pattern;
    else            wfull <= wgray == full_pattern;

    if (!wopen) wlevel <= '0;
    else        wlevel <= wbin - gray2bin(rgray_at_w);
  end

  // storage
  always_ff @(posedge wclk) begin
    if (wpush) mem[wbin[AW-1:0]] <= wdata;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic rzero, rempty, rpop;

  sync_bit #(.WIDTH(2)) u_sync_w2r_handshake (
    .clk(rclk), .rst_n(1'b1), .d({wreq, wack}), .q({wreq_at_r, wack_at_r}));

  sync_bit #(.WIDTH(AW+1)) u_sync_wgray (
    .clk(rclk), .rst_n(ropen), .d(wgray), .q(wgray_at_r));

  assign rzero  = wreq_at_r | (rreq & wack_at_r);
  assign rvalid = rrst_n & ropen & !rempty;
  assign rpop   = rvalid & rready;

  always_comb begin
    if (!rrst_n || rzero) rbin_next = '0;
    else if (rpop)        rbin_next = rbin_plus1;
    else                  rbin_next = rbin;
  end

  // handshake state
  always_ff @(posedge rclk) begin
    rack <= wreq_at_r;
    if (!rrst_n)        rreq <= 1'b1;
    else if (wack_at_r) rreq <= 1'b0;
    ropen <= rrst_n & !rreq & !rack & !wreq_at_r & !wack_at_r;
  end

  // pointers, empty registered like full
  always_ff @(posedge rclk) begin
    rbin <= rbin_next;
    if (!rrst_n || rzero) rbin_plus1 <= (AW+1)'(1);
    else if (rpop)        rbin_plus1 <= rbin_plus1 + 1'b1;

    if (rzero)     rgray <= '0;
    else if (rpop) rgray <= bin2gray(rbin_plus1);

    if (rzero)     rempty <= 1'b1;
    else if (rpop) rempty <= bin2gray(rbin_plus1) == wgray_at_r;
    else           rempty <= rgray == wgray_at_r;
  end

  // Show-ahead output. The head entry is read again every cycle, so rdata
  // always holds mem[rbin] one cycle after rbin moves.
  always_ff @(posedge rclk) begin
    rdata <= mem[rbin_next[AW-1:0]];
  end

endmodule
