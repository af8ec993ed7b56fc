Closure of the base revision
============================

The base revision had passed one whole sign-off run (``full3``), on a layout built in a working tree, but a
clean clone rebuilt a different layout that failed ``electrical`` and ``record``. The findings below were fixed
one class at a time, each judged on a layout that takes about four minutes from RTL to GDS, and two whole runs
of the sign-off command then judged the result from clean clones.

============ ============ =========================================================================================
Run          Commit       Verdict
============ ============ =========================================================================================
``so1``      ``ddc4012``  FAIL: electrical (7 SRAM ``addr1`` pins over 0.04 ns), record (the pending row matched
                          nothing); 28 checks passed
``so2``      ``41c8c3b``  FAIL: electrical (``rebuffer219/A`` at 0.756 ns against 0.75 ns); 28 checks passed
``final``    ``22d576a``  SIGNOFF PASS, 29 checks; every own check passed
============ ============ =========================================================================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone. From ``final`` on it also builds and signs
off the ECO revision (``runs/eco.rst``).

Repeatable builds
-----------------

``full3`` judged a layout whose copy of the SRAM Liberty view had been made by an older recipe, which dropped
the address pins' slew limit where the committed recipe sets it to 0.1 ns. The copy depended on the kit
file's date alone, so ``make`` never remade it, and no stage stamp held the copies. With the same floorplan
database, global placement's first timing-driven repair then differed (36,251 against 36,313 um2 of buffers),
and so did every later stage. Placing the same floorplan in six other checkouts, at other paths and path
lengths and with relative paths, gave one result each time, and the working tree's result followed its copy
of the view.

The SRAM view copies now have content stamps of their own. Every layout stage stamps the libraries, view
copies, settings and scripts that it reads, the thread count and the repair period, and each recipe records
the output that it made, so that an output copied in from elsewhere is made again. The GDS is written without
time stamps.

================================ =================================== ==========================
Clean build at 8 threads         final DEF (sha256, first 16)        final GDS
================================ =================================== ==========================
``/work`` checkout of 470163f    ``9368aff3f2ef7f77``                ``8fe7ecf84f3812c6``
``/var/tmp`` checkout of 470163f ``9368aff3f2ef7f77``                ``8fe7ecf84f3812c6``
``final``, clone of 22d576a      ``52b52396abc5654f``                ``a2b9ba7de2632f03``
``final2``, clone of 6b994f4     ``52b52396abc5654f``                ``a2b9ba7de2632f03``
================================ =================================== ==========================

The first two builds predate the split of long nets, the last two hold the signed-off layout.

The 20% load margin of the repair on the global routes stays: the clean rebuild of d50b3f9 without it read
29.5 fF on ``u_store.u_sram7.u_macro/dout0[16]`` against the pin's 27.56 fF limit at sign-off.

Utilization and outline
-----------------------

The outline had been sized from the sign-off cell count, which leaves out taps, and the routed base held
46.4% by the specification's count (46.6% in the clean rebuild). The 0.75 ns slew limit below then added
about 25,000 um2 of buffers (routed cell area with taps 613,000 um2), so the channel was sized again:
447 rows, a channel of 342.76 um, the core two rows above the south die edge and one row below the north
edge, which keeps the die under the 3.69 mm2 goal. ``check-layout`` now holds the final layout to 45.0%
within half a point, and the placed check to 40.5% within one point, from the growth of 4.0 to 5.0 points
measured between placement and routing.

===================== ========================== ============================
Figure                Before (``full3``)         After (``final``)
===================== ========================== ============================
die                   3,010.24 x 1,207.68 um     3,010.24 x 1,224.00 um
die area              3.635 mm2                  3.685 mm2
channel               307.4 um                   342.76 um
utilization, routed   46.4%                      44.8%
utilization, placed   42.1%                      40.8%
===================== ========================== ============================

Supply feed
-----------

The met5 stripes were the block's supply pins over their whole length, and the drop analysis fed every one
of them as an ideal source (0.04%). met5 is the kit's top metal, so a top can join the block's grid only at
the stripe ends. The met5 stripes now run to the west and east die edges, and the last 5 um of each stripe
at those edges is the only supply pin shape. The drop analysis is fed there alone.

================================ ==================== =====================
Figure                           Before (``full3``)   After (``final``)
================================ ==================== =====================
feed                             every met5 stripe    stripe ends, W and E
static drop, worst rail          0.04%                0.29% (5.2 mV)
================================ ==================== =====================

Slew limit
----------

The functional constraints set 1.5 ns, the edge of the tables. At ss the cells' tables sample seven loads,
and the fifth gives 0.40 to 0.78 ns of output slew across the common cells (``buf_4`` to ``a21oi_1``).
Beyond it the tables take one coarse step to about 1.6 ns. The limit is now 0.75 ns. On the ``full3``
layout, 6,045 pins were over it. The first layout with it failed at 32 clock taps (0.82 ns), because one
``clkbuf_16`` drove the taps of each half of the channel, so each half now has two trunk buffers. A long
single-sink net then read 0.755 ns once routed, 26% over its estimate, so repair on the global routes keeps
a 30% slew margin. That margin made repair replace a macro pin's tie cell, which legalization put in the
channel, and ``so1`` failed on that pin (``u_store.u_sram7.u_macro/addr1[0]`` at 0.116 ns against the pin's
0.04 ns). The macro pins' ties are now kept out of repair. ``so2`` then failed on one data pin,
``rebuffer219/A`` at 0.756 ns: a 1.4 mm net driven by one ``inv_16``, routed partly on met1, which the global-route
estimates had given 0.08 ns at that load and the router's own extraction 0.44 ns. No margin covers an estimate that
far off, so repair now splits nets at 1 mm. On that layout sign-off's electrical and slack checks passed (setup
+0.487 ns, hold +0.131 ns), and setup at 12.5 ns moved by 0.03 ns in the flow's timing. A split at 600 um cost
1.7 ns at 12.5 ns and was not taken. No clock-path limit is set in the constraints:
the sign-off command's clock check holds clock pins to 150 ps at the typical corner (136 ps in ``final``).

Bench, mutants and resets
-------------------------

Three of the six mutants that survived ``full3`` are now caught: ``u_solver.source_spread[10]`` and a spacing-4 lag
partial-product bit by new frames in ``scenes``, and ``u_estimator.snapshot_drop_tag[0]`` by six rounds of late
drops in ``marks``. The other three (the pair queue's write, ``step_valid`` without reset, ``band_first``
inverted) are argued in the verification page to have no effect at the ports, which is reasoning and not a
proof. The mutant check of CI caught 30 of 30 in the draw over all modules and 17 of 20 in control logic.

The resets are now also run from a random start state: ``random_start`` for the core reset, the register port
reset and both, at the minimum length of 320 ns and in each ``reg_clk`` cycle of a register write, from eight
seeded random states each (``make check-resets``, 24 runs, all passing). The new run ``short_frames`` fails on the
RTL and is listed as a miss: four frames of one transfer during a complete frame's output stop that output,
because the two-bit frame tag wraps and the fourth drop clears the bank that is being drained. The RTL is frozen
for this revision, so the fix is open.

Continuous integration
----------------------

CI took 24.6 minutes, almost all of it compiling the bench: the simulator inlined every test into the one initial
block that dispatched them, which became a C++ function of 200,000 lines. Each test now has its own initial
block, the largest function has 48,000 lines, and a build takes under a minute. The function checks also run
beside the quick flow now.

============================== ====================== ===========================================
Run from a fresh clone         Time                   Note
============================== ====================== ===========================================
``.ci/run``, ``dc8432b``       24.6 min               stop 4
``.ci/run``, ``22d576a``       206 s                  beside the whole run ``final``
============================== ====================== ===========================================

Timing for the ECO
------------------

The worst endpoints of the final base layout, on the sign-off command's own parasitics (run ``base_at_12p5``,
same layout as ``final``), listed by ``scripts/worst_endpoints.tcl``. The ECO to 80 MHz starts from them
(``runs/eco.rst``).

Setup at ss, 12.987 ns:

========= ============ =================================================================
Slack     Unit         Endpoint (start)
========= ============ =================================================================
+0.487    top          ``scan_out[6]``
                       from ``u_output.gen_entry[2].word[4]$_DFF_P_/Q``
+0.493    top          ``scan_out[0]``
                       from ``u_estimator.g_lag_sum[2].lag_im[20]$_DFF_P_/Q``
+0.592    u_estimator  ``u_estimator.u_cross.im_im_low[1]$_DFF_P_/SCD``
                       from ``scan_in[3]``
+0.620    u_estimator  ``u_estimator.g_lag_sum[0].lag_re[39]$_DFF_P_/D``
                       from ``u_estimator.addend_info[6]$_DFF_P_/Q``
+0.623    u_estimator  ``u_estimator.g_lag_product[2].u_lag.im_re_low[24]$_DFF_P_/D``
                       from ``u_estimator.term_n_im[0]$_DFF_P_/Q``
+0.623    u_estimator  ``u_estimator.g_lag_product[2].u_lag.im_re_low[23]$_DFF_P_/D``
                       from ``u_estimator.term_n_im[0]$_DFF_P_/Q``
+0.625    u_estimator  ``u_estimator.g_lag_sum[1].lag_re[38]$_DFF_P_/D``
                       from ``u_estimator.addend_info[7]$_DFF_P_/Q``
+0.627    u_solver     ``u_solver.g_bank[0].g_entry[2].u_store.value[22]$_DFF_P_/SCD``
                       from ``scan_in[5]``
+0.635    u_estimator  ``u_estimator.sum_x_im[39]$_DFF_P_/D``
                       from ``u_estimator.addend_info[7]$_DFF_P_/Q``
+0.666    top          ``scan_out[5]``
                       from ``u_output.u_corrector.gen_step[11].u_step.out_side[2]$_DFF_P_/Q``
========= ============ =================================================================

Setup at ss, 12.5 ns:

========= ============ =================================================================
Slack     Unit         Endpoint (start)
========= ============ =================================================================
+0.000    top          ``scan_out[6]``
                       from ``u_output.gen_entry[2].word[4]$_DFF_P_/Q``
+0.006    top          ``scan_out[0]``
                       from ``u_estimator.g_lag_sum[2].lag_im[20]$_DFF_P_/Q``
+0.105    u_estimator  ``u_estimator.u_cross.im_im_low[1]$_DFF_P_/SCD``
                       from ``scan_in[3]``
+0.133    u_estimator  ``u_estimator.g_lag_sum[0].lag_re[39]$_DFF_P_/D``
                       from ``u_estimator.addend_info[6]$_DFF_P_/Q``
+0.136    u_estimator  ``u_estimator.g_lag_product[2].u_lag.im_re_low[24]$_DFF_P_/D``
                       from ``u_estimator.term_n_im[0]$_DFF_P_/Q``
+0.136    u_estimator  ``u_estimator.g_lag_product[2].u_lag.im_re_low[23]$_DFF_P_/D``
                       from ``u_estimator.term_n_im[0]$_DFF_P_/Q``
+0.138    u_estimator  ``u_estimator.g_lag_sum[1].lag_re[38]$_DFF_P_/D``
                       from ``u_estimator.addend_info[7]$_DFF_P_/Q``
+0.140    u_solver     ``u_solver.g_bank[0].g_entry[2].u_store.value[22]$_DFF_P_/SCD``
                       from ``scan_in[5]``
+0.148    u_estimator  ``u_estimator.sum_x_im[39]$_DFF_P_/D``
                       from ``u_estimator.addend_info[7]$_DFF_P_/Q``
+0.179    top          ``scan_out[5]``
                       from ``u_output.u_corrector.gen_step[11].u_step.out_side[2]$_DFF_P_/Q``
========= ============ =================================================================

Hold at ff, functional mode:

========= ============ =================================================================
Slack     Unit         Endpoint (start)
========= ============ =================================================================
+0.131    u_estimator  ``u_estimator.addend_mag_b[6]$_DFF_P_/D``
                       from ``u_estimator.product_mag_b[6]$_DFF_P_/Q``
+0.136    u_regport    ``u_regport.wdata_sample[14]$_DFF_P_/D``
                       from ``reg_wdata[14]``
+0.137    u_estimator  ``u_estimator.product_mag_b[11]$_DFF_P_/D``
                       from ``u_estimator.term_mag_b[11]$_DFF_P_/Q``
+0.139    u_estimator  ``u_estimator.align_word0[39]$_DFF_P_/D``
                       from ``u_writer.est_threshold[7]$_DFF_P_/Q``
+0.141    u_regport    ``u_regport.addr_sample[3]$_DFF_P_/D``
                       from ``reg_addr[3]``
+0.142    u_estimator  ``u_estimator.product_weight[5]$_DFF_P_/D``
                       from ``u_estimator.term_weight_low[5]$_DFF_P_/Q``
+0.142    u_estimator  ``u_estimator.align_word1[47]$_DFF_P_/D``
                       from ``u_estimator.align_word0[47]$_DFF_P_/Q``
+0.144    u_estimator  ``u_estimator.term_c_re[24]$_DFF_P_/SCD``
                       from ``u_estimator.addend_c_re[23]$_DFF_P_/Q``
+0.145    u_estimator  ``u_estimator.product_weight[6]$_DFF_P_/D``
                       from ``u_estimator.term_weight_low[6]$_DFF_P_/Q``
+0.145    u_estimator  ``u_estimator.product_weight[4]$_DFF_P_/D``
                       from ``u_estimator.term_weight_low[4]$_DFF_P_/Q``
========= ============ =================================================================

At 12.5 ns the base meets setup by half a picosecond. The two worst endpoints are scan outputs, whose 10 ns
budget in the functional mode leaves about 2.1 ns after the clock. The estimator's accumulators and lag products
follow at +0.13 ns.

What was not run
----------------

``full3``'s layout is no longer at hand as a database, so its figures above are those of its record
(``signoff_full.rst``). The sign-off command's ``rtl`` check leaves some compare points to random simulation, as
its note says. Current density in the grid is not judged. The 12.5 ns figures of the base come from a partial
run (``--only slack,electrical``) of the ECO's configuration on the base layout.
