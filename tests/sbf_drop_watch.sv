// Drop test watch points

// Counts inside the estimator and solver, bound in only by the probe target, so that a probe whose ports match
// the grade's can still be seen to have taken a different path. The test itself never reads them.
module sbf_drop_watch_estimator (
  input logic clk,
  input logic rst_n,
  input logic sum_complete
);
  int completed = 0;

  always @(posedge clk) begin
    if (rst_n && sum_complete) completed++;
  end

  final $display("drop watch: estimator completed %0d pairs", completed);
endmodule

module sbf_drop_watch_solver (
  input logic clk,
  input logic rst_n,
  input logic copy,
  input logic busy,
  input logic write_state,
  input logic accepted,
  input logic abandoned
);
  int taken = 0;
  int written = 0;
  int dropped_by_event = 0;
  int refused_by_bank = 0;
  longint busy_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (copy) taken++;
      if (busy) busy_cycles++;
      if (write_state) begin
        if (accepted) written++;
        else if (abandoned) dropped_by_event++;
        else refused_by_bank++;
      end
    end
  end

  final $display("drop watch: solver took %0d snapshots and wrote %0d results; %0d abandoned by a drop or start, %0d refused by the bank's live flag or tag alone; busy %0d cycles",
                 taken, written, dropped_by_event, refused_by_bank, busy_cycles);
endmodule

bind sbf_estimator sbf_drop_watch_estimator u_drop_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .sum_complete (sum_complete)
);

bind sbf_solver sbf_drop_watch_solver u_drop_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .copy        (copy),
  .busy        (state != STATE_IDLE),
  .write_state (state == STATE_WRITE),
  .accepted    (work_accepted),
  .abandoned   (work_abandoned)
);
