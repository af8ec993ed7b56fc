Timing ECO to 80 MHz
====================

The ECO revision takes the routed and signed-off base (commit ``bd2811f``, run ``drop2`` of ``drop_fix.rst``)
from 12.987 ns to 12.5 ns with one round of ``eco/round.tcl``. The development runs that built the stage are in
``eco_development.rst``. The ECO of the first base revision is summed up at the end.

Start: the base at 12.5 ns
--------------------------

The sign-off command timed the routed base with the ECO's configuration at 12.5 ns (run ``drop2_at_12p5``,
``--only slack,electrical``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    figures: period_ns=12.5 setup_slack_ns=0.074273 hold_slack_ns=0.11666

So the base already meets 12.5 ns at sign-off, by 74 ps. The worst setup endpoints at ss on that run's
parasitics (``scripts/worst_endpoints.tcl``), by class:

====== ================= ====================================================== ===================================
Slack  Class             Endpoint                                               Start
====== ================= ====================================================== ===================================
+0.074 port              ``scan_out[6]``                                        ``u_output.gen_entry[1].word[17]``
+0.152 port              ``scan_out[5]``                                        ``u_output.u_corrector`` step 11
+0.182 CORDIC step       ``u_output.u_corrector.scale_x_high[30]`` and ``[29]`` ``u_output.u_corrector`` step 14
+0.225 lag product       ``u_estimator.g_lag_product[0].u_lag.im_re_low[23]``   ``u_estimator.term_n_im[0]``
+0.250 port              ``scan_out[0]``                                        ``u_estimator.g_lag_product[0]``
====== ================= ====================================================== ===================================

No divider step, SRAM read, read-data bus, hold, slew or load endpoint is among them. The router's own timing,
with its margin of 0.05 ns, reads the same layout more pessimistically and lists ten ends: the same three ports
(−0.133, −0.059 and +0.043 ns) and seven internal ends of the lag products and the corrector (−0.013 to
+0.043 ns). The difference at the ports comes from the reference register of the port budget, which the router
picks from the slow and fast corners together (``eco_development.rst``).

The round
---------

The functional pass resized 6 cells and moved 2: two gates of lag product 0, an inverter of the estimator's
lag-product inputs, two gates of the corrector's step 14 path, and the output buffer of ``scan_out[5]``. The
inverter and the output buffer were also moved. The shift pass found nothing
under its margins and changed nothing. 21 nets were routed again, with no router violation and no antenna.
The running total of touched instances is 8 of 1,500.

===================================== =============== =============== ==================================
Figure                                Base            ECO             Run
===================================== =============== =============== ==================================
setup at 12.5 ns, ss, sign-off        +0.074 ns       +0.064 ns       ``drop2_at_12p5``, ``drop2_eco``
worst internal endpoint at 12.5 ns    +0.182 ns       +0.304 ns       the same, by the endpoint report
router's ends under 0.05 ns           10              3 (ports)       round log
hold, sign-off                        +0.117 ns       +0.117 ns       the same
touched instances                     0               8               round log, sign-off ``goals``
frozen (ports, logic, pins, pin       not run         pass, 8 of 8    ``drop2_eco``
order, outline, clock tree, met5)
===================================== =============== =============== ==================================

The ECO raised the internal margin from 0.182 to 0.304 ns. The worst end stays ``scan_out[6]``, which sign-off
reads 10 ps worse after the round (+0.064 ns), and the round's own timing moved it from −0.133 to −0.142 ns. No
cell on that path was touched, and the cause of the 10 ps was not traced. The repair found no edit that it
could make on that path: the port is driven from the last flop of a scan chain, which the frozen clock tree
keeps in place.

Equivalence
-----------

The round's netlist is proved equal to the base's routed netlist, register by register, by the equivalence job
of ``tools/equiv_netlists.sh`` (``make eco-equiv-base``, EQUIVALENT in a few seconds). The sign-off command's
``equiv`` check proves it against the base's synthesized netlist and its ``rtl`` check against the RTL, in the
whole run of the ECO configuration (``drop2_eco``, SIGNOFF PASS, 30 checks). The direct job against the RTL
ends without an answer on every routed netlist (see ``tools/README.rst``), so ``make eco-signoff`` leaves it out.

The ECO on the first base revision
----------------------------------

On the first base revision (commit ``22d576a``, before the drop fix) the base met 12.5 ns at sign-off by
0.5 ps, and one round of the same stage resized 38 cells and moved 16 (54 touched), all on the estimator's
accumulator and lag-product paths and on the way to ``scan_out[0]`` and ``scan_out[6]``. Its whole run ``eco``
gave SIGNOFF PASS, 30 checks, with +0.0056 ns of setup. That revision is superseded.
