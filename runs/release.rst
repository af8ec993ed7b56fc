Releases
========

Release 2.0
-----------

Release 2.0 is commit ``3315f78`` (tag ``release-2.0``): the three revisions of release 1.2, unchanged, and the
100 MHz grade. Run ``rel20`` is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of that commit with an
empty build folder, at 8 threads. It started at 15:08:13 UTC on 2026-12-25 and ended after 13,832 s (230.5
minutes), with make's exit status 2. It built and signed off the base, the ECO and the metal revision as in
release 1.2, with their own checks, and then built the grade from its RTL to GDS and views, signed it off and ran
its own checks.

The four runs of the sign-off command used ``--release``, and nothing was open. The figures of the 1.2 revisions
equal those of ``rec12`` and the grade's those of ``g100-rec2`` in ``signoff.csv``. Each final DEF has the sha256 of
its record run (first 16 digits).

========================================= ================= ================= ================= =================
Figure                                    Base, 12.987 ns   ECO, 12.5 ns      Metal, 12.5 ns    Grade, 10.0 ns
========================================= ================= ================= ================= =================
verdict                                   SIGNOFF PASS, 30  SIGNOFF PASS, 31  SIGNOFF PASS, 31  SIGNOFF PASS, 30
setup slack, ss                           +0.582 ns         +0.258 ns         +0.258 ns         +0.944 ns
hold slack                                +0.128 ns         +0.128 ns         +0.128 ns         +0.128 ns
power (estimate)                          74.04 mW          75.37 mW          75.35 mW          96.35 mW
clock-pin slew, tt                        135 ps            135 ps            135 ps            131 ps
own checks                                all pass          all pass          all pass          one miss
final DEF                                 c6955cd77f201b5a  99efaf8ea479a3a7  9b43b32a389ca3fd  df9d907c3d08b32c
========================================= ================= ================= ================= =================

Make's exit status 2 comes from one own check of the grade, the port correlation, which failed as in
``g100-rec2`` on the 44 ``reg_clk`` ports (largest difference 33.4 ps against 20 ps, at ``reg_wdata[10]``, whose
slack is 19.9 ns). The flow and sign-off take different reference registers that stand within a picosecond of the
same distance from the mean arrival (``revision20.rst``, section Own checks of the grade). Every other own check
passed on each revision, the views check on the base and the grade among them. The grade's ``record`` check passed
with the rows of ``g100-rec2``.

The grade's run, in part:

.. code-block:: text

    PASS  slack        48 of 48 items passed, 770 s
    PASS  clocks       16 of 16 items passed, 1145 s
    PASS  power        4 of 4 items passed, 1232 s
    PASS  lvs          10 of 10 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 2440 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS madrid_sbf_g100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Tag ``release-1.2`` built in a fresh clone with an empty build folder (run ``r12b``, ``make metal``, 13 min 42 s)
gave the three final DEFs of release 1.2 with the same checksums (``revision20.rst``).

Release 1.2
-----------

Release 1.2 is commit ``bb24fad``. Run ``rel12`` is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
that commit with an empty build folder, at8 threads. It started at 05:44:52 UTC on 2026-12-25 and ended after
8,717 s (145.3 minutes), with make's exit status 0. It rebuilt the base from RTL to GDS with its hand-off
views and pictures, ran the sign-off command on the base configuration and every own check, then built the ECO
revision and its views, signed it off, proved it equal to the base's routed netlist and ran the own checks on it.
Last it applied the metal patch to a copy of the RTL, model and testbench, synthesized the patched RTL, made the
metal change on the ECO revision's routed database, wrote its views, signed it off and ran the own checks on it.

The three runs of the sign-off command used ``--release``, and nothing was open (no pending list). Their figures
equal those of ``rec12`` in ``signoff.csv``, and the final DEF of each revision has the same sha256 as the one
that ``rec12`` judged (base ``c6955cd77f201b5a``, ECO ``99efaf8ea479a3a7``, metal ``9b43b32a389ca3fd``, first 16
digits). CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed in 443 s on commit ``2eb9017``, which
adds this record to the release.

========================================= ========================= ========================= =========================
Figure                                    Base, 12.987 ns           ECO, 12.5 ns              Metal, 12.5 ns
========================================= ========================= ========================= =========================
verdict                                   SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
setup slack, ss                           +0.582 ns                 +0.258 ns                 +0.258 ns
hold slack                                +0.128 ns                 +0.128 ns                 +0.128 ns
power (estimate)                          74.04 mW                  75.37 mW                  75.35 mW
instances touched                         n/a                       2 of 1,500                0
nets routed again                         n/a                       n/a                       80
spare cells at their places (own)         288                       288                       288, 11 used
own checks                                all pass                  all pass                  all pass
ECO equivalent to the base (own job)      n/a                       EQUIVALENT                n/a
========================================= ========================= ========================= =========================

The base's run:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    4 of 4 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  antenna      1 of 1 items passed, 234 s
    PASS  crossings    7 of 7 items passed, 260 s
    PASS  grid         7 of 7 items passed, 507 s
    PASS  coverage     3 of 3 items passed, 568 s
    PASS  routing      6 of 6 items passed, 670 s
    PASS  bench        16 of 16 items passed, 671 s
    PASS  power        4 of 4 items passed, 741 s
    PASS  macros       7 of 7 items passed, 765 s
    PASS  parasitics   3 of 3 items passed, 848 s
    PASS  electrical   19 of 19 items passed, 848 s
    PASS  corners      12 of 12 items passed, 849 s
    PASS  slack        48 of 48 items passed, 849 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  gatesim      24 of 24 items passed, 973 s
    PASS  exceptions   3 of 3 items passed, 1025 s
    PASS  constrained  19 of 19 items passed, 1025 s
    PASS  clocks       16 of 16 items passed, 1026 s
    PASS  sdc          23 of 23 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1121 s
    PASS  lvs          10 of 10 items passed, 1211 s
    PASS  rtl          7 of 7 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1980 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS madrid_sbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's run:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 232 s
    PASS  placement    4 of 4 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  bench        16 of 16 items passed, 385 s
    PASS  grid         7 of 7 items passed, 406 s
    PASS  frozen       8 of 8 items passed, 424 s
    PASS  parasitics   3 of 3 items passed, 483 s
    PASS  electrical   19 of 19 items passed, 483 s
    PASS  crossings    7 of 7 items passed, 485 s
    PASS  slack        48 of 48 items passed, 487 s
    PASS  corners      12 of 12 items passed, 488 s
    PASS  coverage     3 of 3 items passed, 673 s
    PASS  routing      6 of 6 items passed, 692 s
    PASS  macros       7 of 7 items passed, 722 s
    PASS  exceptions   3 of 3 items passed, 768 s
    PASS  constrained  19 of 19 items passed, 768 s
    PASS  clocks       16 of 16 items passed, 768 s
    PASS  sdc          23 of 23 items passed, 768 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  power        4 of 4 items passed, 1144 s
    PASS  ir           2 of 2 items passed, 1215 s
    PASS  mutants      2 of 2 items passed, 1274 s
    PASS  lvs          10 of 10 items passed, 1301 s
    PASS  rtl          7 of 7 items passed, 1616 s
    PASS  drc          3 of 3 items passed, 2164 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS madrid_sbf_eco: 31 passed; not applicable: rebuilt, levels, faults

The metal revision's run:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  bench        16 of 16 items passed, 266 s
    PASS  placement    4 of 4 items passed, 287 s
    PASS  crossings    7 of 7 items passed, 288 s
    PASS  frozen       7 of 7 items passed, 460 s
    PASS  grid         7 of 7 items passed, 466 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  antenna      1 of 1 items passed, 557 s
    PASS  coverage     3 of 3 items passed, 617 s
    PASS  parasitics   3 of 3 items passed, 699 s
    PASS  electrical   19 of 19 items passed, 699 s
    PASS  corners      12 of 12 items passed, 701 s
    PASS  slack        48 of 48 items passed, 701 s
    PASS  routing      6 of 6 items passed, 849 s
    PASS  macros       7 of 7 items passed, 971 s
    PASS  power        4 of 4 items passed, 1027 s
    PASS  gatesim      24 of 24 items passed, 1033 s
    PASS  constrained  19 of 19 items passed, 1046 s
    PASS  exceptions   3 of 3 items passed, 1046 s
    PASS  clocks       16 of 16 items passed, 1046 s
    PASS  sdc          23 of 23 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  lvs          10 of 10 items passed, 1179 s
    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  rtl          7 of 7 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS madrid_sbf_metal: 31 passed; not applicable: rebuilt, levels, faults


Release 1.1
-----------

Release 1.1 is commit ``ebdb579``. Run ``release11`` is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of that commit with an empty build folder, at 8 threads. It started at 22:24:09 UTC on 2026-12-24 and ended
after 7,338 s (122.3 minutes), with make's exit status 0. It rebuilt the base from RTL to GDS with
its hand-off views and pictures, ran the sign-off command on the base configuration and every own check, then
built the ECO revision and its views, ran the sign-off command on the ECO configuration, proved the ECO round
equal to the base's routed netlist, and ran the own checks on the ECO layout.

Both runs of the sign-off command used ``--release``, and nothing was open (no pending list). Their figures equal those of
``power2`` in ``signoff.csv``, and the final DEF of each revision has the same sha256 as the one that ``power2``
judged (base ``20a66f2690e06187``, ECO ``39086816c3c45b43``, first 16 digits).

========================================= ========================= =========================
Figure                                    Base, 12.987 ns           ECO, 12.5 ns
========================================= ========================= =========================
verdict                                   SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
setup slack, ss                           +0.832 ns                 +0.385 ns
hold slack                                +0.135 ns                 +0.135 ns
power (estimate)                          74.45 mW                  75.80 mW
touched instances                         n/a                       23 of 1,500
own checks                                all pass                  all pass
ECO equivalent to the base (own job)      n/a                       EQUIVALENT
========================================= ========================= =========================

The base's run:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  grid         7 of 7 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  crossings    7 of 7 items passed, 306 s
    PASS  placement    4 of 4 items passed, 350 s
    PASS  antenna      1 of 1 items passed, 355 s
    PASS  parasitics   3 of 3 items passed, 958 s
    PASS  electrical   19 of 19 items passed, 958 s
    PASS  corners      12 of 12 items passed, 960 s
    PASS  slack        48 of 48 items passed, 960 s
    PASS  macros       7 of 7 items passed, 967 s
    PASS  power        4 of 4 items passed, 997 s
    PASS  routing      6 of 6 items passed, 1087 s
    PASS  coverage     3 of 3 items passed, 1113 s
    PASS  exceptions   3 of 3 items passed, 1202 s
    PASS  constrained  19 of 19 items passed, 1202 s
    PASS  clocks       16 of 16 items passed, 1203 s
    PASS  sdc          23 of 23 items passed, 1203 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  gatesim      24 of 24 items passed, 1292 s
    PASS  mutants      2 of 2 items passed, 1505 s
    PASS  lvs          10 of 10 items passed, 1523 s
    PASS  rtl          7 of 7 items passed, 1880 s
    PASS  drc          3 of 3 items passed, 2706 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS madrid_sbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's run:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  crossings    7 of 7 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  antenna      1 of 1 items passed, 308 s
    PASS  bench        16 of 16 items passed, 308 s
    PASS  placement    4 of 4 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 480 s
    PASS  electrical   19 of 19 items passed, 481 s
    PASS  slack        48 of 48 items passed, 485 s
    PASS  corners      12 of 12 items passed, 486 s
    PASS  grid         7 of 7 items passed, 627 s
    PASS  coverage     3 of 3 items passed, 729 s
    PASS  frozen       8 of 8 items passed, 747 s
    PASS  macros       7 of 7 items passed, 750 s
    PASS  exceptions   3 of 3 items passed, 768 s
    PASS  constrained  19 of 19 items passed, 769 s
    PASS  clocks       16 of 16 items passed, 769 s
    PASS  sdc          23 of 23 items passed, 769 s
    PASS  routing      6 of 6 items passed, 916 s
    PASS  gatesim      24 of 24 items passed, 1149 s
    PASS  power        4 of 4 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1337 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  lvs          10 of 10 items passed, 1419 s
    PASS  rtl          7 of 7 items passed, 1769 s
    PASS  drc          3 of 3 items passed, 2619 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS madrid_sbf_eco: 31 passed; not applicable: rebuilt, levels, faults


Release 1.0
-----------

Release 1.0 is commit ``e62d912``. Run ``release`` is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
that commit with an empty build folder, at 8 threads. It started at 14:05:35 UTC on 2026-12-24 and ended after
2,743 s (45.7 minutes). In that time it built the base from RTL to GDS with its hand-off
views and pictures, ran the sign-off command on the base configuration and the own checks, then built the ECO
revision and its views, ran the sign-off command on the ECO configuration, proved the ECO round equal to the
base's routed netlist, and ran the own checks on the ECO layout. The make exit status was 0.

Both runs of the sign-off command used ``--release``, and nothing was open (no pending list). Their figures
equal those of ``drop2`` and ``drop2_eco`` in that commit's ``signoff.csv``, and the final DEF of each revision has the same
sha256 as the one that those runs judged (base ``de0a452166d08466``, ECO ``80cf82c6a3f2d809``, first 16 digits).

An earlier run of the same command on commit ``cdf4042`` (run ``release0``, 2,370 s) gave the same verdicts and
figures. Its four-state control check printed PASS, but its log also held the RTL's SRAM assertions on unknown
requests at the first clock edge, which the check did not read. The testbench's resets now fall with an edge
before that clock edge, and the check fails on any error line (commit ``790f97e``), so the release was run
again.

========================================= ========================= =========================
Figure                                    Base, 12.987 ns           ECO, 12.5 ns
========================================= ========================= =========================
verdict                                   SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
setup slack, ss                           +0.561 ns                 +0.064 ns
hold slack                                +0.117 ns                 +0.117 ns
touched instances                         n/a                       8 of 1,500
power (estimate)                          87.45 mW                  89.31 mW
insertion check (own)                     6 of 6 pass               6 of 6 pass
reset runs from random starts (own)       24 of 24 pass             not run (same RTL)
layout, SRAM slew, scan shift (own)       pass                      pass
four-state control outputs (own)          pass                      not run (same RTL)
ECO equivalent to the base (own job)      n/a                       EQUIVALENT
========================================= ========================= =========================

The base's run:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 318 s
    PASS  slack        48 of 48 items passed, 318 s
    PASS  bench        16 of 16 items passed, 336 s
    PASS  clocks       16 of 16 items passed, 387 s
    PASS  gatesim      24 of 24 items passed, 407 s
    PASS  ir           2 of 2 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  lvs          10 of 10 items passed, 550 s
    PASS  rtl          7 of 7 items passed, 847 s
    PASS  drc          3 of 3 items passed, 910 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS madrid_sbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO revision's run:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 155 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  slack        48 of 48 items passed, 232 s
    PASS  frozen       8 of 8 items passed, 255 s
    PASS  lvs          10 of 10 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS madrid_sbf_eco: 31 passed; not applicable: rebuilt, levels, faults
