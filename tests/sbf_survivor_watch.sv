// Survivor watch points

// Counts at the places of the mutants that the sign-off runs leave, bound in only by the survivor target. A
// mutant there changes the block's state only in the cases counted as "reached", so a run with none of them
// cannot tell the mutant from the RTL.
module sbf_survivor_watch_output (
  input logic       clk,
  input logic       rst_n,
  input logic       draining,
  input logic       begin_drain,
  input logic       issue,
  input logic [1:0] band,
  input logic       band_first,
  input logic       bank,
  input logic       correction_ready,
  input logic       corr_final [2][4]
);
  longint edges = 0;
  longint final_edge [2][4];
  longint unready = 0;
  longint band_starts = 0;
  longint margin = -1;

  initial foreach (final_edge[b, k]) final_edge[b][k] = -1;

  always @(posedge clk) begin
    edges++;

    // note when each band's correction becomes final
    for (int b = 0; b < 2; b++)
      for (int k = 1; k < 4; k++)
        if (!corr_final[b][k]) final_edge[b][k] = -1;
        else if (final_edge[b][k] < 0) final_edge[b][k] = edges;

    // the drain at a band whose correction is not final: the inverted band_first acts only here
    if (rst_n && (draining || begin_drain) && band != 2'd0 && !correction_ready) unready++;

    // cycles from a correction becoming final to the first read of its band
    if (rst_n && issue && band_first && band != 2'd0 && final_edge[bank][band] >= 0) begin
      band_starts++;
      if (margin < 0 || edges - final_edge[bank][band] < margin) margin = edges - final_edge[bank][band];
    end
  end

  final $display("survivor watch: output: %0d band starts, at least %0d cycles after the band's correction; %0d cycles reached with the drain at a band without its correction",
                 band_starts, margin, unready);
endmodule

module sbf_survivor_watch_solver (
  input logic       clk,
  input logic       rst_n,
  input logic       busy,
  input logic       queue_push,
  input logic       queue_pop,
  input logic [2:0] queue_count,
  input logic       event_drop,
  input logic       event_drop_bank,
  input logic [1:0] event_drop_tag,
  input logic       work_bank,
  input logic [1:0] work_tag,
  input logic [1:0] bank_live,
  input logic [3:0] bank_tag
);
  longint pushes = 0;
  longint pushes_waiting = 0;
  int most_waiting = 0;
  longint spell = 0;
  longint longest_spell = 0;
  longint even_drops = 0;
  longint even_drops_live = 0;
  longint even_drops_working = 0;
  int waiting;

  always @(posedge clk) begin
    if (rst_n) begin
      // entries left waiting after a push: the stuck queue write select acts only with two
      waiting = int'(queue_count) + 1 - int'(queue_pop);
      if (queue_push) begin
        pushes++;
        if (waiting > 1) pushes_waiting++;
        if (waiting > most_waiting) most_waiting = waiting;
      end

      // longest busy spell
      spell = busy ? spell + 1 : 0;
      if (spell > longest_spell) longest_spell = spell;

      // drops whose tag bit 0 the stuck delay stage would set
      if (event_drop && !event_drop_tag[0]) begin
        even_drops++;
        if (bank_live[event_drop_bank] && bank_tag[2 * event_drop_bank +: 2] == event_drop_tag) even_drops_live++;
        if (busy && work_bank == event_drop_bank && work_tag == event_drop_tag) even_drops_working++;
      end
    end
  end

  final begin
    $display("survivor watch: solver: %0d pushes, %0d of them leaving two or more entries waiting (at most %0d); longest busy spell %0d cycles",
             pushes, pushes_waiting, most_waiting, longest_spell);
    $display("survivor watch: solver: %0d drops with an even tag, %0d of a live bank, %0d while the solver worked on the dropped frame",
             even_drops, even_drops_live, even_drops_working);
  end
endmodule

module sbf_survivor_watch_corrector (
  input logic clk,
  input logic rst_n,
  input logic angle_valid
);
  int edges_in_reset = 0;
  int fewest = -1;
  int releases = 0;
  logic was_reset = 1'b0;

  // clock edges inside each reset: with one or more, step_valid[0] has loaded angle_valid, which the reset holds
  // at 0, before the reset ends
  always @(posedge clk) begin
    if (!rst_n) begin
      if (angle_valid !== 1'b0) $display("survivor watch: corrector: angle_valid %b within a reset", angle_valid);
      edges_in_reset++;
    end
  end

  always @(posedge rst_n) begin
    releases++;
    if (fewest < 0 || edges_in_reset < fewest) fewest = edges_in_reset;
    edges_in_reset = 0;
  end

  final $display("survivor watch: corrector: %0d reset releases, at least %0d clock edges within each reset",
                 releases, fewest);
endmodule

bind sbf_output sbf_survivor_watch_output u_survivor_watch (
  .clk              (clk),
  .rst_n            (rst_n),
  .draining         (draining),
  .begin_drain      (begin_drain),
  .issue            (issue),
  .band             (band),
  .band_first       (band_first),
  .bank             (bank),
  .correction_ready (correction_ready),
  .corr_final       (corr_final)
);

bind sbf_solver sbf_survivor_watch_solver u_survivor_watch (
  .clk             (clk),
  .rst_n           (rst_n),
  .busy            (state != STATE_IDLE),
  .queue_push      (queue_push),
  .queue_pop       (queue_pop),
  .queue_count     (queue_count),
  .event_drop      (event_drop),
  .event_drop_bank (event_drop_bank),
  .event_drop_tag  (event_drop_tag),
  .work_bank       (work_bank),
  .work_tag        (work_tag),
  .bank_live       (bank_live),
  .bank_tag        (bank_tag)
);

bind sbf_corrector sbf_survivor_watch_corrector u_survivor_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .angle_valid (angle_valid)
);
