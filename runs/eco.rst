Timing ECO to 80 MHz
====================

The ECO revision takes the routed base (commit ``6cab2db``, the layout of ``runs/base_closure.rst``) from
12.987 ns to 12.5 ns with one round of ``eco/round.tcl``. The development runs that built the stage are in
``eco_development.rst``.

Start: the base at 12.5 ns
--------------------------

The sign-off command timed the routed base with the ECO's configuration at 12.5 ns (run ``base_at_12p5``,
``--only slack,electrical``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    figures: period_ns=12.5 setup_slack_ns=0.000492 hold_slack_ns=0.13109

So the base already meets 12.5 ns at sign-off, by half a picosecond. The ten worst setup endpoints at ss on that
run's parasitics (``scripts/worst_endpoints.tcl``), by class:

====== ================= ======================================== ============================
Slack  Class             Endpoint                                 Start
====== ================= ======================================== ============================
+0.000 port              ``scan_out[6]``                          ``u_output.gen_entry[2]``
+0.006 port              ``scan_out[0]``                          ``u_estimator.g_lag_sum[2]``
+0.105 port (scan input) ``u_estimator.u_cross.im_im_low[1]`` SCD ``scan_in[3]``
+0.140 port (scan input) ``u_solver...u_store.value[22]`` SCD     ``scan_in[5]``
+0.179 port              ``scan_out[5]``                          ``u_output.u_corrector``
====== ================= ======================================== ============================

No CORDIC or divider step, SRAM read, read-data bus, hold, slew or load endpoint is among them. The router's own
timing reads the same layout more pessimistically: worst −0.240 ns at ``scan_out[0]``, with 21 setup endpoints
under its 0.05 ns margin: the 2 ports and 19 internal endpoints (7 of the estimator's accumulators, 11 lag
products and one corrector step) at −0.183 to +0.045 ns. The difference at the ports comes from the reference register of the port budget,
which the router picks from the slow and fast corners together (``eco_development.rst``).

The round
---------

The functional pass resized 38 cells and moved 16, all on the estimator's accumulator and lag-product paths
and on the way to ``scan_out[0]`` and ``scan_out[6]``. The flops that launch the port paths are clock sinks and
stay where they are. The shift pass found nothing under its margins and changed nothing. 118 nets were routed
again, with no router violation and no antenna.

===================================== =============== =============== ==================================
Figure                                Base            ECO             Run
===================================== =============== =============== ==================================
setup at 12.5 ns, ss, sign-off        +0.000492 ns    +0.0056 ns      ``base_at_12p5``, ``eco_try``
worst internal endpoint at 12.5 ns    +0.133 ns       +0.266 ns       the same, by the endpoint report
hold, sign-off                        +0.131 ns       +0.131 ns       the same
touched instances                     0               54              round log, sign-off ``frozen``
frozen (ports, logic, pins, pin       not run         pass, 8 of 8    ``eco_try``
order, outline, clock tree, met5)
===================================== =============== =============== ==================================

The ten worst setup endpoints after the round at 12.5 ns are two ports (``scan_out[0]`` +0.006 ns,
``scan_out[6]`` +0.010 ns), four scan inputs to SCD pins (+0.104 to +0.266 ns), ``scan_out[5]`` (+0.179 ns) and
three internal endpoints of the solver and corrector (+0.266 to +0.283 ns). The ports set the margin. They are
driven from the last flop of a scan chain through large inverters and the port buffer, so what is left to an
ECO there is moving that flop, which the frozen clock tree forbids.

Equivalence
-----------

The round's netlist is proved equal to the base's routed netlist, register by register, by the equivalence job
of ``tools/equiv_netlists.sh``. The sign-off command's ``equiv`` check proves it against the base's synthesized
netlist and its ``rtl`` check against the RTL, in the whole run of the ECO configuration (``eco``, SIGNOFF PASS, 30 checks). The direct
job against the RTL ends without an answer on every routed netlist (see ``tools/README.rst``).

The whole runs of both configurations are in the README's table.
