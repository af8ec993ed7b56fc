// Bin corrector
module sbf_corrector
  import sbf_grade_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  band,
  input  logic [8:0]  bin,
  input  logic [15:0] phase,
  input  logic [23:0] slope,
  input  logic [15:0] gain,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_sof,
  output logic        out_eof,
  output logic        saturated
);

  // carry these beside each bin
  localparam int SIDE_FIRST = 2;
  localparam int SIDE_SOF   = 1;
  localparam int SIDE_EOF   = 0;

  localparam logic [15:0] ANGLE [15] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1
  };

  localparam logic [15:0] UNITY_MULTIPLIER = 16'd16384;

  // hold the band's correction from its first bin
  logic        last_band_valid;
  logic [1:0]  last_band;
  logic        band_start;
  logic        entry_clk;
  logic        held_clk;
  logic        entry_valid;
  logic        entry_bypass;
  logic [2:0]  entry_side;
  logic [15:0] held_phase;
  logic [23:0] held_slope;
  logic [15:0] held_gain;

  assign band_start = in_valid && (!last_band_valid || band != last_band);

  sbf_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  sbf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (band_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_band_valid <= 1'b0;
      last_band <= 2'd0;
    end else begin
      last_band_valid <= 1'b1;
      last_band <= band;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_bypass <= (band == 2'd0);
    entry_side[SIDE_FIRST] <= band_start;
    entry_side[SIDE_SOF] <= in_sof;
    entry_side[SIDE_EOF] <= in_eof;
  end

  always_ff @(posedge held_clk) begin
    held_phase <= phase;
    held_slope <= slope;
    held_gain <= gain;
  end

  // accumulate theta - 128 over the band
  // The band's first bin (64) loads phi 2^8 - 128 + 64 sigma, and each later bin adds sigma, because the sequencer
  // reads a band's bins in order without a gap. Band 0 starts at bin 0 with a wrong ramp, which its bypass discards.
  logic        ramp_clk;
  logic        ramp_valid;
  logic        ramp_bypass;
  logic [2:0]  ramp_side;
  logic [23:0] ramp_start;
  logic [23:0] ramp_theta;

  assign ramp_start = {held_phase, 8'd0} + {held_slope[17:0], 6'd0} - 24'd128;

  sbf_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_valid <= 1'b0;
    end else begin
      ramp_valid <= entry_valid;
    end
  end

  always_ff @(posedge ramp_clk) begin
    ramp_bypass <= entry_bypass;
    ramp_side <= entry_side;
    ramp_theta <= entry_side[SIDE_FIRST] ? ramp_start : ramp_theta + held_slope;
  end

  // check the first bins that the ramp relies on
  always_ff @(posedge clk) begin
    assert (!band_start || bin == 9'd0 || bin == 9'd64)
      else $error("sbf_corrector: band starts at bin %0d", bin);
  end

  // find z = -theta16, the half turn and step 0
  logic [15:0]        raw_angle;
  logic               half_turn;
  logic signed [15:0] turned_z;
  logic               first_positive;
  logic               angle_clk;
  logic               angle_valid;
  logic               angle_bypass;
  logic               angle_negate;
  logic               angle_x_add_q;
  logic               angle_x_subtract_q;
  logic               angle_y_add_i;
  logic               angle_y_subtract_i;
  logic signed [15:0] angle_z;
  logic [2:0]         angle_side;

  // The ramp is theta - 128, so its complement is 127 - theta and bits 23 to 8 give -theta16 directly.
  assign raw_angle = ~ramp_theta[23:8];
  assign half_turn = !ramp_bypass && (raw_angle[15] != raw_angle[14]);
  assign turned_z = {raw_angle[15] ^ half_turn, raw_angle[14:0]};
  assign first_positive = !turned_z[15];

  sbf_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (ramp_valid),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= ramp_valid;
    end
  end

  // Negation n = -1 on a half turn and direction d = +1 for z >= 0 give x = n (I - d Q), y = n (Q + d I).
  // Bypass clears both cross terms. angle_z already takes step 0.
  always_ff @(posedge angle_clk) begin
    angle_bypass <= ramp_bypass;
    angle_negate <= half_turn;
    angle_x_add_q <= !ramp_bypass && (half_turn == first_positive);
    angle_x_subtract_q <= !ramp_bypass && (half_turn != first_positive);
    angle_y_add_i <= !ramp_bypass && (half_turn != first_positive);
    angle_y_subtract_i <= !ramp_bypass && (half_turn == first_positive);
    angle_z <= first_positive ? turned_z - ANGLE[0] : turned_z + ANGLE[0];
    angle_side <= ramp_side;
  end

  // The word arrives three cycles after its control, as the store's read latency, so the angle is ready by then.
  // The pre-rotation and step 0 take one adder each, as a signed sum of I and Q.
  logic signed [17:0] data_i;
  logic signed [17:0] data_q;
  logic signed [17:0] x_i_term;
  logic signed [17:0] x_q_term;
  logic signed [17:0] y_q_term;
  logic signed [17:0] y_i_term;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;

  assign data_i = {{2{in_data[31]}}, in_data[31:16]};
  assign data_q = {{2{in_data[15]}}, in_data[15:0]};
  assign x_i_term = angle_negate ? ~data_i : data_i;
  assign x_q_term = ({18{angle_x_add_q}} & data_q) | ({18{angle_x_subtract_q}} & ~data_q);
  assign y_q_term = angle_negate ? ~data_q : data_q;
  assign y_i_term = ({18{angle_y_add_i}} & data_i) | ({18{angle_y_subtract_i}} & ~data_i);

  // Negate as complement plus one, with both carries in the same sum
  assign first_x = x_i_term + x_q_term + 18'(angle_negate) + 18'(angle_x_subtract_q);
  assign first_y = y_q_term + y_i_term + 18'(angle_negate) + 18'(angle_y_subtract_i);

  // run the remaining steps
  logic               step_valid [15];
  logic               step_bypass [15];
  logic               step_lower [15];
  logic               step_raise [15];
  logic signed [21:0] step_x [15];
  logic signed [21:0] step_y [15];
  logic signed [15:0] step_z [15];
  logic [2:0]         step_side [15];
  logic               first_clk;

  sbf_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (angle_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid[0] <= 1'b0;
    end else begin
      step_valid[0] <= angle_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    step_bypass[0] <= angle_bypass;
    step_lower[0] <= !angle_bypass && !angle_z[15];
    step_raise[0] <= !angle_bypass && angle_z[15];
    step_x[0] <= {first_x, 4'd0};
    step_y[0] <= {first_y, 4'd0};
    step_z[0] <= angle_z;
    step_side[0] <= angle_side;
  end

  for (genvar k = 1; k < 15; k++) begin : gen_step
    sbf_corrector_step #(
      .SHIFT      (k),
      .ANGLE      (ANGLE[k]),
      .SIDE_WIDTH (3)
    ) u_step (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (step_valid[k-1]),
      .in_bypass  (step_bypass[k-1]),
      .in_lower   (step_lower[k-1]),
      .in_raise   (step_raise[k-1]),
      .in_x       (step_x[k-1]),
      .in_y       (step_y[k-1]),
      .in_z       (step_z[k-1]),
      .in_side    (step_side[k-1]),
      .out_valid  (step_valid[k]),
      .out_bypass (step_bypass[k]),
      .out_lower  (step_lower[k]),
      .out_raise  (step_raise[k]),
      .out_x      (step_x[k]),
      .out_y      (step_y[k]),
      .out_z      (step_z[k]),
      .out_side   (step_side[k])
    );
  end

  // compute M = (G 39797 + 2^15) >> 16 over three stages
  // The band's first bin carries the enables down the pipeline, and M is needed only when that bin reaches the
  // scale multiply, so these stages cost no cycle on the bin path. 39797 is 9b75 in hex, one product a digit.
  logic        product_clk;
  logic        partial_clk;
  logic        next_multiplier_clk;
  logic        multiplier_clk;
  logic [18:0] gain_product_5;
  logic [18:0] gain_product_7;
  logic [19:0] gain_product_b;
  logic [19:0] gain_product_9;
  logic [22:0] gain_partial_low;
  logic [23:0] gain_partial_high;
  // Bits 15 to 0 of the sum only carry into M.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] gain_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] next_multiplier;
  logic [15:0] multiplier;

  sbf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (entry_valid && entry_side[SIDE_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    gain_product_5 <= {3'd0, held_gain} * 19'h5;
    gain_product_7 <= {3'd0, held_gain} * 19'h7;
    gain_product_b <= {4'd0, held_gain} * 20'hb;
    gain_product_9 <= {4'd0, held_gain} * 20'h9;
  end

  sbf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (ramp_valid && ramp_side[SIDE_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    gain_partial_low <= {4'd0, gain_product_5} + {gain_product_7, 4'd0};
    gain_partial_high <= {4'd0, gain_product_b} + {gain_product_9, 4'd0};
  end

  assign gain_sum = {9'd0, gain_partial_low} + {gain_partial_high, 8'd0} + 32'd32768;

  sbf_clock_gate u_next_multiplier_gate (
    .clk         (clk),
    .enable      (angle_valid && angle_side[SIDE_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (next_multiplier_clk)
  );

  always_ff @(posedge next_multiplier_clk) begin
    next_multiplier <= gain_sum[31:16];
  end

  // Switch the multiplier as the band's first bin enters the last step, so that bins ahead keep theirs.
  sbf_clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (step_valid[13] && step_side[13][SIDE_FIRST]),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    multiplier <= next_multiplier;
  end

  // multiply by each byte of M
  logic               [15:0] scale_multiplier;
  logic signed        [8:0]  multiplier_low;
  logic signed        [8:0]  multiplier_high;
  logic               scale_clk;
  logic               scale_valid;
  logic [1:0]         scale_side;
  logic signed [30:0] scale_x_low;
  logic signed [30:0] scale_x_high;
  logic signed [30:0] scale_y_low;
  logic signed [30:0] scale_y_high;

  assign scale_multiplier = step_bypass[14] ? UNITY_MULTIPLIER : multiplier;
  assign multiplier_low = {1'b0, scale_multiplier[7:0]};
  assign multiplier_high = {1'b0, scale_multiplier[15:8]};

  sbf_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (step_valid[14]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= step_valid[14];
    end
  end

  always_ff @(posedge scale_clk) begin
    scale_side <= step_side[14][1:0];
    scale_x_low <= 31'(step_x[14] * multiplier_low);
    scale_x_high <= 31'(step_x[14] * multiplier_high);
    scale_y_low <= 31'(step_y[14] * multiplier_low);
    scale_y_high <= 31'(step_y[14] * multiplier_high);
  end

  // sum the halves and round at bit 18
  // Bits 17 to 0 of the products only carry into the result.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [39:0] product_x;
  logic signed [39:0] product_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               clip_valid;
  logic [1:0]         clip_side;
  logic signed [21:0] rounded_x;
  logic signed [21:0] rounded_y;

  assign product_x = (40'(scale_x_high) <<< 8) + 40'(scale_x_low) + 40'sd131072;
  assign product_y = (40'(scale_y_high) <<< 8) + 40'(scale_y_low) + 40'sd131072;

  if (SCALE_STAGES == 3) begin : gen_sum_stage
    logic sum_clk;

    sbf_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (scale_valid),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clip_valid <= 1'b0;
      end else begin
        clip_valid <= scale_valid;
      end
    end

    always_ff @(posedge sum_clk) begin
      clip_side <= scale_side;
      rounded_x <= product_x[39:18];
      rounded_y <= product_y[39:18];
    end
  end else begin : gen_sum_round
    assign clip_valid = scale_valid;
    assign clip_side = scale_side;
    assign rounded_x = product_x[39:18];
    assign rounded_y = product_y[39:18];
  end

  // saturate
  logic        clip_x;
  logic        clip_y;
  logic [15:0] result_x;
  logic [15:0] result_y;
  logic        round_clk;

  assign clip_x = (rounded_x > 22'sd32767) || (rounded_x < -22'sd32768);
  assign clip_y = (rounded_y > 22'sd32767) || (rounded_y < -22'sd32768);
  assign result_x = clip_x ? {rounded_x[21], {15{!rounded_x[21]}}} : rounded_x[15:0];
  assign result_y = clip_y ? {rounded_y[21], {15{!rounded_y[21]}}} : rounded_y[15:0];

  sbf_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (clip_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= clip_valid;
      saturated <= clip_valid && (clip_x || clip_y);
    end
  end

  always_ff @(posedge round_clk) begin
    out_data <= {result_x, result_y};
    out_sof <= clip_side[SIDE_SOF];
    out_eof <= clip_side[SIDE_EOF];
  end

endmodule
