// Register file
module sbf_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             reg_rst_n_async,
  input  logic             req_level,
  input  logic             held_write,
  input  logic [7:0]       held_addr,
  input  logic [15:0]      held_wdata,
  input  logic             marks_error,
  input  logic             flag_empty_cross,
  input  logic             flag_empty_lag,
  input  logic             flag_gain_guard,
  input  logic             flag_gain_sat,
  input  logic             flag_out_sat,
  input  logic             frame_done,
  input  logic             rb_copy,
  input  logic [2:0][15:0] rb_phase,
  input  logic [2:0][15:0] rb_slope,
  input  logic [2:0][15:0] rb_gain,
  output logic             resp_level,
  output logic [15:0]      core_rdata,
  output logic [7:0]       hop_order,
  output logic [15:0]      threshold
);

  localparam logic [7:0] ADDR_HOP_ORDER = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h03;
  localparam logic [7:0] ADDR_OFFSET_FIRST = 8'h10;

  logic             in_reset;
  logic             req_sync;
  logic             reg_rst_sync;
  logic             port_ready;
  logic             access;
  logic             write_access;
  logic             read_access;
  logic             hop_permutation;
  logic             hop_load;
  logic             hop_refused;
  logic             threshold_load;
  logic [6:0]       status;
  logic [6:0]       status_events;
  logic [6:0]       status_clear;
  logic             status_load;
  logic [15:0]      frame_count;
  logic [15:0]      frame_count_now;
  logic [9:0][15:0] live_next;
  logic [9:0][15:0] live_set;
  logic [9:0][15:0] shadow_set;
  logic             shadow_load;
  logic [15:0]      read_value;
  logic             hop_clk;
  logic             threshold_clk;
  logic             status_clk;
  logic             count_clk;
  logic             live_clk;
  logic             shadow_clk;
  logic             rdata_clk;

  // synchronize the request
  sbf_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  // The register port reset is synchronized in assertion too, so that an access never stops half done
  // and no gate enable below changes between two core_clk edges. Test mode takes the port directly.
  sbf_sync u_reg_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reg_rst_n_async),
    .sync_out (reg_rst_sync)
  );

  assign port_ready = test_mode ? reg_rst_n_async : reg_rst_sync;

  // Every clock gate is also open in reset. A simulator that starts with the reset already low sees no
  // reset edge, and the reset then still reaches these flops on the next clock.
  assign in_reset = !rst_n;

  // perform one access per request
  assign access = req_sync && !resp_level && port_ready;
  assign write_access = access && held_write;
  assign read_access = access && !held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_level <= 1'b0;
    end else if (access) begin
      resp_level <= 1'b1;
    end else if (!req_sync) begin
      resp_level <= 1'b0;
    end
  end

  // accept only permutations as hop order
  assign hop_permutation = (held_wdata[1:0] != held_wdata[3:2])
                        && (held_wdata[1:0] != held_wdata[5:4])
                        && (held_wdata[1:0] != held_wdata[7:6])
                        && (held_wdata[3:2] != held_wdata[5:4])
                        && (held_wdata[3:2] != held_wdata[7:6])
                        && (held_wdata[5:4] != held_wdata[7:6]);

  assign hop_load = write_access && (held_addr == ADDR_HOP_ORDER) && hop_permutation;
  assign hop_refused = write_access && (held_addr == ADDR_HOP_ORDER) && !hop_permutation;

  sbf_clock_gate u_hop_gate (
    .clk         (clk),
    .enable      (hop_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

  always_ff @(posedge hop_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_order <= 8'hE4;
    end else begin
      hop_order <= held_wdata[7:0];
    end
  end

  // load the gate threshold
  assign threshold_load = write_access && (held_addr == ADDR_THRESHOLD);

  sbf_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= held_wdata;
    end
  end

  // Collect the sticky status. An event is ORed in after the clear, so it survives a clearing write in the
  // same cycle.
  assign status_events = {flag_out_sat, flag_gain_sat, flag_gain_guard, flag_empty_lag, flag_empty_cross,
                          hop_refused, marks_error};
  assign status_clear = (write_access && (held_addr == ADDR_STATUS)) ? held_wdata[6:0] : 7'd0;
  assign status_load = (|status_events) || (|status_clear);

  sbf_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // count completed frames
  assign frame_count_now = frame_done ? frame_count + 16'd1 : frame_count;

  sbf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (frame_done || in_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count_now;
    end
  end

  // Load the live offset set. Its count includes a frame_done in the same cycle, which can only be the
  // frame being copied.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      live_next[3 * p] = rb_phase[p];
      live_next[3 * p + 1] = rb_slope[p];
      live_next[3 * p + 2] = rb_gain[p];
    end
    live_next[9] = frame_count_now;
  end

  sbf_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (rb_copy || in_reset),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_set <= '0;
    end else begin
      live_set <= live_next;
    end
  end

  // copy live to shadow on a read of 0x10
  assign shadow_load = read_access && (held_addr == ADDR_OFFSET_FIRST);

  sbf_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_set <= '0;
    end else begin
      shadow_set <= live_set;
    end
  end

  // Select the read data. A read of 0x10 returns the live word that the shadow takes in the same cycle.
  always_comb begin
    case (held_addr)
      ADDR_HOP_ORDER: read_value = {8'h00, hop_order};
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_STATUS: read_value = {9'h000, status};
      ADDR_FRAME_COUNT: read_value = frame_count;
      8'h10: read_value = live_set[0];
      8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19: read_value = shadow_set[held_addr[3:0]];
      default: read_value = '0;
    endcase
  end

  // hold the read data until the next read
  sbf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_access || in_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= read_value;
    end
  end

endmodule
