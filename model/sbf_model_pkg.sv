// Madrid-SBF reference model

package sbf_model_pkg;

  typedef struct packed { logic [15:0] phase; logic [23:0] slope; logic [15:0] gain; } sbf_pair_t;
  typedef struct packed { logic [15:0] phase; logic [23:0] slope; logic [15:0] gain; } sbf_corr_t;

  // sums and counts of one pair, as copied to its snapshot
  typedef struct packed {
    logic signed [39:0] x_re;
    logic signed [39:0] x_im;
    logic [6:0]         x_count;
    logic [39:0]        w;
    logic [47:0]        wj;
    logic [23:0]        ma;
    logic [23:0]        mb;
    logic signed [39:0] l1_re;
    logic signed [39:0] l1_im;
    logic [6:0]         l1_count;
    logic signed [39:0] l4_re;
    logic signed [39:0] l4_im;
    logic [6:0]         l4_count;
    logic signed [39:0] l16_re;
    logic signed [39:0] l16_im;
    logic [6:0]         l16_count;
  } sbf_sums_t;

  localparam int SBF_BINS = 512;
  localparam int SBF_STEP = 448;
  localparam int SBF_OVERLAP = 64;
  localparam int SBF_UNITY = 16384;

  // Integer helpers

  function automatic longint sbf_wrap(input longint x, input int bits);
    longint span;
    span = longint'(1) <<< bits;
    return ((x + (span >>> 1)) & (span - 1)) - (span >>> 1);
  endfunction

  function automatic longint sbf_wrap16(input longint x);
    return sbf_wrap(x, 16);
  endfunction

  function automatic longint sbf_wrap24(input longint x);
    return sbf_wrap(x, 24);
  endfunction

  function automatic int sbf_width(input longint x);
    int w;
    w = 1;
    while (x < -(longint'(1) <<< (w - 1)) || x >= (longint'(1) <<< (w - 1)))
      w++;
    return w;
  endfunction

  function automatic logic [15:0] sbf_sat16(input longint x, inout logic clipped);
    if (x > 32767) begin
      clipped = 1'b1;
      return 16'h7FFF;
    end
    if (x < -32768) begin
      clipped = 1'b1;
      return 16'h8000;
    end
    return 16'(x);
  endfunction

  function automatic longint sbf_atan(input int i);
    case (i)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      default: return 1;
    endcase
  endfunction

  // Magnitude

  function automatic int sbf_mag(input logic signed [15:0] i, input logic signed [15:0] q);
    int abs_i, abs_q, larger, smaller, estimate;
    abs_i = (i < 0) ? -int'(i) : int'(i);
    abs_q = (q < 0) ? -int'(q) : int'(q);
    larger = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    estimate = (7 * larger) / 8 + smaller / 2;
    return (estimate > larger) ? estimate : larger;
  endfunction

  // Normalization and vectoring CORDIC

  function automatic void sbf_normalize(input longint x, input longint y, output longint x_norm, output longint y_norm);
    int w;
    w = sbf_width(x);
    if (sbf_width(y) > w)
      w = sbf_width(y);
    if (w > 24) begin
      x_norm = x >>> (w - 24);
      y_norm = y >>> (w - 24);
    end else begin
      x_norm = x <<< (24 - w);
      y_norm = y <<< (24 - w);
    end
  endfunction

  function automatic logic [15:0] sbf_angle(input longint x_in, input longint y_in);
    longint x, y, z, x_prev;
    x = x_in;
    y = y_in;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 15; i++) begin
      x_prev = x;
      if (y >= 0) begin
        x = x + (y >>> i);
        y = y - (x_prev >>> i);
        z = z + sbf_atan(i);
      end else begin
        x = x - (y >>> i);
        y = y + (x_prev >>> i);
        z = z - sbf_atan(i);
      end
    end
    return z[15:0];
  endfunction

  function automatic logic [15:0] sbf_angle_of_sum(input longint x, input longint y);
    longint x_norm, y_norm;
    sbf_normalize(x, y, x_norm, y_norm);
    return sbf_angle(x_norm, y_norm);
  endfunction

  // Division

  function automatic logic [15:0] sbf_div(input longint unsigned u, input longint unsigned v);
    longint unsigned quotient;
    quotient = u / v;
    return (quotient > 65535) ? 16'hFFFF : quotient[15:0];
  endfunction

  // Pair sums of one overlap

  function automatic sbf_sums_t sbf_pair_sums(input logic [31:0] a_bins [64], input logic [31:0] b_bins [64],
                                              input logic [15:0] threshold, input int lag_count);
    sbf_sums_t sums;
    longint c_re [64], c_im [64], n_re [64], n_im [64];
    bit lag_valid [64];
    longint x_re, x_im, w, wj, ma, mb;
    longint l_re [3], l_im [3];
    int x_count, shift, mag_a, mag_b;
    int l_count [3];
    logic signed [15:0] a_i, a_q, b_i, b_q;

    x_re = 0;
    x_im = 0;
    w = 0;
    wj = 0;
    ma = 0;
    mb = 0;
    x_count = 0;
    for (int l = 0; l < 3; l++) begin
      l_re[l] = 0;
      l_im[l] = 0;
      l_count[l] = 0;
    end

    for (int j = 0; j < SBF_OVERLAP; j++) begin
      a_i = a_bins[j][31:16];
      a_q = a_bins[j][15:0];
      b_i = b_bins[j][31:16];
      b_q = b_bins[j][15:0];
      mag_a = sbf_mag(a_i, a_q);
      mag_b = sbf_mag(b_i, b_q);

      // gate and cross-spectrum
      c_re[j] = longint'(a_i) * longint'(b_i) + longint'(a_q) * longint'(b_q);
      c_im[j] = longint'(a_q) * longint'(b_i) - longint'(a_i) * longint'(b_q);
      lag_valid[j] = 1'b0;
      n_re[j] = 0;
      n_im[j] = 0;
      if (mag_a >= int'(threshold) && mag_b >= int'(threshold)) begin
        x_re += c_re[j];
        x_im += c_im[j];
        x_count++;
        w += longint'(mag_a) * longint'(mag_b);
        wj += longint'(j) * longint'(mag_a) * longint'(mag_b);
        ma += longint'(mag_a);
        mb += longint'(mag_b);
        lag_valid[j] = (c_re[j] != 0) || (c_im[j] != 0);
      end

      // reduce to 16 bits for the lag products
      shift = sbf_width(c_re[j]);
      if (sbf_width(c_im[j]) > shift)
        shift = sbf_width(c_im[j]);
      shift = (shift > 16) ? shift - 16 : 0;
      n_re[j] = c_re[j] >>> shift;
      n_im[j] = c_im[j] >>> shift;

      // accumulate the kept lag sums
      for (int l = 0; l < lag_count && l < 3; l++) begin
        int spacing;
        spacing = 1 << (2 * l);
        if (j >= spacing && lag_valid[j] && lag_valid[j - spacing]) begin
          l_re[l] += n_re[j] * n_re[j - spacing] + n_im[j] * n_im[j - spacing];
          l_im[l] += n_im[j] * n_re[j - spacing] - n_re[j] * n_im[j - spacing];
          l_count[l]++;
        end
      end
    end

    sums.x_re = x_re[39:0];
    sums.x_im = x_im[39:0];
    sums.x_count = x_count[6:0];
    sums.w = w[39:0];
    sums.wj = wj[47:0];
    sums.ma = ma[23:0];
    sums.mb = mb[23:0];
    sums.l1_re = l_re[0][39:0];
    sums.l1_im = l_im[0][39:0];
    sums.l1_count = l_count[0][6:0];
    sums.l4_re = l_re[1][39:0];
    sums.l4_im = l_im[1][39:0];
    sums.l4_count = l_count[1][6:0];
    sums.l16_re = l_re[2][39:0];
    sums.l16_im = l_im[2][39:0];
    sums.l16_count = l_count[2][6:0];
    return sums;
  endfunction

  // Solver of one pair

  function automatic void sbf_solve_pair(input sbf_sums_t sums, input int lag_count,
                                         output sbf_pair_t pair, output logic [6:0] flags);
    logic [15:0] a0;
    longint e, p, q, c, k, w_shifted, wj_shifted, residual;
    longint lag_re [3], lag_im [3];
    int lag_entries [3];
    int log2_spacing;

    flags = '0;
    lag_re[0] = longint'(sums.l1_re);
    lag_im[0] = longint'(sums.l1_im);
    lag_entries[0] = int'(sums.l1_count);
    lag_re[1] = longint'(sums.l4_re);
    lag_im[1] = longint'(sums.l4_im);
    lag_entries[1] = int'(sums.l4_count);
    lag_re[2] = longint'(sums.l16_re);
    lag_im[2] = longint'(sums.l16_im);
    lag_entries[2] = int'(sums.l16_count);

    if (sums.x_count == 0 || (sums.x_re == 0 && sums.x_im == 0)) begin
      a0 = 0;
      e = 0;
      flags[2] = 1'b1;
    end else begin
      // phase at the centroid
      p = longint'($signed(sbf_angle_of_sum(longint'(sums.x_re), longint'(sums.x_im))));

      // weighted centroid in 1/256 bin
      k = longint'(sbf_width(longint'(sums.w))) - 24;
      if (k < 0)
        k = 0;
      w_shifted = longint'(sums.w) >> k;
      wj_shifted = longint'(sums.wj) >> k;
      c = longint'(sbf_div(longint'(wj_shifted) <<< 8, w_shifted));

      // unwrap the slope over the kept spacings
      e = 0;
      for (int l = 0; l < lag_count && l < 3; l++) begin
        log2_spacing = 2 * l;
        if (lag_entries[l] > 0 && (lag_re[l] != 0 || lag_im[l] != 0)) begin
          q = longint'($signed(sbf_angle_of_sum(lag_re[l], lag_im[l])));
          residual = sbf_wrap24(q * 256 - (longint'(1) <<< log2_spacing) * e);
          e = sbf_wrap24(e + (residual >>> log2_spacing));
        end else begin
          flags[3] = 1'b1;
        end
      end

      // refer the phase to bin 0
      a0 = 16'(p - ((e * c + 32768) >>> 16));
    end

    pair.phase = a0;
    pair.slope = e[23:0];

    // gain ratio
    if (sums.ma == 0 || sums.mb == 0) begin
      pair.gain = 16'(SBF_UNITY);
      flags[4] = 1'b1;
    end else begin
      pair.gain = sbf_div(longint'(sums.ma) <<< 14, longint'(sums.mb));
      if (pair.gain == 16'hFFFF)
        flags[5] = 1'b1;
    end
  endfunction

  // Correction chain

  function automatic void sbf_chain(input sbf_pair_t pairs [3], output sbf_corr_t corr [4], output logic [6:0] flags);
    longint phase, slope, gain, next_phase, next_slope, next_gain;

    flags = '0;
    phase = 0;
    slope = 0;
    gain = longint'(SBF_UNITY);
    corr[0].phase = '0;
    corr[0].slope = '0;
    corr[0].gain = 16'(SBF_UNITY);

    for (int b = 0; b < 3; b++) begin
      next_phase = sbf_wrap16(phase + ((448 * slope + 128) >>> 8) - longint'($signed(pairs[b].phase)));
      next_slope = sbf_wrap24(slope - longint'($signed(pairs[b].slope)));
      next_gain = (gain * longint'(pairs[b].gain) + 8192) >>> 14;
      if (next_gain > 65535) begin
        next_gain = 65535;
        flags[5] = 1'b1;
      end
      phase = next_phase;
      slope = next_slope;
      gain = next_gain;
      corr[b + 1].phase = phase[15:0];
      corr[b + 1].slope = slope[23:0];
      corr[b + 1].gain = gain[15:0];
    end
  endfunction

  // Rotation CORDIC of the corrector

  function automatic void sbf_rotate(input longint x_in, input longint y_in, input logic [15:0] angle,
                                     output longint x, output longint y);
    longint z, x_prev;
    x = x_in;
    y = y_in;
    z = longint'($signed(angle));
    if (angle[15] != angle[14]) begin
      x = -x;
      y = -y;
      z = sbf_wrap16(z + 32768);
    end
    for (int i = 0; i < 15; i++) begin
      x_prev = x;
      if (z >= 0) begin
        x = x - (y >>> i);
        y = y + (x_prev >>> i);
        z = z - sbf_atan(i);
      end else begin
        x = x + (y >>> i);
        y = y - (x_prev >>> i);
        z = z + sbf_atan(i);
      end
    end
  endfunction

  // Corrector of one bin

  function automatic logic [31:0] sbf_correct(input logic [31:0] word, input sbf_corr_t corr, input int n,
                                              inout logic clipped);
    longint theta, theta16, x, y, scale;
    logic [15:0] out_i, out_q;
    logic [15:0] angle;

    theta = (longint'(corr.phase) * 256 + longint'($signed(corr.slope)) * n) & 64'hFF_FFFF;
    theta16 = ((theta + 128) >>> 8) & 64'hFFFF;
    angle = 16'(sbf_wrap16(-theta16));

    sbf_rotate(longint'($signed(word[31:16])) * 16, longint'($signed(word[15:0])) * 16, angle, x, y);

    scale = (longint'(corr.gain) * 39797 + 32768) >>> 16;
    out_i = sbf_sat16((x * scale + 131072) >>> 18, clipped);
    out_q = sbf_sat16((y * scale + 131072) >>> 18, clipped);
    return {out_i, out_q};
  endfunction

  // One complete frame

  function automatic void sbf_model_frame(input int lag_count, input logic [7:0] hop_order, input logic [15:0] threshold,
                                          input logic [31:0] slot_bins [4][512],
                                          output logic [31:0] out_bins [1856], output sbf_pair_t pairs [3],
                                          output sbf_corr_t corr [4], output logic [6:0] flags);
    logic [31:0] band_bins [4][512];
    logic [31:0] a_bins [64], b_bins [64];
    sbf_sums_t sums;
    logic [6:0] pair_flags, chain_flags;
    logic clipped;
    logic [1:0] band;
    int index;

    flags = '0;

    // map slots to bands
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < SBF_BINS; n++)
        band_bins[b][n] = '0;
    for (int s = 0; s < 4; s++) begin
      band = hop_order[2 * s +: 2];
      for (int n = 0; n < SBF_BINS; n++)
        band_bins[band][n] = slot_bins[s][n];
    end

    // estimate and solve each pair
    for (int p = 0; p < 3; p++) begin
      for (int j = 0; j < SBF_OVERLAP; j++) begin
        a_bins[j] = band_bins[p][SBF_STEP + j];
        b_bins[j] = band_bins[p + 1][j];
      end
      sums = sbf_pair_sums(a_bins, b_bins, threshold, lag_count);
      sbf_solve_pair(sums, lag_count, pairs[p], pair_flags);
      flags |= pair_flags;
    end

    sbf_chain(pairs, corr, chain_flags);
    flags |= chain_flags;

    // drain in frequency order
    clipped = 1'b0;
    for (int n = 0; n < SBF_BINS; n++)
      out_bins[n] = band_bins[0][n];
    index = SBF_BINS;
    for (int b = 1; b < 4; b++)
      for (int n = SBF_OVERLAP; n < SBF_BINS; n++) begin
        out_bins[index] = sbf_correct(band_bins[b][n], corr[b], n, clipped);
        index++;
      end
    flags[6] = clipped;
  endfunction

endpackage
