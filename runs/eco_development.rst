Timing ECO, development runs
============================

These runs built and tried the timing ECO (``eco/``) on development copies of the base layout, not on a
signed-off base. Two copies were used:

============== ==================================================== ======================================
Copy           Source                                               Constraints of the ECO runs
============== ==================================================== ======================================
``base``       ``build/madrid_sbf`` as found when the work began    an export of commit ``f449782`` with
               (``final.odb`` of 01:13), built with a 1.5 ns        the ECO files added, data slew limit
               data slew limit                                      1.5 ns
``base2``      ``build/madrid_sbf`` rebuilt at commit ``29de898``   the working tree, data slew limit
               (``final.odb`` of 04:44)                             0.75 ns
============== ==================================================== ======================================

The second copy was taken because the committed constraints lowered the data slew limit to 0.75 ns during the
work, which the first copy was not built for. Every layout step ran at 4 threads on four pinned cores, through
``make -f Makefile -f eco/eco.mk`` with ``BUILD`` and ``ECO_BUILD`` set to the copies. The sign-off command ran
with ``--only slack,electrical,frozen,goals`` alone (runs ``so_*`` under ``build/eco_dev``).

First copy
----------

The sign-off command found the copy already within 12.5 ns (``so_0``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    figures: period_ns=12.5 setup_slack_ns=0.10338 hold_slack_ns=0.12596

The layout tool read the same layout 0.156 ns worse, with three setup ends under the 0.05 ns margin and none
in any other class (no accumulator, CORDIC or divider, SRAM read or read-bus end, no hold end, no slew, load or
fanout violation)::

    port                 -0.053  u_output.u_corrector.gen_step[10].u_step.out_x[21]$_DFF_P_/Q -> scan_out[5]
    port                 -0.014  u_output.gen_entry[2].word[8]$_DFF_P_/Q -> scan_out[6]
    other                 0.038  u_output.u_corrector.scale_x_low[12]$_DFF_P_/Q -> u_output.u_corrector.saturated$_DFF_PP0_/D

Both differences were traced. With the sign-off's own SPEF loaded, the layout tool gives the corrector path
0.279 ns, as OpenROAD does (0.280 ns), so its loss of 0.24 ns there comes from its extraction. At
``scan_out[5]`` both timers give the same arrival, and the required time differs by 0.245 ns, because the port
budget counts from another register: the layout tool picks ``u_estimator.g_snapshot[0].held_lag_re[90]`` with
two corners loaded, where the sign-off picks ``u_estimator.g_lag_product[0].u_lag.im_im_high[7]``.

The round resized two inverters, one on the corrector path and one on the way to ``scan_out[5]``, which closed
the corrector end and took 24 ps off the port end. It left the two port ends under the margin, since the
flops that launch them are held as clock sinks and their inverters and output buffers are already large. The shift pass found nothing
under its margins and wrote its start unchanged.

============================== ============ ============ ============ ===================
Figure                         Copy         After ECO    Run          Note
============================== ============ ============ ============ ===================
setup at ss, layout tool       −0.053 ns    −0.029 ns    round log    ``scan_out[5]``
ends under 0.05 ns, layout     3            2            round log    both ports
setup at ss, sign-off          +0.10338 ns  +0.10326 ns  so_0, so_5
hold, sign-off                 +0.12596 ns  +0.12596 ns  so_0, so_5   shift mode, ff
touched instances              0            2            so_5         2 resized
frozen, electrical, slack      not run      pass         so_5
============================== ============ ============ ============ ===================

An earlier version of the round, before the setup repair held the outputs out, resized six cells and
moved one on the same copy (``so_1``: 7 touched, setup +0.10341 ns). Its count first gave 6, because it took
a resized cell that also moved as resized only. It now counts such a cell under both figures, as the
sign-off does.

The own checks passed on the ECO layout (``make eco-checks``): every clock pin group arrives as on the base
(latest 2.564 ns at ss, 1.397 ns at tt, 0.918 ns at ff), utilization is 46.4%, the worst SRAM address slew is
0.091 ns, and all eight chains shift. The views were written at 12.5 ns. Their models read a worst hold of
−0.005 ns at tt and −0.027 ns at ff, as the base's own views do, since the models' constraints have no
driving cells.

Rebuilt base
------------

On the second copy the sign-off command met 12.5 ns by a narrow margin and failed one slew (``so_2``)::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer219/A 0.7564 ns (at most 0.75)
    PASS  slack        48 of 48 items passed
    figures: period_ns=12.5 setup_slack_ns=0.028832 hold_slack_ns=0.13642

The layout tool found 28 setup ends under the margin (2 ports, 26 in the estimator's lag multipliers and
cross products, class ``other``, worst −0.094 ns) and two slew violations at ``u_writer.port_sob``. Its setup
repair at first resized five cells and stopped, reporting that further steps gained less than they cost,
with 26 ends left. Neither a higher price of period nor closing the reachable ends changed that. With the
output ports held out it resized 37 cells and closed every internal end, so the round now repairs in that
order.

============================== ============ ============ ============ ===========================
Figure                         Copy         After ECO    Run          Note
============================== ============ ============ ============ ===========================
setup at ss, layout tool       −0.205 ns    −0.205 ns    round log    ``scan_out[0]``
ends under 0.05 ns, layout     28           3            round log    2 ports, 1 other at +0.048
slew violations, layout        2            0            round log
setup at ss, sign-off          +0.02883 ns  +0.02953 ns  so_2, so_4   ``scan_out[0]`` in both
worst internal end, sign-off   +0.142 ns    over +0.27   so_2, so_4
hold, sign-off                 +0.13642 ns  +0.13629 ns  so_2, so_4
touched instances              0            55           so_4         1 added, 39 resized, 15 moved
electrical, sign-off           1 pin over   1 pin over   so_2, so_4   ``rebuffer219/A`` 0.7564 ns
============================== ============ ============ ============ ===========================

The round's own count gave the same 55. Frozen passed all 8 items and slack all 48. The own checks passed
(latest arrival 2.524 ns at ss, 1.380 ns at tt, 0.909 ns at ff, utilization 44.8%, SRAM address slew 0.070 ns,
all chains shift).

The slew failure is the base's and stays in the ECO, because the layout tool does not see it. At
``rebuffer219/A``, at the end of a 1 mm net from an ``inv_16``, the layout tool reads 0.44 ns on its own SPEF
and 0.48 ns on the sign-off's SPEF, while OpenROAD reads 0.756 ns on the sign-off's SPEF. The layout tool offers
no other delay calculator.

Equivalence
-----------

Each ECO netlist was proved equal to its base's ``final.v``, register by register from the first frame, in
about 30 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

The project's job against the RTL (``tools/equiv_job.sh``, which proves the placed netlist) gave no answer on
the routed netlists, the base's own ``final.v`` included::

    diagnosis: registers without partner (clock gates): candidate u_estimator.g_lag_product[0].u_lag.u_partial_gate.u_cell_copy1, ...
    diagnosis: 1600 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...

The clock gate copies that the clock tree step adds are not paired with the RTL's gates. On the first copy's
``final.v``, adding ``cloned_gates: allow`` gave the same verdict, so did ``clock_gates: as_enables`` with it,
and naming both resets as well ran out of its budget after 2,552 s. The ECO's proof against the RTL therefore
rests on the base's placed netlist, proved against the RTL, and on the base's routed netlist, which no run of
the project's job has proved. The sign-off command's own equivalence checks, which passed on the base in
``full3``, were not run here.

Trials of the limits
--------------------

With the margins raised to 0.35 ns for setup and 0.2 ns for hold, the functional pass stopped before any
wire changed::

    eco: repair touched added 6771, resized 102, moved 0, removed 0
    Error: round.tcl, 296 eco: 6873 instances touched against the base, over the limit of 1500

At 0.13 ns of hold margin the pass touched 1,186 instances and routed them without violations. The sign-off
command counted the same 1,186 (``so_stress``) and passed slack and electrical, while frozen failed only on a
trial exception for fill, which matched no change and was taken out. Most of these instances were hold
buffers on scan hops (722 of the 1,118 new cells drive a scan data input directly). The repair then ran with
``scan_en`` free, which brought every scan hop within the margin, so each pass now repairs in its own mode
only.

Each guard of the round was seen to fail once on a bad input. A copy of the base's cell table with
``clock_tap_13`` given another size made the shift pass end with ``eco: FAIL clock cell or sink clock_tap_13
resized`` and exit 1. A copy of ``eco/func.sdc`` that sets a load on a port that does not exist stopped the pass
with ``eco: warnings while reading ...``. A copy of the ECO netlist with one ``nand2_1`` turned into a ``nor2_1``
failed the check against the base's netlist (``NOT-EQUIVALENT (exit 1)``, naming ``_2397_``).

The lower slew limit on an older base
-------------------------------------

The round on the first copy with the 0.75 ns limit found 4,991 slew violations, touched 1,318 instances (868
added, 450 resized) and left 55 violations in the shift mode and 177 in the functional mode. Its setup in the
layout tool fell to −0.205 ns at the ``scan_out`` ports, because the slew repair lengthened those paths. A base
that predates a limit should be rebuilt before the ECO, which is meant for timing and not for a change of
limit.

Not run
-------

No whole sign-off was run, so the goals ``bench_frame_cycles`` and ``die_area_um2`` had no figure, and drc,
lvs, equiv, rtl and the other checks were not run on an ECO layout. The ECO has not been run on a signed-off
base, and ``runs/signoff.csv`` has no row for it. The guards on router violations and antennas were not seen
to fail, and no antenna repair was needed in these runs. Only one round was run on each copy.
