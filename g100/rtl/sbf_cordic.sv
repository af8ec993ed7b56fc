// Vectoring CORDIC
module sbf_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  logic               running;
  logic [3:0]         step;
  logic               step_clk;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0]        z;
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic [15:0]        step_angle;

  // round(2^16 atan(2^-i) / 2 pi)
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && (step == 4'd14);
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        running <= step != 4'd14;
        step <= step + 4'd1;
      end
    end
  end

  sbf_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || running),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Turn a vector in the left half plane by half a turn before the first step.
  always_ff @(posedge step_clk) begin
    if (start) begin
      x <= x_in[23] ? -26'(x_in) : 26'(x_in);
      y <= x_in[23] ? -26'(y_in) : 26'(y_in);
      z <= x_in[23] ? 16'd32768 : 16'd0;
    end else if (!y[25]) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + step_angle;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - step_angle;
    end
  end

  assign angle = z;

endmodule
