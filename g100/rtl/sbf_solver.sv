// Pair solver and correction chain
module sbf_solver #(
  parameter int LAG_COUNT = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [2:0]           snap_valid,
  input  logic                 snap_bank,
  input  logic [1:0]           snap_tag,
  input  logic signed [39:0]   snap_x_re,
  input  logic signed [39:0]   snap_x_im,
  input  logic [6:0]           snap_nx,
  input  logic [39:0]          snap_w,
  input  logic [47:0]          snap_wj,
  input  logic [23:0]          snap_ma,
  input  logic [23:0]          snap_mb,
  input  logic [2:0][39:0]     snap_lag_re,
  input  logic [2:0][39:0]     snap_lag_im,
  input  logic [2:0][6:0]      snap_lag_n,
  output logic [1:0]           snap_select,
  output logic [2:0]           snap_take,
  input  logic                 drop_valid,
  input  logic                 drop_bank,
  input  logic [1:0]           drop_tag,
  input  logic                 frame_start,
  input  logic                 frame_start_bank,
  input  logic [1:0]           frame_start_tag,
  input  logic                 frame_done,
  input  logic                 frame_done_bank,
  input  logic [1:0]           frame_done_tag,
  output logic [1:0][3:0][15:0] corr_phase,
  output logic [1:0][3:0][23:0] corr_slope,
  output logic [1:0][3:0][15:0] corr_gain,
  output logic [1:0][3:0]       corr_final,
  output logic                 rb_copy,
  output logic [2:0][15:0]     rb_phase,
  output logic [2:0][15:0]     rb_slope,
  output logic [2:0][15:0]     rb_gain,
  output logic                 flag_empty_cross,
  output logic                 flag_empty_lag,
  output logic                 flag_gain_guard,
  output logic                 flag_gain_sat
);

  // Hold frame events back until a drop has cleared the snapshot flags of its frame in the
  // estimator, so that a snapshot of a dropped frame taken before then is abandoned here.
  localparam int EVENT_DELAY = 11 + sbf_grade_pkg::EST_ADDED_STAGES;
  localparam logic [15:0] UNITY_GAIN = 16'd16384;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_COPY,
    STATE_PREPARE,
    STATE_ANGLE_DETECT,
    STATE_ANGLE_SHIFT,
    STATE_ANGLE_START,
    STATE_ANGLE_WAIT,
    STATE_LAG_SELECT,
    STATE_SLOPE_DIFFERENCE,
    STATE_SLOPE_SHIFT,
    STATE_SLOPE_ADD,
    STATE_DIVIDE_WAIT,
    STATE_MULTIPLY,
    STATE_MULTIPLY_SUM,
    STATE_ROUND,
    STATE_PHASE,
    STATE_WRITE,
    STATE_CHAIN_SELECT,
    STATE_CHAIN_MULTIPLY,
    STATE_CHAIN_SUM,
    STATE_CHAIN_ROUND,
    STATE_CHAIN_WRITE
  } state_t;

  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_DETECT,
    DIVIDE_CENTROID,
    DIVIDE_CENTROID_WAIT,
    DIVIDE_GAIN,
    DIVIDE_GAIN_WAIT,
    DIVIDE_DONE
  } divide_state_t;

  state_t        state;
  divide_state_t divide_state;

  // Delay the frame events

  logic [EVENT_DELAY-1:0]      delay_drop;
  logic [EVENT_DELAY-1:0]      delay_start;
  logic [EVENT_DELAY-1:0]      delay_done;
  logic [EVENT_DELAY-1:0][2:0] delay_drop_frame;
  logic [EVENT_DELAY-1:0][2:0] delay_start_frame;
  logic [EVENT_DELAY-1:0][2:0] delay_done_frame;
  logic                        event_drop;
  logic                        event_drop_bank;
  logic [1:0]                  event_drop_tag;
  logic                        event_start;
  logic                        event_start_bank;
  logic [1:0]                  event_start_tag;
  logic                        event_done;
  logic                        event_done_bank;
  logic [1:0]                  event_done_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_drop <= '0;
      delay_start <= '0;
      delay_done <= '0;
    end else begin
      delay_drop <= {delay_drop[EVENT_DELAY-2:0], drop_valid};
      delay_start <= {delay_start[EVENT_DELAY-2:0], frame_start};
      delay_done <= {delay_done[EVENT_DELAY-2:0], frame_done};
    end
  end

  always_ff @(posedge clk) begin
    delay_drop_frame <= {delay_drop_frame[EVENT_DELAY-2:0], {drop_bank, drop_tag}};
    delay_start_frame <= {delay_start_frame[EVENT_DELAY-2:0], {frame_start_bank, frame_start_tag}};
    delay_done_frame <= {delay_done_frame[EVENT_DELAY-2:0], {frame_done_bank, frame_done_tag}};
  end

  assign event_drop = delay_drop[EVENT_DELAY-1];
  assign {event_drop_bank, event_drop_tag} = delay_drop_frame[EVENT_DELAY-1];
  assign event_start = delay_start[EVENT_DELAY-1];
  assign {event_start_bank, event_start_tag} = delay_start_frame[EVENT_DELAY-1];
  assign event_done = delay_done[EVENT_DELAY-1];
  assign {event_done_bank, event_done_tag} = delay_done_frame[EVENT_DELAY-1];

  // Queue the snapshots in completion order

  logic [2:0]      valid_seen;
  logic [2:0]      valid_rise;
  logic            queue_push;
  logic [1:0]      queue_push_pair;
  logic            queue_pop;
  logic [3:0][1:0] queue_pair;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [2:0]      queue_count;
  logic [2:0]      valid_waiting;
  logic            pick_valid;
  logic [1:0]      pick_pair;

  assign valid_rise = snap_valid & ~valid_seen;
  assign queue_push = |valid_rise;
  assign queue_push_pair = valid_rise[0] ? 2'd0 : (valid_rise[1] ? 2'd1 : 2'd2);
  assign queue_pop = (state == STATE_IDLE) && (queue_count != 3'd0);

  // Fall back on a snapshot that has been valid for a cycle, in case a take in the same cycle
  // hid its completion.
  assign valid_waiting = snap_valid & valid_seen;
  assign pick_valid = (queue_count != 3'd0) || (valid_waiting != 3'd0);
  assign pick_pair = (queue_count != 3'd0) ? queue_pair[queue_head]
                   : (valid_waiting[0] ? 2'd0 : (valid_waiting[1] ? 2'd1 : 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen <= '0;
      queue_pair <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      valid_seen <= snap_valid;
      if (queue_push) begin
        queue_pair[queue_tail] <= queue_push_pair;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // check the order queue never overflows
  always_ff @(posedge clk) begin
    assert (!(queue_push && !queue_pop && (queue_count == 3'd4)))
      else $error("sbf_solver: snapshot order queue overflow");
  end

  // Copy a snapshot

  logic                        copy;
  logic                        work_clk;
  logic                        work_bank;
  logic [1:0]                  work_tag;
  logic [1:0]                  work_pair;
  logic signed [39:0]          work_x_re;
  logic signed [39:0]          work_x_im;
  logic [39:0]                 work_w;
  logic [47:0]                 work_wj;
  logic [23:0]                 work_ma;
  logic [23:0]                 work_mb;
  logic [LAG_COUNT-1:0][39:0]  work_lag_re;
  logic [LAG_COUNT-1:0][39:0]  work_lag_im;
  logic                        work_empty_cross;
  logic [3:0]                  work_lag_ok;
  logic                        work_abandoned;

  assign copy = (state == STATE_COPY) && snap_valid[snap_select];
  assign snap_take = copy ? (3'b001 << snap_select) : 3'b000;

  sbf_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_bank <= snap_bank;
    work_tag <= snap_tag;
    work_pair <= snap_select;
    work_x_re <= snap_x_re;
    work_x_im <= snap_x_im;
    work_w <= snap_w;
    work_wj <= snap_wj;
    work_ma <= snap_ma;
    work_mb <= snap_mb;
    work_empty_cross <= (snap_nx == 7'd0) || ((snap_x_re == 40'sd0) && (snap_x_im == 40'sd0));
    work_lag_ok <= '0;
    for (int lag = 0; lag < LAG_COUNT; lag++) begin
      work_lag_re[lag] <= snap_lag_re[lag];
      work_lag_im[lag] <= snap_lag_im[lag];
      work_lag_ok[lag] <= (snap_lag_n[lag] != 7'd0) && ((snap_lag_re[lag] != 40'd0) || (snap_lag_im[lag] != 40'd0));
    end
  end

  // A drop of the frame or a new frame in its bank abandons the work.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_abandoned <= 1'b0;
    end else if (copy) begin
      work_abandoned <= (event_drop && (event_drop_bank == snap_bank) && (event_drop_tag == snap_tag))
                        || (event_start && (event_start_bank == snap_bank));
    end else if (state != STATE_IDLE) begin
      work_abandoned <= work_abandoned
                        || (event_drop && (event_drop_bank == work_bank) && (event_drop_tag == work_tag))
                        || (event_start && (event_start_bank == work_bank));
    end
  end

  // Normalize to 24 bits

  logic               source_cross;
  logic [1:0]         lag_index;
  logic signed [39:0] source_x;
  logic signed [39:0] source_y;
  logic [38:0]        source_spread;
  logic [5:0]         source_amount;
  logic [5:0]         normal_amount;
  logic signed [23:0] normal_x;
  logic signed [23:0] normal_y;

  if (sbf_grade_pkg::SOLVER_SPLIT_STATES) begin : g_source_held
    logic signed [39:0] select_x;
    logic signed [39:0] select_y;

    // Hold the sum to be normalized from the state before the angle, so that the shifts
    // start from registers.
    always_comb begin
      select_x = work_x_re;
      select_y = work_x_im;
      if (state != STATE_PREPARE) begin
        for (int lag = 0; lag < LAG_COUNT; lag++) begin
          if (lag_index == 2'(lag)) begin
            select_x = work_lag_re[lag];
            select_y = work_lag_im[lag];
          end
        end
      end
    end

    sbf_solver_register #(.WIDTH(80)) u_source (
      .clk     (clk),
      .scan_en (scan_en),
      .load    ((state == STATE_PREPARE) || (state == STATE_LAG_SELECT)),
      .data    ({select_x, select_y}),
      .value   ({source_x, source_y})
    );
  end else begin : g_source_direct
    always_comb begin
      source_x = work_x_re;
      source_y = work_x_im;
      if (!source_cross) begin
        for (int lag = 0; lag < LAG_COUNT; lag++) begin
          if (lag_index == 2'(lag)) begin
            source_x = work_lag_re[lag];
            source_y = work_lag_im[lag];
          end
        end
      end
    end
  end

  // shift by width - 1 out of a window with 23 zero bits below the value
  always_comb begin
    source_spread = (source_x[38:0] ^ {39{source_x[39]}}) | (source_y[38:0] ^ {39{source_y[39]}});
    source_amount = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (source_spread[bit_index]) begin
        source_amount = 6'(bit_index + 1);
      end
    end
  end

  sbf_solver_register #(.WIDTH(6)) u_normal_amount (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == STATE_ANGLE_DETECT),
    .data    (source_amount),
    .value   (normal_amount)
  );

  sbf_solver_register #(.WIDTH(48)) u_normal_value (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == STATE_ANGLE_SHIFT),
    .data    ({24'({source_x, 23'd0} >> normal_amount), 24'({source_y, 23'd0} >> normal_amount)}),
    .value   ({normal_x, normal_y})
  );

  // Angle unit

  logic        cordic_done;
  logic [15:0] cordic_angle;

  sbf_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (state == STATE_ANGLE_START),
    .x_in    (normal_x),
    .y_in    (normal_y),
    .done    (cordic_done),
    .angle   (cordic_angle)
  );

  // Divider unit

  logic        divide_start;
  logic        gain_bypass;
  logic [37:0] divide_numerator;
  logic [23:0] divide_divisor;
  logic        divide_done;
  logic [15:0] divide_quotient;
  logic [4:0]  weight_shift;
  logic [4:0]  centroid_shift;
  logic [29:0] shifted_wj;
  logic [23:0] shifted_w;

  assign gain_bypass = (divide_state == DIVIDE_GAIN) && ((work_ma == 24'd0) || (work_mb == 24'd0));
  assign divide_start = (divide_state == DIVIDE_CENTROID) || ((divide_state == DIVIDE_GAIN) && !gain_bypass);
  assign shifted_wj = 30'(work_wj >> centroid_shift);
  assign shifted_w = 24'(work_w >> centroid_shift);
  assign divide_numerator = (divide_state == DIVIDE_GAIN) ? {work_ma, 14'd0} : {shifted_wj, 8'd0};
  assign divide_divisor = (divide_state == DIVIDE_GAIN) ? work_mb : shifted_w;

  sbf_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (divide_start),
    .numerator (divide_numerator),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient)
  );

  // k = max(0, width(W) - 24), with width = top bit + 2
  always_comb begin
    weight_shift = '0;
    for (int bit_index = 23; bit_index < 40; bit_index++) begin
      if (work_w[bit_index]) begin
        weight_shift = 5'(bit_index - 22);
      end
    end
  end

  // Divide for the centroid, then the gain

  logic [15:0] centroid;
  logic [15:0] gain;
  logic        gain_guard;
  logic        gain_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_IDLE;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (state == STATE_PREPARE) begin
            divide_state <= work_empty_cross ? DIVIDE_GAIN : DIVIDE_DETECT;
          end
        end
        DIVIDE_DETECT: begin
          divide_state <= DIVIDE_CENTROID;
        end
        DIVIDE_CENTROID: begin
          divide_state <= DIVIDE_CENTROID_WAIT;
        end
        DIVIDE_CENTROID_WAIT: begin
          if (divide_done) begin
            divide_state <= DIVIDE_GAIN;
          end
        end
        DIVIDE_GAIN: begin
          divide_state <= gain_bypass ? DIVIDE_DONE : DIVIDE_GAIN_WAIT;
        end
        DIVIDE_GAIN_WAIT: begin
          if (divide_done) begin
            divide_state <= DIVIDE_DONE;
          end
        end
        DIVIDE_DONE: begin
          if (state == STATE_DIVIDE_WAIT) begin
            divide_state <= DIVIDE_IDLE;
          end
        end
        default: begin
          divide_state <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  sbf_solver_register #(.WIDTH(5)) u_centroid_shift (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (divide_state == DIVIDE_DETECT),
    .data    (weight_shift),
    .value   (centroid_shift)
  );

  sbf_solver_register #(.WIDTH(16)) u_centroid (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((divide_state == DIVIDE_CENTROID_WAIT) && divide_done),
    .data    (divide_quotient),
    .value   (centroid)
  );

  // A zero magnitude sum gives unity gain and the guard flag.
  sbf_solver_register #(.WIDTH(18)) u_gain (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (gain_bypass || ((divide_state == DIVIDE_GAIN_WAIT) && divide_done)),
    .data    ({gain_bypass ? UNITY_GAIN : divide_quotient, gain_bypass,
               !gain_bypass && (divide_quotient == 16'hffff)}),
    .value   ({gain, gain_guard, gain_saturated})
  );

  // Unwrap the slope

  logic [15:0] phase;
  logic [23:0] slope;
  logic [23:0] slope_step;
  logic [23:0] slope_difference;
  logic [4:0]  slope_shift;
  logic        lag_empty;
  logic        lag_missing;
  logic [15:0] centre_term;
  logic [15:0] pair_a0;

  assign slope_shift = 5'(2 * lag_index);
  assign lag_missing = (state == STATE_LAG_SELECT) && (lag_index != 2'(LAG_COUNT)) && !work_lag_ok[lag_index];

  sbf_solver_register #(.WIDTH(16)) u_phase (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == STATE_ANGLE_WAIT) && cordic_done && source_cross),
    .data    (cordic_angle),
    .value   (phase)
  );

  if (sbf_grade_pkg::SOLVER_SPLIT_STATES) begin : g_slope_split
    logic [23:0] slope_scaled;

    // Scale the slope while the angle runs, then subtract and shift in two states.
    sbf_solver_register #(.WIDTH(24)) u_slope_scaled (
      .clk     (clk),
      .scan_en (scan_en),
      .load    ((state == STATE_ANGLE_START) && !source_cross),
      .data    (slope << slope_shift),
      .value   (slope_scaled)
    );

    assign slope_difference = {cordic_angle, 8'd0} - slope_scaled;

    sbf_solver_register #(.WIDTH(24)) u_slope_step (
      .clk     (clk),
      .scan_en (scan_en),
      .load    ((state == STATE_SLOPE_DIFFERENCE) || (state == STATE_SLOPE_SHIFT)),
      .data    ((state == STATE_SLOPE_SHIFT) ? 24'($signed(slope_step) >>> slope_shift) : slope_difference),
      .value   (slope_step)
    );
  end else begin : g_slope_single
    assign slope_difference = {cordic_angle, 8'd0} - (slope << slope_shift);

    sbf_solver_register #(.WIDTH(24)) u_slope_step (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (state == STATE_SLOPE_DIFFERENCE),
      .data    (24'($signed(slope_difference) >>> slope_shift)),
      .value   (slope_step)
    );
  end

  sbf_solver_register #(.WIDTH(24)) u_slope (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == STATE_PREPARE) || (state == STATE_SLOPE_ADD)),
    .data    ((state == STATE_PREPARE) ? 24'd0 : slope + slope_step),
    .value   (slope)
  );

  sbf_solver_register #(.WIDTH(1)) u_lag_empty (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == STATE_PREPARE) || lag_missing),
    .data    (state != STATE_PREPARE),
    .value   (lag_empty)
  );

  // Multiply e c for the pair and G r for the chain

  logic signed [24:0] multiply_a;
  logic [15:0]        multiply_b;
  logic signed [33:0] multiply_low;
  logic signed [33:0] multiply_high;
  logic signed [40:0] multiply_product;
  logic [15:0]        next_gain;
  logic [15:0]        next_ratio;

  sbf_solver_register #(.WIDTH(41)) u_multiply_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == STATE_DIVIDE_WAIT) || (state == STATE_CHAIN_SELECT)),
    .data    ((state == STATE_CHAIN_SELECT) ? {9'd0, next_gain, next_ratio} : {25'($signed(slope)), centroid}),
    .value   ({multiply_a, multiply_b})
  );

  sbf_solver_register #(.WIDTH(68)) u_multiply_partial (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == STATE_MULTIPLY) || (state == STATE_CHAIN_MULTIPLY)),
    .data    ({34'(multiply_a) * 34'($signed({1'b0, multiply_b[7:0]})),
               34'(multiply_a) * 34'($signed({1'b0, multiply_b[15:8]}))}),
    .value   ({multiply_low, multiply_high})
  );

  sbf_solver_register #(.WIDTH(41)) u_multiply_product (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == STATE_MULTIPLY_SUM) || (state == STATE_CHAIN_SUM)),
    .data    ((41'(multiply_high) <<< 8) + 41'(multiply_low)),
    .value   (multiply_product)
  );

  // a0 = p - ((e c + 2^15) >>> 16)
  sbf_solver_register #(.WIDTH(16)) u_centre_term (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == STATE_ROUND),
    .data    (16'((multiply_product[31:0] + 32'd32768) >> 16)),
    .value   (centre_term)
  );

  sbf_solver_register #(.WIDTH(16)) u_pair_a0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((state == STATE_PREPARE) || (state == STATE_PHASE)),
    .data    ((state == STATE_PREPARE) ? 16'd0 : phase - centre_term),
    .value   (pair_a0)
  );

  // Store results and corrections

  logic [1:0]            bank_live;
  logic [1:0][1:0]       bank_tag;
  logic [1:0]            bank_done;
  logic [1:0]            bank_copied;
  logic [1:0]            bank_reported;
  logic [1:0][3:0]       bank_flags;
  logic [1:0][2:0]       pair_solved;
  logic [1:0][2:0]       band_final;
  wire  [1:0][2:0][15:0] result_phase;
  wire  [1:0][2:0][23:0] result_slope;
  wire  [1:0][2:0][15:0] result_gain;
  wire  [1:0][2:0][15:0] store_phase;
  wire  [1:0][2:0][23:0] store_slope;
  wire  [1:0][2:0][15:0] store_gain;
  logic                  work_accepted;
  logic                  result_write;
  logic                  chain_write;
  logic [1:0]            chain_band;
  logic [1:0]            chain_next;
  logic                  chain_ready;
  logic [15:0]           previous_phase;
  logic [23:0]           previous_slope;
  logic [15:0]           chain_a0;
  logic [23:0]           chain_e;
  logic [15:0]           chain_ramp;
  logic [23:0]           chain_slope;
  logic [15:0]           chain_phase;
  logic [15:0]           chain_gain;
  logic                  chain_clipped;
  logic [27:0]           chain_scaled;

  assign work_accepted = !work_abandoned && bank_live[work_bank] && (bank_tag[work_bank] == work_tag);
  assign result_write = (state == STATE_WRITE) && work_accepted;
  assign chain_write = (state == STATE_CHAIN_WRITE) && work_accepted;

  // next band to make final, once its pair is solved
  always_comb begin
    chain_next = 2'd3;
    for (int band = 2; band >= 0; band--) begin
      if (!band_final[work_bank][band]) begin
        chain_next = 2'(band);
      end
    end
    chain_ready = (chain_next != 2'd3) && pair_solved[work_bank][chain_next] && work_accepted;
  end

  always_comb begin
    next_gain = UNITY_GAIN;
    next_ratio = '0;
    if (chain_next != 2'd3) begin
      next_ratio = result_gain[work_bank][chain_next];
      if (chain_next != 2'd0) begin
        next_gain = store_gain[work_bank][chain_next-2'd1];
      end
    end
  end

  if (sbf_grade_pkg::SOLVER_SPLIT_STATES) begin : g_chain_held
    logic [15:0] select_phase;
    logic [23:0] select_slope;
    logic [15:0] select_a0;
    logic [23:0] select_e;

    // Fetch the operands of the band with the multiply operands, so that the chain sums
    // start from registers.
    always_comb begin
      select_phase = '0;
      select_slope = '0;
      select_a0 = '0;
      select_e = '0;
      if (chain_next != 2'd3) begin
        select_a0 = result_phase[work_bank][chain_next];
        select_e = result_slope[work_bank][chain_next];
        if (chain_next != 2'd0) begin
          select_phase = store_phase[work_bank][chain_next-2'd1];
          select_slope = store_slope[work_bank][chain_next-2'd1];
        end
      end
    end

    sbf_solver_register #(.WIDTH(80)) u_chain_operands (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (state == STATE_CHAIN_SELECT),
      .data    ({select_phase, select_slope, select_a0, select_e}),
      .value   ({previous_phase, previous_slope, chain_a0, chain_e})
    );
  end else begin : g_chain_direct
    always_comb begin
      previous_phase = '0;
      previous_slope = '0;
      if (chain_band != 2'd0) begin
        previous_phase = store_phase[work_bank][chain_band-2'd1];
        previous_slope = store_slope[work_bank][chain_band-2'd1];
      end
      chain_a0 = result_phase[work_bank][chain_band];
      chain_e = result_slope[work_bank][chain_band];
    end
  end

  assign chain_scaled = 28'((42'(multiply_product) + 42'd8192) >> 14);

  sbf_solver_register #(.WIDTH(2)) u_chain_band (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == STATE_CHAIN_SELECT),
    .data    (chain_next),
    .value   (chain_band)
  );

  // ramp = (448 sigma + 128) >>> 8, slope = sigma - e
  sbf_solver_register #(.WIDTH(40)) u_chain_ramp (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == STATE_CHAIN_MULTIPLY),
    .data    ({16'(((previous_slope << 9) - (previous_slope << 6) + 24'd128) >> 8), previous_slope - chain_e}),
    .value   ({chain_ramp, chain_slope})
  );

  sbf_solver_register #(.WIDTH(16)) u_chain_phase (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == STATE_CHAIN_SUM),
    .data    (previous_phase + chain_ramp - chain_a0),
    .value   (chain_phase)
  );

  sbf_solver_register #(.WIDTH(17)) u_chain_gain (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (state == STATE_CHAIN_ROUND),
    .data    ({(chain_scaled[27:16] != 12'd0) ? 16'hffff : chain_scaled[15:0], chain_scaled[27:16] != 12'd0}),
    .value   ({chain_gain, chain_clipped})
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar pair = 0; pair < 3; pair++) begin : g_entry
      sbf_solver_register #(.WIDTH(56)) u_result (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (result_write && (work_bank == 1'(bank)) && (work_pair == 2'(pair))),
        .data    ({pair_a0, slope, gain}),
        .value   ({result_phase[bank][pair], result_slope[bank][pair], result_gain[bank][pair]})
      );

      sbf_solver_register #(.WIDTH(56)) u_store (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (chain_write && (work_bank == 1'(bank)) && (chain_band == 2'(pair))),
        .data    ({chain_phase, chain_slope, chain_gain}),
        .value   ({store_phase[bank][pair], store_slope[bank][pair], store_gain[bank][pair]})
      );
    end
  end

  // Track the frame of each bank

  logic [1:0] pending_copy;
  logic [1:0] pending_report;
  logic [3:0] report_flags;
  logic       rb_bank;

  assign pending_copy[0] = bank_live[0] && bank_done[0] && (pair_solved[0] == 3'b111) && !bank_copied[0];
  assign pending_copy[1] = bank_live[1] && bank_done[1] && (pair_solved[1] == 3'b111) && !bank_copied[1];

  // Report the status of a frame once it is complete and chained, so that a dropped frame sets
  // no flag.
  assign pending_report[0] = bank_live[0] && bank_done[0] && (band_final[0] == 3'b111) && !bank_reported[0];
  assign pending_report[1] = bank_live[1] && bank_done[1] && (band_final[1] == 3'b111) && !bank_reported[1];
  assign report_flags = (pending_report[0] ? bank_flags[0] : 4'd0) | (pending_report[1] ? bank_flags[1] : 4'd0);

  // A result lands before a drop or a frame start of the same cycle clears its bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_live <= '0;
      bank_tag <= '0;
      bank_done <= '0;
      bank_copied <= '0;
      bank_reported <= '0;
      bank_flags <= '0;
      pair_solved <= '0;
      band_final <= '0;
      rb_copy <= 1'b0;
      rb_bank <= 1'b0;
    end else begin
      rb_copy <= |pending_copy;
      if (|pending_copy) begin
        rb_bank <= !pending_copy[0];
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (pending_copy[bank] && ((bank == 0) || !pending_copy[0])) begin
          bank_copied[bank] <= 1'b1;
        end
        if (pending_report[bank]) begin
          bank_reported[bank] <= 1'b1;
        end
        if (result_write && (work_bank == 1'(bank))) begin
          pair_solved[bank][work_pair] <= 1'b1;
          bank_flags[bank] <= bank_flags[bank] | {gain_saturated, gain_guard, lag_empty, work_empty_cross};
        end
        if (chain_write && (work_bank == 1'(bank))) begin
          band_final[bank][chain_band] <= 1'b1;
          bank_flags[bank][3] <= bank_flags[bank][3] || chain_clipped;
        end
        if (event_drop && (event_drop_bank == 1'(bank)) && bank_live[bank] && (bank_tag[bank] == event_drop_tag)) begin
          bank_live[bank] <= 1'b0;
          bank_done[bank] <= 1'b0;
          bank_flags[bank] <= '0;
          pair_solved[bank] <= '0;
          band_final[bank] <= '0;
        end
        if (event_start && (event_start_bank == 1'(bank))) begin
          bank_live[bank] <= 1'b1;
          bank_tag[bank] <= event_start_tag;
          bank_done[bank] <= 1'b0;
          bank_copied[bank] <= 1'b0;
          bank_reported[bank] <= 1'b0;
          bank_flags[bank] <= '0;
          pair_solved[bank] <= '0;
          band_final[bank] <= '0;
        end else if (event_done && (event_done_bank == 1'(bank)) && bank_live[bank]
                     && (bank_tag[bank] == event_done_tag)) begin
          bank_done[bank] <= 1'b1;
        end
      end
    end
  end

  // Check that a snapshot is taken only while its bank is live with its tag. The events are held back until the
  // estimator has cleared a dropped frame's snapshots, and a copy made after its frame's drop event would
  // never be abandoned.
  always_ff @(posedge clk) begin
    assert (!copy || (bank_live[snap_bank] && (bank_tag[snap_bank] == snap_tag)))
      else $error("sbf_solver: snapshot of bank %0d tag %0d taken after its frame's drop or the bank's next start",
                  snap_bank, snap_tag);
  end

  // Sequence the pair

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      snap_select <= '0;
      source_cross <= 1'b0;
      lag_index <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pick_valid) begin
            snap_select <= pick_pair;
            state <= STATE_COPY;
          end
        end
        STATE_COPY: begin
          state <= copy ? STATE_PREPARE : STATE_IDLE;
        end
        STATE_PREPARE: begin
          source_cross <= 1'b1;
          lag_index <= '0;
          state <= work_empty_cross ? STATE_DIVIDE_WAIT : STATE_ANGLE_DETECT;
        end
        STATE_ANGLE_DETECT: begin
          state <= STATE_ANGLE_SHIFT;
        end
        STATE_ANGLE_SHIFT: begin
          state <= STATE_ANGLE_START;
        end
        STATE_ANGLE_START: begin
          state <= STATE_ANGLE_WAIT;
        end
        STATE_ANGLE_WAIT: begin
          if (cordic_done) begin
            state <= source_cross ? STATE_LAG_SELECT : STATE_SLOPE_DIFFERENCE;
            source_cross <= 1'b0;
          end
        end
        STATE_LAG_SELECT: begin
          if (lag_index == 2'(LAG_COUNT)) begin
            state <= STATE_DIVIDE_WAIT;
          end else if (work_lag_ok[lag_index]) begin
            state <= STATE_ANGLE_DETECT;
          end else begin
            lag_index <= lag_index + 2'd1;
          end
        end
        STATE_SLOPE_DIFFERENCE: begin
          state <= sbf_grade_pkg::SOLVER_SPLIT_STATES ? STATE_SLOPE_SHIFT : STATE_SLOPE_ADD;
        end
        STATE_SLOPE_SHIFT: begin
          state <= STATE_SLOPE_ADD;
        end
        STATE_SLOPE_ADD: begin
          lag_index <= lag_index + 2'd1;
          state <= STATE_LAG_SELECT;
        end
        STATE_DIVIDE_WAIT: begin
          if (divide_state == DIVIDE_DONE) begin
            state <= work_empty_cross ? STATE_WRITE : STATE_MULTIPLY;
          end
        end
        STATE_MULTIPLY: begin
          state <= STATE_MULTIPLY_SUM;
        end
        STATE_MULTIPLY_SUM: begin
          state <= STATE_ROUND;
        end
        STATE_ROUND: begin
          state <= STATE_PHASE;
        end
        STATE_PHASE: begin
          state <= STATE_WRITE;
        end
        STATE_WRITE: begin
          state <= work_accepted ? STATE_CHAIN_SELECT : STATE_IDLE;
        end
        STATE_CHAIN_SELECT: begin
          state <= chain_ready ? STATE_CHAIN_MULTIPLY : STATE_IDLE;
        end
        STATE_CHAIN_MULTIPLY: begin
          state <= STATE_CHAIN_SUM;
        end
        STATE_CHAIN_SUM: begin
          state <= STATE_CHAIN_ROUND;
        end
        STATE_CHAIN_ROUND: begin
          state <= STATE_CHAIN_WRITE;
        end
        STATE_CHAIN_WRITE: begin
          state <= STATE_CHAIN_SELECT;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Pulse the status flags

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_empty_cross <= 1'b0;
      flag_empty_lag <= 1'b0;
      flag_gain_guard <= 1'b0;
      flag_gain_sat <= 1'b0;
    end else begin
      flag_empty_cross <= report_flags[0];
      flag_empty_lag <= report_flags[1];
      flag_gain_guard <= report_flags[2];
      flag_gain_sat <= report_flags[3];
    end
  end

  // Drive the outputs

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      corr_phase[bank][0] = '0;
      corr_slope[bank][0] = '0;
      corr_gain[bank][0] = UNITY_GAIN;
      corr_final[bank][0] = 1'b1;
      for (int band = 1; band < 4; band++) begin
        corr_phase[bank][band] = store_phase[bank][band-1];
        corr_slope[bank][band] = store_slope[bank][band-1];
        corr_gain[bank][band] = store_gain[bank][band-1];
        corr_final[bank][band] = band_final[bank][band-1];
      end
    end
    for (int pair = 0; pair < 3; pair++) begin
      rb_phase[pair] = result_phase[rb_bank][pair];
      rb_slope[pair] = result_slope[rb_bank][pair][23:8];
      rb_gain[pair] = result_gain[rb_bank][pair];
    end
  end

endmodule
