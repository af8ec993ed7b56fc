Revision 2.1: the grade in release 1.2's footprint
===================================================

Revision 2.1 puts the 100 MHz grade into base 1.2's outline, pin for pin, from the RTL of metal 1.2 with the grade's
register port and registered ``out_ready`` (Madrid-SBF specification, section Revision 2.1). This record gives the
trials that sized the area levers, the clock tree work, and the function and own checks of the new grade. Run
names start with ``g21``. Trials were built with ``make g100`` in build folders of their own, at 4 threads unless
the table says otherwise.

Footprint
---------

The grade now keeps base 1.2's floorplan settings, so its die (3,014.38 x 1,224.00 um), macros, rows and power grid
come from the same values. The signal pins were the one difference: ``place_pins`` lays them out for each
netlist, and at the grade's first floorplan 127 of the 139 pins of the DEF differed from base 1.2's. The floorplan
now reads every signal pin's layer and rectangle from base 1.2's floorplan DEF (``scripts/reference_pins.tcl``),
and after that no pin of the two floorplans differs. Base 1.2's floorplan database, rebuilt with the changed script,
has its former checksum.

``make check-footprint`` compares the grade's LEF with base 1.2's: the size, and each pin's name, direction, use,
layer and rectangles. Its probe (``make check-footprint-probe``) moves ``in_valid`` by one met3 track (0.68 um) in a
copy of the base's LEF, and the check fails on that pin alone::

    difference: pin in_valid PORT: met3 RECT 0 663.87 0.8 664.17 in the reference, met3 RECT 0 664.55 0.8 664.85 checked, moved by 0 0.68 um
    footprint check: 139 pins in both compared, 1 difference in 1 pin
    footprint check: FAIL
    footprint probe: PASS, the check failed on the moved copy and named in_valid alone

Against the 2.0 grade's LEF it fails with 323 differences in 138 pins and the size.

Start RTL
---------

``g100/rtl`` keeps ``sbf_grade_pkg.sv``, the register port and the output sequencer. The grade's estimator, solver,
corrector, CORDIC, divider and their parts are removed, so the grade takes release 1.2's from its bit 7 copy. The
package now gives only the corrector's 20 cycles and the registered ``out_ready``, with 22 credits and a queue of
22 words.

Routed trial of the start RTL
-----------------------------

Run ``g21-t1`` (commit ``67745fa``, 8 threads) laid the start RTL out in the footprint with release 1.2's spare
groups, revision 2.0's clock tree (gate copies sized by load, clkbuf_8 taps) and synthesis at the default effort.
Cell area by kind, from its DEFs (utilization over the 1,367,443 um2 of free core):

================ ========================= =========================
Kind             Placed (um2)              Routed (um2)
================ ========================= =========================
logic            513,878                   521,622
repair buffers   42,865                    51,287
clock buffers    0                         6,287
clock gates      3,153                     34,832
spare cells      2,500                     2,500
taps             22,459                    22,459
total            584,855 (42.77%)          638,987 (46.73%)
================ ========================= =========================

Setup at ss was +0.514 ns on the routed layout by the flow's own timing, hold +0.127 ns. Placed timing by class
(ideal clocks) and routed timing by class (extracted slow corner, propagated clocks), with the skew of each
class's worst path (launch latency less capture latency, so a positive skew costs slack):

============================= ====== ====== ======
Class                         Placed Routed Skew
============================= ====== ====== ======
estimator lag products        +0.688 +0.601 +0.292
estimator cross-spectrum      +0.899 +0.713 +0.270
estimator accumulators        +0.875 +0.687 +0.442
estimator weights and indexes +0.721 +0.672 +0.240
estimator magnitudes          +0.718 +0.865 +0.222
corrector scale multiply      +0.839 +0.514 +0.343
corrector rotation steps      +0.777 +0.636 +0.256
corrector gain multiplier     +0.955 +0.794 +0.279
corrector ramp and angle      +0.787 +0.769 +0.512
solver CORDIC                 +0.864 +0.734 +0.252
solver divider                +0.887 +1.192 +0.226
solver, other                 +0.948 +0.653 n/a
============================= ====== ====== ======

At 46.73% the trial was 1.23 points over the band's top, and the tree's skew cost every class of the datapath 0.22
to 0.51 ns on its worst path.

Area levers
-----------

Each lever was judged on a placement or a routed trial of the same netlist. The figures are cell area with taps and
spares, as utilization of the free core.

====================================================== ========== ====================== ========================
Trial                                                  Run        Placed                 Routed, setup at ss
====================================================== ========== ====================== ========================
start RTL, revision 2.0's tree                         g21-t1     42.77%                 46.73%, +0.514 ns
synthesis goal ``area``                                g21-e2     43.3%                  not routed
timing-driven placement without its own buffers        g21-e3     42.5%                  not routed
and synthesis at high effort                           g21-e1n    42.07%                 45.61%, +0.290 ns
====================================================== ========== ====================== ========================

* Synthesis at high effort gave 42,323 cells and 2,720,825 um2 with the macros, against 45,860 cells and 2,731,970
  um2 at the default effort. Effort ``max`` gave the same netlist, and goal ``area`` took 500 um2 off the estimate
  and none off the placement.
* Timing-driven placement kept the buffers and sizes of its repair passes, about 35,000 um2 in ``g21-t1`` (its
  message GPL-0107). Without them the placement's own repair added what the slew and slack needed.
* Sizing down on the global routes (``scripts/size_down.tcl``) took 9,000 um2 off the global routes of ``g21-e1``
  with 0.4 ns kept, 7,000 um2 with 0.7 ns kept (``g21-r4``), and about 5,000 um2 in the layouts below with 0.6 ns
  kept and buffers left alone. With 0.4 ns kept, the routes of the changed nets took up to 0.3 ns of it
  (``g21-r0``: +0.399 ns after sizing, +0.079 ns after the incremental route).
* Larger gate copies (limits 12.5, 24 and 42 fF against 11.5, 22 and 38 fF) took 2,800 um2 of gates off
  (``g21-t3b``), but its layout missed the slew limit on a solver net (0.756 ns).

Clock tree
----------

The trunk's six buffers reach their 32 taps 1.09 to 1.41 ns after the port at ss, and the trees below the taps are
built one by one. The worst path of most classes launched 0.25 to 0.45 ns after it captured. The following were
tried on the same netlist and placement (runs at 4 threads; the flow gives the same layout at 8). All carry the
room on the spare leaves and sizing down on the global routes unless the row says otherwise.

=================================================================== ======== ======================== =============================
Tree                                                                Run      Routed setup at ss       Result
=================================================================== ======== ======================== =============================
tap balance by mean sink arrival, no spare room, no sizing down     g21-e1   +0.487 ns (46.01%)       clean
tap balance by mean sink arrival, 8 threads                         g21-f1   +0.152 ns                far taps 0.773 ns of slew
and a double-width rule on the trunk nets                           g21-f2   +0.005 ns                far taps 0.85 ns of slew
revision 2.0's tree                                                 g21-c1   −0.087 ns (45.70%)       solver net 0.752 ns of slew
trunk repeaters                                                     g21-c3   +0.318 ns (45.92%)       writer net 0.752 ns of slew
trunk repeaters and tap balance by root arrival                     g21-c2   −0.139 ns (45.93%)       clean
trunk repeaters, trees balanced behind their sinks                  g21-e5   +0.251 ns (46.03%)       clean, 96.72 mW
and tap balance by root arrival                                     g21-e6   +0.136 ns                clean
=================================================================== ======== ======================== =============================

* The far taps of the west trunk sit 1.9 mm of wire from its buffer. A repeater at the centre of each trunk's taps
  leaves the long wire one load, and no tap came near the slew limit again. A rule of double width and spacing
  on the trunk nets made it worse: the wider wire's capacitance outweighed its lower resistance.
* Delay buffers after the early taps equalized the taps' mean sink arrivals (0.48 to 0.16 ns) or their roots'
  arrivals (0.40 to 0.16 ns), but the estimates of the clock tree stage did not hold on the global routes, where
  neighbouring roots ended up to 0.45 ns apart. Routed setup came out worse in each pair of runs, so the tap
  balance was removed.
* Balancing the trees through the gate copies to the registers took 1,850 clock buffers against 1,263 and drew 14.60
  mW in the clock buffers against 10.85 (``g21-e5`` against ``g21-e1n``, sign-off ``--only power,slack``).
* On every layout the worst path of each datapath class still launched 0.25 to 0.47 ns late. The spread lies within
  each tap's tree: the gate copies' delays range from about 0.39 to 0.50 ns at ss with their loads.

Chosen layout
-------------

The grade's settings for revision 2.1 are those of run ``g21-p2``: synthesis at high effort, timing-driven
placement without its own buffers, revision 2.0's tree with a repeater on each trunk net and room on the spare
leaves, slew repaired 35% under the limit on the global routes, and sizing down with 0.6 ns kept. A slew margin of
30% missed the slew limit by 2 ps on two nets whose detailed routes ran a third longer than their global routes
(``g21-c3``). The flow gives the same final DEF at 4 and at 8 threads (``g21-e5`` and ``g21-f5``, ``4b152c2f``).

================ ========================= =========================
Kind             Placed (um2)              Routed (um2)
================ ========================= =========================
logic            515,715                   513,252
repair buffers   29,824                    50,072
clock buffers    0                         6,501
clock gates      3,153                     37,756
spare cells      2,500                     2,500
taps             22,459                    22,459
total            573,650 (41.95%)          632,540 (46.26%)
================ ========================= =========================

Against the start trial ``g21-t1`` the logic is 8,370 um2 smaller and the repair buffers 1,215 um2, while the room
on the spare leaves added 174 gate copies and sized 228 gates and copies up (2,924 um2 of gates more).

Utilization band
----------------

The band is 45.0 ± 0.5%, and the grade misses it. Its best routed figure was 45.61% (``g21-e1n``, without the room
on the spare leaves, which the design review asks for, DR-28), and the signed-off layout reads 46.26%. The levers
that were tried, each on a routed trial:

#. synthesis at high effort (and ``max``, which gave the same netlist), and goal ``area``;
#. timing-driven placement without the buffers of its own repair passes;
#. sizing down on slack on the global routes, 0.4 to 0.7 ns kept;
#. larger gate copies.

What limits it is the logic of release 1.2's RTL synthesized for 10.0 ns: 513,252 um2 of routed logic against
494,862 um2 in base 1.2 at 12.987 ns, 1.3 points of utilization, while the outline is base 1.2's and no pipeline
stage of revision 2.0 can come back. Sizing down beyond 0.6 ns kept lost up to 0.3 ns of setup to the routes of the
changed nets, and larger gate copies met the slew limit on a solver net.

Utilization rule
----------------

Until the band is met, the miss stands as the row ``g100-utilization`` of ``signoff/pending``: 46.26% routed and
41.95% placed, the figures of ``g21-rec``, with a tolerance of 0.25 points and its cause. Given the row's key, the
grade's placed and routed utilization checks fail below the band and more than the tolerance above the row's
figure; without the row they fail outside the band, and a row without the stage's figure or the tolerance fails.

The grade was built anew with ``make g100-make TARGETS=check-layout THREADS=8`` in a new build folder at commit
``fd4ebd6``, and its final DEF has ``g21-rec``'s checksum, ``5a57c689cb6589ff``. A draft of the new check script
ran at the end of that build, on the routed DEF, before the grade's make passed it the row's key, and failed on the
band alone, make exiting 2::

    check: FAIL  utilization 46.26% placed, band 45.0 ± 0.5%
    check: 1 rules failed

The word "placed" was the draft's default stage; at commit ``d2c0e70`` no stage is assumed, and a key without one
fails.
At commit ``d2c0e70`` on the same build (run ``g21-u1``, ``make g100-make TARGETS="check check-layout"``) both
checks pass with the row::

    check: pass  utilization 41.95% placed, band 40.5 ± 1.0%, miss listed in pending row g100-utilization: not below 39.50% and at most 42.20% (41.95% and 0.25 points)
    check: pass  utilization 46.26% routed, band 45.0 ± 0.5%, miss listed in pending row g100-utilization: not below 44.50% and at most 46.51% (46.26% and 0.25 points)

Run ``g21-u2`` (``make g100-utilization-probe THREADS=8`` at commit ``d2c0e70``, 2 minutes) ran the routed rule on
five cases. Each copy of the final DEF adds ``nand4_4`` cells at one cell's place, or deletes logic gates, and the
flops, buffers, clock cells and spares stay, so every other rule of the check passes on each copy:

============= ================================================ ================ ==================================
Case          Input                                            Utilization      Result
============= ================================================ ================ ==================================
no row        final DEF, pending list without the row          46.26%           FAIL, outside the band
over          227 cells added, with the row                    46.61%           FAIL, over 46.51%
within        83 cells added, with the row                     46.39%           pass
below         4,180 logic gates deleted, with the row          44.40%           FAIL, under 44.50%
row unread    final DEF, the row without its tolerance         46.26%           FAIL, row unread
============= ================================================ ================ ==================================

In each failing case the utilization rule was the only failed rule and the check exited 1::

    no_row: check: FAIL  utilization 46.26% routed, band 45.0 ± 0.5%, no pending row g100-utilization in build/madrid_sbf_g100/utilization_probe/pending_without_row
    over: check: FAIL  utilization 46.61% routed, band 45.0 ± 0.5%, miss listed in pending row g100-utilization: not below 44.50% and at most 46.51% (46.26% and 0.25 points)
    utilization probe: PASS, the rule failed without the row, over the row's tolerance, below the band and on an unread row

On the placed rule only the case without the row was run, at commit ``6c5402e`` on the same build (``make
g100-make TARGETS=check PENDING=build/pending_without_row``, an empty pending list), and it failed with make exiting
2::

    check: FAIL  utilization 41.95% placed, band 40.5 ± 1.0%, no pending row g100-utilization in /work/main/build/pending_without_row
    check: 1 rules failed

Room on the spare leaves
------------------------

Of each clock gate, the copies nearest to a spare group, within 60 um of a spare flop and 10 um more, keep 20 fF of
room (DR-28). On the signed-off layout the room took 174 copies more and sized 228 gates and copies up.
``make g100-spare-leaves`` lists 144 rows of 134 leaves, the nearest of each gate or clock within 60 um of the 18
spare groups and the nearest ``core_clk`` leaf of each group, with their load and the slew that 20 fF more would
give, read from the typical Liberty's output transition tables::

    spare leaves: 144 rows of 134 leaves, the nearest of each gate or clock within 60 um of 18 spare groups and the nearest core_clk leaf of each
    spare leaves: worst with room 137.6 ps on u_solver.u_phase._01_ (control), bar 150 ps
    spare leaves: PASS

On the trial before the change (``g21-t1``) the same report failed on 67 of 139 leaves, the worst at 311.3 ps on an
sdlclkp_1 copy of the corrector, and with the room raised to 30 fF it failed on 14 leaves (184.1 ps). The full table
is ``reports/spare_leaves.txt`` of the build.

Function of the 2.1 RTL
-----------------------

The RTL of the grade is frozen at commit ``a530dbf``. Run ``g100-fn21`` (``make g100-function`` on that commit, 4
jobs, 11 min 49 s) passed the sign-off command's lock, design, bench, coverage and mutants checks: all twelve runs
of the locked bench and the drop alignment bench, 2,048 cycles a frame, 99.57% of lines and 98.43% of branches, 29
of 30 mutants and 17 of 20 in control logic, the figures of metal 1.2. The first ``out_valid`` follows a frame's last
transfer by 23 cycles in all 102 timed frames (``make latency``, run ``g100-lat21``), and the register run waits
5,694 of its 6,000 cycles before its first bin. The four survivors are release 1.2's: a bit of the solver's drop tag
delay, the solver's pair queue write, ``step_valid`` without reset and ``band_first`` inverted. ``make
survivor-watch`` (run ``g100-sw21``) counts the cases each one needs over the bench's runs and the drop test, and
none of them is reached by an input that the interface allows (argued, ``doc/verification.rst``).

The SRAM clock gate check passed, and its copy with the enable stuck at 1 failed with 143,144 messages. The reset
runs from random start states passed 24 of 24 at 10.0 ns. The four-state control check passed, at the 12.987 ns
clock of its testbench.

The drop alignment test passes on release 1.2 and on the grade (239 drops timed, 590 snapshots checked). Its
assertions now sit in a bind file (``tests/sbf_drop_alignment.sv``), since the grade's own estimator and solver are
gone. ``make drop-probes`` makes eight copies of the grade's RTL with the estimator's drop delay at 8, 9, 11 and 12
cycles and the solver's event delay at 9, 10, 12 and 13 cycles (10 and 11 in the RTL). Every copy fails, each on an
assertion, and none at the ports.

Port correlation
----------------

With the ``reg_clk`` lockup latch counted in the mean arrival (``runs/port_reference.rst``), the grade's flow and
sign-off take the same reference register. The figures of the signed-off layout are in section Sign-off below.

Release 2.0 rebuilt
-------------------

Run ``r20b`` built release 2.0's commit ``3315f78`` with ``make g100 THREADS=8`` in a fresh clone with an empty build
folder. Its grade's final DEF has the checksum of release 2.0, ``df9d907c3d08b32c``. Release 2.0's grade was signed
off against the limits of its commit (die at most 3,880,000 um2, at most 100 mW), which its release record keeps.

Release 1.2 unchanged
---------------------

The flow's common scripts changed for the grade (the floorplan's pins, the placement, the clock tree stage, the
global route stage and the port reference), each behind a setting that only the grade makes. Run ``v12`` built the
base, ECO and metal revisions of release 1.2 with these scripts at commit ``fd3d341`` (``make metal THREADS=8`` on
copies of release 2.0's builds, 10 min 33 s), and every stage ran again because its scripts' content changed. The
final DEFs kept their checksums: base ``c6955cd77f201b5a``, ECO ``99efaf8ea479a3a7`` and metal ``9b43b32a389ca3fd``.
The later scripts differ from ``fd3d341`` only in branches that the grade's settings take (the removal of the tap
balance, the slew margin and the utilization note), and the release run of revision 2.1 builds all four revisions
again.

Sign-off
--------

Run ``g21-rec`` is ``make g100-signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of commit ``a89623d`` with
an empty build folder. The sign-off command took 59 minutes and ended::

    figures: bench_frame_cycles=2048 synth_cells=42315 die_area_um2=3.6896e+06 core_area_um2=3.6438e+06 cell_area_um2=6.1008e+05 wire_length_um=2.3878e+06 power_mw=94.765 period_ns=10 setup_slack_ns=0.45276 hold_slack_ns=0.12021
    SIGNOFF PASS madrid_sbf_g100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its final DEF is ``g21-p2``'s (``5a57c689cb6589ff``). From its checks and the grade's own checks:

=============================================== ==============================================================
Figure                                          Value
=============================================== ==============================================================
clock-pin slew at tt                            129.88 ps, on ``u_estimator.product_c_re[32]``
``core_clk`` port skew at ss                    0.258 ns (0.5 ns allowed)
clock arrival spread at ss                      0.754 ns, 2.176 to 2.930 ns; port to tap 75% of the variance
insertion delay, latest                         2.930 ns at ss, 1.619 ns at tt, 1.063 ns at ff
static IR drop                                  0.36% (6.42 mV) on ``vccd1``, 0.34% on ``vssd1``
SRAM address pin slew at ss                     0.066 ns (own)
port slacks, flow against sign-off              +1.5 ps at ss and +9.7 ps at ff, both at ``in_ready`` (own)
footprint against base 1.2's LEF                139 pins and 315 port shapes, no difference (own)
spare leaves with 20 fF more at tt              137.6 ps worst (own)
=============================================== ==============================================================

The clock arrival spread grew from revision 2.0's 0.720 ns; three quarters of its variance lies between the port
and the taps, in the trunks and their repeaters. Make's exit status of that run was 2, from the routed utilization
check (``check: FAIL  utilization 46.3% within 0.5 points of 45.0%``), every other own check passing. The miss now
stands as a pending row (section Utilization rule), and revision 2.1 is not signed off while it stands. The picture shows the signed-off layout (``g100_21.png``): the estimator in blue at the
west and in the middle of the channel, the solver orange, the output and corrector purple in the east.

.. image:: g100_21.png
   :width: 700
