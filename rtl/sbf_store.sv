// Sample store
module sbf_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [2:0]  wr_macro,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        pr_en,
  input  logic [2:0]  pr_macro,
  input  logic [8:0]  pr_addr,
  input  logic        dr_en,
  input  logic [2:0]  dr_macro,
  input  logic [8:0]  dr_addr,
  output logic [31:0] partner_data,
  output logic [31:0] drain_data
);

  logic [7:0]  write_select;
  logic [7:0]  partner_select;
  logic [7:0]  drain_select;
  logic [7:0]  macro_read;
  logic [8:0]  macro_addr [8];
  logic [31:0] macro_rdata [8];

  // decode the three requests
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write_select[m] = wr_en && (wr_macro == 3'(m));
      partner_select[m] = pr_en && (pr_macro == 3'(m));
      drain_select[m] = dr_en && (dr_macro == 3'(m));
      macro_read[m] = partner_select[m] || drain_select[m];
      macro_addr[m] = ({9{write_select[m]}} & wr_addr)
                    | ({9{partner_select[m]}} & pr_addr)
                    | ({9{drain_select[m]}} & dr_addr);
    end
  end

  // check one request a macro
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      assert ((32'(write_select[m]) + 32'(partner_select[m]) + 32'(drain_select[m])) <= 32'd1)
        else $error("sbf_store: two requests for macro %0d", m);
    end
  end

  // place the macros
  sbf_sram u_sram0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[0]),
    .read_en  (macro_read[0]),
    .addr     (macro_addr[0]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[0])
  );

  sbf_sram u_sram1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[1]),
    .read_en  (macro_read[1]),
    .addr     (macro_addr[1]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[1])
  );

  sbf_sram u_sram2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[2]),
    .read_en  (macro_read[2]),
    .addr     (macro_addr[2]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[2])
  );

  sbf_sram u_sram3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[3]),
    .read_en  (macro_read[3]),
    .addr     (macro_addr[3]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[3])
  );

  sbf_sram u_sram4 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[4]),
    .read_en  (macro_read[4]),
    .addr     (macro_addr[4]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[4])
  );

  sbf_sram u_sram5 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[5]),
    .read_en  (macro_read[5]),
    .addr     (macro_addr[5]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[5])
  );

  sbf_sram u_sram6 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[6]),
    .read_en  (macro_read[6]),
    .addr     (macro_addr[6]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[6])
  );

  sbf_sram u_sram7 (
    .clk      (clk),
    .scan_en  (scan_en),
    .write_en (write_select[7]),
    .read_en  (macro_read[7]),
    .addr     (macro_addr[7]),
    .wdata    (wr_data),
    .rdata    (macro_rdata[7])
  );

  // Delay each macro's selects to its read data, and once more to the bus.
  logic [7:0] partner_pending;
  logic [7:0] drain_pending;
  logic [7:0] partner_route;
  logic [7:0] drain_route;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_pending <= '0;
      drain_pending <= '0;
      partner_route <= '0;
      drain_route <= '0;
    end else begin
      partner_pending <= partner_select;
      drain_pending <= drain_select;
      partner_route <= partner_pending;
      drain_route <= drain_pending;
    end
  end

  // Capture read data at the edge after the macro's falling-edge output, before it goes unknown.
  logic [31:0] read_word [8];

  for (genvar m = 0; m < 8; m++) begin : gen_column
    logic word_clk;

    sbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (partner_pending[m] || drain_pending[m]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] word;

    always_ff @(posedge word_clk) begin
      word <= macro_rdata[m];
    end

    assign read_word[m] = word;
  end

  // gather the partner and drain buses
  logic [31:0] partner_bus;
  logic [31:0] drain_bus;

  always_comb begin
    partner_bus = '0;
    drain_bus = '0;
    for (int m = 0; m < 8; m++) begin
      partner_bus = partner_bus | (read_word[m] & {32{partner_route[m]}});
      drain_bus = drain_bus | (read_word[m] & {32{drain_route[m]}});
    end
  end

  always_ff @(posedge clk) begin
    partner_data <= partner_bus;
    drain_data <= drain_bus;
  end

endmodule
