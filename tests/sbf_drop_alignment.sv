// Drop alignment assertions

// Drops sent and drops arrived, matched in order, each within the cycles it must take
module sbf_drop_alignment_delay #(
  parameter string UNIT = "",
  parameter string SOURCE = "",
  parameter string PLACE = ""
) (
  input logic       clk,
  input logic       rst_n,
  input int         delay,
  input logic       sent,
  input logic [2:0] sent_frame,
  input logic       arrived,
  input logic [2:0] arrived_frame
);

  typedef struct {
    longint     cycle;
    logic [2:0] frame;
    bit         reported;
  } drop_t;

  longint cycle = 0;
  drop_t  sent_drops [$];
  drop_t  arrived_drops [$];
  int     timed = 0;
  int     untimed = 0;

  always @(posedge clk) begin
    drop_t departed;
    drop_t arrived_drop;
    cycle++;
    if (!rst_n) begin
      sent_drops.delete();
      arrived_drops.delete();
    end else begin
      if (sent) sent_drops.push_back('{cycle: cycle, frame: sent_frame, reported: 1'b0});
      if (arrived) arrived_drops.push_back('{cycle: cycle, frame: arrived_frame, reported: 1'b0});

      while (sent_drops.size() != 0 && arrived_drops.size() != 0) begin
        departed = sent_drops.pop_front();
        arrived_drop = arrived_drops.pop_front();
        if (delay < 0) untimed++;
        else timed++;
        if (departed.frame != arrived_drop.frame)
          $error("%s: drop of bank %0d tag %0d arrived at %s as bank %0d tag %0d", UNIT, departed.frame[2],
                 departed.frame[1:0], PLACE, arrived_drop.frame[2], arrived_drop.frame[1:0]);
        else if (delay >= 0 && arrived_drop.cycle - departed.cycle != delay && !departed.reported)
          $error("%s: drop of bank %0d tag %0d took %0d cycles from %s to %s, where it must take %0d", UNIT,
                 departed.frame[2], departed.frame[1:0], arrived_drop.cycle - departed.cycle, SOURCE, PLACE, delay);
      end

      // report a drop that has not arrived in time, once
      if (sent_drops.size() != 0 && delay >= 0 && !sent_drops[0].reported
          && cycle - sent_drops[0].cycle > delay) begin
        $error("%s: drop of bank %0d tag %0d took more than %0d cycles from %s to %s, where it must take %0d",
               UNIT, sent_drops[0].frame[2], sent_drops[0].frame[1:0], delay, SOURCE, PLACE, delay);
        sent_drops[0].reported = 1'b1;
      end
    end
  end

  final $display("drop alignment: %s, %0d drops timed from %s to %s, %0d untimed", UNIT, timed, SOURCE, PLACE,
                 untimed);

endmodule

// The alignment registers hold a bin's fields above its data, packed as the estimator's bin_info_t.
module sbf_drop_alignment_estimator (
  input logic            clk,
  input logic            rst_n,
  input logic            est_valid,
  input logic [2:0]      align_valid,
  input logic [27:0]     align_fields0,
  input logic [27:0]     align_fields1,
  input logic [27:0]     align_fields2,
  input logic [4:0]      stage_valid,
  input logic [4:0][2:0] stage_frame,
  input logic            addend_valid,
  input logic            drop_valid,
  input logic            drop_bank,
  input logic [1:0]      drop_tag,
  input logic            sum_drop,
  input logic [2:0]      sum_drop_tag
);

  typedef struct packed {
    logic [1:0]  pair;
    logic [5:0]  index;
    logic        upper;
    logic        bank;
    logic [1:0]  tag;
    logic [15:0] threshold;
  } bin_info_t;

  bin_info_t align_info0;
  bin_info_t align_info1;
  bin_info_t align_info2;

  assign align_info0 = align_fields0;
  assign align_info1 = align_fields1;
  assign align_info2 = align_fields2;

  function automatic bit in_frame(input logic valid, input logic [2:0] frame);
    return valid && (frame == sum_drop_tag);
  endfunction

  // Check that a drop reaches the sums behind every bin of its frame. A bin in the addend stage is summed before a
  // drop of the same cycle, so the stages checked end at the products.
  always @(posedge clk) begin
    if (rst_n && sum_drop) begin
      if (in_frame(align_valid[0], {align_info0.bank, align_info0.tag})
          || in_frame(align_valid[1], {align_info1.bank, align_info1.tag})
          || in_frame(align_valid[2], {align_info2.bank, align_info2.tag})
          || in_frame(stage_valid[0], stage_frame[0]) || in_frame(stage_valid[1], stage_frame[1])
          || in_frame(stage_valid[2], stage_frame[2]) || in_frame(stage_valid[3], stage_frame[3])
          || in_frame(stage_valid[4], stage_frame[4]))
        $error("sbf_estimator: drop of bank %0d tag %0d reached the sums ahead of a bin of its frame",
               sum_drop_tag[2], sum_drop_tag[1:0]);
    end
  end

  // Measure the delay of the first bin to the sums, which every drop must match. It is taken from the bins so that
  // an edit of the drop's delay cannot move the reference with it.
  longint cycle = 0;
  longint first_sent = -1;
  int     bin_delay = -1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      first_sent = -1;
    end else if (bin_delay < 0) begin
      if (addend_valid && first_sent >= 0) bin_delay = int'(cycle - first_sent);
      if (est_valid && first_sent < 0) first_sent = cycle;
    end
  end

  // check that a drop reaches the sums in the same cycle as a bin sent with it
  sbf_drop_alignment_delay #(
    .UNIT   ("sbf_estimator"),
    .SOURCE ("the writer"),
    .PLACE  ("the sums")
  ) u_sums (
    .clk           (clk),
    .rst_n         (rst_n),
    .delay         (bin_delay),
    .sent          (drop_valid),
    .sent_frame    ({drop_bank, drop_tag}),
    .arrived       (sum_drop),
    .arrived_frame (sum_drop_tag)
  );

endmodule

module sbf_drop_alignment_solver (
  input logic            clk,
  input logic            rst_n,
  input logic            copy,
  input logic            snap_bank,
  input logic [1:0]      snap_tag,
  input logic [1:0]      bank_live,
  input logic [1:0][1:0] bank_tag
);

  int taken = 0;

  // check that a snapshot is taken only while its bank is live with its tag
  always @(posedge clk) begin
    if (rst_n && copy) begin
      taken++;
      if (!(bank_live[snap_bank] && (bank_tag[snap_bank] == snap_tag)))
        $error("sbf_solver: snapshot of bank %0d tag %0d taken after its frame's drop or the bank's next start",
               snap_bank, snap_tag);
    end
  end

  final $display("drop alignment: sbf_solver, %0d snapshots checked", taken);

endmodule

// A drop reaches the solver in the cycle after it clears the estimator's snapshots, so that the solver abandons
// any snapshot of the frame that it took before then, and takes none after.
module sbf_drop_alignment_events (
  input logic       clk,
  input logic       rst_n,
  input logic       snapshot_drop,
  input logic [2:0] snapshot_drop_tag,
  input logic       event_drop,
  input logic [2:0] event_drop_frame
);

  sbf_drop_alignment_delay #(
    .UNIT   ("sbf_solver"),
    .SOURCE ("the estimator's snapshots"),
    .PLACE  ("the solver")
  ) u_events (
    .clk           (clk),
    .rst_n         (rst_n),
    .delay         (1),
    .sent          (snapshot_drop),
    .sent_frame    (snapshot_drop_tag),
    .arrived       (event_drop),
    .arrived_frame (event_drop_frame)
  );

endmodule

bind sbf_estimator sbf_drop_alignment_estimator u_drop_alignment (
  .clk           (clk),
  .rst_n         (rst_n),
  .est_valid     (est_valid),
  .align_valid   (align_valid),
  .align_fields0 (align_word0[ALIGN_WIDTH-1:32]),
  .align_fields1 (align_word1[ALIGN_WIDTH-1:32]),
  .align_fields2 (align_word2[ALIGN_WIDTH-1:32]),
  .stage_valid   ({product_valid, term_valid, cross_valid, split_valid, word_valid}),
  .stage_frame   ({product_info.bank, product_info.tag, term_info.bank, term_info.tag, cross_info.bank,
                   cross_info.tag, split_info.bank, split_info.tag, word_info.bank, word_info.tag}),
  .addend_valid  (addend_valid),
  .drop_valid    (drop_valid),
  .drop_bank     (drop_bank),
  .drop_tag      (drop_tag),
  .sum_drop      (sum_drop),
  .sum_drop_tag  (sum_drop_tag)
);

bind sbf_solver sbf_drop_alignment_solver u_drop_alignment (
  .clk       (clk),
  .rst_n     (rst_n),
  .copy      (copy),
  .snap_bank (snap_bank),
  .snap_tag  (snap_tag),
  .bank_live (bank_live),
  .bank_tag  (bank_tag)
);

bind madrid_sbf sbf_drop_alignment_events u_drop_alignment (
  .clk               (core_clk),
  .rst_n             (core_reset_n),
  .snapshot_drop     (u_estimator.snapshot_drop),
  .snapshot_drop_tag (u_estimator.snapshot_drop_tag),
  .event_drop        (u_solver.event_drop),
  .event_drop_frame  ({u_solver.event_drop_bank, u_solver.event_drop_tag})
);
