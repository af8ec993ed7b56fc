// Drop alignment test

`timescale 1ns/1ps

module sbf_drop_tb;

  import sbf_model_pkg::*;
  import sbf_scene_pkg::*;

  localparam int LAG_COUNT = 3;
  localparam int FRAME_TRANSFERS = 2048;
  localparam int OUT_BINS = 1856;
  localparam int LATENCY_LIMIT = 24;
  localparam int ACK_LIMIT = 60;
  localparam int EXPECT_DEPTH = 4;
  localparam int MAX_GOOD = 256;

  // ways to drop a frame
  localparam int DROP_BY_START = 0;
  localparam int DROP_BY_MARKS = 1;
  localparam int DROP_BY_SHORT = 2;

  typedef struct {
    logic [7:0] order;
    int         pair;
    bit         from_first;
    int         anchor;
    int         offset;
    int         stall;
    int         kind;
  } drop_case_t;

  // Clocks and resets

  real period_ns = 12.987;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.987;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle++;

  // Ports

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        in_sof = 1'b0;
  logic        in_sob = 1'b0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_sof;
  logic        out_eof;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic [7:0]  scan_out;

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
    .out_ready  (1'b1),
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

  // Stop on the first error

  task automatic fail(input string message);
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $error("drop test: %s", message);
    $finish;
  endtask

  // Fold the ports into signatures, so that two designs can be compared cycle by cycle. Output data counts
  // only while out_valid is high.

  logic [31:0] core_signature = 32'h811c9dc5;
  logic [31:0] reg_signature = 32'h811c9dc5;
  bit          running = 1'b0;

  function automatic logic [31:0] fold(input logic [31:0] signature, input logic [31:0] value);
    return (signature ^ value) * 32'h01000193;
  endfunction

  always @(negedge core_clk) begin
    if (running) begin
      core_signature = fold(core_signature, {30'd0, in_ready, out_valid});
      if (out_valid) core_signature = fold(fold(core_signature, {out_i, out_q}), {30'd0, out_sof, out_eof});
    end
  end

  always @(negedge reg_clk) begin
    if (running) reg_signature = fold(reg_signature, {15'd0, reg_ack, reg_rdata});
  end

  // Register host

  bit reg_busy = 1'b0;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata);
    int waited;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) fail($sformatf("no reg_ack within %0d reg_clk cycles at 0x%02h", ACK_LIMIT, addr));
    end while (!reg_ack);
    rdata = reg_rdata;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [15:0] wdata);
    logic [15:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [15:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  // Input driver. With out_ready high, in_ready must never be low once the block is running.

  task automatic offer(input logic [31:0] data, input bit sof, input bit sob);
    in_valid = 1'b1;
    {in_i, in_q} = data;
    in_sof = sof;
    in_sob = sob;
    @(negedge core_clk);
    if (!in_ready) fail("in_ready low with out_ready held high");
    @(posedge core_clk);
    #1;
    in_valid = 1'b0;
    {in_i, in_q} = $urandom;
    in_sof = $urandom;
    in_sob = $urandom;
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  // Expected output of the complete frames, in order

  logic [31:0] expect_bins [EXPECT_DEPTH][OUT_BINS];
  int          expect_good [EXPECT_DEPTH];
  longint      expect_last [EXPECT_DEPTH];
  int          expect_write = 0;
  int          expect_read = 0;
  int          expect_count = 0;
  sbf_pair_t   good_pairs [MAX_GOOD][3];
  logic [6:0]  good_flags = '0;
  int          good_output = 0;

  // Output monitor

  int     out_bin = 0;
  bit     out_open = 1'b0;
  longint out_end = -1;

  always @(negedge core_clk) begin
    if (running) begin
      if (out_open && !out_valid)
        fail($sformatf("out_valid fell at bin %0d of good frame %0d with out_ready high", out_bin,
                       expect_good[expect_read]));
      if (out_valid) begin
        if (expect_count == 0) fail("out_valid with no complete frame pending");
        if (out_bin == 0 && (expect_last[expect_read] > out_end)
            && (cycle - expect_last[expect_read] > LATENCY_LIMIT))
          fail($sformatf("first bin of good frame %0d came %0d cycles after its last transfer",
                         expect_good[expect_read], cycle - expect_last[expect_read]));
        if ({out_i, out_q} !== expect_bins[expect_read][out_bin])
          fail($sformatf("good frame %0d bin %0d: expected %08h, received %04h%04h", expect_good[expect_read],
                         out_bin, expect_bins[expect_read][out_bin], out_i, out_q));
        if (out_sof !== (out_bin == 0) || out_eof !== (out_bin == OUT_BINS - 1))
          fail($sformatf("good frame %0d bin %0d: out_sof %b, out_eof %b", expect_good[expect_read], out_bin,
                         out_sof, out_eof));
        out_bin++;
        out_open = out_bin != OUT_BINS;
        if (out_bin == OUT_BINS) begin
          $display("[%0.1f ns] good frame %0d output whole", $realtime, expect_good[expect_read]);
          out_bin = 0;
          out_end = cycle + 1;
          good_output++;
          expect_read = (expect_read + 1) % EXPECT_DEPTH;
          expect_count--;
        end
      end
    end
  end

  // Frames

  logic [31:0] drop_slots [4][512];
  logic [31:0] good_slots [4][512];
  int          settings_frame = -1;

  task automatic make_slots(input logic [7:0] order, output logic [31:0] slots [4][512]);
    scene frame_scene;
    logic [31:0] band_bins [4][512];
    frame_scene = new();
    frame_scene.randomize_scene(9000.0, 1'b0);
    frame_scene.render(band_bins);
    to_slots(order, band_bins, slots);
  endtask

  task automatic write_settings(input int frame, input logic [7:0] order, input logic [15:0] threshold);
    reg_write_word(8'h00, {8'd0, order});
    reg_write_word(8'h01, threshold);
    settings_frame = frame;
  endtask

  // A frame that follows a drop must start at its planned cycle, so its settings must already be written.
  task automatic wait_settings(input int frame, input bit exact);
    if (exact && settings_frame != frame) fail($sformatf("settings of frame %0d not written in time", frame));
    while (settings_frame != frame) pause(1);
  endtask

  // Readback, frame count and status after good frame `good` has started

  task automatic check_registers(input int good, input bit dropped);
    logic [15:0] value;
    logic [15:0] expected [10];

    reg_read_word(8'h02, value);
    if (value[0] !== dropped || value[1] !== 1'b0 || value[15:7] !== '0)
      fail($sformatf("status 0x%04h after good frame %0d started: bit 0 must be %0d, bits 1 and 15 to 7 clear",
                     value, good, dropped));
    reg_write_word(8'h02, 16'h0001);
    reg_read_word(8'h02, value);
    if (value[0] !== 1'b0) fail($sformatf("status 0x%04h after writing 0x0001 during good frame %0d", value, good));

    for (int p = 0; p < 3; p++) begin
      expected[3 * p] = (good > 0) ? good_pairs[good - 1][p].phase : '0;
      expected[3 * p + 1] = (good > 0) ? good_pairs[good - 1][p].slope[23:8] : '0;
      expected[3 * p + 2] = (good > 0) ? good_pairs[good - 1][p].gain : '0;
    end
    expected[9] = 16'(good);
    for (int k = 0; k < 10; k++) begin
      reg_read_word(8'(8'h10 + k), value);
      if (value !== expected[k])
        fail($sformatf("readback 0x%02h during good frame %0d: expected %04h, received %04h", 8'h10 + k, good,
                       expected[k], value));
    end
    reg_read_word(8'h03, value);
    if (value !== 16'(good))
      fail($sformatf("frame count during good frame %0d: expected %0d, received %0d", good, good, value));
  endtask

  task automatic send_good(input int good, input int frame, input logic [7:0] order, input logic [15:0] threshold,
                           input logic [7:0] next_order, input logic [15:0] next_threshold);
    logic [31:0] out_bins [OUT_BINS];
    sbf_pair_t   pairs [3];
    sbf_corr_t   corr [4];
    logic [6:0]  flags;

    sbf_model_frame(LAG_COUNT, order, threshold, good_slots, out_bins, pairs, corr, flags);
    wait_settings(frame, good > 0);
    for (int t = 0; t < FRAME_TRANSFERS; t++) begin
      offer(good_slots[t / 512][t % 512], t == 0, t % 512 == 0);
      if (t == 64) begin
        fork
          begin
            check_registers(good, good > 0);
            write_settings(frame + 1, next_order, next_threshold);
          end
        join_none
      end
    end

    if (expect_count == EXPECT_DEPTH) fail("more complete frames pending than the bench holds");
    for (int n = 0; n < OUT_BINS; n++) expect_bins[expect_write][n] = out_bins[n];
    expect_good[expect_write] = good;
    expect_last[expect_write] = cycle;
    expect_write = (expect_write + 1) % EXPECT_DEPTH;
    expect_count++;
    good_pairs[good] = pairs;
    good_flags |= flags;
  endtask

  // Send a frame up to its drop, then drop it

  task automatic send_dropped(input int frame, input drop_case_t drop, input logic [7:0] next_order,
                              input logic [15:0] next_threshold);
    int drop_at;
    drop_at = drop.anchor + drop.offset;
    wait_settings(frame, 1'b0);
    for (int t = 0; t < drop_at; t++) begin
      offer(drop_slots[t / 512][t % 512], t == 0, t % 512 == 0);
      if (t == 0) begin
        fork
          write_settings(frame + 1, next_order, next_threshold);
        join_none
      end
    end
    pause(drop.stall);
    case (drop.kind)
      DROP_BY_MARKS: offer($urandom, 1'b0, drop_at % 512 != 0);
      DROP_BY_SHORT: repeat (3) offer($urandom, 1'b1, 1'b1);
      default: ;
    endcase
  endtask

  // Cases for each pair: its last bin one to six transfers ahead of the next frame's start, one transfer and a
  // stall of one to three cycles ahead of a marks error, three transfers ahead of three frames of one transfer
  // (so that the next good frame has the dropped frame's bank and tag), and its first bin one or two transfers
  // ahead of three such frames

  drop_case_t cases [$];

  function automatic void add_case(input logic [7:0] order, input int pair, input bit from_first, input int anchor,
                                   input int offset, input int stall, input int kind);
    drop_case_t drop;
    drop.order = order;
    drop.pair = pair;
    drop.from_first = from_first;
    drop.anchor = anchor;
    drop.offset = offset;
    drop.stall = stall;
    drop.kind = kind;
    cases.push_back(drop);
  endfunction

  function automatic void add_cases(input logic [7:0] order);
    bit [3:0] stored;
    int first [3];
    int last [3];
    logic [1:0] band;

    // find each pair's first and last transfer (specification, Partner reads)
    stored = '0;
    for (int s = 0; s < 4; s++) begin
      band = order[2 * s +: 2];
      if (band != 0 && stored[band - 1]) begin
        first[band - 1] = 512 * s;
        last[band - 1] = 512 * s + 63;
      end
      if (band != 3 && stored[band + 1]) begin
        first[band] = 512 * s + 448;
        last[band] = 512 * s + 511;
      end
      stored[band] = 1'b1;
    end

    for (int p = 0; p < 3; p++) begin
      if (last[p] + 6 < FRAME_TRANSFERS) begin
        for (int k = 1; k <= 6; k++) add_case(order, p, 1'b0, last[p], k, 0, DROP_BY_START);
        for (int g = 1; g <= 3; g++) add_case(order, p, 1'b0, last[p], 1, g, DROP_BY_MARKS);
        add_case(order, p, 1'b0, last[p], 3, 0, DROP_BY_SHORT);
      end
      for (int k = 1; k <= 2; k++) add_case(order, p, 1'b1, first[p], k, 0, DROP_BY_SHORT);
    end
  endfunction

  function automatic string order_text(input logic [7:0] order);
    return $sformatf("%0d,%0d,%0d,%0d", order[1:0], order[3:2], order[5:4], order[7:6]);
  endfunction

  function automatic string case_text(input drop_case_t drop);
    string kind;
    string anchor;
    string stall;
    if (drop.from_first) anchor = "first";
    else anchor = "last";
    stall = "";
    if (drop.stall > 0) stall = $sformatf(" and %0d idle cycle(s)", drop.stall);
    case (drop.kind)
      DROP_BY_START: kind = "the next frame's start";
      DROP_BY_MARKS: kind = "a marks error";
      default: kind = "three frames of one transfer";
    endcase
    return $sformatf("order %s, pair %0d, drop %0d transfer(s)%s after its %s bin (transfer %0d), by %s",
                     order_text(drop.order), drop.pair, drop.offset, stall, anchor, drop.anchor, kind);
  endfunction

  // Watchdog

  initial begin
    #(20_000_000.0);
    fail("watchdog: the run is still going after 20 ms");
  end

  // Run

  initial begin : run
    int seed;
    int frame;
    logic [7:0] good_order;
    logic [7:0] next_order;
    logic [15:0] good_threshold;
    logic [15:0] next_threshold;
    logic [15:0] status;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    add_cases(8'hE4);
    add_cases(8'hE1);
    add_cases(8'h1B);
    add_cases(8'hD8);
    $display("drop test: %0d cases, seed %0d, period %0.3f ns", cases.size(), seed, period_ns);

    // Reset both domains before the first clock edge, so that no assertion sees the start state.
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #400;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge in_ready);
    @(posedge core_clk);
    #1;
    running = 1'b1;

    // first good frame
    frame = 0;
    good_order = ORDER_0123;
    good_threshold = 16'd200;
    write_settings(frame, good_order, good_threshold);
    @(posedge core_clk);
    #1;
    make_slots(good_order, good_slots);
    send_good(0, frame, good_order, good_threshold, cases[0].order, 16'($urandom_range(400)));
    frame++;

    // each case: a frame dropped at its point, then a good frame in the same bank
    foreach (cases[index]) begin
      $display("[%0.1f ns] case %0d of %0d: %s", $realtime, index + 1, cases.size(), case_text(cases[index]));
      good_order = random_order();
      good_threshold = 16'($urandom_range(400));
      next_order = (index + 1 < cases.size()) ? cases[index + 1].order : ORDER_0123;
      next_threshold = 16'($urandom_range(400));
      make_slots(cases[index].order, drop_slots);
      send_dropped(frame, cases[index], good_order, good_threshold);
      frame++;
      make_slots(good_order, good_slots);
      send_good(index + 1, frame, good_order, good_threshold, next_order, next_threshold);
      frame++;
    end

    // last output, then the registers once more
    while (expect_count != 0) pause(1);
    pause(300);
    while (reg_busy) pause(1);
    check_registers(cases.size() + 1, 1'b0);
    reg_read_word(8'h02, status);
    for (int b = 2; b <= 6; b++) begin
      if (good_flags[b] && !status[b])
        fail($sformatf("status bit %0d clear, but a good frame set it in the model", b));
    end
    if (status[6] !== good_flags[6])
      fail($sformatf("status bit 6 is %b, the good frames give %b", status[6], good_flags[6]));
    if (good_output != cases.size() + 1)
      fail($sformatf("%0d good frames output, expected %0d", good_output, cases.size() + 1));

    $display("drop test: %0d cases, %0d good frames output whole", cases.size(), good_output);
    $display("drop test: port signatures core %08h reg %08h over %0d cycles", core_signature, reg_signature, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
