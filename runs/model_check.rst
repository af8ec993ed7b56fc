Model check against a floating-point stitch
===========================================

The reference model (``model/sbf_model_pkg.sv``) implements the estimator, solver, chain and corrector of the
specification in integer arithmetic. The check in ``tests/sbf_model_check.sv`` builds a true wideband spectrum ``X[f]``
of 1,856 bins, derives the four raw bands from it as ``Y_b[n] = g_b⁻¹ exp(i(φ_b + σ_b n)) X[448 b + n]``, rounds them
to 16 bits, and passes them through ``sbf_model_frame``. It then compares the band corrections with the true
``φ_b``, ``σ_b`` and ``g_b``, and the 1,856 output bins with ``X``, in floating point.

The true band errors are the same in every scene:

====== ============ ================ ======
Band   Phase (deg)  Slope (deg/bin)  Gain
====== ============ ================ ======
0      0            0                1.0
1      40           2.5              0.7
2      −100         −1.5             1.3
3      150          3.5              0.9
====== ============ ================ ======

The scenes are six point scatterers of random delay and phase (peak 11,000) with Gaussian noise of 20 a component,
the same scene without noise, a scene whose overlaps hold a cluster of eight bins at 12,000 and one of eight bins at
1,200 (weights ``|A||B|`` 100:1, so the centroid must be weighted), and a weak scene with every bin at magnitude 150
and threshold 0. The random numbers come from a seeded xorshift generator in the check, so every simulator draws the
same scene. Phase errors are measured on the bins whose magnitude is at least half the mean, at the three junctions
(16 bins either side of output bins 512, 960 and 1,408) and over the whole frame.

Running the check
-----------------

You build and run the check with Verilator on two cores:

.. code-block:: sh

   verilator --binary --timing -j 2 --top-module sbf_model_check \
       model/sbf_model_pkg.sv tests/sbf_model_check.sv -Mdir build/model/obj_check
   build/model/obj_check/Vsbf_model_check

The figures below were run with Verilator 5.046 on the working tree before the first commit, and the check printed the
same figures at commit ``fd4ebd6``. The package also passes ``verilator --lint-only -Wall``, and the check built with
the simulator named in ``tools/`` prints the same output line for line. Every line of a result starts with ``PASS`` or
``FAIL``, and the last line gives the verdict.

Pass limits
-----------

On the check's own draws the model at ``LAG_COUNT`` = 2 is limited by the slope resolution of the solver (see the
findings below), and the limits are set about twice the worst figure of the model on those draws. At ``LAG_COUNT`` = 1
the phase and slope limits are 2.5 times wider and the output limit 8 dB looser. Every scene must also leave all flags
clear. The limits belong to these draws and are not an accuracy of the stitch, which the specification does not give
(section Correction chain); other draws of the scatterer scene miss them (section Other draws of the scatterer scene).

============================================ ============
Quantity                                     Limit
============================================ ============
band phase ``φ`` against the truth           4°
band slope ``σ`` against the truth           0.006°/bin
band gain ``G`` against the truth            0.2 dB
output error relative to the signal          −24 dB
junction phase error, maximum                5°
junction phase error, RMS                    3°
``sbf_angle``, random unit vectors           5 LSB
``sbf_correct``, angle and gain              5 LSB, 0.1%
============================================ ============

Results
-------

All runs pass. The CORDIC blocks show a worst angle error of 3.36 LSB (vectoring) and 3.60 LSB (rotation), with a
worst gain error of 0.020% in the corrector. The hop orders 0,1,2,3 and 3,2,1,0 give identical pairs, corrections,
flags and output bins.

========================= ==== ======= =========== ====== ========== ================ ===============
Scene                     Lags φ (deg) σ (deg/bin) G (dB) Error (dB) Junction max/RMS Overall max/RMS
========================= ==== ======= =========== ====== ========== ================ ===============
scatterers                2    1.326   0.00311     0.026  −32.8      2.49/1.25        2.49/1.32
scatterers without noise  2    2.501   0.00311     0.029  −30.1      2.65/1.56        3.48/1.79
scatterers, order 3,2,1,0 2    1.326   0.00311     0.026  −32.8      2.49/1.25        2.49/1.32
scatterers                1    3.699   0.00586     0.026  −25.1      5.01/2.84        6.06/3.19
scatterers                3    1.349   0.00085     0.026  −36.9      1.44/0.62        1.81/0.82
weighted centroid         2    1.920   0.00311     0.073  −30.6      2.18/1.49        3.36/1.64
weak, threshold 0         2    1.080   0.00360     0.035  −33.8      1.66/0.78        3.12/1.15
========================= ==== ======= =========== ====== ========== ================ ===============

The phase, slope and gain columns give the worst of bands 1 to 3, and the junction and overall columns are in
degrees. In the noisy scatterer scene the gate (threshold 1,000) takes 57, 49 and 52 of the 64 overlap bins of
pairs 0 to 2. In the weighted scene it takes the 16 cluster bins of each pair.

Bad inputs
----------

The check was run once against altered copies of the model in the scratch area, to show that it fails on a wrong
chain or estimator. The committed model is unchanged.

================================================ ================================ ===================================
Change to the model                              Verdict                          Worst figures
================================================ ================================ ===================================
chain without the ``448 σ(b)`` term              FAIL, 7 scenes                   φ 89.0°, error −2.4 dB
chain with ``σ(b+1) = σ(b) + e(b)``              FAIL, 7 scenes                   σ 7.0°/bin, error +1.6 dB
gain ratio ``MB / MA`` instead of ``MA / MB``    FAIL, 7 scenes                   G 6.2 dB, error −5.0 dB
centroid with unit weights                       FAIL, weighted centroid only     φ 67.5°, error −2.8 dB
================================================ ================================ ===================================

The unweighted centroid passes every scene but the weighted one, so that scene is needed to catch it.

Other draws of the scatterer scene
----------------------------------

The figures above are those of one draw of each scene. To see how far they hold for other scenes of the same kind, the
check was run on 45 other draws of its scatterer scene: the seed ``32'hC0FFEE01`` of ``make_scatterers`` was replaced
by ``32'h00000001`` to ``32'h0000002B``, ``32'h12345678`` and ``32'hABCDEF01``, and nothing else of the check or the
model changed. The same 45 draws were then run with smaller band slopes. ``scripts/model_check_draws.sh`` runs the
draws and prints the tables below; run ``mc-draws`` took them on the model and check of commit ``33ec63d`` with
Verilator 5.046, seven draws at a time, about 3 minutes a set:

.. code-block:: sh

   S="00000001 00000002 00000003 12345678 ABCDEF01 $(seq 4 43 | xargs printf '%08X ')"
   scripts/model_check_draws.sh build/model/draws 7 $S
   SLOPES="0.0, 0.5, -0.5, 0.5" scripts/model_check_draws.sh build/model/draws_small 7 $S
   SLOPES="0.0, 0.0, 0.0, 0.0" scripts/model_check_draws.sh build/model/draws_zero 7 $S

With the check's band errors (slopes 0, 2.5, −1.5 and 3.5°/bin, so neighbours differ by 2.5, −4.0 and 5.0°/bin):

============================ ========= =================================== ======= =========== ====== ==========
Run of the scatterer scene   Within    Draws missing phase, slope, gain,   φ (deg) σ (deg/bin) G (dB) Error (dB)
                             limits    error, junction max, junction RMS
============================ ========= =================================== ======= =========== ====== ==========
``LAG_COUNT`` 2              15 of 45  30, 0, 0, 25, 29, 26                126.7   0.00464     0.075  −1.1
2, without noise             14 of 45  31, 0, 0, 24, 30, 26                127.6   0.00464     0.073  −1.0
2, order 3,2,1,0             15 of 45  30, 0, 0, 25, 29, 26                126.7   0.00464     0.075  −1.1
``LAG_COUNT`` 1              23 of 45  21, 1, 0, 18, 20, 18                129.1   0.01733     0.075  −1.0
``LAG_COUNT`` 3              17 of 45  28, 0, 0, 24, 27, 24                124.0   0.00085     0.075  −1.2
============================ ========= =================================== ======= =========== ====== ==========

The figure columns give the worst draw. The median phase error of bands 1 to 3 is 8.8° at ``LAG_COUNT`` 2, 9.6° at 1
and 8.4° at 3. The whole check passed on 11 of the 45 draws, and the hop orders gave identical results in all 45. At
``LAG_COUNT`` 2 the first five seeds gave:

============== ======= =========== ====== ==========
Seed           φ (deg) σ (deg/bin) G (dB) Error (dB)
============== ======= =========== ====== ==========
``00000001``   42.570  0.00311     0.012  −8.6
``00000002``   3.259   0.00311     0.062  −28.5
``00000003``   2.188   0.00311     0.032  −30.1
``12345678``   92.618  0.00464     0.013  −3.0
``ABCDEF01``   46.910  0.00311     0.075  −8.1
============== ======= =========== ====== ==========

With the same phases and gains and smaller slopes, the same 45 draws of the scatterer scene:

======================== ========================= ========= ======= =========== ====== ==========
Band slopes (deg/bin)    Run of the scatterer      Within    φ (deg) σ (deg/bin) G (dB) Error (dB)
                         scene                     limits
======================== ========================= ========= ======= =========== ====== ==========
0, 0.5, −0.5, 0.5        ``LAG_COUNT`` 2           45 of 45  0.4     0.00012     0.088  −45.2
                         ``LAG_COUNT`` 1           45 of 45  2.7     0.00562     0.088  −32.7
                         ``LAG_COUNT`` 3           45 of 45  1.0     0.00125     0.088  −38.6
0, 0, 0, 0               ``LAG_COUNT`` 2           45 of 45  0.1     0.00275     0.098  −42.3
                         ``LAG_COUNT`` 1           45 of 45  0.0     0.00000     0.098  −44.1
                         ``LAG_COUNT`` 3           45 of 45  0.0     0.00000     0.098  −44.1
======================== ========================= ========= ======= =========== ====== ==========

The runs without noise and in reversed order were within the limits in all 45 draws of both sets too. With slopes 0,
0.5, −0.5 and 0.5°/bin the whole check failed in every draw, on its weak scene alone, whose one draw does not change
with the seed: phase 4.695°, slope 0.00836°/bin and output error −23.2 dB against 4°, 0.006°/bin and −24 dB. With
zero slopes the whole check passed in every draw.

So the misses come from the slope differences between neighbouring bands, and they are in the phase: slope and gain
stayed within the limits in every draw but one slope at ``LAG_COUNT`` 1. With the check's band errors the
cross-spectrum of pairs 0 to 2 turns by about 160°, 256° and 320° across the 64 overlap bins. The angle of the cross
sum is then not the phase at the weighted centroid, and how far it is off depends on where the scatterers put their
strength in the gated bins; the error of ``a0`` passes along the chain. That is the reading of the solver's
arithmetic, and these runs agree with it; the error of ``p`` was not measured apart from the chain. The committed draw
is one of those that pass. The weighted and weak scenes were not drawn again, and no range of phase or gain mismatch
other than the check's was run. The specification therefore states no accuracy of the stitch (section Correction
chain).

Findings on the specification
-----------------------------

Slope resolution. The lag angle is a 16-bit angle from a CORDIC whose rounded arctangent table leaves up to about 3.4
LSB of error. At ``LAG_COUNT`` = 2 the slope is that angle divided by 4, so it moves in steps of 64 LSB of 2⁻²⁴ turn a
bin and is off by up to about 0.005°/bin. The chain carries the slope over 448 bins for each band, so the phase error
grows along the chain. In the noise-free scatterer scene band 3 is 2.5° off and its output error is −25.4 dB, against
−40.3 dB for band 1. With ``LAG_COUNT`` = 3 the same scene gives −36.9 dB overall. The model follows the specification
here, and the specification states no accuracy of the stitch (section Correction chain).

Status bit 3 on an empty cross sum. The solver steps set only bit 2 when ``X`` is zero and skip the slope step, but
the interface sets bit 3 for an empty lag sum "in a pair with gated bins". With threshold 0 and band 2 bins 0 to 63
all zero, pair 1 has 64 gated bins, ``X`` = 0 and no lag entries. The model follows the solver steps and reports
flags ``0010100`` (bits 2 and 4), where the interface would also give bit 3.

Gain step of an empty pair. The gain step follows the "Otherwise" of the first step in the same list, so it could be
read as skipped for an empty cross sum. The model computes the gain for every pair. With a threshold above every
magnitude, pair 0 gives ``r`` = 16384 with bits 2 and 4.

Chained gain at the limit. The chain sets bit 5 "when it is clipped", the interface "when it reached the limit". The
model sets it only when the product exceeds 65,535, so a chained gain that rounds to exactly 65,535 (``G(b)`` =
65,535, ``r(b)`` = 16384) does not set it.

Magnitude error. The floors in ``mag`` take the error below the stated −3%: (1250, 315) gives −3.03%, (105, 105)
−3.7% and (1, 1) −29%. This affects only the stated accuracy, not the arithmetic.

No sum, CORDIC or corrector value was found to exceed the widths that the specification gives, and the signs of
the chain agree with the floating-point stitch.

Not checked
-----------

The check does not compare the model with the RTL, which the top-level testbench does. The status flags were tried
only on the directed cases above, outside the committed check. The committed check draws each scene once. Other draws
were run of the scatterer scene alone (section Other draws of the scatterer scene), with the check's band errors and
with two sets of smaller slopes; the weighted and weak scenes were not drawn again.
