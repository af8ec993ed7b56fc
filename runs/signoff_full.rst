Whole sign-off runs
===================

Three whole runs of the sign-off command judged the routed block, one at a time, each on a frozen copy of the
layout (``-D layout=...``). The third passed every check.

============ ================================== ============================================================
Run          Layout and sources                 Verdict
============ ================================== ============================================================
``full1``    first routed layout, 280 um        FAIL: drc, slack, electrical, sdc, constrained, exceptions,
             channel, working tree of f4b933f   record
``full2``    307 um channel, reset ports        FAIL on the layout only in drc (2 markers); the bench checks
             bounded as asynchronous inputs     failed because the bench was being edited in the tree
``full3``    hand-built clock trunk, commit     SIGNOFF PASS, 29 checks passed, 4 not applicable
             fe523e8 (clean clone)
============ ================================== ============================================================

full1
-----

The first run failed on five points, each mended before the next layout:

::

    FAIL  slack        hold/shift/ss_100C_1v60: -1.0337 ns, u_regport.req_level/Q to u_regfile.u_req_sync.first_stage/D
    FAIL  electrical   port_buffers: 38 ports meet logic with no buffer or pad between: out_eof, out_i[0] ...
    FAIL  constrained  core_clk to reg_clk: no bound on the paths to u_core_reset_copy.first_stage/RESET_B ...
    FAIL  sdc          input_delay/func: reg_rst_n: [0, 10] ns ... (min at most 0, max at least 18)
    FAIL  drc          rule/npc.2: 8 markers, at (1193.16, 586.36), (2344.24, 708.36), (845.10, 624.50) and 5 more

The shift mode runs both clocks from one source, and the reg_clk tree was 1.6 ns shorter than core_clk's, so the
request level missed hold into the core's synchronizer. reg_clk is now delayed at its root to core_clk's mean
arrival. The output ports got buffers of their own. The reset ports had been given port budgets against both
clocks, which could not fit under the 12.5 ns bound between the clocks once counted from a 3.1 ns mean arrival.
They are asynchronous inputs, asserted at once and released through synchronizers, so the functional constraints
now bound them by a 12.5 ns maximum delay and cut their hold checks. All eight npc.2 markers lay where an
``and2_0`` abutted an ``o21ai_0``.

full2
-----

The layout checks passed but drc, with two npc.2 markers, one at an ``and2_0`` one site from an ``o21ai_0`` and
one at an ``and2_0`` beside a fill cell. ``and2_0`` is now barred from synthesis and repair. The checks that run
the bench failed because the bench in the working tree was being changed during the run (it reached into the
design for a moment), which is why the third run was made from a clean clone of a commit.

full3
-----

The run on commit ``fe523e8`` passed. The layout has the hand-built clock trunk, the clock gate copies grouped by
load, slew repaired again after the antenna repeaters, and no ``and2_0``. Lines from its report:

::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed      (7 survivors, see the verification page)
    PASS  ir           2 of 2 items passed      (static, fed over the met5 pin shapes)
    figures: bench_frame_cycles=2048 synth_cells=40760 cell_area_um2=5.6233e+05 power_mw=86.009
             setup_slack_ns=0.59038 hold_slack_ns=0.12596
    SIGNOFF PASS madrid_sbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the latest clock arrival is 2.564 ns at ss, 1.397 ns at tt and
0.918 ns at ff (limit 3.5 ns), utilization is 46.4%, every pin is on its side, the worst SRAM address slew is 0.091
ns at ss (limit 0.1 ns), all eight chains shift (1,194 or 1,195 flops each), and no control output is unknown after
reset in the four-state simulation.

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit ``d50b3f9`` rebuilt every stage from the committed files in 28 minutes
and ran the whole sign-off and the own checks. The own checks passed (latest clock arrival within the limit,
utilization 46.6%, SRAM address slew 0.092 ns, all chains shifting, control outputs known). The sign-off command
failed on two items, because the rebuilt layout is not identical to the one of ``full3``:

::

    FAIL  electrical   capacitance/func/ss_100C_1v60: 1 pins over; worst u_store.u_sram7.u_macro/dout0[16] 29.5 fF (at most 27.56)
    FAIL  record       excepted_endpoints: 218, recorded as 214 (within 0.02)
    SIGNOFF FAIL madrid_sbf (not signed off): 28 passed; failed: electrical, record

The flow's estimate after global routing kept that net under the limit. Repair on the global routes now keeps a
20% load margin as well as the slew margin. The same clean clone rebuilt with it in 37 s, and ``--only
slack,electrical,clocks`` then passed (setup +0.548 ns, hold +0.142 ns). The other checks and the record have not
been run on that layout.

What these runs leave out
-------------------------

Power and IR drop rest on the SRAM's typical view and the 5 mW a macro of the requirements, so they are estimates.
The IR drop is static and fed over the block's met5 pin shapes. Timing through the SRAMs at ss and ff rests on the
typical view with a 10% derate. The rtl check proved all but 767 of 29,177 compare points and left those, inside
the estimator's lag multipliers, to 20,000 random cycles. The mutant check passed with seven survivors. The
setup slack at 12.5 ns, the ECO's period, was +0.09 ns by the flow's own routed timing and was not judged by the
sign-off command.
