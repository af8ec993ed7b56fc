// Conjugate complex product
module sbf_estimator_cmul (
  input  logic                                         clk,
  input  logic                                         scan_en,
  input  logic [sbf_grade_pkg::EST_PRODUCT_STAGES-1:0] load,
  input  logic                                         product_keep,
  input  logic signed [15:0]                           a_re,
  input  logic signed [15:0]                           a_im,
  input  logic signed [15:0]                           b_re,
  input  logic signed [15:0]                           b_im,
  output logic signed [32:0]                           product_re,
  output logic signed [32:0]                           product_im
);

  localparam int STAGES = sbf_grade_pkg::EST_PRODUCT_STAGES;

  logic partial_clk;
  logic product_clk;

  sbf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (load[0]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  sbf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  if (STAGES == 3) begin : g_three_stages
    logic                      middle_clk;
    logic signed [3:0][19:0]   re_re;
    logic signed [3:0][19:0]   im_im;
    logic signed [3:0][19:0]   im_re;
    logic signed [3:0][19:0]   re_im;
    logic signed [25:0]        re_low;
    logic signed [24:0]        re_high;
    logic signed [25:0]        im_low;
    logic signed [24:0]        im_high;

    sbf_clock_gate u_middle_gate (
      .clk         (clk),
      .enable      (load[1]),
      .test_enable (scan_en),
      .gated_clk   (middle_clk)
    );

    // split each product of a by the nibbles of b, the top nibble signed
    always_ff @(posedge partial_clk) begin
      for (int nibble = 0; nibble < 3; nibble++) begin
        re_re[nibble] <= 20'(a_re) * 20'($signed({1'b0, b_re[4*nibble +: 4]}));
        im_im[nibble] <= 20'(a_im) * 20'($signed({1'b0, b_im[4*nibble +: 4]}));
        im_re[nibble] <= 20'(a_im) * 20'($signed({1'b0, b_re[4*nibble +: 4]}));
        re_im[nibble] <= 20'(a_re) * 20'($signed({1'b0, b_im[4*nibble +: 4]}));
      end
      re_re[3] <= 20'(a_re) * 20'($signed(b_re[15:12]));
      im_im[3] <= 20'(a_im) * 20'($signed(b_im[15:12]));
      im_re[3] <= 20'(a_im) * 20'($signed(b_re[15:12]));
      re_im[3] <= 20'(a_re) * 20'($signed(b_im[15:12]));
    end

    // sum the nibbles into the halves of a * conj(b)
    always_ff @(posedge middle_clk) begin
      re_low <= 26'($signed(re_re[0])) + (26'($signed(re_re[1])) <<< 4)
                + 26'($signed(im_im[0])) + (26'($signed(im_im[1])) <<< 4);
      re_high <= 25'($signed(re_re[2])) + (25'($signed(re_re[3])) <<< 4)
                 + 25'($signed(im_im[2])) + (25'($signed(im_im[3])) <<< 4);
      im_low <= 26'($signed(im_re[0])) + (26'($signed(im_re[1])) <<< 4)
                - 26'($signed(re_im[0])) - (26'($signed(re_im[1])) <<< 4);
      im_high <= 25'($signed(im_re[2])) + (25'($signed(im_re[3])) <<< 4)
                 - 25'($signed(re_im[2])) - (25'($signed(re_im[3])) <<< 4);
    end

    // join the halves, zero when not kept
    always_ff @(posedge product_clk) begin
      product_re <= product_keep ? (33'(re_high) <<< 8) + 33'(re_low) : '0;
      product_im <= product_keep ? (33'(im_high) <<< 8) + 33'(im_low) : '0;
    end
  end else begin : g_two_stages
    logic signed [24:0] re_re_low;
    logic signed [24:0] im_im_low;
    logic signed [24:0] im_re_low;
    logic signed [24:0] re_im_low;
    logic signed [24:0] re_re_high;
    logic signed [24:0] im_im_high;
    logic signed [24:0] im_re_high;
    logic signed [24:0] re_im_high;

    // split each product of a by the low and high bytes of b
    always_ff @(posedge partial_clk) begin
      re_re_low <= 25'(a_re) * 25'($signed({1'b0, b_re[7:0]}));
      im_im_low <= 25'(a_im) * 25'($signed({1'b0, b_im[7:0]}));
      im_re_low <= 25'(a_im) * 25'($signed({1'b0, b_re[7:0]}));
      re_im_low <= 25'(a_re) * 25'($signed({1'b0, b_im[7:0]}));
      re_re_high <= 25'(a_re) * 25'($signed(b_re[15:8]));
      im_im_high <= 25'(a_im) * 25'($signed(b_im[15:8]));
      im_re_high <= 25'(a_im) * 25'($signed(b_re[15:8]));
      re_im_high <= 25'(a_re) * 25'($signed(b_im[15:8]));
    end

    // sum the halves, a * conj(b), zero when not kept
    always_ff @(posedge product_clk) begin
      product_re <= product_keep
                    ? (33'(re_re_high) <<< 8) + 33'(re_re_low) + (33'(im_im_high) <<< 8) + 33'(im_im_low) : '0;
      product_im <= product_keep
                    ? (33'(im_re_high) <<< 8) + 33'(im_re_low) - (33'(re_im_high) <<< 8) - 33'(re_im_low) : '0;
    end
  end

endmodule
