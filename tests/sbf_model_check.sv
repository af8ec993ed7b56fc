// Madrid-SBF model against a floating-point stitch

module sbf_model_check;
  import sbf_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam int WIDE_BINS = 1856;

  // pass limits at LAG_COUNT 2 and 3
  localparam real LIMIT_PHASE_DEG = 4.0;
  localparam real LIMIT_SLOPE_DEG = 0.006;
  localparam real LIMIT_GAIN_DB = 0.2;
  localparam real LIMIT_ERROR_DB = -24.0;
  localparam real LIMIT_JUNCTION_MAX_DEG = 5.0;
  localparam real LIMIT_JUNCTION_RMS_DEG = 3.0;
  localparam real LIMIT_ANGLE_LSB = 5.0;
  localparam real LIMIT_ROTATE_LSB = 5.0;
  localparam real LIMIT_ROTATE_GAIN = 0.001;

  // Widen the phase limits at LAG_COUNT 1, where the slope comes from spacing 1 alone.
  localparam real LAG1_SCALE = 2.5;

  // true band errors, band 0 the reference
  real band_phase [4] = '{0.0, 40.0, -100.0, 150.0};
  real band_slope [4] = '{0.0, 2.5, -1.5, 3.5};
  real band_gain [4] = '{1.0, 0.7, 1.3, 0.9};

  real scene_re [WIDE_BINS], scene_im [WIDE_BINS];
  logic [31:0] slot_bins [4][512];
  logic [31:0] out_bins [1856];
  logic [31:0] reference_bins [1856];
  sbf_pair_t reference_pairs [3];
  sbf_corr_t reference_corr [4];
  logic [6:0] reference_flags;
  sbf_pair_t pairs [3];
  sbf_corr_t corr [4];
  logic [6:0] flags;
  int unsigned random_state;
  int failures;

  // Random numbers

  function automatic real uniform();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (real'(random_state) + 0.5) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  function automatic real absolute(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real wrap180(input real degrees);
    return degrees - 360.0 * $floor((degrees + 180.0) / 360.0);
  endfunction

  function automatic real component(input logic signed [15:0] value);
    return real'(value);
  endfunction

  // Scenes

  task automatic make_scatterers(input int unsigned seed, input int count, input real peak, input real noise);
    real amplitude, delay, start, angle;
    random_state = seed;
    for (int f = 0; f < WIDE_BINS; f++) begin
      scene_re[f] = noise * gaussian();
      scene_im[f] = noise * gaussian();
    end
    for (int k = 0; k < count; k++) begin
      amplitude = peak / real'(count) * (0.5 + 0.5 * uniform());
      delay = 2048.0 * uniform();
      start = 2.0 * PI * uniform();
      for (int f = 0; f < WIDE_BINS; f++) begin
        angle = start - 2.0 * PI * real'(f) * delay / 2048.0;
        scene_re[f] += amplitude * $cos(angle);
        scene_im[f] += amplitude * $sin(angle);
      end
    end
  endtask

  // Replace every overlap by a strong and a weak cluster of random phase.
  task automatic make_clusters(input real strong_level, input real weak_level);
    real angle, level;
    for (int p = 0; p < 3; p++)
      for (int j = 0; j < 64; j++) begin
        if (j >= 4 && j < 12)
          level = strong_level;
        else if (j >= 44 && j < 52)
          level = weak_level;
        else
          level = 0.0;
        angle = 2.0 * PI * uniform();
        scene_re[448 * (p + 1) + j] = level * $cos(angle) + 4.0 * gaussian();
        scene_im[448 * (p + 1) + j] = level * $sin(angle) + 4.0 * gaussian();
      end
  endtask

  task automatic make_flat(input int unsigned seed, input real level);
    real angle;
    random_state = seed;
    for (int f = 0; f < WIDE_BINS; f++) begin
      angle = 2.0 * PI * uniform();
      scene_re[f] = level * $cos(angle);
      scene_im[f] = level * $sin(angle);
    end
  endtask

  // Quantize each raw band with its own phase, slope and gain into the slots.
  task automatic make_slots(input logic [7:0] hop_order);
    logic [1:0] band;
    real angle, scale, raw_re, raw_im;
    longint quant_re, quant_im;
    for (int s = 0; s < 4; s++) begin
      band = hop_order[2 * s +: 2];
      for (int n = 0; n < 512; n++) begin
        angle = (band_phase[band] + band_slope[band] * real'(n)) * PI / 180.0;
        scale = 1.0 / band_gain[band];
        raw_re = scale * ($cos(angle) * scene_re[448 * band + n] - $sin(angle) * scene_im[448 * band + n]);
        raw_im = scale * ($sin(angle) * scene_re[448 * band + n] + $cos(angle) * scene_im[448 * band + n]);
        quant_re = longint'(raw_re);
        quant_im = longint'(raw_im);
        if (quant_re > 32767 || quant_re < -32768 || quant_im > 32767 || quant_im < -32768)
          $fatal(1, "scene clips in band %0d bin %0d", band, n);
        slot_bins[s][n] = {16'(quant_re), 16'(quant_im)};
      end
    end
  endtask

  // Comparison against the true scene

  task automatic compare(input string name, input int lag_count, input real threshold_fraction);
    real phase_error, slope_error, gain_error_db;
    real worst_phase, worst_slope, worst_gain;
    real error_power, signal_power, band_error [4], band_signal [4], error_db;
    real magnitude_sum, strong_level, bin_phase, error_re, error_im;
    real junction_max, junction_sum, overall_max, overall_sum;
    int junction_count, overall_count;
    logic [1:0] band;
    real scale;
    bit junction, pass;

    // corrections against the true band errors
    worst_phase = 0.0;
    worst_slope = 0.0;
    worst_gain = 0.0;
    for (int b = 1; b < 4; b++) begin
      phase_error = wrap180(real'($signed(corr[b].phase)) * 360.0 / 65536.0 - band_phase[b]);
      slope_error = real'($signed(corr[b].slope)) * 360.0 / 16777216.0 - band_slope[b];
      gain_error_db = 20.0 * $log10(real'(corr[b].gain) / 16384.0 / band_gain[b]);
      $display("  band %0d  phase %8.3f deg (error %7.3f)  slope %8.4f deg/bin (error %8.5f)  gain %6.4f (error %6.3f dB)",
               b, wrap180(real'($signed(corr[b].phase)) * 360.0 / 65536.0), phase_error,
               real'($signed(corr[b].slope)) * 360.0 / 16777216.0, slope_error,
               real'(corr[b].gain) / 16384.0, gain_error_db);
      if (absolute(phase_error) > worst_phase) worst_phase = absolute(phase_error);
      if (absolute(slope_error) > worst_slope) worst_slope = absolute(slope_error);
      if (absolute(gain_error_db) > worst_gain) worst_gain = absolute(gain_error_db);
    end

    // output bins against the scene
    magnitude_sum = 0.0;
    for (int f = 0; f < WIDE_BINS; f++)
      magnitude_sum += $sqrt(scene_re[f] ** 2 + scene_im[f] ** 2);
    strong_level = threshold_fraction * magnitude_sum / real'(WIDE_BINS);
    error_power = 0.0;
    signal_power = 0.0;
    for (int b = 0; b < 4; b++) begin
      band_error[b] = 0.0;
      band_signal[b] = 0.0;
    end
    junction_max = 0.0;
    junction_sum = 0.0;
    junction_count = 0;
    overall_max = 0.0;
    overall_sum = 0.0;
    overall_count = 0;
    for (int f = 0; f < WIDE_BINS; f++) begin
      band = 2'((f < 512) ? 0 : (f - 64) / 448);
      error_re = component(out_bins[f][31:16]) - scene_re[f];
      error_im = component(out_bins[f][15:0]) - scene_im[f];
      error_power += error_re ** 2 + error_im ** 2;
      signal_power += scene_re[f] ** 2 + scene_im[f] ** 2;
      band_error[band] += error_re ** 2 + error_im ** 2;
      band_signal[band] += scene_re[f] ** 2 + scene_im[f] ** 2;
      if ($sqrt(scene_re[f] ** 2 + scene_im[f] ** 2) >= strong_level) begin
        bin_phase = wrap180(($atan2(component(out_bins[f][15:0]), component(out_bins[f][31:16]))
                             - $atan2(scene_im[f], scene_re[f])) * 180.0 / PI);
        junction = (f >= 496 && f < 528) || (f >= 944 && f < 976) || (f >= 1392 && f < 1424);
        overall_max = (absolute(bin_phase) > overall_max) ? absolute(bin_phase) : overall_max;
        overall_sum += bin_phase ** 2;
        overall_count++;
        if (junction) begin
          junction_max = (absolute(bin_phase) > junction_max) ? absolute(bin_phase) : junction_max;
          junction_sum += bin_phase ** 2;
          junction_count++;
        end
      end
    end
    error_db = 10.0 * $log10(error_power / signal_power);
    $display("  output error %6.1f dB (bands %6.1f %6.1f %6.1f %6.1f dB)", error_db,
             10.0 * $log10(band_error[0] / band_signal[0]), 10.0 * $log10(band_error[1] / band_signal[1]),
             10.0 * $log10(band_error[2] / band_signal[2]), 10.0 * $log10(band_error[3] / band_signal[3]));
    $display("  phase error at junctions max %6.3f rms %6.3f deg over %0d bins, overall max %6.3f rms %6.3f deg over %0d bins",
             junction_max, $sqrt(junction_sum / real'(junction_count)), junction_count,
             overall_max, $sqrt(overall_sum / real'(overall_count)), overall_count);
    $display("  pairs %h %h %h  flags %b", pairs[0], pairs[1], pairs[2], flags);

    scale = (lag_count == 1) ? LAG1_SCALE : 1.0;
    pass = worst_phase <= scale * LIMIT_PHASE_DEG && worst_slope <= scale * LIMIT_SLOPE_DEG && worst_gain <= LIMIT_GAIN_DB
           && error_db <= LIMIT_ERROR_DB + 20.0 * $log10(scale) && junction_max <= scale * LIMIT_JUNCTION_MAX_DEG
           && $sqrt(junction_sum / real'(junction_count)) <= scale * LIMIT_JUNCTION_RMS_DEG && flags == '0;
    $display("%s %s: phase %.3f deg, slope %.5f deg/bin, gain %.3f dB, error %.1f dB, junction %.3f/%.3f deg, overall %.3f/%.3f deg",
             pass ? "PASS" : "FAIL", name, worst_phase, worst_slope, worst_gain, error_db, junction_max,
             $sqrt(junction_sum / real'(junction_count)), overall_max, $sqrt(overall_sum / real'(overall_count)));
    if (!pass)
      failures++;
  endtask

  // Print the gated and lag entry counts of each pair.
  task automatic show_counts(input int lag_count, input logic [7:0] hop_order, input logic [15:0] threshold);
    logic [31:0] a_bins [64], b_bins [64];
    sbf_sums_t sums;
    logic [1:0] lower_slot, upper_slot;
    for (int p = 0; p < 3; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (int'(hop_order[2 * s +: 2]) == p) lower_slot = 2'(s);
        if (int'(hop_order[2 * s +: 2]) == p + 1) upper_slot = 2'(s);
      end
      for (int j = 0; j < 64; j++) begin
        a_bins[j] = slot_bins[lower_slot][448 + j];
        b_bins[j] = slot_bins[upper_slot][j];
      end
      sums = sbf_pair_sums(a_bins, b_bins, threshold, lag_count);
      $display("  pair %0d  gated %0d, lag entries %0d %0d %0d", p, sums.x_count, sums.l1_count, sums.l4_count,
               sums.l16_count);
    end
  endtask

  task automatic run(input string name, input int lag_count, input logic [7:0] hop_order, input logic [15:0] threshold,
                     input real threshold_fraction);
    $display("%s: lag count %0d, hop order %h, threshold %0d", name, lag_count, hop_order, threshold);
    make_slots(hop_order);
    sbf_model_frame(lag_count, hop_order, threshold, slot_bins, out_bins, pairs, corr, flags);
    show_counts(lag_count, hop_order, threshold);
    compare(name, lag_count, threshold_fraction);
  endtask

  // Building blocks

  task automatic check_angle();
    real worst, expected, error;
    longint x, y;
    random_state = 32'h1234_5678;
    worst = 0.0;
    for (int k = 0; k < 4096; k++) begin
      expected = 2.0 * PI * uniform();
      x = longint'(8388000.0 * $cos(expected));
      y = longint'(8388000.0 * $sin(expected));
      error = wrap180(real'($signed(sbf_angle(x, y))) * 360.0 / 65536.0 - expected * 180.0 / PI) * 65536.0 / 360.0;
      if (absolute(error) > worst)
        worst = absolute(error);
    end
    $display("%s angle: max error %.2f LSB over 4096 angles", (worst <= LIMIT_ANGLE_LSB) ? "PASS" : "FAIL", worst);
    if (worst > LIMIT_ANGLE_LSB)
      failures++;
  endtask

  task automatic check_rotate();
    sbf_corr_t correction;
    real worst_angle, worst_gain, angle, radius, in_re, in_im, gain, out_re, out_im, angle_error, gain_error;
    logic [31:0] word;
    logic clipped;
    random_state = 32'h0BAD_CAFE;
    worst_angle = 0.0;
    worst_gain = 0.0;
    clipped = 1'b0;
    for (int k = 0; k < 4096; k++) begin
      correction.phase = 16'(longint'(65536.0 * uniform()));
      correction.slope = '0;
      correction.gain = 16'(longint'(8192.0 + 24576.0 * uniform()));
      gain = real'(correction.gain) / 16384.0;
      angle = 2.0 * PI * uniform();
      radius = (4000.0 + 12000.0 * uniform()) / gain;
      in_re = real'(longint'(radius * $cos(angle)));
      in_im = real'(longint'(radius * $sin(angle)));
      word = sbf_correct({16'(longint'(in_re)), 16'(longint'(in_im))}, correction, 64, clipped);
      out_re = component(word[31:16]);
      out_im = component(word[15:0]);

      // compare angle and magnitude with the exact rotation
      angle_error = wrap180(($atan2(out_im, out_re) - $atan2(in_im, in_re)) * 180.0 / PI
                            + real'(correction.phase) * 360.0 / 65536.0) * 65536.0 / 360.0;
      gain_error = $sqrt(out_re ** 2 + out_im ** 2) / ($sqrt(in_re ** 2 + in_im ** 2) * gain) - 1.0;
      if (absolute(angle_error) > worst_angle)
        worst_angle = absolute(angle_error);
      if (absolute(gain_error) > worst_gain)
        worst_gain = absolute(gain_error);
    end
    pass_rotate: begin
      bit pass;
      pass = worst_angle <= LIMIT_ROTATE_LSB && worst_gain <= LIMIT_ROTATE_GAIN && !clipped;
      $display("%s rotate: max angle error %.2f LSB, max gain error %.4f %% over 4096 bins", pass ? "PASS" : "FAIL",
               worst_angle, 100.0 * worst_gain);
      if (!pass)
        failures++;
    end
  endtask

  initial begin
    failures = 0;

    $display("checking the CORDIC blocks");
    check_angle();
    check_rotate();

    // point scatterers, both hop orders and every lag count
    make_scatterers(32'hC0FFEE01, 6, 11000.0, 20.0);
    run("scatterers", 2, 8'hE4, 16'd1000, 0.5);
    reference_bins = out_bins;
    reference_pairs = pairs;
    reference_corr = corr;
    reference_flags = flags;
    make_scatterers(32'hC0FFEE01, 6, 11000.0, 0.0);
    run("scatterers without noise", 2, 8'hE4, 16'd1000, 0.5);
    make_scatterers(32'hC0FFEE01, 6, 11000.0, 20.0);
    run("scatterers reversed", 2, 8'h1B, 16'd1000, 0.5);
    if (out_bins != reference_bins || pairs != reference_pairs || corr != reference_corr || flags != reference_flags) begin
      $display("FAIL hop order: results differ between hop orders 0,1,2,3 and 3,2,1,0");
      failures++;
    end else begin
      $display("PASS hop order: results identical for hop orders 0,1,2,3 and 3,2,1,0");
    end
    run("scatterers lag 1", 1, 8'hE4, 16'd1000, 0.5);
    run("scatterers lag 3", 3, 8'hE4, 16'd1000, 0.5);

    // clusters whose weights differ 100:1 in each overlap
    make_scatterers(32'h5EED0002, 6, 11000.0, 20.0);
    make_clusters(12000.0, 1200.0);
    run("weighted centroid", 2, 8'hE4, 16'd600, 0.5);

    // weak overlap, every bin gated
    make_flat(32'h5EED0003, 150.0);
    run("weak", 2, 8'hE4, 16'd0, 0.5);

    if (failures == 0)
      $display("PASS sbf_model_check");
    else
      $display("FAIL sbf_model_check, %0d failures", failures);
    $finish;
  end

endmodule
