Runs
====

Each row is a run that decided something. Figures are at the slow corner (ss, 1.60 V, 100 C) with 5% derate and
0.4 ns of setup uncertainty. Rows up to the routed stage come from the flow's own timing, and the sign-off rows
from the sign-off command on the named layout. WNS and TNS are for ``core_clk`` at the period shown, and hold is
the worst over every mode and corner that the run timed. The cell area is the standard-cell area without taps
and fill as the sign-off command counts it, or the flow's count with taps before that run.

=========================== ============ =========== ======== ======== ========= ======== === =============== =====================
Run                         Stage        Period (ns) WNS (ns) TNS (ns) Hold (ns) Overflow DRC Cell area (um2) Record
=========================== ============ =========== ======== ======== ========= ======== === =============== =====================
trial synthesis, LAG 1 to 3 synthesis    12.987      n/a      n/a      n/a       n/a      n/a n/a             size_lag_count.rst
first placement             placed       12.987      −0.94    −7.47    +0.12     n/a      n/a 479,227         layout_first_pass.rst
first global route          global route 12.987      −3.79    n/a      n/a       16,224   n/a 479,227         layout_first_pass.rst
strips blocked              global route 12.5        −0.35    n/a      n/a       352      n/a 526,240         layout_first_pass.rst
gate copies, first route    routed       12.5        +0.07    0        +0.09     0        0   569,500         layout_first_pass.rst
sign-off full1              sign-off     12.987      +0.51    0        −1.03     0        8   550,470         signoff_full.rst
sign-off full2              sign-off     12.987      +0.62    0        +0.13     0        2   561,739         signoff_full.rst
hand-built trunk            routed       12.5        +0.09    0        +0.13     0        0   562,331         signoff_full.rst
sign-off full3              sign-off     12.987      +0.59    0        +0.13     0        0   562,331         signoff_full.rst
0.75 ns slew limit, 45%     routed       12.5        −0.28    −0.67    +0.14     0        0   613,286         base_closure.rst
sign-off so1 (ddc4012)      sign-off     12.987      +0.44    0        +0.13     0        0   588,474         base_closure.rst
sign-off so2 (41c8c3b)      sign-off     12.987      +0.52    0        +0.14     0        0   588,267         base_closure.rst
nets split at 1 mm          sign-off     12.987      +0.49    0        +0.13     n/a      n/a n/a             base_closure.rst
base at 12.5 ns             sign-off     12.5        +0.0005  0        +0.13     n/a      n/a n/a             eco.rst
ECO round 1 (54 touched)    sign-off     12.5        +0.006   0        +0.13     n/a      0   n/a             eco.rst
sign-off final, base        sign-off     12.987      +0.487   0        +0.131    0        0   588,188         base_closure.rst
sign-off eco, ECO revision  sign-off     12.5        +0.006   0        +0.131    0        0   588,310         eco.rst
drop1, drop fix (7d75b20)   sign-off     12.987      +0.574   0        +0.111    n/a      0   591,482         drop_fix.rst
drop2, three trunks a half  sign-off     12.987      +0.561   0        +0.117    0        0   593,200         drop_fix.rst
drop2 at 12.5 ns            sign-off     12.5        +0.074   0        +0.117    n/a      n/a n/a             eco.rst
drop2_eco (8 touched)       sign-off     12.5        +0.064   0        +0.117    0        0   593,229         eco.rst
release0, base (cdf4042)    sign-off     12.987      +0.561   0        +0.117    0        0   593,200         release.rst
release0, ECO revision      sign-off     12.5        +0.064   0        +0.117    0        0   593,229         release.rst
release, base (e62d912)     sign-off     12.987      +0.561   0        +0.117    0        0   593,200         release.rst
release, ECO revision       sign-off     12.5        +0.064   0        +0.117    0        0   593,229         release.rst
power1, base (d79c62f)      sign-off     12.987      +0.818   0        +0.136    0        0   598,907         power_recovery.rst
trial1, base (6697207)      sign-off     12.987      +0.832   0        +0.135    n/a      n/a n/a             power_recovery.rst
power2, base (6697207)      sign-off     12.987      +0.832   0        +0.135    0        0   593,847         power_recovery.rst
power2, ECO revision        sign-off     12.5        +0.385   0        +0.135    0        0   593,923         power_recovery.rst
release11, base (ebdb579)   sign-off     12.987      +0.832   0        +0.135    0        0   593,847         release.rst
release11, ECO revision     sign-off     12.5        +0.385   0        +0.135    0        0   593,923         release.rst
spares in the 1.1 outline   placed       12.5        n/a      n/a      n/a       n/a      n/a 567,279         revision12.rst
trial12, base 1.2 (49ee858) sign-off     12.987      +0.582   0        +0.128    n/a      n/a n/a             revision12.rst
metal trial, metal 1.2      sign-off     12.5        +0.258   0        +0.128    n/a      n/a n/a             revision12.rst
rec12, base 1.2 (6c8c5c4)   sign-off     12.987      +0.582   0        +0.128    0        0   593,982         revision12.rst
rec12, ECO 1.2 (2 touched)  sign-off     12.5        +0.258   0        +0.128    0        0   593,995         revision12.rst
rec12, metal 1.2            sign-off     12.5        +0.258   0        +0.128    0        0   593,995         revision12.rst
rel12, base 1.2 (bb24fad)   sign-off     12.987      +0.582   0        +0.128    0        0   593,982         release.rst
rel12, ECO 1.2              sign-off     12.5        +0.258   0        +0.128    0        0   593,995         release.rst
rel12, metal 1.2            sign-off     12.5        +0.258   0        +0.128    0        0   593,995         release.rst
g100-pl0, 1.2 RTL, 10.0 ns  placed       10.0        +0.618   0        +0.410    n/a      n/a n/a             grade100.rst
g100-r0, 1.2 RTL, 10.0 ns   sign-off     10.0        +0.312   0        +0.121    n/a      n/a n/a             grade100.rst
g100-pl3, grade RTL         placed       10.0        +0.888   0        +0.330    n/a      n/a n/a             grade100.rst
g100-f1, first outline      routed       10.0        +0.772   0        +0.076    0        n/a n/a             grade100.rst
g100-p2, grade (c31fcd0)    sign-off     10.0        +0.863   0        +0.120    0        0   668,649         grade100.rst
g100-rec1, --record         sign-off     10.0        +0.863   0        +0.120    0        0   668,649         grade100.rst
g100 gates sized (ace3d5d)  routed       10.0        +0.891   0        +0.127    0        0   n/a             revision20.rst
g100 trial A, clkbuf_8 tree routed       10.0        +0.726   0        +0.132    0        0   n/a             revision20.rst
g100-rec2, --record         sign-off     10.0        +0.944   0        +0.128    0        0   664,432         revision20.rst
rel20, base 1.2 (3315f78)   sign-off     12.987      +0.582   0        +0.128    0        0   593,982         release.rst
rel20, ECO 1.2              sign-off     12.5        +0.258   0        +0.128    0        0   593,995         release.rst
rel20, metal 1.2            sign-off     12.5        +0.258   0        +0.128    0        0   593,995         release.rst
rel20, grade                sign-off     10.0        +0.944   0        +0.128    0        0   664,432         release.rst
g100-port, latch counted    routed       10.0        +0.943   0        +0.128    0        0   n/a             port_reference.rst
g21-t1, start RTL           routed       10.0        +0.514   0        +0.127    0        0   638,987 (flow)  revision21.rst
g21-e1n, synthesis effort   sign-off     10.0        +0.290   0        +0.134    n/a      n/a 623,742 (flow)  revision21.rst
g21-e5, trees behind sinks  sign-off     10.0        +0.252   0        +0.136    n/a      n/a 629,424 (flow)  revision21.rst
g21-p2, slew margin 35%     routed       10.0        +0.452   0        +0.111    0        0   632,540 (flow)  revision21.rst
g21-rec, --record (a89623d) sign-off     10.0        +0.453   0        +0.120    0        0   610,081         revision21.rst
r20b, release 2.0 rebuilt   routed       10.0        n/a      n/a      n/a       0        n/a n/a             revision21.rst
=========================== ============ =========== ======== ======== ========= ======== === =============== =====================

The model check against a floating-point stitch is recorded in ``model_check.rst``, and the ECO's development runs
in ``eco_development.rst``. ``signoff.csv`` holds the main figures of the three configurations of release 1.2 from the
run ``rec12`` and those of the grade from ``g21-rec``, written by the sign-off command itself. Revision 1.1's runs are recorded in ``power_recovery.rst``, revision 1.2's in ``revision12.rst``, the 100 MHz grade's first pass in ``grade100.rst``, its closing in ``revision20.rst``, the reference register of its port budgets in ``port_reference.rst`` and revision 2.1 in ``revision21.rst``. Rows marked n/a were partial runs (``--only``) that measured the figure
in question not at all.
