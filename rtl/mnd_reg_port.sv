// Register port, reg_clk side. A request is captured and held as a level for
// the core; the core's done level comes back through a synchroniser, and the
// read data is taken when it rises. An acknowledge needs done to have been
// seen low first, so a done left over from before a reset never acknowledges
// a new request.
module mnd_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done_level,
  input  logic [31:0] done_rdata
);

  logic request_q;
  logic ack_q;
  logic armed_q;
  logic seen_q;
  logic done_sync;

  mnd_sync_bit u_done_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (done_level),
    .q    (done_sync)
  );

  logic start;
  logic finish;

  assign start = !request_q && !ack_q && !seen_q && reg_req;
  assign finish = request_q && reg_req && !ack_q && armed_q && done_sync;

  // seen_q marks a request whose acknowledge the host has seen, that is
  // reg_ack high at a reg_clk edge, and holds until reg_req falls. A core
  // reset drops the acknowledge at once. It also drops a request marked seen,
  // so the core never performs it a second time after its sweep, and the
  // next request starts only once reg_req has been low. A request that was
  // not seen, including one whose acknowledge the reset masked before the
  // next edge, stays up and is performed when the sweep ends.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
      armed_q <= 1'b0;
      seen_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (!reg_req || (seen_q && !core_rst_n)) begin
        request_q <= 1'b0;
      end
      if (!reg_req) begin
        seen_q <= 1'b0;
      end else if (ack_q && core_rst_n) begin
        seen_q <= 1'b1;
      end
      if (!core_rst_n) begin
        ack_q <= 1'b0;
      end else if (finish) begin
        ack_q <= 1'b1;
      end else if (!request_q && !done_sync) begin
        ack_q <= 1'b0;
      end
      if (!core_rst_n || finish) begin
        armed_q <= 1'b0;
      end else if (!done_sync) begin
        armed_q <= 1'b1;
      end
    end
  end

  // Request fields and read data, held for the other domain
  always_ff @(posedge reg_clk) begin
    if (start) begin
      req_write <= reg_write;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
    if (finish) begin
      reg_rdata <= done_rdata;
    end
  end

  assign req_level = request_q;
  assign reg_ack = ack_q && reg_rst_n && core_rst_n;

endmodule
