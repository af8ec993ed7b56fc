// SRAM wrapper
module sbf_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro is selected in the cycles with a write or a read.
  logic access;
  logic select_n;

  assign access = write_en || read_en;
  assign select_n = !access;

  // The macro's clock runs only in the cycles that select it, since its view charges every clock edge whether
  // the macro is selected or not. In shift, scan_en opens the gate in every cycle.
  logic macro_clk;

  sbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Only port 0 is used. Port 1 is held deselected with its clock and address low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (select_n),
    .web0   (~write_en),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // check one access a cycle
  always_ff @(posedge clk) begin
    assert (!(write_en && read_en))
      else $error("sbf_sram: write and read in one cycle");
  end

  // An enable that opens the gate too often changes no output, so check that the macro's clock rises only in a
  // cycle that selects the macro, outside shift.
  always_ff @(posedge macro_clk) begin
    assert (!select_n || scan_en)
      else $error("sbf_sram: macro clock rose in a cycle without an access");
  end

endmodule
