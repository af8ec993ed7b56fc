// Madrid-SBF test scenes

package sbf_scene_pkg;

  localparam real TWO_PI = 6.283185307179586;
  localparam int MAX_TARGETS = 6;

  // Name the hop orders, slot 0 in bits 1 to 0
  localparam logic [7:0] ORDER_0123 = 8'hE4;
  localparam logic [7:0] ORDER_3210 = 8'h1B;
  localparam logic [7:0] ORDER_1230 = 8'h39;
  localparam logic [7:0] ORDER_2031 = 8'h72;

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom() % 1000000) / 1000000.0;
  endfunction

  function automatic logic [15:0] saturate(input real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 32767.0) return 16'sd32767;
    if (rounded < -32768.0) return 16'h8000;
    return 16'($rtoi(rounded));
  endfunction

  function automatic logic [31:0] word(input int i, input int q);
    return {16'(i), 16'(q)};
  endfunction

  function automatic bit is_permutation(input logic [7:0] order);
    logic [3:0] seen;
    seen = '0;
    for (int s = 0; s < 4; s++) seen[order[2 * s +: 2]] = 1'b1;
    return seen == 4'hF;
  endfunction

  function automatic logic [7:0] random_order();
    logic [1:0] band [4];
    logic [1:0] swap;
    int other;
    for (int s = 0; s < 4; s++) band[s] = 2'(s);
    for (int s = 3; s > 0; s--) begin
      other = $urandom_range(s, 0);
      swap = band[s];
      band[s] = band[other];
      band[other] = swap;
    end
    return {band[3], band[2], band[1], band[0]};
  endfunction

  // Place each band in its slot
  function automatic void to_slots(input logic [7:0] order, input logic [31:0] band_bins [4][512],
                                   output logic [31:0] slot_bins [4][512]);
    for (int s = 0; s < 4; s++)
      for (int n = 0; n < 512; n++)
        slot_bins[s][n] = band_bins[order[2 * s +: 2]][n];
  endfunction

  // Model point targets seen through four bands with their own errors
  class scene;
    int targets;
    real amplitude [MAX_TARGETS];
    real delay [MAX_TARGETS];
    real start [MAX_TARGETS];
    real band_phase [4];
    real band_slope [4];
    real band_gain [4];
    real noise;

    function new();
      targets = 0;
      noise = 0.0;
      for (int b = 0; b < 4; b++) begin
        band_phase[b] = 0.0;
        band_slope[b] = 0.0;
        band_gain[b] = 1.0;
      end
    endfunction

    function void add_target(input real target_amplitude, input real target_delay, input real target_start);
      if (targets < MAX_TARGETS) begin
        amplitude[targets] = target_amplitude;
        delay[targets] = target_delay;
        start[targets] = target_start;
        targets++;
      end
    endfunction

    // Draw random targets and band errors
    function void randomize_scene(input real total_amplitude, input bit exact_band0);
      int count;
      real share;
      targets = 0;
      count = $urandom_range(5, 2);
      for (int k = 0; k < count; k++) begin
        share = total_amplitude / count * uniform(0.4, 1.0);
        add_target(share, uniform(0.0, 1.0), uniform(0.0, 1.0));
      end
      for (int b = 0; b < 4; b++) begin
        band_phase[b] = uniform(0.0, 1.0);
        band_slope[b] = uniform(-0.003, 0.003);
        band_gain[b] = uniform(0.75, 1.3);
      end
      if (exact_band0) begin
        band_phase[0] = 0.0;
        band_slope[0] = 0.0;
        band_gain[0] = 1.0;
      end
      noise = 12.0;
    endfunction

    // Sum the targets at wideband bin f
    function void truth(input int f, output real re, output real im);
      real angle;
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < targets; k++) begin
        angle = TWO_PI * (start[k] - delay[k] * f);
        re += amplitude[k] * $cos(angle);
        im += amplitude[k] * $sin(angle);
      end
    endfunction

    function void render(output logic [31:0] band_bins [4][512]);
      real re, im, angle, c, s;
      for (int b = 0; b < 4; b++)
        for (int n = 0; n < 512; n++) begin
          truth(448 * b + n, re, im);
          angle = TWO_PI * (band_phase[b] + band_slope[b] * n);
          c = $cos(angle) / band_gain[b];
          s = $sin(angle) / band_gain[b];
          band_bins[b][n] = {saturate(re * c - im * s + uniform(-noise, noise)),
                             saturate(re * s + im * c + uniform(-noise, noise))};
        end
    endfunction

    // Give the pair phase and slope that the band errors imply, in turns
    function real pair_phase(input int p);
      return band_phase[p] + 448.0 * band_slope[p] - band_phase[p + 1];
    endfunction

    function real pair_slope(input int p);
      return band_slope[p] - band_slope[p + 1];
    endfunction
  endclass

  // Fold an angle difference into -0.5 to 0.5 turn
  function automatic real turn_error(input real measured, input real expected);
    real difference;
    difference = measured - expected;
    return difference - $floor(difference + 0.5);
  endfunction

endpackage
