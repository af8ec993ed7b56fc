// Drain latency watch
`timescale 1ns/1ps
module sbf_latency_watch;

  localparam int FRAME_LENGTH = 2048;

  longint edges = 0;
  longint last_edge = -1;
  longint last_progress = 0;
  longint longest_wait = 0;
  real longest_end_ns = 0.0;
  int position = -1;
  int frames_done = 0;
  int outputs_ended = 0;
  bit armed = 1'b0;
  int measured = 0;
  longint shortest = -1;
  longint longest = -1;

  // sample the ports as the testbench does, on the falling edge
  logic in_fire;
  logic out_fire;
  logic in_sof;
  logic in_sob;
  logic out_valid;
  logic out_sof;
  logic out_eof;
  logic in_reset;

  always @(negedge madrid_sbf_tb.core_clk) begin
    in_fire = madrid_sbf_tb.in_valid === 1'b1 && madrid_sbf_tb.in_ready === 1'b1;
    out_fire = madrid_sbf_tb.out_valid === 1'b1 && madrid_sbf_tb.out_ready === 1'b1;
    in_sof = madrid_sbf_tb.in_sof;
    in_sob = madrid_sbf_tb.in_sob;
    out_valid = madrid_sbf_tb.out_valid === 1'b1;
    out_sof = madrid_sbf_tb.out_sof === 1'b1;
    out_eof = madrid_sbf_tb.out_eof === 1'b1;
    in_reset = madrid_sbf_tb.core_rst_n !== 1'b1;

    // time the first out_valid after a frame's last transfer
    if (armed && out_valid) begin
      armed = 1'b0;
      measured++;
      if (shortest < 0 || edges - last_edge < shortest) shortest = edges - last_edge;
      if (edges - last_edge > longest) longest = edges - last_edge;
      $display("[%10.1f ns] latency watch: frame %0d, last transfer at edge T, first out_valid after edge T+%0d%s",
               $realtime, frames_done, edges - last_edge, out_sof ? "" : " (without out_sof)");
    end
  end

  // count the transfers of each frame by the marks rules
  always @(posedge madrid_sbf_tb.core_clk) begin
    edges++;
    if (in_reset) begin
      position = -1;
      armed = 1'b0;
      outputs_ended = frames_done;
    end else begin
      if (out_fire && out_eof) outputs_ended++;
      if (in_fire) begin
        if (in_sof && in_sob) position = 1;
        else if (in_sof || position < 0 || in_sob != (position % 512 == 0)) position = -1;
        else position++;
        if (position == FRAME_LENGTH) begin
          frames_done++;
          position = -1;
          last_edge = edges;
          // Time only a frame whose output starts at once, with every earlier frame output whole.
          armed = (outputs_ended == frames_done - 1) && !out_valid;
        end
      end
    end

    // the longest wait for a transfer, as the testbench's idle limit counts it
    if (in_fire || out_fire || in_reset) begin
      if (!in_reset && edges - last_progress > longest_wait) begin
        longest_wait = edges - last_progress;
        longest_end_ns = $realtime;
      end
      last_progress = edges;
    end
  end

  final begin
    $display("latency watch: %0d frames complete, %0d timed", frames_done, measured);
    if (measured > 0)
      $display("latency watch: first out_valid after edge T+%0d to T+%0d", shortest, longest);
    $display("latency watch: longest wait for a transfer %0d cycles, ended at %0.1f ns", longest_wait, longest_end_ns);
  end

endmodule

bind madrid_sbf_tb sbf_latency_watch u_latency_watch ();
