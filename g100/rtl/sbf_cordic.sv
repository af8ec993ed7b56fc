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

  if (sbf_grade_pkg::STEP_CYCLES == 1) begin : g_single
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

  end else begin : g_double

    logic               running;
    logic               adding;
    logic               leading;
    logic [3:0]         step;
    logic               operand_clk;
    logic               value_clk;
    logic               operand_load;
    logic               value_load;
    logic               negate;
    logic               turn;
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic [15:0]        z;
    logic signed [25:0] x_operand;
    logic signed [25:0] y_operand;
    logic [15:0]        z_operand;
    logic               x_carry;
    logic               y_carry;
    logic               z_carry;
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

    // Each step takes two cycles. The first registers the shifted operands in the direction
    // of the turn and the second adds them. One more add before step 0 applies the half turn
    // of a vector in the left half plane, so the start needs no negation.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b0;
        adding <= 1'b0;
        leading <= 1'b0;
        step <= '0;
        done <= 1'b0;
      end else begin
        done <= running && adding && !leading && (step == 4'd14);
        if (start) begin
          running <= 1'b1;
          adding <= 1'b1;
          leading <= 1'b1;
          step <= '0;
        end else if (running) begin
          adding <= !adding;
          if (adding) begin
            leading <= 1'b0;
            if (!leading) begin
              running <= step != 4'd14;
              step <= step + 4'd1;
            end
          end
        end
      end
    end

    assign operand_load = start || (running && !adding);
    assign value_load = start || (running && adding);

    sbf_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_load),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    sbf_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (value_load),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    // select the operands
    assign negate = x_in[23];
    assign turn = y[25];

    always_ff @(posedge operand_clk) begin
      if (start) begin
        x_operand <= 26'(x_in) ^ {26{negate}};
        y_operand <= 26'(y_in) ^ {26{negate}};
        z_operand <= negate ? 16'd32768 : 16'd0;
        x_carry <= negate;
        y_carry <= negate;
        z_carry <= 1'b0;
      end else begin
        x_operand <= y_shifted ^ {26{turn}};
        y_operand <= x_shifted ^ {26{!turn}};
        z_operand <= step_angle ^ {16{turn}};
        x_carry <= turn;
        y_carry <= !turn;
        z_carry <= turn;
      end
    end

    // add
    always_ff @(posedge value_clk) begin
      if (start) begin
        x <= '0;
        y <= '0;
        z <= '0;
      end else begin
        x <= x + x_operand + 26'(x_carry);
        y <= y + y_operand + 26'(y_carry);
        z <= z + z_operand + 16'(z_carry);
      end
    end

    assign angle = z;

  end

endmodule
