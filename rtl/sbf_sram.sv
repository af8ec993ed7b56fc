// SRAM wrapper
module sbf_sram (
  input  logic        clk,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Only port 0 is used. Port 1 is held deselected with its clock and address low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~(write_en | read_en)),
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

endmodule
