Revision 2.0: closing the grade and the release
===============================================

The grade ``madrid_sbf_g100`` signed off in its first pass with two margins of a few picoseconds or milliwatts
(``grade100.rst``). This record gives the clock-pin slew and power recovery with its trials, the grade's routed
timing by class on the new layout, the own checks that changed, the rebuilds of release 1.2 and the release run of
revision 2.0.

Clock-pin slew
--------------

The worst clock pin of ``g100-p2`` at tt was ``u_estimator.history_valid[13]`` at 147.5 ps, with ten more pins of
the same net within 0.1 ps. The net is one gate copy (``u_estimator.u_history_gate.u_cell_copy86``, sdlclkp_4)
driving eleven ``sdfrtp_1`` flops in a box of 22 x 41 um::

    Net u_estimator._00282__copy86
     Pin capacitance: 0.0256-0.0281
     Wire capacitance: 0.0187
     Total capacitance: 0.0442-0.0468

The gate copies are cut by an estimate of their load (``scripts/clock_gate_split.tcl``). Its wire term matched the
extracted wire, but it counted 1.8 fF for every clock pin, where the reset flops have 2.4 fF, so the group came to
0.047 pF against the 0.036 pF that the split allowed. Next in line were 22 ``u_regfile.shadow_set`` flops at
143.5 ps, also reset flops. A fit over all 1,962 copies of the routed layout gave the rise slew at the gate's
output at tt as 25 ps + 2.57 ns/pF for sdlclkp_4, 21 ps + 4.66 ns/pF for sdlclkp_2 and 15 ps + 9.41 ns/pF for
sdlclkp_1, within 4 ps.

The grade's clock tree stage (``g100/settings/cts.tcl``) now counts every clock pin at its library capacitance,
keeps each group within 0.038 pF, and gives each group the smallest gate that drives it within about 123 ps at tt
(sdlclkp_1 to 0.0115 pF, sdlclkp_2 to 0.022 pF, sdlclkp_4 above). The split gave 155 gates and 1,700 copies, of
which 224 are sdlclkp_1, 482 sdlclkp_2 and 1,149 sdlclkp_4, against 1,962 sdlclkp_4 before. Release 1.2's settings
name no sizes and a fixed pin load, so its revisions take the old path, and their final DEFs kept their
checksums (section Release 1.2).

Power
-----

The own power-by-part table of ``g100-p2`` put 12.97 mW in clock buffers and 7.94 mW in clock gates and their
copies. Of the buffers, 259 clkbuf_16 drew 11.10 mW, 43 uW each: 187 leaves driving about eleven gate copies each
(0.07 to 0.09 pF), 33 roots of the trees below the taps and the 32 tap buffers themselves, each of which drives
only its tree's root beside it. The ungated flops outside the store (about 470) drew about 1.9 mW, and the RTL was left as
frozen.

The trials were judged on the routed layout with the tree's cells, by a default-activity estimate of the clock
cells' power and the worst register clock pin at tt, each in a session with the typical SPEF:

=================================== ========== ========= ============ ======== ======== ===========
Layout                              Clock      Slew at   Insertion at Setup    Hold     Taken
                                    cells (mW) tt (ps)   ss (ns)      (ns)     (ns)
=================================== ========== ========= ============ ======== ======== ===========
``g100-p2``                         25.1       147.5     2.533        +0.863   +0.125   before
gate copies sized to their load     23.7       130.0     2.639        +0.891   +0.127   yes
A: clkbuf_8 as every tree cell      23.9       130.3     2.995        +0.726   +0.132   no
C: sized gates and clkbuf_8 taps    22.9       131.3     2.660        +0.943   +0.128   yes
=================================== ========== ========= ============ ======== ======== ===========

Setup, hold and insertion are the flow's routed timing at 10.0 ns. Trial A gave the tree builder clkbuf_8 alone
for roots, leaves and inner cells. It built 547 clkbuf_8 in the place of 213 clkbuf_16, so the clock cells drew no
less and the tree grew 0.36 ns. Asking for clkbuf_8 at the leaves alone changed nothing, because the builder sizes
its cells by load. A trial B with clkbuf_8 taps on top of A was routed but not measured. The taps of trial C drive
one cell each, so clkbuf_8 serves, and the trunk nets carry a smaller load.

Run ``g100-rec2`` is ``make g100-signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``55bdcbe`` (the
layout of trial C, 61 minutes). It gave::

    SIGNOFF PASS madrid_sbf_g100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================= ================ ============== ==================
Figure                        Bar              ``g100-p2``    ``g100-rec2``
============================= ================ ============== ==================
power at tt (estimate)        ≤ 100 mW         98.09 mW       96.35 mW
clock buffers (own)           recorded         12.97 mW       11.70 mW
clock gates and copies (own)  recorded         7.94 mW        7.43 mW
clock-pin slew at tt          ≤ 150 ps         147.5 ps       131.3 ps
setup at ss                   ≥ 0              +0.863 ns      +0.944 ns
hold at ss and ff             ≥ 0              +0.120 ns      +0.128 ns
core_clk port skew at ss      ≤ 0.5 ns         0.240 ns       0.221 ns
clock arrival spread at ss    recorded         0.495 ns       0.720 ns
insertion, latest at ss (own) ≤ 3.5 ns         2.533 ns       2.660 ns
static IR drop                ≤ 3% per rail    0.34%          0.33%
utilization (own)             45.0% ± 0.5      44.8%          44.6%
cell area                     recorded         668,649 um2    664,432 um2
die area                      ≤ 3,880,000 um2  3,871,148 um2  3,871,148 um2
============================= ================ ============== ==================

The power fell by 1.74 mW, all of it in the clock cells. The worst clock pin is now ``u_estimator.history_n[338]``
at 131.3 ps, 18.7 ps under the bar. The arrival spread grew from 0.495 to 0.720 ns, most of it between the taps
(0.351 ns from the port to the taps, ``make g100-make TARGETS=clock-spread``), and no check bounds it. The port
skew, which is bounded, fell.

Routed timing by class
----------------------

``make g100-routed-classes`` on the layout of ``g100-rec2`` gives a worst of +0.943 ns, equal to sign-off's
+0.94369 ns on the same path. The table of ``grade100.rst`` holds the ``g100-p2`` layout; on the new layout:

============================= ====== ====== =====================================================
Class                         p2     rec2   Worst endpoint in ``g100-rec2``
============================= ====== ====== =====================================================
estimator lag products        +0.920 +0.981 ``g_lag_product[0].u_lag.g_three_stages.re_re[18]``
estimator cross-spectrum      +0.988 +1.020 ``u_cross.g_three_stages.re_im[19]``
estimator accumulators        +0.922 +0.943 ``u_estimator.sum_mb[23]``
estimator snapshots           +1.472 +1.512 ``g_snapshot[0].held_lag_re[108]/SCD``
estimator weights and indexes +1.049 +1.017 ``u_estimator.term_weight[58]``
estimator magnitudes          +1.447 +1.603 ``u_estimator.split_small_b[6]``
corrector scale multiply      +0.988 +1.063 ``u_corrector.scale_y_high[29]``
corrector rotation steps      +0.863 +0.985 ``gen_step[10].u_step.out_x[21]``
corrector gain multiplier     +1.071 +1.154 ``u_corrector.gain_product_7[18]``
corrector ramp and angle      +1.101 +1.042 ``u_corrector.ramp_theta[22]``
solver CORDIC                 +1.046 +1.043 ``u_cordic.g_double.x[25]``
solver divider                +1.064 +1.193 ``u_divider.g_double.trial[23]``
solver, other                 +0.923 +0.988 ``u_solver.u_multiply_partial.value[11]``
store                         +2.147 +2.348 ``gen_column[3].word[15]``
writer                        +0.995 +1.000 ``u_writer.in_ready``
register file and port        +0.949 +0.991 ``u_regfile.u_status_gate.u_cell/GATE``
============================= ====== ====== =====================================================

Logic depth limits the worst path. It runs from ``u_estimator.addend_first[2]`` to ``u_estimator.sum_mb[23]``
through 25 stages, 8.131 ns of data with 14 ps in wires and no hop over 148 um: two full adders take 1.705 ns and
the AND-OR carry cells (a21o, o21ai) another 2.79 ns. Skew costs 0.157 ns. The corrector's rotation step, the worst path of
``g100-p2`` with 0.42 ns of skew from the far trunk, gained 0.12 ns. Its cause was not traced.

Own checks of the grade
-----------------------

Every own check of ``g100-rec2`` passed but one. The port correlation (``make check-ports``) failed on the 44
``reg_clk`` ports, which the flow and sign-off time from different reference registers::

    flow: reg_clk port budgets from u_regport.held_addr[2]$_DFF_P_/CLK, 0.016 ns off the mean of 2.373 ns
    port correlation 10.0: setup at ss, 132 ports (61 outputs), largest difference -33.4 ps at reg_wdata[10] (flow 19.9436, sign-off 19.9770 ns)
    port correlation 10.0: FAIL, 44 setup at ss ports differ by more than 20 ps

Sign-off's constraints name ``u_regport.held_wdata[0]`` as the reference, as the flow's own did at the clock tree
stage, where it stood 0.017 ns off the mean. The two registers stand within a picosecond of each other in distance
from the mean, and the flow's session with both corners loaded ranks them the other way round. The ports have 19
ns of slack, so no verdict changes, but the check stays failed and is listed in the README. All ``core_clk`` ports
and every hold figure agree within 20 ps. The SRAM clock gate check now passes on the grade, and the hand-off views
check passes.

Release 1.2
-----------

Tag ``release-1.2`` built in a fresh clone with an empty build folder (run ``r12b``, ``make metal`` with 8 threads,
13 min 42 s) gave the three final DEFs of the release. Commit ``55bdcbe``, which holds the grade's new clock tree
settings and the sized gate copies, rebuilt the three revisions from the clock tree stage on, in a clone with the
build of ``r12b`` (run ``c12``, ``make metal``, 12 min 28 s), and gave them again:

========== ==================== ==================== ====================
Revision   Release 1.2          ``r12b``             ``c12``
========== ==================== ==================== ====================
base 1.2   ``c6955cd77f201b5a`` ``c6955cd77f201b5a`` ``c6955cd77f201b5a``
ECO 1.2    ``99efaf8ea479a3a7`` ``99efaf8ea479a3a7`` ``99efaf8ea479a3a7``
metal 1.2  ``9b43b32a389ca3fd`` ``9b43b32a389ca3fd`` ``9b43b32a389ca3fd``
========== ==================== ==================== ====================

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit ``55bdcbe`` with an empty ``HOME`` passed in 11 min 50 s (run ``ci20``),
with the drop alignment test and the SRAM clock gate check's new reset hold.
It passed again in 10 min 41 s on commit ``3415a5a`` (run ``ci21``), whose tree holds the alignment assertions of
the release commit ``3315f78`` and, after it, only documents and the release record.

Release 2.0
-----------

The release run ``rel20`` of commit ``3315f78`` built the grade again from an empty build folder and gave SIGNOFF
PASS with ``--release`` and the final DEF of ``g100-rec2`` (``df9d907c3d08b32c``), with the three revisions of
release 1.2 at their checksums (``release.rst``). The picture shows the grade's routed layout from that run, coloured
by unit as in the README, with the spare groups in yellow.

.. image:: g100_release.png
   :width: 700
