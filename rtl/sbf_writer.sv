// Input writer
module sbf_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_sof,
  input  logic        in_sob,
  input  logic [7:0]  hop_order,
  input  logic [15:0] threshold,
  input  logic [1:0]  bank_busy,
  output logic        in_ready,
  output logic        wr_en,
  output logic [2:0]  wr_macro,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        pr_en,
  output logic [2:0]  pr_macro,
  output logic [8:0]  pr_addr,
  output logic        est_valid,
  output logic [1:0]  est_pair,
  output logic [5:0]  est_index,
  output logic        est_upper,
  output logic        est_bank,
  output logic [1:0]  est_tag,
  output logic [15:0] est_threshold,
  output logic [31:0] est_data,
  output logic        drop_valid,
  output logic        drop_bank,
  output logic [1:0]  drop_tag,
  output logic        frame_start,
  output logic        frame_start_bank,
  output logic [1:0]  frame_start_tag,
  output logic        frame_done,
  output logic        frame_done_bank,
  output logic [1:0]  frame_done_tag,
  output logic        marks_error
);

  localparam logic [10:0] LAST_TRANSFER = 11'd2047;

  // Input register. The settings are sampled with every transfer, so that a frame takes the values of the
  // cycle of its first transfer.
  logic        port_taken;
  logic [31:0] port_data;
  logic        port_sof;
  logic        port_sob;
  logic [7:0]  port_hop;
  logic [15:0] port_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= {in_i, in_q};
    port_sof <= in_sof;
    port_sob <= in_sob;
    port_hop <= hop_order;
    port_threshold <= threshold;
  end

  // hold the frame state
  logic        in_frame;
  logic [10:0] count;
  logic        bank;
  logic [1:0]  tag;
  logic [3:0]  stored;
  logic [7:0]  frame_hop;
  logic [15:0] frame_threshold;

  // check the marks against the count
  logic        start;
  logic        marks_good;
  logic        accept;
  logic        dropped;
  logic        marks_bad;
  logic        complete;

  assign start = port_taken && port_sof && port_sob;
  assign marks_good = !port_sof && (port_sob == (count[8:0] == 9'd0));
  assign accept = start || (port_taken && in_frame && marks_good);
  assign dropped = port_taken && in_frame && !marks_good;
  assign marks_bad = port_taken && !(in_frame ? marks_good : (port_sof && port_sob));
  assign complete = accept && !start && (count == LAST_TRANSFER);

  // map the slot to its band
  logic [10:0] transfer;
  logic [1:0]  slot;
  logic [8:0]  bin;
  logic [7:0]  hop;
  logic [1:0]  band;
  logic [3:0]  stored_before;
  logic [1:0]  frame_tag;
  logic [15:0] frame_gate;

  assign transfer = start ? 11'd0 : count;
  assign slot = transfer[10:9];
  assign bin = transfer[8:0];
  assign hop = start ? port_hop : frame_hop;
  assign band = hop[2*slot +: 2];
  assign stored_before = start ? 4'd0 : stored;
  assign frame_tag = start ? tag + 2'd1 : tag;
  assign frame_gate = start ? port_threshold : frame_threshold;

  // Read the stored neighbour's overlap beside the arriving overlap.
  logic lower_partner;
  logic upper_partner;
  logic partner;

  assign lower_partner = (band != 2'd0) && stored_before[band - 2'd1] && (bin < 9'd64);
  assign upper_partner = (band != 2'd3) && stored_before[band + 2'd1] && (bin >= 9'd448);
  assign partner = accept && (lower_partner || upper_partner);

  // update the frame state
  logic        in_frame_next;
  logic [10:0] count_next;
  logic        bank_next;
  logic [3:0]  stored_next;
  logic        state_clk;
  logic        settings_clk;

  assign in_frame_next = accept && !complete;
  assign count_next = accept ? transfer + 11'd1 : count;
  assign bank_next = complete ? !bank : bank;
  assign stored_next = accept ? stored_before | ((bin == 9'd511) ? 4'(1 << band) : 4'd0) : stored;

  sbf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (port_taken),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      count <= '0;
      bank <= 1'b0;
      tag <= '0;
      stored <= '0;
    end else begin
      in_frame <= in_frame_next;
      count <= count_next;
      bank <= bank_next;
      tag <= frame_tag;
      stored <= stored_next;
    end
  end

  // hold the hop order and threshold for the frame
  sbf_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_hop <= 8'he4;
      frame_threshold <= '0;
    end else begin
      frame_hop <= port_hop;
      frame_threshold <= port_threshold;
    end
  end

  // Look one transfer ahead, so that the registered ready falls at once after a frame's last transfer when
  // the next bank is busy, and never falls inside a frame.
  logic in_frame_after;
  logic bank_after;
  logic last_ahead;
  logic last_at_port;
  logic ready_next;

  assign in_frame_after = port_taken ? in_frame_next : in_frame;
  assign bank_after = port_taken ? bank_next : bank;
  assign last_ahead = port_taken ? (in_frame_next && (count_next == LAST_TRANSFER))
                                 : (in_frame && (count == LAST_TRANSFER));
  assign last_at_port = last_ahead && in_valid && in_ready && !in_sof && !in_sob;
  assign ready_next = last_at_port ? !bank_busy[!bank_after] : (in_frame_after || !bank_busy[bank_after]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // register the stage W events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      pr_en <= 1'b0;
      est_valid <= 1'b0;
      drop_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_done <= 1'b0;
      marks_error <= 1'b0;
    end else begin
      wr_en <= accept;
      pr_en <= partner;
      est_valid <= partner;
      drop_valid <= dropped;
      frame_start <= start;
      frame_done <= complete;
      marks_error <= marks_bad;
    end
  end

  // register the stage W fields
  logic fields_clk;

  sbf_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (port_taken),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    wr_macro <= {bank, band};
    wr_addr <= bin;
    wr_data <= port_data;
    pr_macro <= {bank, lower_partner ? band - 2'd1 : band + 2'd1};
    pr_addr <= {lower_partner ? 3'b111 : 3'b000, bin[5:0]};
    est_pair <= lower_partner ? band - 2'd1 : band;
    est_index <= bin[5:0];
    est_upper <= lower_partner;
    est_bank <= bank;
    est_tag <= frame_tag;
    est_threshold <= frame_gate;
    drop_bank <= bank;
    drop_tag <= tag;
  end

  assign est_data = wr_data;
  assign frame_start_bank = est_bank;
  assign frame_start_tag = est_tag;
  assign frame_done_bank = est_bank;
  assign frame_done_tag = est_tag;

endmodule
