Size and LAG_COUNT
==================

The count of lag spacings in the estimator moves the size of the block most, and the requirements allow 1 to 3 once
trial synthesis gives the area. The full RTL was synthesized at 12.987 ns at the slow corner (ss, 1.60 V, 100 C) with
each value, with the registers kept by name (``make synth``, the parameter set on the synthesis command line for the
trial). The counts are instances of the flat netlist by unit, before scan, clock tree, repair buffers and taps. They
were taken on the working tree of commit ``10b1a90``.

=============== ========= ========= =========
Unit            LAG 1     LAG 2     LAG 3
=============== ========= ========= =========
``u_estimator`` 12,582    16,583    21,226
``u_solver``    7,228     7,613     7,987
``u_output``    9,179     9,249     9,292
``u_store``     968       973       957
``u_regfile``   785       784       779
``u_writer``    345       338       336
``u_regport``   85        84        84
top             57        49        54
total           31,229    35,673    40,715
=============== ========= ========= =========

Each spacing adds one conjugate multiplier and its two 40-bit accumulators to the estimator, about 4,500 cells, and a
CORDIC run to the solver. LAG_COUNT = 3 comes nearest the planned 39,000 instances (1,715 over, against 3,327 under at
2), so the design is set to 3. On the model check's own draw of its scatterer scene the output error is −36.9 dB at 3
against −32.8 dB at 2, but that is one draw: over the other draws of the model check record (section Other draws of
the scatterer scene) the third spacing is not better in every draw, and the choice rests on the cell count alone. The
16-bit sample history of the estimator grows from 4 to 16 entries with it.
