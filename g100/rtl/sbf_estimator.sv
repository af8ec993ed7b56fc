// Overlap estimator
module sbf_estimator #(
  parameter int LAG_COUNT = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               est_valid,
  input  logic [1:0]         est_pair,
  input  logic [5:0]         est_index,
  input  logic               est_upper,
  input  logic               est_bank,
  input  logic [1:0]         est_tag,
  input  logic [15:0]        est_threshold,
  input  logic [31:0]        est_data,
  input  logic               drop_valid,
  input  logic               drop_bank,
  input  logic [1:0]         drop_tag,
  input  logic [31:0]        partner_data,
  input  logic [2:0]         snap_take,
  input  logic [1:0]         snap_select,
  output logic [2:0]         snap_valid,
  output logic               snap_bank,
  output logic [1:0]         snap_tag,
  output logic signed [39:0] snap_x_re,
  output logic signed [39:0] snap_x_im,
  output logic [6:0]         snap_nx,
  output logic [39:0]        snap_w,
  output logic [47:0]        snap_wj,
  output logic [23:0]        snap_ma,
  output logic [23:0]        snap_mb,
  output logic [2:0][39:0]   snap_lag_re,
  output logic [2:0][39:0]   snap_lag_im,
  output logic [2:0][6:0]    snap_lag_n
);

  localparam int PRODUCT_STAGES = sbf_grade_pkg::EST_PRODUCT_STAGES;
  // Spacings 1, 4 and 16, so the history holds the largest kept spacing.
  localparam int HISTORY_DEPTH = 1 << (2 * (LAG_COUNT - 1));
  // The drop reaches the sums in the same cycle as a bin sent with it.
  localparam int DROP_DELAY = 10 + sbf_grade_pkg::EST_ADDED_STAGES;
  // The magnitude product is split by slices of B's magnitude, one slice more for each product stage.
  localparam int WEIGHT_PARTS = 2 * (PRODUCT_STAGES - 1);
  localparam int WEIGHT_SLICE = 16 / WEIGHT_PARTS;
  localparam int WEIGHT_PART_WIDTH = 16 + WEIGHT_SLICE;
  // Each sum group clears from its own copy of the first-bin flag.
  localparam int FIRST_X_RE = 0;
  localparam int FIRST_X_IM = 1;
  localparam int FIRST_MAGNITUDE = 2;
  localparam int FIRST_W = 3;
  localparam int FIRST_WJ = 4;
  localparam int FIRST_LAG = 5;
  localparam int FIRST_COPIES = FIRST_LAG + 2 * LAG_COUNT;

  typedef struct packed {
    logic [1:0]  pair;
    logic [5:0]  index;
    logic        upper;
    logic        bank;
    logic [1:0]  tag;
    logic [15:0] threshold;
  } bin_info_t;

  typedef struct packed {
    logic [1:0]  pair;
    logic [5:0]  index;
    logic        bank;
    logic [1:0]  tag;
    logic [15:0] threshold;
  } stage_info_t;

  typedef struct packed {
    logic [1:0] pair;
    logic [5:0] index;
    logic       bank;
    logic [1:0] tag;
  } term_info_t;

  localparam int ALIGN_WIDTH = $bits(bin_info_t) + 32;

  function automatic logic [15:0] magnitude_abs(input logic [15:0] value);
    magnitude_abs = value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [15:0] magnitude_eighth(input logic [15:0] larger);
    magnitude_eighth = 16'(13'(larger[15:3]) + 13'(larger[2:0] != 3'd0));
  endfunction

  function automatic logic [15:0] magnitude_candidate(input logic [15:0] larger, input logic [15:0] smaller);
    magnitude_candidate = larger - magnitude_eighth(larger) + (smaller >> 1);
  endfunction

  function automatic logic magnitude_pick(input logic [15:0] larger, input logic [15:0] smaller);
    magnitude_pick = (smaller >> 1) >= magnitude_eighth(larger);
  endfunction

  // Align with the partner word

  bin_info_t                      est_info;
  logic [2:0]                     align_valid;
  logic [2:0]                     align_clk;
  logic [ALIGN_WIDTH-1:0]         align_word0;
  logic [ALIGN_WIDTH-1:0]         align_word1;
  logic [ALIGN_WIDTH-1:0]         align_word2;

  assign est_info = '{pair: est_pair, index: est_index, upper: est_upper, bank: est_bank,
                      tag: est_tag, threshold: est_threshold};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= {align_valid[1:0], est_valid};
    end
  end

  sbf_clock_gate u_align_gate0 (
    .clk         (clk),
    .enable      (est_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk[0])
  );

  sbf_clock_gate u_align_gate1 (
    .clk         (clk),
    .enable      (align_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (align_clk[1])
  );

  sbf_clock_gate u_align_gate2 (
    .clk         (clk),
    .enable      (align_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (align_clk[2])
  );

  always_ff @(posedge align_clk[0]) begin
    align_word0 <= {est_info, est_data};
  end

  always_ff @(posedge align_clk[1]) begin
    align_word1 <= align_word0;
  end

  always_ff @(posedge align_clk[2]) begin
    align_word2 <= align_word1;
  end

  // Select A and B

  bin_info_t   align_info;
  logic [31:0] align_data;
  logic        word_valid;
  logic        word_clk;
  stage_info_t word_info;
  logic [31:0] word_a;
  logic [31:0] word_b;

  assign {align_info, align_data} = align_word2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= align_valid[2];
    end
  end

  sbf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (align_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_info <= '{pair: align_info.pair, index: align_info.index, bank: align_info.bank,
                   tag: align_info.tag, threshold: align_info.threshold};
    word_a <= align_info.upper ? partner_data : align_data;
    word_b <= align_info.upper ? align_data : partner_data;
  end

  // Sort the magnitude components

  logic        split_valid;
  logic        split_clk;
  stage_info_t split_info;
  logic [15:0] split_large_a;
  logic [15:0] split_small_a;
  logic [15:0] split_large_b;
  logic [15:0] split_small_b;
  logic [15:0] abs_a_i;
  logic [15:0] abs_a_q;
  logic [15:0] abs_b_i;
  logic [15:0] abs_b_q;

  assign abs_a_i = magnitude_abs(word_a[31:16]);
  assign abs_a_q = magnitude_abs(word_a[15:0]);
  assign abs_b_i = magnitude_abs(word_b[31:16]);
  assign abs_b_q = magnitude_abs(word_b[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= word_valid;
    end
  end

  sbf_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_info <= word_info;
    split_large_a <= (abs_a_i >= abs_a_q) ? abs_a_i : abs_a_q;
    split_small_a <= (abs_a_i >= abs_a_q) ? abs_a_q : abs_a_i;
    split_large_b <= (abs_b_i >= abs_b_q) ? abs_b_i : abs_b_q;
    split_small_b <= (abs_b_i >= abs_b_q) ? abs_b_q : abs_b_i;
  end

  // Blend the magnitude components

  logic                      magnitude_valid;
  stage_info_t               magnitude_info;
  logic [15:0]               magnitude_a;
  logic [15:0]               magnitude_b;
  logic [PRODUCT_STAGES-1:0] cross_load;

  if (PRODUCT_STAGES == 3) begin : g_blend
    logic        blend_valid;
    logic        blend_clk;
    stage_info_t blend_info;
    logic [15:0] blend_large_a;
    logic [15:0] blend_large_b;
    logic [15:0] blend_candidate_a;
    logic [15:0] blend_candidate_b;
    logic        blend_pick_a;
    logic        blend_pick_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blend_valid <= 1'b0;
      end else begin
        blend_valid <= split_valid;
      end
    end

    sbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (split_valid),
      .test_enable (scan_en),
      .gated_clk   (blend_clk)
    );

    always_ff @(posedge blend_clk) begin
      blend_info <= split_info;
      blend_large_a <= split_large_a;
      blend_large_b <= split_large_b;
      blend_candidate_a <= magnitude_candidate(split_large_a, split_small_a);
      blend_candidate_b <= magnitude_candidate(split_large_b, split_small_b);
      blend_pick_a <= magnitude_pick(split_large_a, split_small_a);
      blend_pick_b <= magnitude_pick(split_large_b, split_small_b);
    end

    assign magnitude_valid = blend_valid;
    assign magnitude_info = blend_info;
    assign magnitude_a = blend_pick_a ? blend_candidate_a : blend_large_a;
    assign magnitude_b = blend_pick_b ? blend_candidate_b : blend_large_b;
    assign cross_load = {blend_valid, split_valid, word_valid};
  end else begin : g_direct
    assign magnitude_valid = split_valid;
    assign magnitude_info = split_info;
    assign magnitude_a = magnitude_pick(split_large_a, split_small_a)
                         ? magnitude_candidate(split_large_a, split_small_a) : split_large_a;
    assign magnitude_b = magnitude_pick(split_large_b, split_small_b)
                         ? magnitude_candidate(split_large_b, split_small_b) : split_large_b;
    assign cross_load = {split_valid, word_valid};
  end

  // Form C and the magnitudes

  logic               cross_valid;
  logic               cross_clk;
  stage_info_t        cross_info;
  logic [15:0]        cross_mag_a;
  logic [15:0]        cross_mag_b;
  logic signed [32:0] cross_re;
  logic signed [32:0] cross_im;

  sbf_estimator_cmul u_cross (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (cross_load),
    .product_keep (1'b1),
    .a_re         (word_a[31:16]),
    .a_im         (word_a[15:0]),
    .b_re         (word_b[31:16]),
    .b_im         (word_b[15:0]),
    .product_re   (cross_re),
    .product_im   (cross_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
    end else begin
      cross_valid <= magnitude_valid;
    end
  end

  sbf_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (magnitude_valid),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_info <= magnitude_info;
    cross_mag_a <= magnitude_a;
    cross_mag_b <= magnitude_b;
  end

  // Gate and reduce the lag term

  logic [31:15]       cross_spread;
  logic [4:0]         lag_shift;
  logic signed [15:0] lag_shifted_re;
  logic signed [15:0] lag_shifted_im;
  logic               term_valid;
  logic               term_clk;
  term_info_t         term_info;
  logic               term_gate;
  logic               term_lag_valid;
  logic signed [15:0] term_n_re;
  logic signed [15:0] term_n_im;
  logic signed [32:0] term_c_re;
  logic signed [32:0] term_c_im;
  logic [15:0]        term_mag_a;
  logic [15:0]        term_mag_b;
  logic [WEIGHT_PARTS-1:0][WEIGHT_PART_WIDTH-1:0] term_weight;

  // find the shift to 16 bits
  always_comb begin
    for (int bit_index = 15; bit_index <= 31; bit_index++) begin
      cross_spread[bit_index] = (cross_re[bit_index] ^ cross_re[32]) | (cross_im[bit_index] ^ cross_im[32]);
    end
    lag_shift = '0;
    for (int bit_index = 15; bit_index <= 31; bit_index++) begin
      if (cross_spread[bit_index]) begin
        lag_shift = 5'(bit_index - 14);
      end
    end
  end

  assign lag_shifted_re = 16'(cross_re >>> lag_shift);
  assign lag_shifted_im = 16'(cross_im >>> lag_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= cross_valid;
    end
  end

  sbf_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_info <= '{pair: cross_info.pair, index: cross_info.index, bank: cross_info.bank, tag: cross_info.tag};
    term_gate <= (cross_mag_a >= cross_info.threshold) && (cross_mag_b >= cross_info.threshold);
    term_lag_valid <= (cross_mag_a >= cross_info.threshold) && (cross_mag_b >= cross_info.threshold)
                      && ((cross_re != '0) || (cross_im != '0));
    term_n_re <= lag_shifted_re;
    term_n_im <= lag_shifted_im;
    term_c_re <= cross_re;
    term_c_im <= cross_im;
    term_mag_a <= cross_mag_a;
    term_mag_b <= cross_mag_b;
    for (int part = 0; part < WEIGHT_PARTS; part++) begin
      term_weight[part] <= WEIGHT_PART_WIDTH'(cross_mag_a)
                           * WEIGHT_PART_WIDTH'(cross_mag_b[part*WEIGHT_SLICE +: WEIGHT_SLICE]);
    end
  end

  // Keep the lag history

  logic                            history_clk;
  logic [HISTORY_DEPTH-1:0][31:0]  history_n;
  logic [HISTORY_DEPTH-1:0]        history_valid;
  logic                            term_first;

  assign term_first = term_info.index == 6'd0;

  sbf_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_n[0] <= {term_n_re, term_n_im};
    for (int entry = 1; entry < HISTORY_DEPTH; entry++) begin
      history_n[entry] <= history_n[entry-1];
    end
  end

  // Clear the older flags on the first bin of a pair, so no lag reaches into another pair.
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid[0] <= term_lag_valid;
      for (int entry = 1; entry < HISTORY_DEPTH; entry++) begin
        history_valid[entry] <= history_valid[entry-1] && !term_first;
      end
    end
  end

  // Multiply the lag terms

  logic                     product_valid;
  logic                     product_clk;
  term_info_t               product_info;
  logic                     product_gate;
  logic [LAG_COUNT-1:0]     product_pair_valid;
  logic signed [32:0]       product_c_re;
  logic signed [32:0]       product_c_im;
  logic [15:0]              product_mag_a;
  logic [15:0]              product_mag_b;
  logic [31:0]              product_weight;
  logic [31:0]              weight_total;

  always_comb begin
    weight_total = '0;
    for (int part = 0; part < WEIGHT_PARTS; part++) begin
      weight_total = weight_total + (32'(term_weight[part]) << (part * WEIGHT_SLICE));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= term_valid;
    end
  end

  sbf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_info <= term_info;
    product_gate <= term_gate;
    for (int lag = 0; lag < LAG_COUNT; lag++) begin
      product_pair_valid[lag] <= term_lag_valid && history_valid[(1 << (2 * lag)) - 1] && !term_first;
    end
    product_c_re <= term_c_re;
    product_c_im <= term_c_im;
    product_mag_a <= term_mag_a;
    product_mag_b <= term_mag_b;
    product_weight <= weight_total;
  end

  // Multiply by the index

  logic                       index_valid;
  logic                       index_clk;
  term_info_t                 index_info;
  logic                       index_first;
  logic                       index_gate;
  logic [LAG_COUNT-1:0]       index_pair_valid;
  logic signed [32:0]         index_c_re;
  logic signed [32:0]         index_c_im;
  logic [15:0]                index_mag_a;
  logic [15:0]                index_mag_b;
  logic [31:0]                index_weight;
  logic [34:0]                index_low;
  logic [34:0]                index_high;
  logic [LAG_COUNT-1:0]       lag_keep;
  logic [LAG_COUNT-1:0][32:0] addend_lag_re;
  logic [LAG_COUNT-1:0][32:0] addend_lag_im;
  logic [PRODUCT_STAGES-1:0]  lag_load;

  for (genvar lag = 0; lag < LAG_COUNT; lag++) begin : g_lag_product
    logic signed [32:0] lag_re;
    logic signed [32:0] lag_im;
    logic [31:0]        older;

    assign older = history_n[(1 << (2 * lag)) - 1];

    sbf_estimator_cmul u_lag (
      .clk          (clk),
      .scan_en      (scan_en),
      .load         (lag_load),
      .product_keep (lag_keep[lag]),
      .a_re         (term_n_re),
      .a_im         (term_n_im),
      .b_re         (older[31:16]),
      .b_im         (older[15:0]),
      .product_re   (lag_re),
      .product_im   (lag_im)
    );

    assign addend_lag_re[lag] = lag_re;
    assign addend_lag_im[lag] = lag_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= product_valid;
    end
  end

  sbf_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_info <= product_info;
    index_gate <= product_gate;
    index_pair_valid <= product_pair_valid;
    index_c_re <= product_c_re;
    index_c_im <= product_c_im;
    index_mag_a <= product_mag_a;
    index_mag_b <= product_mag_b;
    index_weight <= product_weight;
    index_low <= 35'(product_weight) * 35'(product_info.index[2:0]);
    index_high <= 35'(product_weight) * 35'(product_info.index[5:3]);
  end

  assign index_first = index_info.index == 6'd0;

  // Collect the addends

  logic                    addend_valid;
  term_info_t              addend_info;
  logic [FIRST_COPIES-1:0] addend_first;
  logic                    addend_start;
  logic                    addend_gate;
  logic [LAG_COUNT-1:0]    addend_pair_valid;
  logic signed [32:0]      addend_c_re;
  logic signed [32:0]      addend_c_im;
  logic [15:0]             addend_mag_a;
  logic [15:0]             addend_mag_b;
  logic [31:0]             addend_weight;
  logic [37:0]             addend_wj;
  logic                    sum_load;
  logic [LAG_COUNT-1:0]    sum_lag_load;

  if (PRODUCT_STAGES == 3) begin : g_addend
    logic addend_clk;

    // Register the clears, the gate enables and the gated terms, so that each sum is a mux and one adder.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        addend_valid <= 1'b0;
        addend_start <= 1'b0;
        sum_load <= 1'b0;
        sum_lag_load <= '0;
      end else begin
        addend_valid <= index_valid;
        addend_start <= index_valid && index_first;
        sum_load <= index_valid && (index_first || index_gate);
        for (int lag = 0; lag < LAG_COUNT; lag++) begin
          sum_lag_load[lag] <= index_valid && (index_first || index_pair_valid[lag]);
        end
      end
    end

    sbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (index_valid),
      .test_enable (scan_en),
      .gated_clk   (addend_clk)
    );

    always_ff @(posedge addend_clk) begin
      addend_info <= index_info;
      addend_first <= {FIRST_COPIES{index_first}};
      addend_gate <= index_gate;
      addend_pair_valid <= index_pair_valid;
      addend_c_re <= index_gate ? index_c_re : '0;
      addend_c_im <= index_gate ? index_c_im : '0;
      addend_mag_a <= index_gate ? index_mag_a : '0;
      addend_mag_b <= index_gate ? index_mag_b : '0;
      addend_weight <= index_gate ? index_weight : '0;
      addend_wj <= index_gate ? 38'(index_low) + (38'(index_high) << 3) : '0;
    end

    assign lag_load = {index_valid, product_valid, term_valid};
    assign lag_keep = index_pair_valid;
  end else begin : g_index_addend
    assign addend_valid = index_valid;
    assign addend_info = index_info;
    assign addend_first = {FIRST_COPIES{index_first}};
    assign addend_start = index_valid && index_first;
    assign sum_load = index_valid && (index_first || index_gate);
    assign sum_lag_load = {LAG_COUNT{index_valid}} & ({LAG_COUNT{index_first}} | index_pair_valid);
    assign addend_gate = index_gate;
    assign addend_pair_valid = index_pair_valid;
    assign addend_c_re = index_gate ? index_c_re : '0;
    assign addend_c_im = index_gate ? index_c_im : '0;
    assign addend_mag_a = index_gate ? index_mag_a : '0;
    assign addend_mag_b = index_gate ? index_mag_b : '0;
    assign addend_weight = index_gate ? index_weight : '0;
    assign addend_wj = index_gate ? 38'(index_low) + (38'(index_high) << 3) : '0;
    assign lag_load = {product_valid, term_valid};
    assign lag_keep = product_pair_valid;
  end

  // Delay the drop. A drop names its frame by bank and tag: the frames of one bank follow each other, so the
  // tag tells a bank's frame from the one before it, and the bank keeps a drop of the other bank's frames
  // (each dropped after a few transfers, so that the tag wraps) away from a complete frame that is still
  // being summed or solved.

  logic [DROP_DELAY-1:0]      drop_pipe_valid;
  logic [DROP_DELAY-1:0][2:0] drop_pipe_tag;
  logic                       sum_drop;
  logic                       snapshot_drop;
  logic [2:0]                 sum_drop_tag;
  logic [2:0]                 snapshot_drop_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pipe_valid <= '0;
    end else begin
      drop_pipe_valid <= {drop_pipe_valid[DROP_DELAY-2:0], drop_valid};
    end
  end

  always_ff @(posedge clk) begin
    drop_pipe_tag <= {drop_pipe_tag[DROP_DELAY-2:0], {drop_bank, drop_tag}};
  end

  assign sum_drop = drop_pipe_valid[DROP_DELAY-2];
  assign sum_drop_tag = drop_pipe_tag[DROP_DELAY-2];
  assign snapshot_drop = drop_pipe_valid[DROP_DELAY-1];
  assign snapshot_drop_tag = drop_pipe_tag[DROP_DELAY-1];

  // Sum the pair

  logic                        addend_last;
  logic                        sum_clk;
  logic                        pair_clk;
  logic                        sum_live;
  logic [1:0]                  sum_pair;
  logic                        sum_bank;
  logic [1:0]                  sum_tag;
  logic signed [39:0]          sum_x_re;
  logic signed [39:0]          sum_x_im;
  logic [6:0]                  sum_nx;
  logic [39:0]                 sum_w;
  logic [47:0]                 sum_wj;
  logic [23:0]                 sum_ma;
  logic [23:0]                 sum_mb;
  wire  [LAG_COUNT-1:0][39:0]  sum_lag_re;
  wire  [LAG_COUNT-1:0][39:0]  sum_lag_im;
  wire  [LAG_COUNT-1:0][6:0]   sum_lag_n;
  logic                        live_after_bin;
  logic [1:0]                  tag_after_bin;
  logic                        bank_after_bin;
  logic                        sum_complete;

  assign addend_last = addend_info.index == 6'd63;

  sbf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Load instead of add on the first bin, so a new pair can follow in the next cycle.
  always_ff @(posedge sum_clk) begin
    sum_x_re <= (addend_first[FIRST_X_RE] ? 40'sd0 : sum_x_re) + 40'(addend_c_re);
    sum_x_im <= (addend_first[FIRST_X_IM] ? 40'sd0 : sum_x_im) + 40'(addend_c_im);
    sum_nx <= (addend_first[FIRST_MAGNITUDE] ? 7'd0 : sum_nx) + 7'(addend_gate);
    sum_w <= (addend_first[FIRST_W] ? 40'd0 : sum_w) + 40'(addend_weight);
    sum_wj <= (addend_first[FIRST_WJ] ? 48'd0 : sum_wj) + 48'(addend_wj);
    sum_ma <= (addend_first[FIRST_MAGNITUDE] ? 24'd0 : sum_ma) + 24'(addend_mag_a);
    sum_mb <= (addend_first[FIRST_MAGNITUDE] ? 24'd0 : sum_mb) + 24'(addend_mag_b);
  end

  sbf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (addend_start),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    sum_pair <= addend_info.pair;
    sum_bank <= addend_info.bank;
  end

  // Take the lag products as they are, since each product is zero unless its pair is lag-valid.
  for (genvar lag = 0; lag < LAG_COUNT; lag++) begin : g_lag_sum
    logic        gated_clk;
    logic        first_re;
    logic        first_im;
    logic [39:0] lag_re;
    logic [39:0] lag_im;
    logic [6:0]  lag_n;

    assign first_re = addend_first[FIRST_LAG + 2 * lag];
    assign first_im = addend_first[FIRST_LAG + 2 * lag + 1];
    assign sum_lag_re[lag] = lag_re;
    assign sum_lag_im[lag] = lag_im;
    assign sum_lag_n[lag] = lag_n;

    sbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_lag_load[lag]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lag_re <= (first_re ? 40'd0 : lag_re) + 40'($signed(addend_lag_re[lag]));
      lag_im <= (first_im ? 40'd0 : lag_im) + 40'($signed(addend_lag_im[lag]));
      lag_n <= (first_re ? 7'd0 : lag_n) + 7'(addend_pair_valid[lag]);
    end
  end

  // A bin and a drop in the same cycle act in that order.
  assign live_after_bin = addend_start || sum_live;
  assign tag_after_bin = addend_start ? addend_info.tag : sum_tag;
  assign bank_after_bin = addend_start ? addend_info.bank : sum_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_live <= 1'b0;
      sum_tag <= '0;
      sum_complete <= 1'b0;
    end else begin
      sum_live <= live_after_bin && !(sum_drop && (sum_drop_tag == {bank_after_bin, tag_after_bin}));
      sum_tag <= tag_after_bin;
      sum_complete <= addend_valid && addend_last && live_after_bin;
    end
  end

  // Check that a drop reaches the sums behind every bin of its frame, so it never clears a pair before the
  // pair's last bin. Any bin still ahead of the sums was sent after the drop, and a later frame with the same
  // bank and tag sends its first bin at least 512 transfers after its start.
  function automatic logic bin_in_frame(input logic valid, input bin_info_t info, input logic [2:0] frame);
    bin_in_frame = valid && ({info.bank, info.tag} == frame);
  endfunction

  function automatic logic stage_in_frame(input logic valid, input logic bank, input logic [1:0] tag,
                                          input logic [2:0] frame);
    stage_in_frame = valid && ({bank, tag} == frame);
  endfunction

  always_ff @(posedge clk) begin
    assert (!sum_drop
            || !(bin_in_frame(align_valid[0], align_word0[ALIGN_WIDTH-1:32], sum_drop_tag)
                 || bin_in_frame(align_valid[1], align_word1[ALIGN_WIDTH-1:32], sum_drop_tag)
                 || bin_in_frame(align_valid[2], align_word2[ALIGN_WIDTH-1:32], sum_drop_tag)
                 || stage_in_frame(word_valid, word_info.bank, word_info.tag, sum_drop_tag)
                 || stage_in_frame(split_valid, split_info.bank, split_info.tag, sum_drop_tag)
                 || stage_in_frame(magnitude_valid, magnitude_info.bank, magnitude_info.tag, sum_drop_tag)
                 || stage_in_frame(cross_valid, cross_info.bank, cross_info.tag, sum_drop_tag)
                 || stage_in_frame(term_valid, term_info.bank, term_info.tag, sum_drop_tag)
                 || stage_in_frame(product_valid, product_info.bank, product_info.tag, sum_drop_tag)
                 || ((PRODUCT_STAGES == 3)
                     && stage_in_frame(index_valid, index_info.bank, index_info.tag, sum_drop_tag))))
      else $error("sbf_estimator: drop of bank %0d tag %0d reached the sums ahead of a bin of its frame",
                  sum_drop_tag[2], sum_drop_tag[1:0]);
  end

  // Hold the snapshots

  logic [2:0]                      snapshot_valid;
  wire  [2:0]                      snapshot_bank;
  wire  [2:0][1:0]                 snapshot_tag;
  wire  [2:0][39:0]                snapshot_x_re;
  wire  [2:0][39:0]                snapshot_x_im;
  wire  [2:0][6:0]                 snapshot_nx;
  wire  [2:0][39:0]                snapshot_w;
  wire  [2:0][47:0]                snapshot_wj;
  wire  [2:0][23:0]                snapshot_ma;
  wire  [2:0][23:0]                snapshot_mb;
  wire  [2:0][LAG_COUNT-1:0][39:0] snapshot_lag_re;
  wire  [2:0][LAG_COUNT-1:0][39:0] snapshot_lag_im;
  wire  [2:0][LAG_COUNT-1:0][6:0]  snapshot_lag_n;

  for (genvar pair = 0; pair < 3; pair++) begin : g_snapshot
    logic                       copy;
    logic                       gated_clk;
    logic [1:0]                 tag_after_copy;
    logic                       bank_after_copy;
    logic                       held_bank;
    logic [1:0]                 held_tag;
    logic [39:0]                held_x_re;
    logic [39:0]                held_x_im;
    logic [6:0]                 held_nx;
    logic [39:0]                held_w;
    logic [47:0]                held_wj;
    logic [23:0]                held_ma;
    logic [23:0]                held_mb;
    logic [LAG_COUNT-1:0][39:0] held_lag_re;
    logic [LAG_COUNT-1:0][39:0] held_lag_im;
    logic [LAG_COUNT-1:0][6:0]  held_lag_n;

    assign copy = sum_complete && (sum_pair == 2'(pair));
    assign tag_after_copy = copy ? sum_tag : held_tag;
    assign bank_after_copy = copy ? sum_bank : held_bank;

    sbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_bank <= sum_bank;
      held_tag <= sum_tag;
      held_x_re <= sum_x_re;
      held_x_im <= sum_x_im;
      held_nx <= sum_nx;
      held_w <= sum_w;
      held_wj <= sum_wj;
      held_ma <= sum_ma;
      held_mb <= sum_mb;
      held_lag_re <= sum_lag_re;
      held_lag_im <= sum_lag_im;
      held_lag_n <= sum_lag_n;
    end

    // A copy wins over a take. The drop comes after the bins it travels behind.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snapshot_valid[pair] <= 1'b0;
      end else begin
        snapshot_valid[pair] <= (copy || (snapshot_valid[pair] && !snap_take[pair]))
                                && !(snapshot_drop && (snapshot_drop_tag == {bank_after_copy, tag_after_copy}));
      end
    end

    assign snapshot_bank[pair] = held_bank;
    assign snapshot_tag[pair] = held_tag;
    assign snapshot_x_re[pair] = held_x_re;
    assign snapshot_x_im[pair] = held_x_im;
    assign snapshot_nx[pair] = held_nx;
    assign snapshot_w[pair] = held_w;
    assign snapshot_wj[pair] = held_wj;
    assign snapshot_ma[pair] = held_ma;
    assign snapshot_mb[pair] = held_mb;
    assign snapshot_lag_re[pair] = held_lag_re;
    assign snapshot_lag_im[pair] = held_lag_im;
    assign snapshot_lag_n[pair] = held_lag_n;
  end

  // Read a snapshot

  logic [1:0] read_pair;

  assign read_pair = (snap_select == 2'd3) ? 2'd2 : snap_select;
  assign snap_valid = snapshot_valid;
  assign snap_bank = snapshot_bank[read_pair];
  assign snap_tag = snapshot_tag[read_pair];
  assign snap_x_re = snapshot_x_re[read_pair];
  assign snap_x_im = snapshot_x_im[read_pair];
  assign snap_nx = snapshot_nx[read_pair];
  assign snap_w = snapshot_w[read_pair];
  assign snap_wj = snapshot_wj[read_pair];
  assign snap_ma = snapshot_ma[read_pair];
  assign snap_mb = snapshot_mb[read_pair];

  always_comb begin
    snap_lag_re = '0;
    snap_lag_im = '0;
    snap_lag_n = '0;
    for (int lag = 0; lag < LAG_COUNT; lag++) begin
      snap_lag_re[lag] = snapshot_lag_re[read_pair][lag];
      snap_lag_im[lag] = snapshot_lag_im[read_pair][lag];
      snap_lag_n[lag] = snapshot_lag_n[read_pair][lag];
    end
  end

endmodule
