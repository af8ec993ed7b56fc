// Grade pipeline depths
package sbf_grade_pkg;

  // The grade's design file defines SBF_GRADE_100 (10.0 ns). Without it the depths are those of release 1.2.
`ifdef SBF_GRADE_100
  localparam bit GRADE_100 = 1'b1;
`else
  localparam bit GRADE_100 = 1'b0;
`endif

  // The corrector is release 1.2's: 18 cycles of steps and two stages of the scale multiply.
  localparam int SCALE_STAGES = 2;
  localparam int CORRECTOR_CYCLES = 18 + SCALE_STAGES;

  // out_ready registered at the east edge behind a skid entry, with its credit
  localparam bit OUT_READY_REGISTERED = GRADE_100;

endpackage
