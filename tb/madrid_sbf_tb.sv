// Madrid-SBF testbench

`timescale 1ns/1ps

module madrid_sbf_tb;

  import sbf_model_pkg::*;
  import sbf_scene_pkg::*;

  // Keep LAGS equal to the default LAG_COUNT of madrid_sbf, which the bench cannot read
  localparam int LAGS = 3;
  localparam int FRAME_LENGTH = 2048;
  localparam int OUTPUT_LENGTH = 1856;
  localparam longint LATENCY_LIMIT = 24;
  localparam longint IDLE_LIMIT = 6000;
  localparam real RESET_NS = 320.0;
  localparam real REG_HALF_NS = 20.0;
  localparam real MARGIN_NS = 300.0;
  localparam real NEVER = 1.0e15;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam logic [15:0] ORDER_RESET = 16'h00E4;

  // Select the run
  string test_name = "workload";
  int seed = 1;
  int start_seed = 0;
  real period_ns = 12.987;

  // Connect the block
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic in_valid = 1'b0;
  wire in_ready;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic in_sof = 1'b0;
  logic in_sob = 1'b0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_sof;
  wire out_eof;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire [15:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  madrid_sbf dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_sof    (in_sof),
    .in_sob    (in_sob),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_sof   (out_sof),
    .out_eof   (out_eof),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Generate core_clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.987;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start reg_clk at an odd phase so that its edges drift against core_clk
  initial begin
    #13.7;
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF_NS);
    end
  end

  // Report progress and failures
  longint cycle = 0;
  longint last_progress = 0;

  function automatic void note(input string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic void fail(input string text);
    $display("[%10.1f ns] ERROR %s", $realtime, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endfunction

  function automatic string order_text(input logic [7:0] order);
    return $sformatf("%0d,%0d,%0d,%0d", order[1:0], order[3:2], order[5:4], order[7:6]);
  endfunction

  // Record each frame
  class frame_record;
    int count;
    int candidates;
    logic [7:0] order [2];
    logic [15:0] threshold [2];
    logic [31:0] words [2][OUTPUT_LENGTH];
    sbf_pair_t pairs [2][3];
    logic [6:0] flags [2];
    bit ok [2];
    real first_time;
    longint done_cycle;
    longint deadline;
    bit seen_valid;
    int out_index;
    int maybe_event;
  endclass

  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic sof;
    logic sob;
    logic [7:0] gap;
  } item_t;

  typedef struct {
    logic [6:0] bits;
    real early;
    real late;
    bit sure;
  } status_event_t;

  // Hold the input queue
  item_t in_queue [$];
  item_t staged [$];
  item_t offer;
  bit offering = 1'b0;
  bit gap_loaded = 1'b0;
  int gap_left = 0;

  // Set the out_ready pattern
  int ready_percent = 100;
  int stall_left = 0;
  bit burst_mode = 1'b0;
  int burst_left = 0;
  bit burst_level = 1'b1;

  // Keep the falling-edge samples
  logic s_in_valid = 1'b0;
  logic s_in_ready = 1'b0;
  item_t s_item;
  logic s_out_valid = 1'b0;
  logic s_out_ready = 1'b0;
  logic [15:0] s_out_i = '0;
  logic [15:0] s_out_q = '0;
  logic s_out_sof = 1'b0;
  logic s_out_eof = 1'b0;
  bit s_stalled = 1'b0;
  int s_resets = 0;

  // Track the resets, and judge the core only once it has been reset
  bit armed = 1'b0;
  bit core_live = 1'b0;
  int release_edges = 0;
  int core_resets = 0;
  int reg_resets = 0;
  real core_assert_time = -1.0e9;
  real reg_assert_time = -1.0e9;
  real reset_end_time = 0.0;

  // Track the input frame
  bit trk_active = 1'b0;
  int trk_count = 0;
  int trk_starts = 0;
  int trk_drops = 0;
  int marks_errors = 0;
  logic [31:0] trk_bins [4][512];
  frame_record trk_record;

  // Keep the expected frames
  frame_record expected [$];
  frame_record readback [int];
  int frames_done = 0;
  int frames_total = 0;
  int outputs_done = 0;
  int outputs_started = 0;
  longint sof_cycles [$];
  bit strict_ready = 1'b0;
  bit strict_pending = 1'b0;
  bit saw_ready_low = 1'b0;

  // Mirror the settings registers
  logic [7:0] view_order = 8'hE4;
  logic [15:0] view_threshold = 16'h0000;
  bit pending_write = 1'b0;
  logic [7:0] pending_addr = '0;
  logic [15:0] pending_value = '0;
  bit host_busy = 1'b0;
  bit host_abort = 1'b0;
  bit host_seen_ack = 1'b0;

  // Log the status events
  status_event_t status_events [$];
  real clear_request [7];
  real clear_ack [7];

  initial begin
    for (int b = 0; b < 7; b++) begin
      clear_request[b] = 0.0;
      clear_ack[b] = 0.0;
    end
  end

  function automatic void add_status_event(input logic [6:0] bits, input real early, input real late, input bit sure);
    status_event_t entry;
    entry.bits = bits;
    entry.early = early;
    entry.late = late;
    entry.sure = sure;
    status_events.push_back(entry);
  endfunction

  // List the settings a frame starting now may latch
  function automatic void settings_now(output int count, output logic [7:0] order [2], output logic [15:0] threshold [2]);
    order[0] = view_order;
    threshold[0] = view_threshold;
    order[1] = view_order;
    threshold[1] = view_threshold;
    count = 1;
    if (pending_write) begin
      count = 2;
      if (pending_addr == 8'h00) order[1] = pending_value[7:0];
      else threshold[1] = pending_value;
    end
  endfunction

  // Run the model on a complete frame
  function automatic void complete_frame();
    logic [31:0] words [OUTPUT_LENGTH];
    sbf_pair_t pairs [3];
    sbf_corr_t corrections [4];
    logic [6:0] flags;
    logic [6:0] union_flags;
    frame_record record;

    record = trk_record;
    union_flags = '0;
    for (int c = 0; c < record.candidates; c++) begin
      sbf_model_frame(LAGS, record.order[c], record.threshold[c], trk_bins, words, pairs, corrections, flags);
      for (int k = 0; k < OUTPUT_LENGTH; k++) record.words[c][k] = words[k];
      for (int p = 0; p < 3; p++) record.pairs[c][p] = pairs[p];
      record.flags[c] = flags;
      record.ok[c] = 1'b1;
      union_flags |= flags;
    end

    frames_done = (frames_done + 1) % 65536;
    frames_total++;
    record.count = frames_done;
    record.done_cycle = cycle;
    record.deadline = (expected.size() == 0) ? cycle + LATENCY_LIMIT : -1;
    record.seen_valid = 1'b0;
    record.out_index = 0;
    record.maybe_event = status_events.size();
    add_status_event(union_flags, record.first_time, NEVER, 1'b0);
    expected.push_back(record);
    readback[frames_done] = record;
    trk_active = 1'b0;
    if (record.candidates > 1)
      note($sformatf("frame %0d complete, order %s threshold %0d or order %s threshold %0d", frames_done,
                     order_text(record.order[0]), record.threshold[0], order_text(record.order[1]),
                     record.threshold[1]));
    else
      note($sformatf("frame %0d complete, order %s threshold %0d", frames_done, order_text(record.order[0]),
                     record.threshold[0]));
  endfunction

  function automatic void marks_error(input string what);
    marks_errors++;
    add_status_event(7'h01, $realtime, $realtime + 10.0 * period_ns, 1'b1);
    if (trk_active) begin
      trk_drops++;
      add_status_event(7'h3C, trk_record.first_time, $realtime + 5000.0, 1'b0);
      note($sformatf("frame dropped at transfer %0d (%s)", trk_count, what));
    end
  endfunction

  // Apply the marks rules of the input table to one transfer
  function automatic void track_input(input item_t item);
    int candidates;
    logic [7:0] orders [2];
    logic [15:0] thresholds [2];
    if (item.sof && item.sob) begin
      if (trk_active) marks_error("in_sof in frame");
      trk_record = new();
      settings_now(candidates, orders, thresholds);
      trk_record.candidates = candidates;
      for (int c = 0; c < 2; c++) begin
        trk_record.order[c] = orders[c];
        trk_record.threshold[c] = thresholds[c];
      end
      trk_record.first_time = $realtime;
      trk_active = 1'b1;
      trk_count = 0;
      trk_starts++;
      if (strict_pending) begin
        strict_ready = 1'b1;
        strict_pending = 1'b0;
      end
    end else if (item.sof) begin
      marks_error("in_sof without in_sob");
      trk_active = 1'b0;
      return;
    end else if (!trk_active) begin
      marks_error("bin between frames");
      return;
    end else if (item.sob != (trk_count % 512 == 0)) begin
      if (item.sob) marks_error("extra in_sob");
      else marks_error("missing in_sob");
      trk_active = 1'b0;
      return;
    end
    trk_bins[trk_count / 512][trk_count % 512] = {item.i, item.q};
    trk_count++;
    if (trk_count == FRAME_LENGTH) complete_frame();
  endfunction

  function automatic void finish_output(input frame_record record);
    int chosen;
    chosen = record.ok[0] ? 0 : 1;
    void'(expected.pop_front());
    outputs_done++;
    status_events[record.maybe_event].late = $realtime;
    add_status_event(record.flags[chosen], record.first_time, $realtime, 1'b1);
    if (record.candidates > 1 && !(record.ok[0] && record.ok[1]))
      note($sformatf("frame %0d output checked, it took the %s settings", record.count,
                     string'(chosen == 1 ? "new" : "old")));
    else
      note($sformatf("frame %0d output checked, %0d bins", record.count, OUTPUT_LENGTH));
  endfunction

  function automatic void check_output(input logic [15:0] i, input logic [15:0] q, input logic sof, input logic eof);
    frame_record record;
    int index;
    bit any;
    if (expected.size() == 0)
      fail($sformatf("output bin with no complete frame pending (I %0d Q %0d sof %b eof %b)", $signed(i),
                     $signed(q), sof, eof));
    record = expected[0];
    index = record.out_index;
    if (sof !== (index == 0) || eof !== (index == OUTPUT_LENGTH - 1))
      fail($sformatf("frame %0d bin %0d: out_sof %b out_eof %b, expected %b %b", record.count, index, sof, eof,
                     index == 0, index == OUTPUT_LENGTH - 1));
    any = 1'b0;
    for (int c = 0; c < record.candidates; c++) begin
      if (record.ok[c] && record.words[c][index] !== {i, q}) record.ok[c] = 1'b0;
      any |= record.ok[c];
    end
    if (!any)
      fail($sformatf("frame %0d bin %0d: expected I %0d Q %0d, got I %0d Q %0d", record.count, index,
                     $signed(record.words[0][index][31:16]), $signed(record.words[0][index][15:0]), $signed(i),
                     $signed(q)));
    if (index == 0) begin
      sof_cycles.push_back(cycle);
      outputs_started++;
    end
    record.out_index++;
    if (record.out_index == OUTPUT_LENGTH) finish_output(record);
  endfunction

  // Check the ports at each falling edge
  function automatic void sample_checks();
    frame_record head;
    if (!core_rst_n || release_edges < 3) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b out_valid %b in core reset or within three cycles of its release", in_ready,
                       out_valid));
      return;
    end
    if (s_stalled && s_resets == core_resets) begin
      if (out_valid !== 1'b1 || out_i !== s_out_i || out_q !== s_out_q || out_sof !== s_out_sof ||
          out_eof !== s_out_eof)
        fail("out_* changed while out_valid was high and out_ready low");
    end
    if (in_ready !== 1'b1) begin
      if (trk_active) fail($sformatf("in_ready low within a frame, after transfer %0d", trk_count));
      if (strict_ready) fail("in_ready fell with out_ready held high");
      saw_ready_low = 1'b1;
    end
    if (expected.size() > 0) begin
      head = expected[0];
      if (head.deadline >= 0 && !head.seen_valid) begin
        if (out_valid === 1'b1) head.seen_valid = 1'b1;
        else if (cycle >= head.deadline)
          fail($sformatf("frame %0d: no output %0d cycles after its last transfer", head.count, LATENCY_LIMIT));
      end
    end
  endfunction

  always @(negedge core_clk) begin
    s_stalled = s_out_valid && !s_out_ready && core_rst_n;
    s_resets = core_resets;
    s_in_valid = in_valid;
    s_in_ready = in_ready;
    s_item = '{i: in_i, q: in_q, sof: in_sof, sob: in_sob, gap: 8'd0};
    if (armed && core_live) sample_checks();
    s_out_valid = out_valid;
    s_out_ready = out_ready;
    s_out_i = out_i;
    s_out_q = out_q;
    s_out_sof = out_sof;
    s_out_eof = out_eof;
  end

  // Drive the input stream
  task automatic drive_input(input bit fired);
    if (fired) offering = 1'b0;
    if (!offering && in_queue.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = int'(in_queue[0].gap);
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) gap_left--;
      else begin
        offer = in_queue.pop_front();
        offering = 1'b1;
        gap_loaded = 1'b0;
      end
    end
    if (offering) begin
      in_valid = 1'b1;
      in_i = offer.i;
      in_q = offer.q;
      in_sof = offer.sof;
      in_sob = offer.sob;
    end else begin
      in_valid = 1'b0;
      in_i = 16'($urandom());
      in_q = 16'($urandom());
      in_sof = 1'($urandom());
      in_sob = 1'($urandom());
    end
  endtask

  // Drive out_ready
  task automatic drive_ready();
    if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else if (burst_mode) begin
      if (burst_left == 0) begin
        burst_level = ~burst_level;
        burst_left = $urandom_range(40, 1);
      end
      burst_left--;
      out_ready = burst_level;
    end else begin
      out_ready = ($urandom_range(99, 0) < ready_percent);
    end
  endtask

  // Sample on the falling edge and drive 1 ns after the rising edge, so that no check races a zero-delay
  // netlist
  initial begin
    bit in_fire;
    bit out_fire;
    forever begin
      @(posedge core_clk);
      cycle++;
      if (!core_rst_n) release_edges = 0;
      else if (release_edges < 1000) release_edges++;
      in_fire = armed && core_live && core_rst_n && s_in_valid && s_in_ready;
      out_fire = armed && core_live && core_rst_n && s_out_valid && s_out_ready;
      if (in_fire) track_input(s_item);
      if (out_fire) check_output(s_out_i, s_out_q, s_out_sof, s_out_eof);
      if (in_fire || out_fire || !core_rst_n) last_progress = cycle;
      #1;
      drive_input(in_fire);
      drive_ready();
    end
  end

  // Watch the register port just after each reg_clk edge
  initial begin
    logic last_ack;
    logic last_req;
    real last_edge_reset;
    last_ack = 1'b0;
    last_req = 1'b0;
    forever begin
      @(posedge reg_clk);
      #0.5;
      if (armed) begin
        last_edge_reset = (core_assert_time > reg_assert_time) ? core_assert_time : reg_assert_time;
        if (!reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high in register port reset");
        if (!reg_rst_n && $realtime - reg_assert_time > 1.0 && reg_rdata !== 16'h0000)
          fail($sformatf("reg_rdata 0x%04h in register port reset", reg_rdata));
        if (!core_rst_n && $realtime - core_assert_time > 2.0 * REG_HALF_NS + 1.0 && reg_ack !== 1'b0)
          fail("reg_ack high more than one reg_clk cycle into core reset");
        if (reg_ack === 1'b1 && !last_ack) begin
          if (!core_rst_n) fail("reg_ack rose in core reset");
          if (!last_req && !reg_req) fail("reg_ack rose with no request");
        end
        if (reg_ack === 1'b0 && last_ack && reg_req && core_rst_n && reg_rst_n &&
            $realtime - last_edge_reset > 6.0 * REG_HALF_NS)
          fail("reg_ack fell while reg_req was still high");
      end
      last_ack = reg_ack;
      last_req = reg_req;
    end
  end

  // Check reg_ack as a register port reset asserts, because the next reg_clk edge would hide a late clear
  initial begin
    forever begin
      @(negedge reg_rst_n);
      #0.5;
      if (armed && reg_ack !== 1'b0) fail("reg_ack still high 0.5 ns after reg_rst_n fell");
    end
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
  end

  // Apply the resets
  function automatic void core_reset_effects();
    in_queue.delete();
    offering = 1'b0;
    gap_loaded = 1'b0;
    gap_left = 0;
    in_valid = 1'b0;
    expected.delete();
    readback.delete();
    trk_active = 1'b0;
    frames_done = 0;
    strict_ready = 1'b0;
    strict_pending = 1'b0;
    view_order = ORDER_RESET[7:0];
    view_threshold = 16'h0000;
    if (pending_write && host_seen_ack) pending_write = 1'b0;
    if (pending_write && !reg_req) pending_write = 1'b0;
    status_events.delete();
    for (int b = 0; b < 7; b++) begin
      clear_request[b] = $realtime;
      clear_ack[b] = $realtime;
    end
  endfunction

  function automatic void core_reset_starts();
    if (!core_live) $asserton;
    core_live = 1'b1;
    armed = 1'b1;
  endfunction

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    core_reset_starts();
    core_assert_time = $realtime;
    core_resets++;
    core_reset_effects();
    #(RESET_NS);
    core_rst_n = 1'b1;
    reset_end_time = $realtime;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    armed = 1'b1;
    reg_assert_time = $realtime;
    reg_resets++;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    reset_end_time = $realtime;
  endtask

  task automatic pulse_both_resets();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_starts();
    core_assert_time = $realtime;
    reg_assert_time = $realtime;
    core_resets++;
    reg_resets++;
    core_reset_effects();
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_end_time = $realtime;
  endtask

  // Update the mirror on writes
  function automatic void write_started(input logic [7:0] addr, input logic [15:0] data);
    if (addr == 8'h00 && is_permutation(data[7:0])) begin
      pending_write = 1'b1;
      pending_addr = addr;
      pending_value = {8'h00, data[7:0]};
    end else if (addr == 8'h01) begin
      pending_write = 1'b1;
      pending_addr = addr;
      pending_value = data;
    end else if (addr == 8'h02) begin
      for (int b = 0; b < 7; b++)
        if (data[b]) begin
          clear_request[b] = $realtime;
          clear_ack[b] = NEVER;
        end
    end
  endfunction

  function automatic void write_acked(input logic [7:0] addr, input logic [15:0] data, input real request);
    if (addr == 8'h00) begin
      if (is_permutation(data[7:0])) view_order = data[7:0];
      else add_status_event(7'h02, request, $realtime, 1'b1);
    end else if (addr == 8'h01) begin
      view_threshold = data;
    end else if (addr == 8'h02) begin
      for (int b = 0; b < 7; b++)
        if (data[b]) clear_ack[b] = $realtime;
    end
    if (addr == 8'h00 || addr == 8'h01) pending_write = 1'b0;
  endfunction

  // Perform one four-phase access
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] data,
                            output logic [15:0] rdata, output bit done, output real request, output real acked);
    int waited;
    while (host_busy) @(posedge reg_clk);
    host_busy = 1'b1;
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    request = $realtime;
    host_seen_ack = 1'b0;
    if (write) write_started(addr, data);
    done = 1'b0;
    rdata = '0;
    acked = 0.0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #1;
      if (reg_ack === 1'b1) break;
      if (!reg_rst_n && host_abort) break;
      if (!reg_rst_n || !core_rst_n) waited = 0;
      else waited++;
      if (waited > 60) fail($sformatf("no reg_ack for the %s of 0x%02h", string'(write ? "write" : "read"), addr));
    end
    if (reg_ack === 1'b1) begin
      rdata = reg_rdata;
      acked = $realtime;
      done = 1'b1;
      host_seen_ack = 1'b1;
      if (write) write_acked(addr, data, request);
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        #1;
        if (reg_ack !== 1'b1) break;
        if (++waited > 60) fail($sformatf("reg_ack stays high after the access to 0x%02h", addr));
      end
    end else begin
      reg_req = 1'b0;
      while (!reg_rst_n) @(posedge reg_clk);
      #1;
    end
    reg_write = 1'($urandom());
    reg_addr = 8'($urandom());
    reg_wdata = 16'($urandom());
    host_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] value);
    bit done;
    real request, acked;
    reg_access(1'b0, addr, 16'h0000, value, done, request, acked);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [15:0] value);
    logic [15:0] unused;
    bit done;
    real request, acked;
    reg_access(1'b1, addr, value, unused, done, request, acked);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] value, input string what);
    logic [15:0] got;
    reg_read(addr, got);
    if (got !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, addr, got, value));
  endtask

  task automatic write_settings(input logic [7:0] order, input logic [15:0] threshold);
    reg_write_word(8'h00, {8'h00, order});
    reg_write_word(8'h01, threshold);
  endtask

  task automatic check_settings(input string what);
    if (pending_write) return;
    expect_reg(8'h00, {8'h00, view_order}, what);
    expect_reg(8'h01, view_threshold, what);
  endtask

  task automatic check_count(input string what);
    logic [15:0] got;
    int count_before, resets;
    count_before = frames_done;
    resets = core_resets;
    reg_read(8'h03, got);
    if (resets != core_resets) return;
    if (int'(got) != count_before && int'(got) != frames_done)
      fail($sformatf("%s: frame count reads %0d, expected %0d", what, got, frames_done));
  endtask

  // Accept either value for an event within 300 ns of an access, because the core samples the status somewhere
  // inside it
  task automatic check_status(input string what);
    logic [15:0] got;
    logic [15:0] must_set, may_set;
    bit done, possible, certain;
    real request, acked;
    int resets, starts;
    bit active;
    resets = core_resets;
    starts = trk_starts;
    active = trk_active;
    reg_access(1'b0, 8'h02, 16'h0000, got, done, request, acked);
    if (resets != core_resets) return;
    active |= trk_active || starts != trk_starts;
    must_set = '0;
    may_set = '0;
    for (int b = 0; b < 7; b++) begin
      possible = 1'b0;
      certain = 1'b0;
      foreach (status_events[k])
        if (status_events[k].bits[b]) begin
          if (status_events[k].late >= clear_request[b] - MARGIN_NS) possible = 1'b1;
          if (status_events[k].sure && status_events[k].early > clear_ack[b] + MARGIN_NS &&
              status_events[k].late < request - MARGIN_NS)
            certain = 1'b1;
        end
      if (b >= 2 && b <= 5 && active) possible = 1'b1;
      must_set[b] = certain;
      may_set[b] = possible | certain;
    end
    if ((got & must_set) != must_set || (got & ~may_set) != 16'h0000)
      fail($sformatf("%s: status reads 0x%04h, bits 0x%04h must be set and only 0x%04h may be", what, got,
                     must_set, may_set));
    note($sformatf("%s: status 0x%04h", what, got));
  endtask

  task automatic clear_status();
    reg_write_word(8'h02, 16'h007F);
  endtask

  // Sweep the offset readback, 0x10 first
  int sweeps = 0;
  int straddles = 0;
  logic [15:0] last_sweep [10];

  task automatic sweep(input bit exact, input string what);
    logic [15:0] value [10];
    int count_before, count_after, resets, shown;
    bit match;
    frame_record record;
    count_before = frames_done;
    resets = core_resets;
    reg_read(8'h10, value[0]);
    count_after = frames_done;
    for (int a = 1; a < 10; a++) reg_read(8'h10 + 8'(a), value[a]);
    if (resets != core_resets) return;
    sweeps++;
    if (frames_done != count_before) straddles++;
    for (int a = 0; a < 10; a++) last_sweep[a] = value[a];
    shown = int'(value[9]);
    if (exact && (shown != count_before || count_after != count_before))
      fail($sformatf("%s: readback shows frame %0d, expected frame %0d", what, shown, count_before));
    if (shown > count_after || shown < count_before - 1)
      fail($sformatf("%s: readback shows frame %0d with %0d frames complete", what, shown, count_after));
    if (shown == 0) begin
      for (int a = 0; a < 9; a++)
        if (value[a] !== 16'h0000)
          fail($sformatf("%s: readback 0x%02h reads 0x%04h before any frame", what, 8'h10 + 8'(a), value[a]));
      return;
    end
    if (!readback.exists(shown)) fail($sformatf("%s: readback shows unknown frame %0d", what, shown));
    record = readback[shown];
    match = 1'b0;
    for (int c = 0; c < record.candidates; c++) begin
      if (!record.ok[c]) continue;
      if (readback_matches(record, c, value)) match = 1'b1;
    end
    if (!match)
      for (int p = 0; p < 3; p++)
        if (value[3 * p] !== record.pairs[0][p].phase || value[3 * p + 1] !== record.pairs[0][p].slope[23:8] ||
            value[3 * p + 2] !== record.pairs[0][p].gain)
          fail($sformatf("%s: frame %0d pair %0d reads phase 0x%04h slope 0x%04h gain 0x%04h, expected 0x%04h 0x%04h 0x%04h",
                         what, shown, p, value[3 * p], value[3 * p + 1], value[3 * p + 2],
                         record.pairs[0][p].phase, record.pairs[0][p].slope[23:8], record.pairs[0][p].gain));
  endtask

  function automatic bit readback_matches(input frame_record record, input int c, input logic [15:0] value [10]);
    for (int p = 0; p < 3; p++)
      if (value[3 * p] !== record.pairs[c][p].phase || value[3 * p + 1] !== record.pairs[c][p].slope[23:8] ||
          value[3 * p + 2] !== record.pairs[c][p].gain)
        return 1'b0;
    return 1'b1;
  endfunction

  bit sweeper_on = 1'b0;

  task automatic sweeper();
    while (sweeper_on) begin
      sweep(1'b0, "sweep");
      repeat ($urandom_range(6, 0)) @(posedge reg_clk);
    end
  endtask

  // Build frames
  task automatic stage_frame(input logic [31:0] slots [4][512], input int gap_percent, input int gap_max);
    item_t item;
    staged.delete();
    for (int s = 0; s < 4; s++)
      for (int n = 0; n < 512; n++) begin
        item.i = slots[s][n][31:16];
        item.q = slots[s][n][15:0];
        item.sof = (s == 0 && n == 0);
        item.sob = (n == 0);
        item.gap = (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) ? 8'($urandom_range(gap_max, 1)) : 8'd0;
        staged.push_back(item);
      end
  endtask

  task automatic commit_staged(input int length);
    int last;
    last = (length < 0 || length > staged.size()) ? staged.size() : length;
    for (int k = 0; k < last; k++) in_queue.push_back(staged[k]);
  endtask

  task automatic push_frame(input logic [31:0] slots [4][512], input int gap_percent, input int gap_max);
    stage_frame(slots, gap_percent, gap_max);
    commit_staged(-1);
  endtask

  task automatic push_stray(input logic sof, input logic sob, input int gap);
    item_t item;
    item.i = 16'($urandom());
    item.q = 16'($urandom());
    item.sof = sof;
    item.sob = sob;
    item.gap = 8'(gap);
    in_queue.push_back(item);
  endtask

  task automatic random_slots(input logic [7:0] order, output logic [31:0] slots [4][512]);
    scene picture;
    logic [31:0] bands [4][512];
    picture = new();
    picture.randomize_scene(12000.0, 1'b0);
    picture.render(bands);
    to_slots(order, bands, slots);
  endtask

  task automatic push_random_frame(input logic [7:0] order, input int gap_percent);
    logic [31:0] slots [4][512];
    random_slots(order, slots);
    push_frame(slots, gap_percent, 4);
  endtask

  // Wait for the block
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(input string what);
    while (in_queue.size() > 0 || offering || expected.size() > 0) begin
      @(posedge core_clk);
      if (cycle - last_progress > IDLE_LIMIT)
        fail($sformatf("%s: no transfer for %0d cycles (%0d bins queued, %0d frames to output)", what, IDLE_LIMIT,
                       in_queue.size(), expected.size()));
    end
    wait_cycles(40);
  endtask

  // Wait for a transfer of a given frame start
  task automatic wait_position(input int start, input int position);
    int waited;
    waited = 0;
    while (trk_starts < start || (trk_starts == start && trk_active && trk_count < position)) begin
      @(posedge core_clk);
      if (++waited > 20000) begin
        if (expected.size() > 0)
          fail($sformatf("frame start %0d never reached transfer %0d, output of frame %0d stopped at bin %0d", start,
                         position, expected[0].count, expected[0].out_index));
        fail($sformatf("frame start %0d never reached transfer %0d", start, position));
      end
    end
  endtask

  task automatic wait_outputs_started(input int count);
    int waited;
    waited = 0;
    while (outputs_started < count) begin
      @(posedge core_clk);
      if (++waited > 20000) fail($sformatf("output frame %0d never started", count));
    end
  endtask

  task automatic expect_frames_in_step(input int first, input string what);
    for (int k = first + 1; k < sof_cycles.size(); k++)
      if (sof_cycles[k] - sof_cycles[k - 1] != longint'(FRAME_LENGTH))
        fail($sformatf("%s: out_sof %0d cycles after the previous one, expected %0d", what,
                       sof_cycles[k] - sof_cycles[k - 1], FRAME_LENGTH));
  endtask

  task automatic check_reset_values(input string what);
    expect_reg(8'h00, ORDER_RESET, what);
    expect_reg(8'h01, 16'h0000, what);
    expect_reg(8'h02, 16'h0000, what);
    expect_reg(8'h03, 16'h0000, what);
    for (int a = 'h10; a <= 'h19; a++) expect_reg(8'(a), 16'h0000, what);
  endtask

  task automatic final_checks(input string what);
    check_settings(what);
    check_status(what);
    sweep(1'b1, what);
    check_count(what);
  endtask

  // Run workload
  task automatic run_workload();
    longint span;
    int figure;
    note("workload: ten random frames back to back, out_ready high");
    reg_write_word(8'h01, 16'd300);
    ready_percent = 100;
    strict_pending = 1'b1;
    for (int f = 0; f < 10; f++) push_random_frame(ORDER_0123, 0);
    wait_idle("workload");
    if (sof_cycles.size() != 10) fail($sformatf("workload: %0d output frames, expected 10", sof_cycles.size()));
    span = sof_cycles[9] - sof_cycles[0];
    figure = int'((span + 8) / 9);
    $display("FIGURE frame_cycles %0d", figure);
    if (span != 9 * FRAME_LENGTH)
      fail($sformatf("workload: nine frame intervals took %0d cycles, expected %0d", span, 9 * FRAME_LENGTH));
    final_checks("workload");
  endtask

  // Run orders
  task automatic run_orders();
    logic [7:0] orders [8];
    logic [15:0] thresholds [8];
    int first;
    orders = '{ORDER_0123, ORDER_3210, ORDER_0123, ORDER_3210, ORDER_1230, ORDER_2031, ORDER_0123, ORDER_0123};
    orders[6] = random_order();
    orders[7] = random_order();
    thresholds = '{16'd0, 16'd1500, 16'd400, 16'd3000, 16'd800, 16'd2200, 16'd0, 16'd5000};
    note("orders: eight frames back to back, each with its own hop order and threshold");
    write_settings(orders[0], thresholds[0]);
    first = trk_starts;
    for (int f = 0; f < 8; f++) push_random_frame(orders[f], 0);
    for (int f = 1; f < 8; f++) begin
      wait_position(first + f, 300);
      write_settings(orders[f], thresholds[f]);
    end
    wait_idle("orders");
    for (int f = 1; f <= 8; f++)
      if (readback[f].order[0] !== orders[f - 1] || readback[f].threshold[0] !== thresholds[f - 1])
        fail($sformatf("orders: frame %0d latched order %s threshold %0d", f, order_text(readback[f].order[0]),
                       readback[f].threshold[0]));
    close_pairs();
    final_checks("orders");
  endtask

  // Run backpressure
  task automatic run_backpressure();
    int base;
    note("backpressure: random out_ready and gaps in in_valid");
    ready_percent = 70;
    push_random_frame(ORDER_0123, 3);
    push_random_frame(ORDER_1230, 3);
    push_random_frame(ORDER_3210, 3);
    wait_idle("random out_ready");

    note("backpressure: long stalls of out_ready");
    ready_percent = 100;
    saw_ready_low = 1'b0;
    base = outputs_started;
    for (int f = 0; f < 4; f++) push_random_frame(random_order(), 0);
    wait_outputs_started(base + 1);
    stall_left = 3000;
    wait_outputs_started(base + 3);
    wait_cycles(700);
    stall_left = 2500;
    wait_idle("long stalls");
    if (!saw_ready_low) fail("backpressure: the long stall never held off the input");

    note("backpressure: bursts of out_ready");
    burst_mode = 1'b1;
    push_random_frame(ORDER_2031, 2);
    push_random_frame(ORDER_0123, 0);
    wait_idle("bursts");
    burst_mode = 1'b0;
    final_checks("backpressure");
  endtask

  // Run marks
  task automatic run_marks();
    logic [31:0] slots [4][512];
    int start;
    note("marks: good frame");
    push_random_frame(ORDER_0123, 0);
    wait_idle("good frame");
    check_status("no marks error");

    note("marks: bins between frames");
    push_stray(1'b0, 1'b0, 0);
    push_stray(1'b0, 1'b1, 3);
    push_stray(1'b1, 1'b0, 0);
    wait_idle("stray bins");
    check_status("after stray bins");
    reg_write_word(8'h02, 16'h0001);
    check_status("after clearing bit 0");

    note("marks: in_sof without in_sob on the first bin");
    random_slots(ORDER_0123, slots);
    stage_frame(slots, 0, 0);
    staged[0].sob = 1'b0;
    commit_staged(-1);
    push_random_frame(ORDER_0123, 0);

    note("marks: missing in_sob at transfer 512");
    stage_frame(slots, 0, 0);
    staged[512].sob = 1'b0;
    commit_staged(-1);
    push_random_frame(ORDER_0123, 0);

    note("marks: extra in_sob at transfer 300");
    stage_frame(slots, 0, 0);
    staged[300].sob = 1'b1;
    commit_staged(-1);
    push_random_frame(ORDER_0123, 0);

    note("marks: in_sof without in_sob at transfer 1200");
    stage_frame(slots, 0, 0);
    staged[1200].sof = 1'b1;
    staged[1200].sob = 1'b0;
    commit_staged(-1);
    push_random_frame(ORDER_0123, 0);

    note("marks: early in_sof at transfer 700");
    commit_staged(700);
    push_random_frame(ORDER_0123, 0);
    wait_idle("single marks errors");
    check_status("after marks errors");
    reg_write_word(8'h02, 16'h0001);

    note("marks: drop in mid-pair, extra in_sob at transfer 540");
    stage_frame(slots, 0, 0);
    staged[540].sob = 1'b1;
    commit_staged(-1);
    push_random_frame(ORDER_0123, 0);

    note("marks: drop in mid-pair, early in_sof at transfer 540");
    random_slots(ORDER_0123, slots);
    stage_frame(slots, 0, 0);
    commit_staged(540);
    push_random_frame(ORDER_0123, 0);
    wait_idle("mid-pair drops");

    note("marks: drop in pair 2 with order 3,2,1,0");
    write_settings(ORDER_3210, 16'd600);
    random_slots(ORDER_3210, slots);
    stage_frame(slots, 0, 0);
    commit_staged(990);
    push_random_frame(ORDER_3210, 0);
    wait_idle("pair 2 drop");

    note("marks: drop after the last pair, early in_sof after transfer 1900");
    write_settings(ORDER_0123, 16'd200);
    start = trk_starts;
    push_random_frame(ORDER_0123, 0);
    random_slots(ORDER_0123, slots);
    stage_frame(slots, 0, 0);
    commit_staged(1901);
    push_random_frame(ORDER_0123, 0);
    wait_position(start + 3, 900);
    sweep(1'b1, "readback after late drop");
    check_count("frame count after late drop");
    wait_idle("late drop");

    note("marks: order 3,2,1,0 frame followed by a bin without in_sof");
    write_settings(ORDER_3210, 16'd0);
    push_random_frame(ORDER_3210, 0);
    push_stray(1'b0, 1'b0, 0);
    push_random_frame(ORDER_3210, 0);
    in_queue[FRAME_LENGTH + 1].gap = 8'd100;
    wait_idle("stray bin after frame");
    check_status("after the last marks error");
    reg_write_word(8'h02, 16'h0001);
    wait_cycles(20);
    check_status("bit 0 cleared");
    drops_after_pairs();
    drops_then_restarts();
    run_short_frames();
    final_checks("marks");
  endtask

  // Run scenes
  task automatic scene_frame(input scene picture, input logic [7:0] order, input logic [15:0] threshold,
                             input logic [31:0] bands [4][512], input logic [6:0] wanted, input string what);
    logic [31:0] slots [4][512];
    frame_record record;
    note($sformatf("scenes: %s", what));
    clear_status();
    write_settings(order, threshold);
    to_slots(order, bands, slots);
    push_frame(slots, 0, 0);
    wait_idle(what);
    record = readback[frames_done];
    if ((record.flags[0] & wanted) != wanted)
      fail($sformatf("%s: the scene sets flags 0x%02h, it is meant to set 0x%02h", what, record.flags[0], wanted));
    check_status(what);
    sweep(1'b1, what);
  endtask

  function automatic void check_truth(input scene picture, input int pair, input frame_record record,
                                      input real phase_limit, input real slope_limit, input string what);
    real phase, slope, phase_error, slope_error;
    phase = real'(record.pairs[0][pair].phase) / 65536.0;
    slope = real'($signed(record.pairs[0][pair].slope)) / 16777216.0;
    phase_error = turn_error(phase, picture.pair_phase(pair));
    slope_error = slope - picture.pair_slope(pair);
    note($sformatf("%s: pair %0d phase error %0.5f turn, slope error %0.6f turn a bin", what, pair, phase_error,
                   slope_error));
    if (phase_error > phase_limit || phase_error < -phase_limit || slope_error > slope_limit ||
        slope_error < -slope_limit)
      fail($sformatf("%s: pair %0d phase %0.4f slope %0.5f, the scene has %0.4f and %0.5f", what, pair, phase,
                     slope, picture.pair_phase(pair) - $floor(picture.pair_phase(pair)), picture.pair_slope(pair)));
  endfunction

  // Compare the stitched output with the scene without band errors
  function automatic void check_stitch(input scene picture, input frame_record record, input string what);
    real re, im, got_re, got_im;
    real error_power [4];
    real signal_power [4];
    real cross_re [4];
    real cross_im [4];
    real total_error, total_signal, ratio;
    int band;
    string text;
    for (int b = 0; b < 4; b++) begin
      error_power[b] = 0.0;
      signal_power[b] = 0.0;
      cross_re[b] = 0.0;
      cross_im[b] = 0.0;
    end
    for (int f = 0; f < OUTPUT_LENGTH; f++) begin
      band = (f < 512) ? 0 : (f - 64) / 448;
      picture.truth(f, re, im);
      got_re = real'($signed(record.words[0][f][31:16]));
      got_im = real'($signed(record.words[0][f][15:0]));
      error_power[band] += (got_re - re) * (got_re - re) + (got_im - im) * (got_im - im);
      signal_power[band] += re * re + im * im;
      cross_re[band] += got_re * re + got_im * im;
      cross_im[band] += got_im * re - got_re * im;
    end
    total_error = 0.0;
    total_signal = 0.0;
    text = "";
    for (int b = 0; b < 4; b++) begin
      total_error += error_power[b];
      total_signal += signal_power[b];
      text = {text, $sformatf(" %0.4f (gain %0.4f, phase %0.4f turn)", $sqrt(error_power[b] / signal_power[b]),
                              $sqrt(cross_re[b] * cross_re[b] + cross_im[b] * cross_im[b]) / signal_power[b],
                              $atan2(cross_im[b], cross_re[b]) / TWO_PI)};
    end
    ratio = $sqrt(total_error / total_signal);
    note($sformatf("%s: stitched spectrum differs by %0.4f of its RMS, by band%s", what, ratio, text));
    if (ratio > 0.15) fail($sformatf("%s: stitched spectrum is %0.3f of its RMS away from the scene", what, ratio));
  endfunction

  task automatic run_scenes();
    scene picture;
    logic [31:0] bands [4][512];
    frame_record record;
    real amplitudes [6];

    picture = new();
    picture.randomize_scene(10000.0, 1'b0);
    picture.render(bands);
    for (int j = 0; j < 64; j++) begin
      bands[0][448 + j] = '0;
      bands[2][j] = '0;
    end
    scene_frame(picture, ORDER_0123, 16'd0, bands, 7'h14, "all-zero overlap of pairs 0 and 1");

    picture = new();
    picture.add_target(60.0, 0.13, 0.2);
    picture.band_phase[1] = 0.3;
    picture.band_slope[1] = 0.004;
    picture.band_gain[2] = 0.8;
    picture.noise = 20.0;
    picture.render(bands);
    bands[0][448 + 21] = word(9000, -4000);
    bands[1][21] = word(-7000, 6000);
    bands[1][448 + 40] = word(12000, 3000);
    bands[1][448 + 41] = word(11000, 5000);
    bands[2][40] = word(-2000, 10000);
    bands[2][41] = word(-4000, 9000);
    scene_frame(picture, ORDER_1230, 16'd2000, bands, 7'h08, "single gated scatterer");

    picture = new();
    picture.randomize_scene(8000.0, 1'b1);
    picture.render(bands);
    for (int n = 0; n < 512; n++) begin
      bands[1][n] = (n % 3 == 0) ? word(-32768, -32768) : ((n % 3 == 1) ? word(32767, -32768) : word(-32768, 32767));
      if (n < 64) bands[1][n] = word(-3000, 2000);
    end
    for (int j = 0; j < 64; j++) bands[0][448 + j] = word(-32768, -32768);
    scene_frame(picture, ORDER_3210, 16'd0, bands, 7'h60, "full-scale inputs");

    picture = new();
    picture.add_target(120.0, 0.21, 0.0);
    picture.band_phase[1] = 0.12;
    picture.band_slope[0] = 0.006;
    picture.band_slope[1] = -0.002;
    picture.band_phase[2] = 0.71;
    picture.band_slope[2] = 0.009;
    picture.band_phase[3] = 0.4;
    picture.band_slope[3] = 0.001;
    picture.render(bands);
    for (int p = 0; p < 3; p++)
      for (int j = 6; j < 14; j++) begin
        bands[p][448 + j] = scale_word(bands[p][448 + j], 100.0);
        bands[p + 1][j] = scale_word(bands[p + 1][j], 100.0);
      end
    scene_frame(picture, ORDER_0123, 16'd0, bands, 7'h00, "overlap strengths 100 to 1 with a delay slope");
    record = readback[frames_done];
    for (int p = 0; p < 3; p++) check_truth(picture, p, record, 0.01, 0.0005, "strong and weak bins");

    picture = new();
    picture.add_target(150.0, 0.37, 0.6);
    picture.band_phase[1] = 0.9;
    picture.band_slope[1] = 0.005;
    picture.band_phase[2] = 0.25;
    picture.band_slope[2] = -0.001;
    picture.band_phase[3] = 0.55;
    picture.band_slope[3] = 0.003;
    picture.noise = 3.0;
    picture.render(bands);
    scene_frame(picture, ORDER_2031, 16'd0, bands, 7'h00, "weak scene");
    record = readback[frames_done];
    for (int p = 0; p < 3; p++) check_truth(picture, p, record, 0.02, 0.001, "weak scene");

    picture = new();
    picture.randomize_scene(9000.0, 1'b1);
    for (int b = 1; b < 4; b++) picture.band_slope[b] = ($urandom_range(1, 0) == 1 ? 1.0 : -1.0) * uniform(0.001, 0.003);
    picture.noise = 2.0;
    picture.render(bands);
    scene_frame(picture, ORDER_0123, 16'd0, bands, 7'h00, "stitch of four bands with their own errors");
    record = readback[frames_done];
    check_stitch(picture, record, "stitch");

    // Keep the overlap sums below 2^10 and the lag terms to a few LSBs, so that the normalization of the sums
    // and the low bits of the lag products decide the angles
    amplitudes = '{1.2, 2.0, 3.5, 6.0, 14.0, 45.0};
    for (int f = 0; f < 2; f++) begin
      picture = new();
      picture.randomize_scene(9000.0, 1'b1);
      picture.render(bands);
      for (int p = 0; p < 3; p++)
        burst_overlap(bands, p, 0, 64, amplitudes[3 * f + p], uniform(0.0, 1.0), uniform(-0.02, 0.02));
      scene_frame(picture, (f == 0) ? ORDER_0123 : ORDER_3210, 16'd0, bands, 7'h00,
                  $sformatf("overlaps of amplitude %0.1f, %0.1f and %0.1f", amplitudes[3 * f],
                            amplitudes[3 * f + 1], amplitudes[3 * f + 2]));
    end

    // A lone gated bin against B = (1, 0) puts a chosen vector into the cross sum. Both vectors give another
    // angle if they are normalized to fewer than 24 bits, so they check the shift of small sums. Eight weak
    // bins leave the spacing-16 lag sum empty, so that the slope rests on the few-LSB products of spacings
    // 1 and 4.
    picture = new();
    picture.randomize_scene(9000.0, 1'b1);
    picture.render(bands);
    single_bin_overlap(bands, 0, 37, word(7, 5));
    burst_overlap(bands, 1, 20, 8, 2.5, 0.1, 0.01);
    single_bin_overlap(bands, 2, 11, word(63, -37));
    scene_frame(picture, ORDER_0123, 16'd0, bands, 7'h08,
                "cross sums of widths 4 and 7 and a burst of eight weak bins");
    final_checks("scenes");
  endtask

  // Clear the overlap of a pair but for bin j, where A takes the given word and B is (1, 0)
  function automatic void single_bin_overlap(inout logic [31:0] bands [4][512], input int pair, input int j,
                                             input logic [31:0] value);
    for (int k = 0; k < 64; k++) begin
      bands[pair][448 + k] = '0;
      bands[pair + 1][k] = '0;
    end
    bands[pair][448 + j] = value;
    bands[pair + 1][j] = word(1, 0);
  endfunction

  // Clear the overlap of a pair but for a run of bins that carry a weak tone, turned by a phase and slope in
  // band p + 1
  function automatic void burst_overlap(inout logic [31:0] bands [4][512], input int pair, input int first,
                                        input int count, input real amplitude, input real phase, input real slope);
    real angle;
    for (int k = 0; k < 64; k++) begin
      bands[pair][448 + k] = '0;
      bands[pair + 1][k] = '0;
    end
    for (int j = first; j < first + count; j++) begin
      angle = TWO_PI * (0.037 * j + 0.2 * pair);
      bands[pair][448 + j] = word(int'(amplitude * $cos(angle)), int'(amplitude * $sin(angle)));
      angle += TWO_PI * (phase + slope * j);
      bands[pair + 1][j] = word(int'(amplitude * $cos(angle)), int'(amplitude * $sin(angle)));
    end
  endfunction

  function automatic logic [31:0] scale_word(input logic [31:0] value, input real factor);
    return {saturate(real'($signed(value[31:16])) * factor), saturate(real'($signed(value[15:0])) * factor)};
  endfunction

  // Queue pairs that complete close together
  localparam logic [7:0] ORDER_1023 = 8'hE1;
  localparam logic [7:0] ORDER_0321 = 8'h6C;
  localparam logic [7:0] ORDER_0213 = 8'hD8;

  // Order 1,0,2,3 completes pair 1 64 cycles after pair 0, and order 0,3,2,1 completes pair 0 64 cycles after
  // pair 2, both well inside the 93 cycles of a solve. Four frames of each put every queue entry under a
  // waiting pair.
  task automatic close_pairs();
    logic [7:0] orders [3];
    orders = '{ORDER_1023, ORDER_0321, ORDER_1023};
    for (int k = 0; k < 3; k++) begin
      note($sformatf("orders: four frames of order %s back to back", order_text(orders[k])));
      write_settings(orders[k], (k == 1) ? 16'd250 : 16'd0);
      for (int f = 0; f < 4; f++) push_random_frame(orders[k], 0);
      wait_idle($sformatf("order %s", order_text(orders[k])));
      sweep(1'b1, $sformatf("readback after order %s", order_text(orders[k])));
    end
  endtask

  // Drop frames just after a pair completes, while the solver is busy with the pair before
  task automatic drops_after_pairs();
    logic [31:0] slots [4][512];
    logic [7:0] orders [3];
    int ends [3];
    int offsets [6];
    orders = '{ORDER_1023, ORDER_0123, ORDER_0321};
    ends = '{1088, 576, 1600};
    offsets = '{0, 1, 2, 3, 5, 9};
    for (int k = 0; k < 3; k++) begin
      note($sformatf("marks: order %s, six frames dropped just after transfer %0d", order_text(orders[k]),
                     ends[k] - 1));
      write_settings(orders[k], 16'd100);
      push_random_frame(orders[k], 0);
      for (int d = 0; d < 6; d++) begin
        random_slots(orders[k], slots);
        stage_frame(slots, 0, 0);
        commit_staged(ends[k] + offsets[d]);
      end
      push_random_frame(orders[k], 0);
      push_random_frame(orders[k], 0);
      wait_idle($sformatf("drops with order %s", order_text(orders[k])));
      sweep(1'b1, $sformatf("readback after drops with order %s", order_text(orders[k])));
      check_count("frame count after drops");
      check_status("after drops");
      clear_status();
    end
  endtask

  // Drop a frame just after a pair completes, while the solver still works on the pair before, then start three
  // frames of one transfer and a good frame, which starts before the solver is free. Order 1,0,2,3 leaves pair 1
  // waiting, 0,3,2,1 pair 0 and 0,2,1,3 pair 2. Five frame starts a round change the parity of the frame count
  // between the two rounds of an order. The rounds follow each other without a gap, so that the drops of a round
  // also meet the output of the good frame before it, in the other bank, with its tag.
  task automatic drops_then_restarts();
    logic [31:0] slots [4][512];
    logic [7:0] orders [3];
    int ends [3];
    int first;
    orders = '{ORDER_1023, ORDER_0321, ORDER_0213};
    ends = '{1088, 1600, 1600};
    note("marks: six rounds of a frame dropped after a pair, three frames of one transfer and a good frame");
    write_settings(orders[0], 16'd100);
    first = trk_starts;
    for (int k = 0; k < 6; k++) begin
      random_slots(orders[k / 2], slots);
      stage_frame(slots, 0, 0);
      commit_staged(ends[k / 2]);
      for (int r = 0; r < 3; r++) push_stray(1'b1, 1'b1, 0);
      push_random_frame(orders[k / 2], 0);
    end

    // Change the order during the good frame before each new pair of rounds
    for (int k = 2; k < 6; k += 2) begin
      wait_position(first + 5 * k, 300);
      note($sformatf("marks: order %s from round %0d", order_text(orders[k / 2]), k + 1));
      write_settings(orders[k / 2], 16'd100);
    end
    wait_idle("rounds of restarts");

    sweep(1'b1, "readback after restarts");
    check_count("frame count after restarts");
    check_status("after restarts");
    clear_status();
  endtask

  // Run short_frames
  // Each series starts frames of one transfer right behind the last transfer of a complete frame, and ends with
  // a good frame. The two-bit tag repeats every four frame starts, so every fourth drop carries the tag of the
  // complete frame. Back to back, these drops meet its last pair in the sums and the solver, 7 cycles apart
  // they meet the solver and the chain, and 200 cycles apart they meet its output.
  task automatic run_short_frames();
    logic [7:0] orders [4];
    logic [15:0] thresholds [4];
    int counts [3];
    int gaps [3];
    int starts [4];
    int frames_before, drops_before, drops_expected;
    orders = '{ORDER_1230, ORDER_3210, ORDER_1023, ORDER_0123};
    thresholds = '{16'd0, 16'd100, 16'd300, 16'd50};
    counts = '{8, 16, 8};
    gaps = '{0, 6, 200};
    frames_before = frames_total;
    drops_before = trk_drops;
    drops_expected = 0;

    // Queue the complete frames and the series between them
    write_settings(orders[0], thresholds[0]);
    starts[0] = trk_starts + 1;
    push_random_frame(orders[0], 0);
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < counts[s]; k++) push_stray(1'b1, 1'b1, gaps[s]);
      push_random_frame(orders[s + 1], 0);
      starts[s + 1] = starts[s] + counts[s] + 1;
      drops_expected += counts[s];
    end

    // Check each series during the good frame after it
    for (int f = 0; f < 4; f++) begin
      wait_position(starts[f], 300);
      if (f < 3) write_settings(orders[f + 1], thresholds[f + 1]);
      if (f == 0) continue;
      note($sformatf("short frames: %0d frames of one transfer, %0d cycles apart, after frame %0d", counts[f - 1],
                     gaps[f - 1] + 1, frames_done));
      sweep(1'b1, $sformatf("readback after series %0d", f));
      check_count($sformatf("frame count after series %0d", f));
      check_status($sformatf("after series %0d", f));
      clear_status();
    end
    wait_idle("short frames");

    if (frames_total - frames_before != 4 || trk_drops - drops_before != drops_expected)
      fail($sformatf("short frames: %0d frames complete and %0d dropped, expected 4 and %0d",
                     frames_total - frames_before, trk_drops - drops_before, drops_expected));
    sweep(1'b1, "readback after short frames");
    check_count("frame count after short frames");
    check_status("after short frames");
    clear_status();
    wait_cycles(20);
    expect_reg(8'h02, 16'h0000, "status cleared after short frames");
  endtask

  // Run registers
  task automatic run_registers();
    logic [7:0] defined [14];
    logic [7:0] addr;
    logic [15:0] value;
    logic [15:0] shadow [10];
    bit is_defined, done;
    real request, acked;
    int first, window, lead;

    note("registers: reset values");
    check_reset_values("reset value");

    note("registers: undefined addresses read 0");
    defined = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19};
    for (int d = 0; d < 14; d++)
      for (int k = 0; k < 8; k++) begin
        addr = defined[d] ^ (8'h01 << k);
        is_defined = 1'b0;
        for (int e = 0; e < 14; e++) if (defined[e] == addr) is_defined = 1'b1;
        if (!is_defined) expect_reg(addr, 16'h0000, "undefined address");
      end
    expect_reg(8'hFF, 16'h0000, "undefined address");
    expect_reg(8'h1F, 16'h0000, "undefined address");

    note("registers: write and read back");
    reg_write_word(8'h00, 16'hA51B);
    expect_reg(8'h00, 16'h001B, "hop order, bits 15 to 8 ignored");
    reg_write_word(8'h00, {8'h00, ORDER_2031});
    expect_reg(8'h00, {8'h00, ORDER_2031}, "hop order");
    for (int k = 0; k < 4; k++) begin
      value = (k == 0) ? 16'hFFFF : (k == 1) ? 16'hA5A5 : (k == 2) ? 16'h5A5A : 16'h0001;
      reg_write_word(8'h01, value);
      expect_reg(8'h01, value, "threshold");
    end
    reg_write_word(8'h01, 16'h0000);

    note("registers: writes to read-only and undefined addresses are ignored");
    reg_write_word(8'h01, 16'h1234);
    reg_write_word(8'h03, 16'hFFFF);
    for (int a = 'h10; a <= 'h19; a++) reg_write_word(8'(a), 16'hFFFF);
    reg_write_word(8'h40, 16'h00E4);
    reg_write_word(8'h80, 16'h00E4);
    reg_write_word(8'h41, 16'h0000);
    reg_write_word(8'h81, 16'h0000);
    reg_write_word(8'h04, 16'hFFFF);
    reg_write_word(8'h20, 16'hFFFF);
    check_settings("after ignored writes");
    expect_reg(8'h03, 16'h0000, "frame count after a write");
    for (int a = 'h10; a <= 'h19; a++) expect_reg(8'(a), 16'h0000, "readback after a write");
    expect_reg(8'h04, 16'h0000, "undefined address after a write");
    expect_reg(8'h20, 16'h0000, "undefined address after a write");
    check_status("after ignored writes");

    note("registers: refused hop orders and write-1-to-clear");
    reg_write_word(8'h00, {8'h00, ORDER_1230});
    for (int k = 0; k < 5; k++) begin
      value = (k == 0) ? 16'h0000 : (k == 1) ? 16'h00E5 : (k == 2) ? 16'h00FF : (k == 3) ? 16'h0055 : 16'h1BA4;
      reg_write_word(8'h00, value);
      check_settings("after a refused hop order");
      check_status("after a refused hop order");
      if (k < 4) begin
        reg_write_word(8'h02, 16'h0002);
        check_status("after clearing bit 1");
      end
    end
    push_stray(1'b0, 1'b0, 0);
    wait_idle("stray bin");
    check_status("bits 0 and 1 set");
    reg_write_word(8'h02, 16'h0001);
    check_status("bit 0 cleared, bit 1 kept");
    reg_write_word(8'h02, 16'h0000);
    check_status("nothing cleared");
    reg_write_word(8'h02, 16'hFF82);
    check_status("bit 1 cleared");

    note("registers: settings written in mid-frame take effect at the next frame");
    write_settings(ORDER_1230, 16'd3000);
    first = trk_starts;
    for (int f = 0; f < 3; f++) push_random_frame(ORDER_1230, 0);
    wait_position(first + 1, 1000);
    write_settings(ORDER_2031, 16'd500);
    check_settings("mid-frame write");
    wait_position(first + 2, 1000);
    write_settings(ORDER_0123, 16'd6000);
    wait_idle("mid-frame writes");
    if (readback[frames_done - 2].threshold[0] != 16'd3000 || readback[frames_done - 1].threshold[0] != 16'd500 ||
        readback[frames_done].threshold[0] != 16'd6000)
      fail("registers: a mid-frame write did not wait for the next frame");
    check_status("after mid-frame writes");

    note("registers: readback sweeps throughout four frames");
    sweeps = 0;
    straddles = 0;
    sweeper_on = 1'b1;
    fork
      sweeper();
    join_none
    for (int f = 0; f < 4; f++) push_random_frame(random_order(), 0);
    wait_idle("sweeps");
    sweeper_on = 1'b0;
    while (host_busy) @(posedge reg_clk);
    note($sformatf("registers: %0d sweeps, %0d with a frame completing during the sweep", sweeps, straddles));
    if (straddles == 0) fail("registers: no sweep straddled a frame completion");

    note("registers: 0x11 to 0x19 keep the shadow without a read of 0x10");
    sweep(1'b1, "shadow");
    for (int a = 0; a < 10; a++) shadow[a] = last_sweep[a];
    push_random_frame(ORDER_3210, 0);
    wait_idle("shadow frame");
    for (int a = 1; a < 10; a++) expect_reg(8'h10 + 8'(a), shadow[a], "shadow without 0x10");
    sweep(1'b1, "after the shadow frame");

    note("registers: settings written as a frame starts");
    reg_access(1'b1, 8'h01, 16'd0, value, done, request, acked);
    window = int'((acked - request) / period_ns);
    first = trk_starts;
    for (int f = 0; f < 5; f++) push_random_frame(ORDER_0123, 0);
    for (int f = 0; f < 4; f++) begin
      lead = window * (f + 1) / 4 + 2;
      wait_position(first + 1 + f, FRAME_LENGTH - lead);
      if (f % 2 == 0) reg_write_word(8'h01, (view_threshold == 16'd0) ? 16'd9000 : 16'd0);
      else reg_write_word(8'h00, {8'h00, ~view_order});
    end
    wait_idle("settings at frame starts");
    final_checks("registers");
  endtask

  // Run core_reset
  task automatic measure_write(output int length);
    real start;
    start = $realtime;
    reg_write_word(8'h01, view_threshold);
    length = int'(($realtime - start) / (2.0 * REG_HALF_NS)) + 2;
    note($sformatf("a register write takes %0d reg_clk cycles", length));
  endtask

  task automatic core_resets_in_write();
    int length;
    logic [15:0] value, written;
    bit saw_ack;
    note("core reset: reset in each reg_clk cycle of a write");
    measure_write(length);
    for (int c = 0; c <= length; c++) begin
      written = 16'h5AC3 ^ 16'(c * 16'h0111);
      saw_ack = 1'b0;
      fork
        reg_write_word(8'h01, written);
        begin
          @(posedge reg_clk);
          #1;
          repeat (c) @(posedge reg_clk);
          #13.3;
          saw_ack = host_seen_ack || !host_busy;
          pulse_core_reset();
        end
      join
      reg_read(8'h01, value);
      if (saw_ack ? value !== 16'h0000 : value !== written)
        fail($sformatf("core reset in cycle %0d of a write: threshold 0x%04h, expected 0x%04h", c, value,
                       saw_ack ? 16'h0000 : written));
      note($sformatf("core reset in cycle %0d of a write: threshold 0x%04h, %s", c, value,
                     string'(saw_ack ? "cleared after the acknowledge" : "written again after reset")));
      view_threshold = value;
    end
    check_reset_values("after the write resets");
  endtask

  task automatic run_core_reset();
    note("core reset: reset in mid-traffic");
    write_settings(ORDER_1230, 16'd700);
    reg_write_word(8'h00, 16'h0000);
    ready_percent = 80;
    for (int f = 0; f < 3; f++) push_random_frame(ORDER_1230, 0);
    wait_position(trk_starts + 2, 1000);
    if (expected.size() == 0) fail("core reset: no output under way");
    @(posedge core_clk);
    #2;
    pulse_core_reset();
    ready_percent = 100;
    check_reset_values("after core reset");
    push_random_frame(ORDER_0123, 0);
    wait_idle("frame after core reset");
    final_checks("after core reset");

    core_resets_in_write();

    note("core reset: input transfer and register access in the first cycle after reset");
    fork
      pulse_core_reset();
      begin
        #100;
        push_random_frame(ORDER_0123, 0);
        expect_reg(8'h00, ORDER_RESET, "request held through core reset");
      end
    join
    fork
      pulse_core_reset();
      begin
        #150;
        push_random_frame(ORDER_0123, 0);
        #(RESET_NS - 150.0);
        expect_reg(8'h03, 16'h0000, "request in the first cycle after core reset");
      end
    join
    wait_idle("frame at the end of reset");
    final_checks("core reset");
  endtask

  // Run reg_reset
  task automatic port_resets_in_write();
    int length;
    logic [7:0] target;
    logic [15:0] old_value, new_value, value, unused;
    bit hold, done;
    real request, acked;
    note("register port reset: reset in each reg_clk cycle of a write");
    measure_write(length);
    for (int c = 0; c <= length; c++) begin
      target = (c % 2 == 0) ? 8'h01 : 8'h00;
      old_value = (target == 8'h00) ? {8'h00, view_order} : view_threshold;
      new_value = (target == 8'h00) ? {8'h00, ~view_order} : ~view_threshold;
      hold = (c % 4 == 3);
      host_abort = !hold;
      fork
        reg_access(1'b1, target, new_value, unused, done, request, acked);
        begin
          @(posedge reg_clk);
          #1;
          repeat (c) @(posedge reg_clk);
          #11.9;
          pulse_reg_reset();
        end
      join
      host_abort = 1'b0;
      reg_read(target, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("register port reset in cycle %0d of a write: 0x%02h reads 0x%04h, expected 0x%04h or 0x%04h",
                       c, target, value, old_value, new_value));
      if (hold && value !== new_value)
        fail($sformatf("register port reset in cycle %0d: the held write to 0x%02h was lost", c, target));
      note($sformatf("register port reset in cycle %0d of a %s write to 0x%02h: %s value", c,
                     string'(hold ? "held" : "dropped"), target, string'(value === new_value ? "new" : "old")));
      if (target == 8'h00) view_order = value[7:0];
      else view_threshold = value;
      pending_write = 1'b0;
    end
  endtask

  task automatic run_reg_reset();
    int first;
    logic [15:0] unused;
    bit done;
    real request, acked;

    note("register port reset: reset in mid-traffic, the core keeps streaming");
    write_settings(ORDER_2031, 16'd900);
    reg_write_word(8'h00, 16'h0000);
    ready_percent = 100;
    strict_pending = 1'b1;
    first = sof_cycles.size();
    for (int f = 0; f < 6; f++) push_random_frame(ORDER_2031, 0);
    wait_position(trk_starts + 2, 700);
    fork
      begin
        repeat (4) @(posedge reg_clk);
        #7;
        pulse_reg_reset();
      end
      begin
        host_abort = 1'b1;
        reg_access(1'b0, 8'h03, 16'h0000, unused, done, request, acked);
        host_abort = 1'b0;
      end
    join
    check_settings("after register port reset");
    check_status("after register port reset");
    check_count("after register port reset");

    port_resets_in_write();

    note("register port reset: reset while reg_ack is high");
    for (int k = 0; k < 4; k++) begin
      host_abort = 1'b1;
      fork
        reg_access(k % 2 == 1, 8'h01, view_threshold, unused, done, request, acked);
        begin
          @(posedge reg_ack);
          #(1.5 + 11.0 * k);
          pulse_reg_reset();
        end
      join
      host_abort = 1'b0;
      pending_write = 1'b0;
    end
    check_settings("after resets during reg_ack");

    note("register port reset: access in the first cycle after reset");
    fork
      pulse_reg_reset();
      begin
        #(RESET_NS - 30.0);
        expect_reg(8'h01, view_threshold, "request in the first cycle after register port reset");
      end
    join
    wait_idle("register port resets");
    expect_frames_in_step(first, "register port reset");
    strict_ready = 1'b0;
    final_checks("register port reset");
  endtask

  // Run both_resets
  task automatic run_both_resets();
    int point;
    note("both resets: random traffic first");
    write_settings(ORDER_3210, 16'd1200);
    ready_percent = 75;
    sweeper_on = 1'b1;
    fork
      sweeper();
    join_none
    push_random_frame(ORDER_3210, 2);
    push_random_frame(ORDER_3210, 2);
    push_random_frame(ORDER_3210, 2);
    point = $urandom_range(1800, 200);
    wait_position(trk_starts + 2, point);
    #($urandom_range(12000, 0) / 1000.0);
    note($sformatf("both resets at transfer %0d of the second frame", point));
    pulse_both_resets();
    sweeper_on = 1'b0;
    while (host_busy) @(posedge reg_clk);
    ready_percent = 100;
    check_reset_values("after both resets");

    note("both resets: request raised in reset");
    fork
      pulse_both_resets();
      begin
        #60;
        expect_reg(8'h00, ORDER_RESET, "request raised in both resets");
      end
    join

    note("both resets: full operation");
    write_settings(ORDER_2031, 16'd450);
    push_random_frame(ORDER_2031, 0);
    push_random_frame(ORDER_2031, 0);
    wait_idle("after both resets");
    final_checks("both resets");
  endtask

  task automatic both_resets_in_write();
    int length;
    logic [15:0] value, written;
    bit saw_ack;
    note("both resets: resets in each reg_clk cycle of a write, the request held");
    measure_write(length);
    for (int c = 0; c <= length; c++) begin
      written = 16'hC35A ^ 16'(c * 16'h0203);
      saw_ack = 1'b0;
      fork
        reg_write_word(8'h01, written);
        begin
          @(posedge reg_clk);
          #1;
          repeat (c) @(posedge reg_clk);
          #17.1;
          saw_ack = host_seen_ack || !host_busy;
          pulse_both_resets();
        end
      join
      reg_read(8'h01, value);
      if (saw_ack ? value !== 16'h0000 : value !== written)
        fail($sformatf("both resets in cycle %0d of a write: threshold 0x%04h, expected 0x%04h", c, value,
                       saw_ack ? 16'h0000 : written));
      note($sformatf("both resets in cycle %0d of a write: threshold 0x%04h, %s", c, value,
                     string'(saw_ack ? "cleared after the acknowledge" : "written after the resets")));
      view_threshold = value;
    end
    check_reset_values("after the resets in a write");
  endtask

  // Run random_start. The reset ports stay high for the first cycles, so that the reset synchronizers leave
  // their random start and the reset asserts with an edge. An event simulator does not apply an asynchronous
  // reset that is already low at time 0, and a flop behind a clock gate that is closed in reset would then
  // keep its random value, which the silicon does not.
  task automatic run_random_start();
    string kind;
    real delay;
    kind = "both";
    void'($value$plusargs("reset=%s", kind));
    delay = 240.0 + real'($urandom_range(80000, 0)) / 1000.0;
    note($sformatf("random start: %s reset after %0.3f ns with the reset ports high", kind, delay + 5.0));
    #(delay);
    case (kind)
      "core": begin
        pulse_core_reset();
        wait_cycles(8);
      end
      "port": begin
        pulse_reg_reset();
        note("random start: register port reset done, the core is reset next");
        repeat (3) @(posedge reg_clk);
        #($urandom_range(40000, 0) / 1000.0);
        pulse_core_reset();
        wait_cycles(8);
      end
      "both": begin
        pulse_both_resets();
        wait_cycles(8);
      end
      default: fail($sformatf("unknown reset %s", kind));
    endcase

    note("random start: reset values and a frame with random out_ready");
    check_reset_values("after the first reset");
    write_settings(ORDER_2031, 16'd250);
    ready_percent = 70;
    push_random_frame(ORDER_2031, 0);
    wait_idle("first frame");
    ready_percent = 100;
    final_checks("first frame");

    case (kind)
      "core": core_resets_in_write();
      "port": port_resets_in_write();
      default: both_resets_in_write();
    endcase
    write_settings(ORDER_1230, 16'd600);
    push_random_frame(ORDER_1230, 0);
    wait_idle("frame after the resets in a write");
    final_checks("random start");
  endtask

  // Reset, then start the selected test
  bit prologue_done;
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Keep the block's assertions quiet until the core has been reset from its random start
    if (test_name == "random_start") $assertoff;
    #1;
    note($sformatf("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns));
    if ($value$plusargs("start_seed=%d", start_seed)) note($sformatf("random start seed %0d", start_seed));

    #4;
    if (test_name != "random_start") begin
      pulse_both_resets();
      wait_cycles(8);
    end

    if (!(test_name inside {"workload", "orders", "backpressure", "marks", "scenes", "registers", "core_reset", "reg_reset", "both_resets", "random_start", "short_frames"}))
      fail($sformatf("unknown test %s", test_name));
    prologue_done = 1;
  end

  // Give each test an initial block of its own. The simulator compiles each block into a function of its own,
  // where one block for all tests gave one function too large to compile in a reasonable time.
  task automatic end_run();
    note($sformatf("%0d frames complete, %0d output, %0d dropped, %0d marks errors", frames_total, outputs_done,
                   trk_drops, marks_errors));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (prologue_done);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "orders") begin
      run_orders();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "backpressure") begin
      run_backpressure();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "marks") begin
      run_marks();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "scenes") begin
      run_scenes();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "registers") begin
      run_registers();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "core_reset") begin
      run_core_reset();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "both_resets") begin
      run_both_resets();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "random_start") begin
      run_random_start();
      end_run();
    end
  end

  initial begin
    wait (prologue_done);
    if (test_name == "short_frames") begin
      run_short_frames();
      end_run();
    end
  end

endmodule
