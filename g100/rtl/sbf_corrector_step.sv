// Corrector rotation step
module sbf_corrector_step #(
  parameter int          SHIFT      = 1,
  parameter logic [15:0] ANGLE      = 16'd4836,
  parameter int          SIDE_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_bypass,
  input  logic                  in_lower,
  input  logic                  in_raise,
  input  logic signed [21:0]    in_x,
  input  logic signed [21:0]    in_y,
  input  logic signed [15:0]    in_z,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic                  out_bypass,
  output logic                  out_lower,
  output logic                  out_raise,
  output logic signed [21:0]    out_x,
  output logic signed [21:0]    out_y,
  output logic signed [15:0]    out_z,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // The previous step registers the direction as two flags, lower for z >= 0 and raise for z < 0, both low in
  // bypass. Each adder then sees flops through one gate instead of the bypass and sign decode.
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic signed [21:0] x_term;
  logic signed [21:0] y_term;
  logic signed [21:0] next_x;
  logic signed [21:0] next_y;
  logic signed [15:0] next_z;
  logic               stage_clk;

  assign x_shifted = in_x >>> SHIFT;
  assign y_shifted = in_y >>> SHIFT;
  assign x_term = ({22{in_lower}} & x_shifted) | ({22{in_raise}} & ~x_shifted);
  assign y_term = ({22{in_lower}} & ~y_shifted) | ({22{in_raise}} & y_shifted);

  // rotate toward zero angle
  assign next_x = in_x + y_term + 22'(in_lower);
  assign next_y = in_y + x_term + 22'(in_raise);
  assign next_z = in_z[15] ? in_z + ANGLE : in_z - ANGLE;

  // register the step
  sbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // decide the next step's direction
  always_ff @(posedge stage_clk) begin
    out_bypass <= in_bypass;
    out_lower <= !in_bypass && !next_z[15];
    out_raise <= !in_bypass && next_z[15];
    out_x <= next_x;
    out_y <= next_y;
    out_z <= next_z;
    out_side <= in_side;
  end

endmodule
