// Grade pipeline depths
package sbf_grade_pkg;

  // The grade's design file defines SBF_GRADE_100 (10.0 ns). Without it the depths are those of release 1.2.
`ifdef SBF_GRADE_100
  localparam bit GRADE_100 = 1'b1;
`else
  localparam bit GRADE_100 = 1'b0;
`endif

  // estimator
  localparam int EST_PRODUCT_STAGES = GRADE_100 ? 3 : 2;
  // A third product stage adds a cycle at the cross-spectrum and another at the lag products.
  localparam int EST_ADDED_STAGES = 2 * (EST_PRODUCT_STAGES - 2);

  // solver
  localparam int STEP_CYCLES = GRADE_100 ? 2 : 1;
  localparam bit SOLVER_SPLIT_STATES = GRADE_100;

  // corrector and output
  localparam int SCALE_STAGES = GRADE_100 ? 3 : 2;
  localparam int CORRECTOR_CYCLES = 18 + SCALE_STAGES;
  localparam bit OUT_READY_REGISTERED = GRADE_100;

endpackage
