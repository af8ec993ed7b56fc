// Register port
module sbf_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_in_reset_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        resp_level,
  input  logic [15:0] core_rdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        req_level,
  output logic        held_write,
  output logic [7:0]  held_addr,
  output logic [15:0] held_wdata
);

  logic        handshake_rst_n;
  logic        resp_sync;
  logic        start;
  logic        respond;
  logic        rdata_load;
  logic        held_clk;
  logic        rdata_clk;

  // Hold the handshake idle while either domain is in reset. The core copy asserts at once, so reg_ack
  // falls as soon as the core is reset.
  assign handshake_rst_n = reg_rst_n & core_in_reset_n;

  // synchronize the response
  sbf_sync u_resp_sync (
    .clk      (reg_clk),
    .rst_n    (handshake_rst_n),
    .async_in (resp_level),
    .sync_out (resp_sync)
  );

  // Start only with both sides idle. The request and its address and data go straight to the handshake,
  // so that an access costs no sampling cycle in either phase.
  assign start = reg_req && !req_level && !reg_ack && !resp_sync && handshake_rst_n;
  assign respond = req_level && !reg_ack && resp_sync;

  // raise and drop the request and acknowledge
  always_ff @(posedge reg_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      req_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      reg_ack <= 1'b0;
    end else if (respond) begin
      reg_ack <= 1'b1;
    end else if (!req_level && !resp_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // Hold the request without reset, so that a port reset never hands the core a cleared address or data.
  // A core reset can close this gate and the read data gate in mid-cycle. Neither group is used before it
  // is loaded again, because reg_rdata is valid only with reg_ack and the held group reloads at every start.
  sbf_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // Capture the read data. The gate is also open in reset, so that the reset reaches these flops in a
  // simulator that starts with the reset already low.
  assign rdata_load = respond && !held_write;

  sbf_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load || !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
