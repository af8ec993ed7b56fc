// Conjugate complex product
module sbf_estimator_cmul (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               partial_load,
  input  logic               product_load,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic partial_clk;
  logic product_clk;

  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_low;
  logic signed [24:0] im_re_low;
  logic signed [24:0] re_im_low;
  logic signed [24:0] re_re_high;
  logic signed [24:0] im_im_high;
  logic signed [24:0] im_re_high;
  logic signed [24:0] re_im_high;

  sbf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  sbf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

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

  // sum the halves, a * conj(b)
  always_ff @(posedge product_clk) begin
    product_re <= (33'(re_re_high) <<< 8) + 33'(re_re_low) + (33'(im_im_high) <<< 8) + 33'(im_im_low);
    product_im <= (33'(im_re_high) <<< 8) + 33'(im_re_low) - (33'(re_im_high) <<< 8) - 33'(re_im_low);
  end

endmodule
