// Restoring divider, saturating quotient
module sbf_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [37:0] numerator,
  input  logic [23:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  if (sbf_grade_pkg::STEP_CYCLES == 1) begin : g_single
    logic        running;
    logic [3:0]  step;
    logic        step_clk;
    logic        start_clk;
    logic        overflow;
    logic [23:0] divisor_held;
    logic [23:0] remainder;
    logic [15:0] bits;
    logic [25:0] trial;
    logic        trial_fits;

    assign trial = {1'b0, remainder, bits[15]} - {2'b00, divisor_held};
    assign trial_fits = !trial[25];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b0;
        step <= '0;
        done <= 1'b0;
      end else begin
        done <= running && (step == 4'd15);
        if (start) begin
          running <= 1'b1;
          step <= '0;
        end else if (running) begin
          running <= step != 4'd15;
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

    // Check the quotient against 16 bits at the start. Otherwise the remainder stays below
    // the divisor, and the numerator bits shift out as the quotient bits shift in.
    sbf_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      divisor_held <= divisor;
      overflow <= 24'(numerator[37:16]) >= divisor;
    end

    always_ff @(posedge step_clk) begin
      if (start) begin
        remainder <= 24'(numerator[37:16]);
        bits <= numerator[15:0];
      end else if (trial_fits) begin
        remainder <= 24'(trial);
        bits <= {bits[14:0], 1'b1};
      end else begin
        remainder <= {remainder[22:0], bits[15]};
        bits <= {bits[14:0], 1'b0};
      end
    end

    assign quotient = overflow ? 16'hffff : bits;

    // check the remainder stays below the divisor
    always_ff @(posedge clk) begin
      assert (!(running && !overflow && trial_fits && trial[24]))
        else $error("sbf_divider: remainder out of range");
    end

  end else begin : g_double

    logic        running;
    logic        adding;
    logic [3:0]  step;
    logic        step_clk;
    logic        start_clk;
    logic        trial_clk;
    logic        check_clk;
    logic        overflow;
    logic [23:0] divisor_held;
    logic [23:0] remainder;
    logic [15:0] bits;
    logic [25:0] trial;
    logic        trial_fits;
    logic [24:0] check;

    // Each step takes two cycles. The first registers the trial subtraction and the second
    // shifts the remainder and the quotient bit in.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b0;
        adding <= 1'b0;
        step <= '0;
        done <= 1'b0;
      end else begin
        done <= running && adding && (step == 4'd15);
        if (start) begin
          running <= 1'b1;
          adding <= 1'b0;
          step <= '0;
        end else if (running) begin
          adding <= !adding;
          if (adding) begin
            running <= step != 4'd15;
            step <= step + 4'd1;
          end
        end
      end
    end

    sbf_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (start || (running && adding)),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    sbf_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    sbf_clock_gate u_trial_gate (
      .clk         (clk),
      .enable      (running && !adding),
      .test_enable (scan_en),
      .gated_clk   (trial_clk)
    );

    // Check the quotient against 16 bits in the first step, from the held operands.
    sbf_clock_gate u_check_gate (
      .clk         (clk),
      .enable      (running && !adding && (step == 4'd0)),
      .test_enable (scan_en),
      .gated_clk   (check_clk)
    );

    always_ff @(posedge start_clk) begin
      divisor_held <= divisor;
    end

    assign check = {1'b0, remainder} - {1'b0, divisor_held};

    always_ff @(posedge check_clk) begin
      overflow <= !check[24];
    end

    always_ff @(posedge trial_clk) begin
      trial <= {1'b0, remainder, bits[15]} - {2'b00, divisor_held};
    end

    assign trial_fits = !trial[25];

    // Otherwise the remainder stays below the divisor, and the numerator bits shift out as
    // the quotient bits shift in.
    always_ff @(posedge step_clk) begin
      if (start) begin
        remainder <= 24'(numerator[37:16]);
        bits <= numerator[15:0];
      end else if (trial_fits) begin
        remainder <= 24'(trial);
        bits <= {bits[14:0], 1'b1};
      end else begin
        remainder <= {remainder[22:0], bits[15]};
        bits <= {bits[14:0], 1'b0};
      end
    end

    assign quotient = overflow ? 16'hffff : bits;

    // check the remainder stays below the divisor
    always_ff @(posedge clk) begin
      assert (!(running && adding && !overflow && trial_fits && trial[24]))
        else $error("sbf_divider: remainder out of range");
    end

  end

endmodule
