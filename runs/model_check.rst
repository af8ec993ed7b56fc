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

A correct stitch at ``LAG_COUNT`` = 2 is limited by the slope resolution of the solver (see the findings below), so
the limits are set about twice the worst figure of a correct model. At ``LAG_COUNT`` = 1 the phase and slope limits
are 2.5 times wider and the output limit 8 dB looser. Every scene must also leave all flags clear.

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

Findings on the specification
-----------------------------

Slope resolution. The lag angle is a 16-bit angle from a CORDIC whose rounded arctangent table leaves up to about 3.4
LSB of error. At ``LAG_COUNT`` = 2 the slope is that angle divided by 4, so it moves in steps of 64 LSB of 2⁻²⁴ turn a
bin and is off by up to about 0.005°/bin. The chain carries the slope over 448 bins for each band, so the phase error
grows along the chain. In the noise-free scatterer scene band 3 is 2.5° off and its output error is −25.4 dB, against
−40.3 dB for band 1. With ``LAG_COUNT`` = 3 the same scene gives −36.9 dB overall. The model follows the specification
here. The specification gives the check's limits for each ``LAG_COUNT`` and the scenes they hold for (section Correction
chain), and no accuracy for other scenes.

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
only on the directed cases above, outside the committed check. Each scene uses one seed.
