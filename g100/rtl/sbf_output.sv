// Output sequencer
module sbf_output
  import sbf_grade_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_done,
  input  logic        frame_done_bank,
  input  logic        out_ready,
  input  logic [31:0] drain_data,
  input  logic [15:0] corr_phase [2][4],
  input  logic [23:0] corr_slope [2][4],
  input  logic [15:0] corr_gain [2][4],
  input  logic        corr_final [2][4],
  output logic [1:0]  bank_busy,
  output logic        dr_en,
  output logic [2:0]  dr_macro,
  output logic [8:0]  dr_addr,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_sof,
  output logic        out_eof,
  output logic        flag_out_sat
);

  // A credit is held from the issue to its return, plus one cycle for the registered count. With out_ready
  // registered, it returns as the bin enters the output stage, whose two words the credits do not cover, so the
  // queue takes every credit. Otherwise it returns at the output transfer and the output register holds one.
  localparam int         CAPACITY   = CORRECTOR_CYCLES + (OUT_READY_REGISTERED ? 2 : 3);
  localparam int         FIFO_DEPTH = OUT_READY_REGISTERED ? CAPACITY : CAPACITY - 1;
  localparam logic [4:0] LAST_ENTRY = 5'(FIFO_DEPTH - 1);

  // queue the full banks
  logic [1:0] full;
  logic       draining;
  logic       drain_bank;
  logic [1:0] read_band;
  logic [8:0] read_bin;
  logic [4:0] outstanding;

  logic [1:0] waiting;
  logic       start_bank;
  logic       begin_drain;
  logic       bank;
  logic [1:0] band;
  logic [8:0] bin;
  logic       band_first;
  logic       correction_ready;
  logic       credit;
  logic       issue;
  logic       last_read;

  // A frame done in this cycle can start at once, which gives its first read one cycle after frame_done.
  assign waiting = full | (frame_done ? 2'(1 << frame_done_bank) : 2'b00);
  assign start_bank = (waiting == 2'b11) ? !drain_bank : waiting[1];
  assign begin_drain = !draining && (waiting != 2'b00);

  // pick the next read in frequency order
  assign bank = draining ? drain_bank : start_bank;
  assign band = draining ? read_band : 2'd0;
  assign bin = draining ? read_bin : 9'd0;
  assign band_first = (bin == ((band == 2'd0) ? 9'd0 : 9'd64));
  assign correction_ready = (band == 2'd0) || corr_final[bank][band];
  assign credit = (outstanding < 5'(CAPACITY));
  assign issue = (draining || begin_drain) && credit && (!band_first || correction_ready);
  assign last_read = (band == 2'd3) && (bin == 9'd511);

  logic       credit_return;
  logic [1:0] full_next;
  logic       draining_next;
  logic       drain_bank_next;

  assign full_next = begin_drain ? (waiting & ~2'(1 << start_bank)) : waiting;
  assign draining_next = (draining || begin_drain) && !(issue && last_read);
  assign drain_bank_next = begin_drain ? start_bank : drain_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      draining <= 1'b0;
      outstanding <= '0;
      bank_busy <= '0;
    end else begin
      full <= full_next;
      draining <= draining_next;
      outstanding <= outstanding + 5'(issue) - 5'(credit_return);
      bank_busy <= full_next | (draining_next ? 2'(1 << drain_bank_next) : 2'b00);
    end
  end

  // advance the read position
  logic position_clk;

  sbf_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (issue || begin_drain),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bank <= 1'b1;
      read_band <= '0;
      read_bin <= '0;
    end else begin
      drain_bank <= drain_bank_next;
      read_band <= (issue && (bin == 9'd511)) ? band + 2'd1 : band;
      read_bin <= !issue ? bin : ((bin == 9'd511) ? 9'd64 : bin + 9'd1);
    end
  end

  // register the read request
  logic issue_clk;
  logic issue_sof;
  logic issue_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_en <= 1'b0;
    end else begin
      dr_en <= issue;
    end
  end

  sbf_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    dr_macro <= {bank, band};
    dr_addr <= bin;
    issue_sof <= (band == 2'd0) && (bin == 9'd0);
    issue_eof <= last_read;
  end

  // correct the drained bins
  logic        corrected_valid;
  logic [31:0] corrected_data;
  logic        corrected_sof;
  logic        corrected_eof;

  sbf_corrector u_corrector (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (dr_en),
    .band      (dr_macro[1:0]),
    .bin       (dr_addr),
    .phase     (corr_phase[dr_macro[2]][dr_macro[1:0]]),
    .slope     (corr_slope[dr_macro[2]][dr_macro[1:0]]),
    .gain      (corr_gain[dr_macro[2]][dr_macro[1:0]]),
    .in_sof    (issue_sof),
    .in_eof    (issue_eof),
    .in_data   (drain_data),
    .out_valid (corrected_valid),
    .out_data  (corrected_data),
    .out_sof   (corrected_sof),
    .out_eof   (corrected_eof),
    .saturated (flag_out_sat)
  );

  // queue the corrected bins
  logic [33:0] corrected_word;
  logic [33:0] entry [FIFO_DEPTH];
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [4:0]  fill;
  logic        queue_empty;
  logic        offer_valid;
  logic [33:0] offer;
  logic        take;
  logic        from_queue;
  logic        direct;
  logic        push;

  assign corrected_word = {corrected_sof, corrected_eof, corrected_data};
  assign queue_empty = (fill == 5'd0);
  assign offer_valid = !queue_empty || corrected_valid;
  assign offer = queue_empty ? corrected_word : entry[read_index];
  assign from_queue = take && !queue_empty;
  assign direct = take && queue_empty;
  assign push = corrected_valid && !direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + 5'(push) - 5'(from_queue);
    end
  end

  // move the queue pointers
  logic write_clk;
  logic read_clk;

  sbf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  sbf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (from_queue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= (write_index == LAST_ENTRY) ? 5'd0 : write_index + 5'd1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= (read_index == LAST_ENTRY) ? 5'd0 : read_index + 5'd1;
    end
  end

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : gen_entry
    logic entry_clk;

    sbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == 5'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [33:0] word;

    always_ff @(posedge entry_clk) begin
      word <= corrected_word;
    end

    assign entry[k] = word;
  end

  // check the credits, and the drain's bin order within a band
  always_ff @(posedge clk) begin
    assert (!issue || band_first || bin == dr_addr + 9'd1)
      else $error("sbf_output: read of bin %0d follows bin %0d in its band", bin, dr_addr);
    assert (!(push && !from_queue && (fill == 5'(FIFO_DEPTH))))
      else $error("sbf_output: output queue overflow");
  end

  // drive the output port from flops
  logic        out_valid_next;
  logic        out_enable;
  logic [33:0] next_out;

  if (OUT_READY_REGISTERED) begin : gen_skid
    // The output register and one skid entry take the queue's word whenever the skid entry is empty, so out_ready
    // reaches only these two registers and never the queue or the credits.
    logic        load;
    logic        skid_valid;
    logic        skid_clk;
    logic [33:0] skid_word;

    assign load = !out_valid || out_ready;
    assign take = offer_valid && !skid_valid;
    assign credit_return = take;
    assign out_valid_next = skid_valid || take || !load;
    assign out_enable = load && (skid_valid || take);
    assign next_out = skid_valid ? skid_word : offer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= !load && (skid_valid || take);
      end
    end

    sbf_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (take && !load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_word <= offer;
    end
  end else begin : gen_direct_ready
    assign take = offer_valid && (!out_valid || out_ready);
    assign credit_return = out_valid && out_ready;
    assign out_valid_next = take || (out_valid && !out_ready);
    assign out_enable = take;
    assign next_out = offer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  logic out_clk;

  sbf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sof <= 1'b0;
      out_eof <= 1'b0;
    end else begin
      out_sof <= next_out[33];
      out_eof <= next_out[32];
    end
  end

  always_ff @(posedge out_clk) begin
    {out_i, out_q} <= next_out[31:0];
  end

endmodule
