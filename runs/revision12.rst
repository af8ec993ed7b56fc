Revision 1.2: spare cells and a metal-only change
=================================================

Revision 1.2 places spare cells in the base layout and then adds status bit 7 (input stall) to the routed ECO
revision with metal alone. This record gives the spare plan, the trial runs that fixed it, the metal change
and the figures of the three revisions against release 1.1.

Spare plan
----------

One group holds the cells below, in two rows of about 33 and 22 um, 138.9 um2 in all. The 18 groups hold 288
cells and 2,500 um2.

============ ===== ========== ============================================================
Cell         Count Area, um2  Use
============ ===== ========== ============================================================
``sdfrtp_1`` 2     62.56      flops with reset, for a new register bit or a marker
``mux2_1``   1     11.26      selection, or any two-input function with a tie
``buf_8``    1     15.01      a long net: 1 mm of met4 at ss within the slew limit
``nand2_1``  2     7.51
``nor2_1``   2     7.51
``inv_2``    2     7.51
``a21oi_1``  1     5.00
``o21ai_1``  1     5.00
``xor2_1``   1     8.76       compare and parity
``diode_2``  2     5.00       antennas that metal alone could not mend
``conb_1``   1     3.75       ties every input: resets high, all else low
============ ===== ========== ============================================================

The groups are placed in the floorplan stage, after the scan flops are swapped and before global placement, at
the lower left corners below (um), fixed, with every input tied and every output open. All but the flops are
``dont_touch``, since the clock tree builder stops on a ``dont_touch`` flop.

=============== =============== ================================================================================
Groups          Corners         Why there
=============== =============== ================================================================================
``grid_*_s``    y 528 (e1: 518) two lines of seven along the channel, at x 205, 635, 1,063, 1,491, 1,919, 2,347
``grid_*_n``    y 699           and 2,775; the logic lies evenly there (7.8 to 12.2% of the cell area in each
                                300 um of width in release 1.1)
``regfile``     1,884 536       the register file's status, hop order, threshold and count registers
``regport``     1,644 474       the register port's request and response flops
``control``     1,874 660       the writer's ``in_ready``, frame and bank flops and the solver's state
``output``      2,844 716       the output's valid flag
=============== =============== ================================================================================

.. image:: spares.png
   :width: 700

The picture (``make spare-picture``, from the metal revision's final DEF) shows the spares in blue and the 11 that
the metal change uses in red; ``spares_zoom.png`` shows the register file's groups and the control group.

The cluster positions are those of release 1.1's layout, moved 4.14 um east where they lie east of the centre gap.
In base 1.2 the status gate stands 23 um from the register file group's second flop, and the ``in_ready`` flop
about 60 um from the control group.

Utilization
~~~~~~~~~~~

The first trial placed the groups in the release 1.1 outline. The placed design then read 41.6%, over the
placed check's window of 40.5% within one point, and the routed layout would have stood near 45.4%, a tenth
of a point under the 45.5% bar. The centre gap was then widened by nine sites, the most that the die goal
allows (design review DR-18).

===================================== ============================ ============================
Figure                                Release 1.1                  Base 1.2
===================================== ============================ ============================
die                                   3,010.24 x 1,224.00 um       3,014.38 x 1,224.00 um
free core outside the macros          1,362,410 um2                1,367,443 um2
spare cells                           none                         288 cells, 2,500 um2
placed utilization (own)              under 41.5% (CI passed)      41.0% (560,415 um2)
routed utilization (own)              45.2% (616,023 um2)          45.1% (616,441 um2)
===================================== ============================ ============================

Trial runs
----------

Trial of the base (the working tree that became commit ``49ee858``), ``signoff run --only
structure,equiv,rtl,gatesim,crossings,timing``: every check passed with no ``[[allow]]`` entry for the spares.
The structure check found no constant output or unread input among them (their outputs are open), ``equiv``
passed with the spare flops in the layout, ``crossings`` saw nothing new, and the timing checks
found no unconstrained end. Setup at 12.987 ns was +0.582 ns at ss and hold +0.128 ns.

Findings of the trials:

* The flow's check for unconstrained endpoints matched only the plural heading of the timer's report, so a
  single endpoint passed. The report lists one on every revision: the core's copy of the register-port reset
  synchronizer, whose data comes from ``reg_rst_n`` and which the port's ``set_max_delay`` bounds (slack 11.57
  ns at placement). The check now takes an endpoint as constrained only where its slack is finite. With the
  maximum delay removed it fails with ``flow: 1 unconstrained endpoints``.
* The global route of base 1.2 kept one gcell edge one track over (capacity 14, usage 15) in the estimator's
  lag products at x 628 to 635 um, y 649 to 656 um, through the first route, repair and both relaxed routes.
  The local density there is 65%, against a median of 66% over the channel, so the cause is the crossing of
  nets, not packing. The flow now leaves at most two such edges, one track over, to the detailed router, which
  finished the base with no violation in 14 s.
* The first trial of the metal change took ``in_valid`` from the first net of its buffer tree, whose nearest
  load was an ``inv_8`` at x 315 um, and ran a 1.5 mm wire to the spare: 2.8 ns of slew and 0.52 pF on a
  ``buf_4`` limited to 0.35 pF. ``held_wdata[7]`` was taken from its flop's output 230 um away, 7 ps over the
  slew limit. The script now takes each signal from the copy, behind buffers and pairs of inverters, with a load
  nearest the spare (``net1062``, 77 um, and ``net1280``, 39 um), and the routed metal layout had no slew, load
  or fanout violation.

Metal change
------------

``eco/metal.tcl`` on ECO 1.2's ``final.odb`` connected 11 spares and left the other 277 as they were. It made 11
nets and changed 14, and the router routed those 25 again: no cell was added, removed, resized or moved, the
router reported no violation, and the antenna check none.

================================== =========================================================================
Nets made                          ``metal_in_valid_n``, ``metal_valid_not_ready``, ``metal_started``,
                                   ``metal_stall_n``, ``metal_clear7_n``, ``metal_status7``,
                                   ``metal_status7_kept_n``, ``metal_status7_next``, ``metal_event7``,
                                   ``metal_status_enable``, ``metal_read_value7``
Nets that gained a pin             ``net1062`` (``in_valid``), ``net1127`` (``in_ready``), ``net1280``
                                   (``held_wdata[7]``), ``net6927`` (core reset), ``u_regfile._0045_`` (write to
                                   0x02), ``u_regfile._0044_`` (address 0x02), ``core_clk_leaf_42``,
                                   ``u_regfile._0005_`` (status gated clock), ``spare_regfile_high``
Nets cut from a pin                ``u_regfile.u_status_gate._05_`` (old enable, now the mux's A0), ``net9546``
                                   (old read data bit 7, now the mux's A0), and the tie nets
                                   ``spare_control_low``, ``spare_regfile_low``, ``spare_grid_e1_s_low``
================================== =========================================================================

The status register's clock leaf before (ECO 1.2) and after (metal 1.2), from ``make status-leaf``:

======= ================== ================== ======================= ==================================
Corner  Load               Clock-pin slew     Latest arrival          Worst hold into the status flops
======= ================== ================== ======================= ==================================
ss      27.8 to 33.6 fF    163 to 186 ps      2.229 to 2.250 ns       +0.835 to +0.817 ns
tt      27.6 to 33.0 fF    96 to 111 ps       1.237 to 1.249 ns       +0.393 to +0.382 ns
ff      27.0 to 32.2 fF    69 to 79 ps        0.819 to 0.827 ns       +0.224 to +0.218 ns
======= ================== ================== ======================= ==================================

The new sink added 5.4 fF at tt, within the 20 fF budget of design review DR-17, and the clock-pin slew stays
under the 150 ps bar. The new flop's clock arrives with the status flops', within the 3.5 ns cap.

Trial of the metal revision, ``signoff run --only frozen,structure,equiv,rtl,crossings,gatesim,slack,clocks,...``
on the same layout: ``frozen`` passed with no cell changed, ``equiv`` passed against the patched RTL synthesized
anew (41,410 cells), and ``gatesim``, ``structure``, ``crossings`` and the timing checks passed.

The sign-off command's ``frozen`` check counts 80 nets rerouted against the ECO revision's DEF, the 25 that the
script took apart and 55 whose wires the detailed router moved to make room, all on met1 to met4.

Record run
----------

``rec12`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``6c8c5c4`` beside the project,
with an empty build folder and 8 threads. It took 171 minutes and ended with make's exit code 0: the three
configurations gave SIGNOFF PASS (base 29 checks, ECO 30, metal 30), and every own check passed on each revision.
It wrote ``runs/signoff.csv``. The final DEF checksums (first 16 hex digits of SHA-256) are base
``c6955cd77f201b5a``, ECO ``99efaf8ea479a3a7`` and metal ``9b43b32a389ca3fd``, the same as the working builds
of the trials, so the trial figures above are also this run's.

::

    SIGNOFF PASS madrid_sbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS madrid_sbf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS madrid_sbf_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=75.347 period_ns=12.5 setup_slack_ns=0.25808 hold_slack_ns=0.1282 ... touched_instances=0
            note: nets_rerouted = 80, with no bound

================================ ============== ============== ============== ============== ==============
Figure                           Base 1.1       Base 1.2       ECO 1.1        ECO 1.2        Metal 1.2
================================ ============== ============== ============== ============== ==============
setup at ss                      +0.832 ns      +0.582 ns      +0.385 ns      +0.258 ns      +0.258 ns
hold, worst of modes and corners +0.135 ns      +0.128 ns      +0.135 ns      +0.128 ns      +0.128 ns
power (estimate)                 74.45 mW       74.04 mW       75.80 mW       75.37 mW       75.35 mW
clock-pin slew at tt             134 ps         135 ps         134 ps         135 ps         135 ps
core_clk port skew at ss         0.190 ns       0.331 ns       0.194 ns       0.331 ns       0.329 ns
clock arrival spread at ss       0.549 ns       0.597 ns       0.549 ns       0.596 ns       0.595 ns
latest clock arrival at ss (own) 2.53 ns        2.56 ns        2.53 ns        2.56 ns        2.56 ns
macro input hold at ff (own)     +0.320 ns      +0.296 ns      n/a            +0.296 ns      +0.296 ns
instances touched                n/a            n/a            23             2              0
synthesized cells                41,069         41,069         41,069         41,069         41,402 (patched)
================================ ============== ============== ============== ============== ==============

Release 1.1's figures are those of its record run ``power2`` (``power_recovery.rst``). The base's setup margin
fell by 0.25 ns and the port skew rose by 0.14 ns with the new placement: the worst base end is now a scan hop into
``u_estimator.g_lag_product[1].u_lag.im_im_high[3]`` (its ``SCD`` pin, timed in the functional mode), in the lag
products where the global route kept its one overflowed edge. The timing ECO at 12.5 ns then had little to do (2
cells resized) and left +0.258 ns. Both stay within their bars, and no target of release 1.1 is missed.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed in 558 s on commit ``09a8abf`` and in 441 s on
commit ``363cf18``, with the metal revision's design and bench checks on the patched copy.

The release run ``rel12`` of commit ``bb24fad``, whose changes after ``6c8c5c4`` are documents, pictures, a
script comment and the spare picture's make rule, gave the same final layouts and figures with ``--release``
(``release.rst``, section Release 1.2).

The antenna diodes of the spare groups were not needed, since the metal change routed without an antenna
violation, so their use by metal alone is not shown.

