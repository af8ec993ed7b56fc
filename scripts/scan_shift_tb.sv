// Scan shift test
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CYCLES = 3200;
  localparam int COMPARED = 1500;
  localparam int LONGEST = CYCLES - COMPARED;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire in_ready;
  wire out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_sof;
  wire out_eof;
  wire reg_ack;
  wire [15:0] reg_rdata;
  logic [7:0] driven [CYCLES];
  logic [7:0] seen [CYCLES];
  logic [31:0] state = 32'h1ace_b00c;
  int errors = 0;

  // Both clocks come from one tester source; resets stay released and the scan enables on.
  madrid_sbf dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_i       (16'd0),
    .in_q       (16'd0),
    .in_sof     (1'b0),
    .in_sob     (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_sof    (out_sof),
    .out_eof    (out_eof),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (16'd0),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #25 clock = ~clock;

  // Find the shift delay of one chain: the only one at which every compared bit came out as it went in.
  function automatic int chain_delay(input int chain);
    int matched;
    for (int delay = 1; delay <= LONGEST; delay++) begin
      matched = 1;
      for (int cycle = CYCLES - COMPARED; cycle < CYCLES && matched; cycle++) begin
        if (seen[cycle][chain] !== driven[cycle - delay][chain]) matched = 0;
      end
      if (matched) return delay;
    end
    return -1;
  endfunction

  initial begin
    $display("scan shift: %0d cycles of a pseudo-random pattern into the eight chains", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      scan_in = state[7:0] ^ state[15:8];
      driven[cycle] = scan_in;
      if (cycle % 800 == 0) $display("scan shift: cycle %0d", cycle);
    end
    for (int chain = 0; chain < 8; chain++) begin
      int delay;
      delay = chain_delay(chain);
      if (delay < 0) begin
        int ones = 0;
        int changes = 0;
        for (int cycle = CYCLES - COMPARED; cycle < CYCLES; cycle++) begin
          ones += seen[cycle][chain];
          changes += seen[cycle][chain] != seen[cycle - 1][chain];
        end
        $display("scan shift: chain %0d FAIL, scan_out[%0d] never matched scan_in[%0d] (%0d ones, %0d changes)",
                 chain, chain, chain, ones, changes);
        errors++;
      end else begin
        $display("scan shift: chain %0d passes %0d flops", chain, delay);
      end
    end
    if (errors == 0) $display("scan shift: PASS");
    else $display("scan shift: FAIL in %0d chains", errors);
    $finish;
  end

endmodule
