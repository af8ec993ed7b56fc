// Control outputs after reset
`timescale 1ns/1ps
module sbf_control_x_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic in_valid;
  logic in_ready;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic in_sof;
  logic in_sob;
  logic out_valid;
  logic out_ready;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_sof;
  logic out_eof;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [7:0] scan_out;
  int errors = 0;

  madrid_sbf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_sof     (in_sof),
    .in_sob     (in_sob),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_sof    (out_sof),
    .out_eof    (out_eof),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #6.4935 core_clk = ~core_clk;
  always #20 reg_clk = ~reg_clk;

  // Drive idle inputs, leave data unknown
  initial begin
    in_valid = 1'b0;
    in_i = 'x;
    in_q = 'x;
    in_sof = 1'bx;
    in_sob = 1'bx;
    out_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  end

  // Check control outputs from the end of reset on
  task automatic check_controls(input string phase);
    if ($isunknown({in_ready, out_valid, reg_ack})) begin
      $display("ERROR %s: control output unknown at %0t ns (in_ready %b out_valid %b reg_ack %b)",
               phase, $time, in_ready, out_valid, reg_ack);
      errors++;
    end
    if (out_valid === 1'b1 && $isunknown({out_sof, out_eof})) begin
      $display("ERROR %s: frame marks unknown while out_valid at %0t ns", phase, $time);
      errors++;
    end
    if (scan_out !== 8'd0) begin
      $display("ERROR %s: scan_out is %b outside scan", phase, scan_out);
      errors++;
    end
  endtask

  // Assert both resets with a falling edge at 1 ns, before the first clock edge, so that the asynchronous
  // resets act as they do at power-on. Held low from time zero, they raise no edge, and the first clock edge
  // then meets unknown request enables in the SRAM assertions.
  initial begin
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("control check: both resets held for 400 ns");
    #399;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Wait for the reset synchronizers
    repeat (4) @(posedge reg_clk);
    $display("control check: watching in_ready, out_valid and reg_ack for 200 core cycles");
    repeat (200) begin
      @(negedge core_clk);
      check_controls("idle");
    end

    // Send one read and check the handshake
    @(posedge reg_clk);
    #1;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
      end
      begin
        repeat (60) @(posedge reg_clk);
        $display("ERROR read: no acknowledge");
        errors++;
      end
    join_any
    disable fork;
    if ($isunknown(reg_rdata)) begin
      $display("ERROR read: reg_rdata unknown");
      errors++;
    end
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    repeat (40) begin
      @(negedge core_clk);
      check_controls("after read");
    end

    if (errors == 0) begin
      $display("control check: PASS");
    end else begin
      $display("control check: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
