Revision 2.0: the 100 MHz grade, first pass
===========================================

The grade ``madrid_sbf_g100`` takes the block to 10.0 ns from RTL (see the specification, section Revision 2.0).
This record gives the RTL changes for 10.0 ns with the placed timing by class before and after each, the cell
counts, the floorplan, the first full sign-off run of a routed layout with its routed timing by class, the release
1.2 checksums and the hand-off views.

Release 1.2 before the first grade change
-----------------------------------------

Before the grade's first commit the base and metal ``synth.v`` of commit ``e6a881f`` had these checksums, equal to
those of the release run ``rel12``. The synthesis script then gained the defines of a grade's design file, which
made both netlists synthesize anew; they came out byte for byte the same (commit ``2b99c3d``).

========== ==================================================================
Netlist    sha256 of ``synth.v``
========== ==================================================================
base 1.2   ``2077e8e1a87f61ff03f4f70d5a3a15b9188926fc0cf8dc1358f664901d5ae1fa``
metal 1.2  ``44259eede2dd4b9e1e567e611a0b3a3fabab58ecd856afcc11df542c6a6ae50f``
========== ==================================================================

The locked testbench at 10.0 ns
-------------------------------

The metal 1.2 RTL, unchanged, failed one run of the locked testbench at 10.0 ns (run ``g100-b0``,
``make g100-bench``)::

    FAIL  bench        15 of 16 items passed, 132 s
            fail run/test=registers: BENCH FAIL, after: [   69895.0 ns] ERROR stray bin: no transfer for
            6000 cycles (1 bins queued, 0 frames to output)

The testbench's idle limit counts 6,000 ``core_clk`` cycles from the last transfer, and its register run spends
about 69.5 us in register accesses before its first bin: 5,560 cycles at 12.5 ns, 6,950 at 10.0 ns. The access time
is set by ``reg_clk``, so no core change shortens it. The grade's register port starts an access from ``reg_req``
itself, one ``reg_clk`` cycle sooner in each phase, and the run's first bin then comes at 57.3 us (5,690 cycles). The
margin is 5%: a register access that became a cycle longer again would fail the run.

Trial synthesis
---------------

Cells by unit from the synthesized netlists (SRAMs left out). "Unchanged at 10.0" is the RTL of metal 1.2 with the
grade's register port, synthesized for 10.0 ns: it already takes 3,257 more cells than metal 1.2 at 12.5 ns, most of
them in faster arithmetic.

============= ========= ========== ========== ============== ============== ==========
Unit          Base 1.2  Metal 1.2  Unchanged  Drain path     And estimator  And solver
                                   at 10.0    (``59b8bb6``)  (``947151c``)  (grade)
============= ========= ========== ========== ============== ============== ==========
writer        343       341        346        336            341            339
store         978       994        988        986            981            981
estimator     21,601    21,708     23,151     24,051         26,377         26,802
solver        8,007     8,079      8,621      8,626          8,554          8,526
output        9,238     9,351      10,660     10,285         10,520         10,197
register port 84        85         58         58             57             58
register file 781       797        789        794            786            788
top           45        55         54         60             44             70
total         41,069    41,402     44,659     45,188         47,652         47,753
============= ========= ========== ========== ============== ============== ==========

The grade holds 6,351 cells (15%) more than metal 1.2 and 1,727 more registers (11,278 scan flops against 9,551).
The estimator's three-stage products and addend stage take 1,222 of the new registers.

Placed timing by class
----------------------

Each column is a placement of the commit named (runs ``g100-pl0`` to ``g100-pl3``, each commit holding the changes
of the columns before it), in release 1.2's outline, with scan flops, clock gates, 5% derate and 0.4 ns of
uncertainty, at ss with ideal clocks (``make g100-classes``, worst setup slack in ns). The last column is the grade
in its first outline (run ``g100-f1``).

============================== ========= ========== =========== ========= ============
Class                          Unchanged Drain path Estimator   Solver    Grade outline
============================== ========= ========== =========== ========= ============
estimator lag products         +0.618    +0.756     +0.956      +0.888    +0.911
estimator cross-spectrum       +0.685    +0.858     +1.050      +0.913    +0.980
estimator accumulators         +0.736    +0.849     +1.059      +1.059    +1.024
estimator weights and indexes  +0.741    +1.006     +1.058      +1.090    +1.054
estimator magnitudes           +0.801    +1.268     +1.358      +1.945    +1.345
corrector scale multiply       +0.738    +0.919     +0.942      +1.000    +0.954
corrector rotation steps       +0.811    +0.910     +0.959      +0.976    +0.931
corrector gain multiplier      +0.951    +1.148     +1.332      +1.143    +1.014
corrector ramp and angle       +0.921    +1.156     +1.280      +1.209    +1.207
output sequencer (out_ready)   +0.783    +1.948     +1.688      +1.778    +1.720
solver CORDIC                  +0.843    +1.034     +1.011      +0.963    +0.897
solver divider                 +1.280    +1.259     +1.124      +1.082    +0.983
solver, other                  +0.820    +0.945     +0.923      +0.969    +0.942
worst                          +0.618    +0.756     +0.923      +0.888    +0.897
placed utilization             41.6%     42.6%      45.7%       46.3%     41.3%
============================== ========= ========== =========== ========= ============

The plan's estimates (lag products and the scale multiply at about 10.0 ns of logic, the accumulators at about 10.2
ns, against 7.9 ns) came from the 12.5 ns netlist. Synthesized for 10.0 ns, the unchanged RTL placed (``g100-pl0``)
with +0.618 ns and routed with +0.311 ns, and a sign-off run of its slack and power (``g100-r0``, ``--only
power,slack``) read +0.312 ns of setup, +0.121 ns of hold and 93.87 mW. The RTL changes of the plan were made all
the same, because 0.3 ns is thin for a first layout and the review cases DR-21 to DR-24 ask for them. They took the
placed worst slack from +0.618 to about +0.89 ns, with run-to-run changes of about 0.15 ns in a class. The cost is
the area above.

The accumulator ends (``g_lag_sum[*].lag_re``, ``sum_x_im``, ``sum_wj``), which the review expected at about 10.2 ns,
placed at +0.736 ns unchanged and at +1.02 to +1.06 ns with the addend stage.

Routed timing by class
----------------------

This table gives the worst setup slack of each class on the routed layout of ``g100-p2`` (section First full
pass), at ss with the extracted slow-corner parasitics, propagated clocks, 5% derate and 0.4 ns of uncertainty
(run ``g100-rc1``, ``make g100-routed-classes`` on commit ``6697d27``, 6 to 9 s on 4 threads). The placed column is the
placement of the same run (``3_place.odb``) with ideal clocks, from ``scripts/placed_classes.tcl`` started with the
environment of ``make g100-classes``, because make would have placed the grade anew. Stages counts the cell outputs
of the data path, and skew is the launch clock latency less the capture latency, so a positive skew costs slack.
It is n/a for paths that start at a port. Slacks and skews are in ns.

============================= ====== ====== ====== ====== =========================================================================
Class                         Placed Routed Stages Skew   Routed worst endpoint
============================= ====== ====== ====== ====== =========================================================================
estimator lag products        +0.958 +0.920 21     +0.212 ``u_estimator.g_lag_product[1].u_lag.g_three_stages.im_re[38]$_DFF_P_/D``
estimator cross-spectrum      +1.002 +0.988 15     +0.091 ``u_estimator.u_cross.g_three_stages.re_re[19]$_DFF_P_/D``
estimator accumulators        +1.049 +0.922 25     +0.064 ``u_estimator.sum_mb[23]$_DFF_P_/D``
estimator snapshots           +1.833 +1.472 3      n/a    ``u_estimator.g_snapshot[0].held_lag_re[108]$_DFF_P_/SCD``
estimator weights and indexes +1.125 +1.049 18     +0.261 ``u_estimator.term_weight[58]$_DFF_P_/D``
estimator magnitudes          +1.671 +1.447 23     +0.178 ``u_estimator.split_small_b[6]$_DFF_P_/D``
estimator, other              +1.117 +1.028 20     +0.211 ``u_estimator.g_blend.blend_candidate_b[15]$_DFF_P_/D``
corrector scale multiply      +0.911 +0.988 20     +0.220 ``u_output.u_corrector.scale_y_low[25]$_DFF_P_/D``
corrector rotation steps      +0.860 +0.863 16     +0.423 ``u_output.u_corrector.gen_step[1].u_step.out_raise$_DFF_P_/D``
corrector gain multiplier     +1.173 +1.071 15     +0.185 ``u_output.u_corrector.gain_product_b[14]$_DFF_P_/D``
corrector ramp and angle      +1.127 +1.101 22     -0.024 ``u_output.u_corrector.ramp_theta[23]$_DFF_P_/D``
output sequencer              +1.695 +1.100 3      n/a    ``u_output.u_out_gate.u_cell_copy3/GATE``
solver CORDIC                 +0.987 +1.046 26     +0.281 ``u_solver.u_cordic.g_double.x[25]$_DFF_P_/D``
solver divider                +1.120 +1.064 24     +0.320 ``u_solver.u_divider.g_double.trial[19]$_DFF_P_/D``
solver, other                 +1.025 +0.923 19     +0.291 ``u_solver.work_lag_ok[1]$_DFF_P_/D``
store                         +2.595 +2.147 5      -0.062 ``u_store.gen_column[0].word[21]$_DFF_P_/D``
writer                        +1.478 +0.995 11     n/a    ``u_writer.in_ready$_DFF_PP0_/D``
register file and port        +1.729 +0.949 7      n/a    ``u_regfile.u_status_gate.u_cell/GATE``
output ports                  +1.358 +1.169 4      +0.265 ``scan_out[5]``
other                         +7.476 +6.932 3      +0.417 ``u_core_reset.second_stage$_DFF_PN0_/SCD``
worst                         +0.860 +0.863 16     +0.423 ``u_output.u_corrector.gen_step[1].u_step.out_raise$_DFF_P_/D``
============================= ====== ====== ====== ====== =========================================================================

The target writes this table with each class's startpoint, clock latencies, largest stages and time by cell type
to ``reports/routed_classes.txt`` in the grade's build folder, and the full worst path of each class to
``reports/routed_class_paths.txt``. The figures belong to the ``g100-p2`` layout only. The layout of revision 2.0, with a
new clock tree, has its own table in ``revision20.rst``.

The routed worst of +0.863479 ns agrees with sign-off's setup at ss in ``g100-p2`` (``setup_slack_ns=0.86345``)
within 0.03 ps, on the same path. Both sessions read the grade's functional constraints with the same derates (5%
early and late on cells and nets, 10% on the SRAM, whose view is typical only), and the extracted parasitics of
the build differ from sign-off's own only in their date line. The 0.03 ps comes from the clock input. Sign-off's
report has ``core_clk`` 1.3 ps later at the port, at launch and capture alike (0.1337 against 0.1324 ns), so it
nearly cancels. Its cause was not traced.

The worst path runs inside the corrector's first rotation step, from ``u_output.u_corrector.step_z[0][15]`` to
``u_output.u_corrector.gen_step[1].u_step.out_raise``, and logic depth limits it. Eight full adders along a carry
chain (``fa_1`` and ``fa_2``, from carry in to carry out) take 5.22 ns of the 8.06 ns data path, 0.44 to 0.79 ns
each, and the launch flop (``sdfxtp_4`` with a fanout of 8) adds 0.97 ns of clock-to-Q. Wires add only 8 ps
and the longest hop between cells is 73 um. Clock skew costs another 0.42 ns. The launch flop is clocked through
the gate copy ``u_first_gate.u_cell_copy10`` from ``clock_trunk_east_2`` (2.517 ns), whose buffer drives 449 fF
with a 0.68 ns slew, and the capture flop through the step's own gate from ``clock_trunk_east_1`` (2.094 ns).
With both at the same latency the path would have about +1.29 ns. The next classes follow at +0.92 ns: the lag
products (21 stages, five full adders taking 4.24 ns), the accumulators (25 stages of AND-OR carry logic) and the
solver's other registers (19 stages, with 0.15 ns of wire and a hop of 652 um).

From placement to routing, nine register-to-register classes lose 0.01 to 0.13 ns, the magnitudes 0.22 ns and
the store 0.45 ns, and three classes gain up to 0.08 ns. The classes whose worst path starts at an input port
(estimator snapshots, writer, register file and port, output sequencer) lose 0.36 to 0.78 ns. Their input budgets
count from the routed clock arrival at the reference register (2.44 ns), while the clock gates and flops that
capture them sit earlier in the tree (1.83 to 2.02 ns). The placed timing has ideal clocks and sees none of this.

The target does not check that the parasitics cover the layout. The session reported 699 drivers without
parasitics (``report_parasitic_annotation``), which the target neither counts nor fails on, and they were not
traced. The classes go by endpoint name, so SRAM reads fall under store and the register port under register file and port.
Hold and the other corners are not part of the table. The target fails when the layout or its parasitics are
missing or do not read, and when the classes do not hold the session's worst slack. That last check was seen to
fail once, on a copy of the script that timed the asynchronous group alone (+3.685 against +0.863 ns), and a
truncated parasitics file stopped the target with a syntax error.

Floorplan
---------

In release 1.2's outline the grade placed at 46.3%. A channel of 391.72 um and a centre gap of 114.72 um gave 41.3%
placed and 45.6% routed (run ``g100-f1``), a growth of 1.104, so the centre gap went to 130.82 um: 40.8% placed and
44.8% routed (``g100-f2``). The spare groups were placed from the clusters of the ``g100-f1`` and ``g100-f2``
placements (``scripts/spare_positions.py``).

================ ============== ============== ==========
Run              Placed         Routed         WNS routed
================ ============== ============== ==========
``g100-f1``      41.3%          45.6%          +0.772 ns
``g100-f2``      40.8%          44.8%          +0.863 ns
================ ============== ============== ==========

The routed WNS is the flow's own, at ss with the extracted parasitics.

First full pass
---------------

.. image:: g100_units.png
   :width: 700

The picture (``scripts/unit_picture.py`` on the final DEF of ``g100-p2``) shows the grade coloured by unit as in the
README's picture of base 1.2, with the 18 spare groups as yellow blocks.

The first whole sign-off run, ``g100-p1`` (commit ``a52b36d``), timed and powered the grade at 12.987 ns: its
functional constraints take ``CORE_PERIOD`` from the environment, and ``make`` exports the base's period to the
sign-off command. Its ``sdc`` check failed on the period (12.987 ns against at most 10) and its ``power`` check on the
workload's period, so it was stopped, and the grade's configuration now sets the period of its ``func`` mode
(commit ``c31fcd0``). CI failed on the same cause in the grade's early checks, and passed after it.

The run ``g100-p2`` is ``make g100-signoff`` in a fresh clone of commit ``c31fcd0`` with an empty build folder (8
threads, 60 minutes with the own checks). The layout and its checks::

    flow: worst setup 0.863 ns, total negative 0.000 ns, worst hold 0.125 ns at 10.0 ns
    insertion: routed latest 2.533 ns, within the 3.50 ns limit
    check: pass  utilization 44.8% within 0.5 points of 45.0%
    scan shift: PASS (eight chains of 1,409 or 1,410 flops)
    insertion check: 6 of 6 corners and modes passed
    sram slew check: 72 address pins, worst 0.069 ns at u_store.u_sram7.u_macro/addr0[1], limit 0.100 ns
    port correlation 10.0: PASS, every port within 20 ps
    spare check: 288 spares in build/madrid_sbf_g100/final.def, 0 missing, 0 moved or changed
    control check: PASS

The sign-off command::

    PASS  lock, design, size, structure, antenna, equiv, crossings, placement, bench, grid, coverage, routing,
          macros, parasitics, electrical, corners, slack, power, exceptions, constrained, clocks, sdc, gatesim,
          lvs, ir, mutants, rtl, drc, goals
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for madrid_sbf_g100: run once with --record, and commit it
    figures: bench_frame_cycles=2048 synth_cells=47753 die_area_um2=3.8711e+06 core_area_um2=3.8242e+06
             cell_area_um2=6.6865e+05 wire_length_um=2.3679e+06 power_mw=98.086 period_ns=10 setup_slack_ns=0.86345
             hold_slack_ns=0.12017 timed_endpoints=51276 exceptions=10 excepted_endpoints=214 max_delays_ns=10
    SIGNOFF FAIL madrid_sbf_g100 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt,
    levels, faults

================================= ========================== =================================================
Figure                            Bar                        ``g100-p2``
================================= ========================== =================================================
setup at ss                       ≥ 0                        +0.863 ns
hold at ss and ff                 ≥ 0                        +0.120 ns
``out_ready`` to its gate, ss     ≥ 0                        +1.101 ns (``u_output.u_out_gate``)
power at tt (estimate)            ≤ 100 mW                   98.09 mW
clock insertion (own)             ≤ 3.5 ns                   2.533 ns at ss, in the estimator
clock-pin slew at tt              ≤ 150 ps                   147.5 ps (``u_estimator.history_valid[13]``)
core_clk port skew at ss          ≤ 0.5 ns                   0.240 ns
clock skew at ss                  recorded                   0.495 ns
utilization (own)                 45.0% ± 0.5                44.8%
static IR drop                    ≤ 3% per rail              0.34% (vssd1), 0.33% (vccd1)
cell area                         recorded                   668,649 um2, 47,367 logic cells
die                               wider than tall            3,041.06 x 1,272.96 um
================================= ========================== =================================================

Power by part (``make g100-make TARGETS=power-parts``, with each SRAM at its 6.25 mW): clock buffers 12.97 mW,
clock gates 7.94 mW, scan flops 11.85 mW, other cells 10.22 mW, the SRAMs' views 5.11 mW and their fixed 50.00 mW.
The own power-by-part check failed in the run itself, because it added the base's 5 mW for each SRAM (parts 88.09
mW against 98.09); it now takes the configuration's figure and passes on the run's tables. The unchanged 1.2 RTL
at 10.0 ns drew 93.87 mW (``g100-r0``), so the grade's new stages and their clock load cost about 4.2 mW, within
the 6 mW that the plan gave them.

Pending list of the first pass: ``record`` alone, with no figure to give, since it asks for the grade's row in
``runs/signoff.csv``. The record run ``g100-rec1``, ``signoff run signoff/madrid_sbf_g100.toml --record`` on the
same clean build (43 minutes), wrote those rows, which are committed, and gave::

    SIGNOFF PASS madrid_sbf_g100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the same figures as ``g100-p2``. No pending row remains, so a whole run on this layout now has no miss. The
power (1.9 mW under its bar) and the clock-pin slew (2.5 ps under) pass with the least margin.

Release 1.2 after the grade's changes
-------------------------------------

The grade's changes to shared files (the synthesis script's defines, the flow's constraints and settings folders,
the Makefile) reran every stage of the three 1.2 revisions in the project's build folder, from the floorplan on
(run ``g100-c12``, ``make gds eco metal`` on commit ``b535ae2``, 16 min 49 s, make's exit code 0). Each final DEF
has its release 1.2 checksum.

========== ==================== ====================
Revision   Release 1.2          ``g100-c12``
========== ==================== ====================
base 1.2   ``c6955cd77f201b5a`` ``c6955cd77f201b5a``
ECO 1.2    ``99efaf8ea479a3a7`` ``99efaf8ea479a3a7``
metal 1.2  ``9b43b32a389ca3fd`` ``9b43b32a389ca3fd``
========== ==================== ====================

The bit 7 patches applied with no fuzz to the copies of the grade (``make g100-source``) and of the metal revision.

Continuous integration
----------------------

CI failed once on the grade's early checks, on the period that ``make`` exported (section First full pass). After
the fix, ``.ci/run`` in a fresh clone with an empty ``HOME`` passed on commit ``c31fcd0`` (586 s), on ``729c08f``
(573 s) and on ``3f36a5b`` (553 s), which adds the grade's reset and SRAM clock gate checks to its own checks.

Hand-off views
--------------

The views of the grade were written again from the routed layout of ``g100-p2`` (a copy of its build folder) in run
``g100-v1``, with the view-writing steps alone::

    make g100-make THREADS=4 TARGETS="-o build/madrid_sbf_g100/final.def views check-views"

The ``-o`` keeps the final DEF as it is. The stage stamps of ``g100-p2`` hold ``THREADS=8``, so with four threads
every stamp from synthesis on changes and a plain ``make g100`` would lay the grade out again. With eight threads the
stamps match and ``make g100`` redoes nothing before the views.

``make views``, and so ``make g100`` and the views of ``make signoff``, did not write ``insertion_delay.txt``. The
views rule named the table before its variable was set, so the table came only from ``check-insertion`` in the own
checks (11:30 in ``g100-p2``, 45 minutes after the other views). The variable is now set first, and a corner and mode
that ends without rows deletes the table and stops make. The model logs now give the periods that each corner was
timed at.

========================== ============================== ===============================================
View                       ``g100-p2`` (``make g100``)    ``g100-v1``
========================== ============================== ===============================================
LEF, netlist, three models written                        byte for byte the same
SDC of func and shift      written                        byte for byte the same
SPEF of three corners      copied from extraction         byte for byte the same
insertion delay table      missing until the own checks   written, the same as the own checks' table
periods of the models      not logged                     10.000 ns ``core_clk``, 40.000 ns ``reg_clk``
GDS                        written                        not written again (sha256 ``3fa376f411cafa49``)
========================== ============================== ===============================================

The new own check ``check-views`` compares the views with the final layout::

    views check: layout 3041.06 x 1272.96 um, 139 pins, 202774 components
    views check: abstract 3041.06 x 1272.96 um, 137 signal pins, supply shapes {'vccd1': 92, 'vssd1': 94}
    views check: slow model madrid_sbf_slow at 1.60 V 100 C, 137 pins, 74 setup and 70 hold arcs, clock to output
                 2.980 to 4.610 ns
    views check: fast model madrid_sbf_fast at 1.95 V -40 C, 137 pins, 74 setup and 70 hold arcs, clock to output
                 1.060 to 1.625 ns
    views check: func constraints, core_clk 10 ns, reg_clk 40 ns
    views check: slow parasitics, 61174 nets, 81.7 MB
    views check: netlist, 202774 instances, 8 of them SRAMs
    views check: insertion slow/func latest 2.533 ns
    views check: PASS

It was seen to fail on two bad inputs. On the views of metal 1.2 from run ``rel12`` against the grade's periods it
gave 4 findings (``core_clk`` at 12.5 ns in the functional constraints, and no periods in the older model logs). On
a copy of the grade's views whose fast model was the slow one relabelled, as a session with several corners would
write it, it gave 62 findings, one for each output whose clock-to-output did not fall from slow to fast. The
insertion table's rule stopped with ``insertion table: no rows of bogus/func`` on a corner that does not exist.

The GDS was read with KLayout (top cell ``madrid_sbf``, 3,041.06 x 1,272.96 um), and its content is judged only by
the DRC and LVS of the sign-off run ``g100-p2``. The views were not read into a top level. The constraint views
keep the layout's own port budgets, which name register clock pins inside the block as references, and its
``set_driving_cell`` lines. The models' ``area`` (2,944,956.5 um2) is not the die area, as in release 1.2, and was not
traced. The ECO and metal revisions do not run ``check-views`` yet.
