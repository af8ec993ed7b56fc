// Resets held from time zero
`timescale 1ns/1ps
module sbf_reset_from_start;

  // Hold both resets low from time zero. The testbench asserts them at 5 ns, and at a period of 10 ns or less its
  // first core_clk edge comes no later, so the block's assertions would judge a state that no reset has set yet.
  // The release at 6 ns follows the testbench's own assertion, which keeps both low to the end of its reset.
  initial begin
    force madrid_sbf_tb.core_rst_n = 1'b0;
    force madrid_sbf_tb.reg_rst_n = 1'b0;
    $display("[%10.1f ns] resets held from time zero", $realtime);
    #6;
    release madrid_sbf_tb.core_rst_n;
    release madrid_sbf_tb.reg_rst_n;
  end

endmodule

bind madrid_sbf_tb sbf_reset_from_start u_reset_from_start ();
