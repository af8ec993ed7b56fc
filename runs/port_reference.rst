Grade port correlation: the reference register of reg_clk
==========================================================

The port correlation own check (``make check-ports``) failed on the grade's release layout, on the 44 ``reg_clk``
ports at the slow corner (Revision 2.0: closing the grade and the release, section Own checks of the grade). Run
``g100-port`` takes the routed build of release 2.0 (final DEF ``df9d907c3d08b32c``) and its sign-off output, and
reruns the flow with the fix at 8 threads (``make g100-make TARGETS=check-ports``, 4 min 14 s).

Cause
-----

Sign-off takes its reference register on the final layout, in a session of one corner, from the register
nearest the mean arrival of every register of the clock, each at its active edge. ``reg_clk`` clocks 49 rising
flops and the scan lockup latch ``scan_lockup_7`` (``dlxtn_1``), which the falling edge opens and which arrives
about 50 ps ahead of the flops' mean. The flow's ``port_reference`` counted the rising flops alone. Two flops of
the register port stand almost equally far from the mean on either side of it, and the latch moves the mean by
1 ps, which decides between them:

================================= ========================= =========================
Late arrival at ss, final layout  Rising flops only (49)    With the latch (50)
================================= ========================= =========================
mean                              2.3735 ns                 2.3725 ns
``u_regport.held_addr[2]``        2.3896 ns, 16.2 ps off    17.2 ps off
``u_regport.held_wdata[0]``       2.3570 ns, 16.5 ps off    15.4 ps off
reference                         ``held_addr[2]``          ``held_wdata[0]``
================================= ========================= =========================

The two flops stand in leaf clusters 33 ps apart, which is the difference that the check reported. The pick is
not written by any stage. Each session ranks the registers anew on its own parasitics, and the clock tree stage of
release 2.0 took ``u_regport.held_write``, not ``held_wdata[0]``. ``core_clk`` has no register on its falling
edge, so its reference is unchanged.

Fix
---

The grade's design settings set ``port_mean_falling_edge``, and ``port_reference`` (``flow/load.tcl``) then
counts the registers of the falling edge in the mean, at the late arrival of that edge, as sign-off does.
The ranking still takes the rising flops. Without the variable the procedure runs the same commands as
before, so the revisions of release 1.2 are unchanged.

The stamps rebuilt the grade from the floorplan, because the flow's common script and the grade's settings
changed. The clock tree, shift hold and global route stages took the same references as in release 2.0, and
every layout stage gave its DEF again, so sign-off's figures of release 2.0 still hold and were not rerun::

    flow: reg_clk registers at the falling edge in the mean: 1
    flow: reg_clk port budgets from u_regport.held_wdata[0]$_DFF_P_/CLK, 0.015 ns off the mean of 2.372 ns, outputs from 2.357 and 0.759 ns
    port correlation 10.0: setup at ss, 132 ports (61 outputs), largest difference -0.8 ps at in_sob (flow 0.9999, sign-off 1.0007 ns)
    port correlation 10.0: hold at ff, 130 ports (61 outputs), largest difference +10.6 ps at out_i[1] (flow 0.3253, sign-off 0.3147 ns)
    port correlation 10.0: PASS, every port within 20 ps

Results
-------

=============================================== ======================== ========================
Figure                                          Release 2.0              ``g100-port``
=============================================== ======================== ========================
flow's ``reg_clk`` reference, final layout      ``held_addr[2]``         ``held_wdata[0]``
largest setup difference at ss                  −33.4 ps (reg_wdata[10]) −0.8 ps (in_sob)
setup ports over 20 ps                          44                       0
largest hold difference at ff                   +10.6 ps (out_i[1])      +10.6 ps (out_i[1])
``reg_clk`` ports, hold difference at ff        within 0.5 ps            −7.0 to +7.2 ps
final DEF                                       ``df9d907c3d08b32c``     ``df9d907c3d08b32c``
=============================================== ======================== ========================

Port slacks in ns, the flow's before and after against sign-off's on the same layout:

============== ======= =========== ========== ========
Port           Check   Before      After      Sign-off
============== ======= =========== ========== ========
reg_wdata[10]  setup   19.9436     19.9762    19.9770
reg_addr[0]    setup   19.9332     19.9659    19.9660
reg_ack        setup   19.7306     19.6980    19.6981
reg_rdata[0]   setup   19.6136     19.5810    19.5813
reg_wdata[11]  hold    0.1415      0.1349     0.1418
reg_ack        hold    0.5145      0.5211     0.5142
============== ======= =========== ========== ========

The flow's common script is an input of every stage, so the base, ECO and metal revisions of release 1.2 were
rebuilt from the floorplan on as well (``make metal``, 12 min 23 s). They gave their final DEFs again
(``c6955cd77f201b5a``, ``99efaf8ea479a3a7`` and ``9b43b32a389ca3fd``).

Open
----

* Sign-off takes its hold reference at the fast corner, ``u_regport.held_wdata[3]``, in the other leaf cluster,
  while the flow times both corners from the slow corner's pick. The ``reg_clk`` ports' hold figures are now up to
  7.2 ps off sign-off's, where they agreed within 0.5 ps. An input takes one reference pin for both corners.
* The hand-off constraints (``views/madrid_sbf.func.sdc``) are written in a session of one corner, where the
  constraints' own pick counts the rising flops alone. They still name ``u_regport.held_addr[2]``.
* Only the slack rows of release 2.0's sign-off were compared. No sign-off command was run.
