Revision 1.1: power recovery
============================

Revision 1.1 gates each SRAM's clock to its accesses, and mends the flow weaknesses that release 1.0 listed as
open: the flow's port timing, its slew report, the clock arrival spread and the scan chain ends. Both revisions
were rebuilt from the RTL and signed off at the targets of release 1.0. The review of the change is in the
design review page (section Revision 1.1: power recovery, DR-14 and DR-15).

Runs
----

=============== ========= ==============================================================================
Run             Commit    What was run
=============== ========= ==============================================================================
``release``     e62d912   release 1.0: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
                          (``release.rst``); the before figures
``r10``         e62d912   release 1.0 rebuilt on this machine: the flow and the ECO gave the same final DEF
                          checksums as ``release`` (base ``de0a452166d08466``, ECO ``80cf82c6a3f2d809``);
                          the sign-off command with ``--only power`` on both configurations and
                          ``--only slack`` on the base, for the table by part and the SRAM figures
``power1``      d79c62f   ``make signoff SIGNOFF_ARGS=--record``: the base passed the sign-off command,
                          and the own layout check failed (utilization 45.6%); stopped in the ECO's
                          sign-off, whose checks up to ``rtl`` had passed
``trial1``      6697207   the flow from the floorplan on, with the router's setup repair after the clock
                          tree kept to a few cells at a time, and the sign-off command with
                          ``--only slack,electrical,clocks,power,ir``
``power2``      6697207   ``make signoff SIGNOFF_ARGS=--record`` on the build of ``trial1``: both
                          revisions signed off, every own check passed, ``signoff.csv`` written; the
                          after figures (about 130 minutes)
=============== ========= ==============================================================================

Every layout step ran at 8 threads. ``power2`` took the stages of ``trial1`` as they were, since a stage is
redone only when its inputs' content changes, and ``trial1`` had redone every stage from the floorplan on with
the content of commit ``6697207``. The synthesized netlist of both came from ``power1``, on the same RTL.

Power by part
-------------

The sign-off power check (workload, tt) by part, from its instance table (``make power-parts``). 40 mW of
each total is the fixed 5 mW of each SRAM. The SRAM view charges its energy at each edge of ``clk0``, whatever
``csb0`` is, and release 1.0 clocked every macro in every cycle while a macro is accessed in about a quarter of
them.

======================= ========== ========== ========== ==========
Part                    Base 1.0   Base 1.1   ECO 1.0    ECO 1.1
======================= ========== ========== ========== ==========
SRAM views, ``clk0``    17.18      3.97       17.85      4.11
clock buffers           9.29       9.24       9.65       9.60
clock gates and copies  5.37       5.53       5.58       5.74
scan flops              8.23       8.16       8.55       8.47
remaining cells         7.37       7.56       7.68       7.88
fixed SRAM power        40.00      40.00      40.00      40.00
total                   87.45      74.45      89.31      75.80
goal                    none       ≤ 78.0     none       ≤ 80.0
======================= ========== ========== ========== ==========

Figures in mW; runs ``r10`` (1.0) and ``power2`` (1.1). The 1.0 totals equal those of ``release``, and the
base 1.0 parts those of the requirements' table to 0.01 mW. The ECO revision runs the workload at 12.5 ns.

The gate cut the SRAM views' part by 13.21 mW in the base. The gates' part grew by 0.16 mW, with the eight
new gates and 91 more gates and copies in all (1,788 against 1,697). The clock buffers number 1,220 against
1,304.

Margins
-------

================================ ================= ================= ================= =================
Figure (sign-off)                Base 1.0          Base 1.1          ECO 1.0           ECO 1.1
================================ ================= ================= ================= =================
setup at ss                      +0.561 ns         +0.832 ns         +0.064 ns         +0.385 ns
worst setup end                  ``scan_out[6]``   ``scan_in[6]``    ``scan_out[6]``   ``scan_in[4]``
worst internal setup at ss       +0.669 ns         +0.888 ns         n/a               +0.505 ns
worst output setup at ss         +0.561 ns         +1.159 ns         +0.064 ns         +0.671 ns
hold, both modes, ss and ff      +0.117 ns         +0.135 ns         +0.117 ns         +0.135 ns
core_clk port skew at ss         0.388 ns          0.190 ns          n/a               0.194 ns
clock-pin slew at tt             127 ps            134 ps            127 ps            134 ps
static IR drop, vccd1            0.29%             0.27% (4.9 mV)    0.30%             0.28% (5.1 mV)
utilization (own)                45.2%             45.2%             45.2%             45.2%
touched instances                n/a               n/a               8                 23 (15 resized, 8 moved)
================================ ================= ================= ================= =================

Periods: 12.987 ns for the base, 12.5 ns for the ECO revision. Figures of release 1.0 are from ``release``
and, for the internal setup of the base, from ``r10``; n/a marks a figure not measured here. No margin was given
away. Setup of the base grew by 0.27 ns: in release 1.0 it was set by ``scan_out[6]``, driven from the last
flop of a chain at the east end, and the chains now end near their pins (below). The worst end of the base is
now the way from ``scan_in[6]`` into the first flop of chain 6, whose capture clock is early. Hold grew by
18 ps.

SRAMs and their clock gates
---------------------------

Each ``sbf_sram`` has one ``sbf_clock_gate`` (``sdlclkp_4``) with ``scan_en`` as its test enable; the clock
tree step leaves it as the macro's only load, beside the ``clk0`` pin in the channel. The worst slacks around the
macros, from the sign-off command's timing tables (``make sram-margins``):

=========================================== ===================== =====================
Group                                       Base 1.0 (``r10``)    Base 1.1 (``power2``)
=========================================== ===================== =====================
macro inputs, setup at ss                   +4.819 ns             +5.948 ns
macro inputs, hold at ff                    +0.319 ns             +0.320 ns
read data from the macros, setup at ss      +3.266 ns             +3.169 ns
read data from the macros, hold at ff       +6.771 ns             +6.685 ns
SRAM clock gate enables, setup at ss        n/a                   +6.730 ns
SRAM clock gate enables, hold at ff         n/a                   +0.668 ns
=========================================== ===================== =====================

The review estimated the macros' input hold at ff at about +0.1 ns with the gate's delay. It measures +0.320 ns
(``din0[31]`` of ``u_sram4``), within 1 ps of release 1.0. The gate is a sink of the tree builder's trees, one
cell above the macro as the registers' gates are, so the macros' clock arrives with the registers': 2.10 to 2.44
ns at ss against 1.98 to 2.53 ns over every clock pin (``reports/clock_spread.txt``). The read data lose 97 ps of setup to the new placement, with 3.17 ns left.
These figures rest on the SRAM's typical view with a 10% derate, as in release 1.0.

Flow timing against sign-off
----------------------------

The layout tool took the port budgets' reference register before any parasitics were read and, with both
corners loaded, ranked the registers over both, so in release 1.0 it read ``scan_out[5]`` 0.245 ns worse than
sign-off, and the ECO repaired port ends that sign-off passed. Each stage now reads the constraints again once
its parasitics are loaded, and with two corners loaded the flow names the register nearest the slow corner's
mean arrival itself, as sign-off does in its one-corner session (``port_reference`` in ``flow/load.tcl``). The
layout tool also bounds an output by the reference's early arrival for setup and its late one for hold, the
other way round from sign-off, which read every output 0.225 ns worse at ss, so the flow times outputs from
the clock less the reference's late arrival at ss and its early arrival at ff. The ECO reads the same
parasitics and constraints.

``make check-ports`` compares every port's slack in the flow (``flow/ports.tcl``, the final DEF with OpenROAD's
extraction) with sign-off's on the same layout:

============ ============================ ==================================== ====================================
Revision     Check                        Largest difference                   Result
============ ============================ ==================================== ====================================
base 1.1     setup at ss, 131 ports       −1.2 ps at ``in_ready``              pass, within 20 ps
base 1.1     hold at ff, 130 ports        +13.4 ps at ``reg_rdata[15]``        pass, within 20 ps
ECO 1.1      setup at ss, 131 ports       −1.1 ps at ``in_ready``              pass, within 20 ps
ECO 1.1      hold at ff, 130 ports        +13.4 ps at ``reg_rdata[15]``        pass, within 20 ps
============ ============================ ==================================== ====================================

With the layout tool's own extraction in place of OpenROAD's, the same check failed with 27 setup ports over
20 ps, which is how it was seen to fail.

The flow's slew report
----------------------

Release 1.0's flow did not list the 0.755 ns at the far trunk's taps that sign-off found on commit
``4e85fbd``, because the flow timed the routed layout on the layout tool's own extraction. That read 0.724 ns
there, 3 to 7% less capacitance than sign-off's extractor on the trunks and 0.92 to 1.31 times its
capacitance net by net, and the platform's via resistances are a ninth (via3) to a sixty-fifth (via4) of the
kit's, which gave 6 ps of that slew. With sign-off's parasitics read into the flow's session, its report listed
the same three taps at the same slews. The flow now extracts the routed layout with OpenROAD and the kit's
contact and via resistances (``flow/extract.tcl``), and the routed timing stage fails on any slew, load or
fanout violation. On ``power2`` the far trunk's taps read 0.735 ns at their inputs in the flow's table
(``reports/clock_spread.txt``), and sign-off found no pin over 0.75 ns.

Clock spread
------------

The core_clk arrivals at ss, from the final DEF and the slow corner's extraction without derates
(``make clock-spread``), by part of the tree: port to tap (trunk buffers, trunks and taps), tap to sink (the
tree builder's trees) and sink to pin (the gates, gate copies and leaf drivers). Share is each part's share of
the arrival variance.

============== ================================ ================================
Part           Release 1.0 (``r10``)            Base 1.1 (``power2``)
============== ================================ ================================
port to tap    0.929 to 1.370 ns, share 0.83    1.054 to 1.383 ns, share 0.74
tap to sink    0.616 to 0.757 ns, share 0.11    0.607 to 0.802 ns, share 0.16
sink to pin    0.217 to 0.452 ns, share 0.06    0.230 to 0.462 ns, share 0.10
total          1.829 to 2.532 ns (0.703 ns)     1.980 to 2.529 ns (0.549 ns)
u_estimator    0.703 ns                         0.533 ns
============== ================================ ================================

The trunks make most of the spread: with a ``clkbuf_16`` on every trunk, the taps of the nearest trunk of each
half put the clock out about 0.4 ns ahead of the far ones. The nearest trunk of each half is now driven by a
``clkbuf_8``, sized to its short wire, and the earliest tap output moved from 0.929 to 1.054 ns while the
latest stayed at 1.37 to 1.38 ns. The whole spread narrowed from 0.703 to 0.549 ns. The tree builder's trees
and the gates spread by 0.195 and 0.232 ns against 0.141 and 0.235 ns, and their share of the variance grew
as the trunks' fell.

What was tried and not kept, each on a trial layout:

* a ``clkbuf_8`` on the middle trunks as well: 0.80 ns of slew at their taps, over the 0.75 ns limit;
* a ``clkbuf_4`` on the nearest trunks: about 1.0 ns of slew at their taps;
* (not on the clock network) repair of the data nets at a maximum wire length of 700 um: the ways from the
  scan inputs lost 0.675 ns;
* smaller gate copies: the copies' part is 5.53 mW, and each copy already drives a group sized to its load
  (at most 0.036 pF), so no report showed waste there. Change 1 alone met both power goals, so the copies
  and the leaf drivers were left as they were.

The port skew of core_clk at ss fell from 0.388 to 0.190 ns. In release 1.0 the earliest port register,
``u_writer.port_taken``, arrived 0.388 ns before the mean; in the base of revision 1.1 the earliest,
``u_estimator.g_lag_sum[1].lag_re[36]``, arrives at 2.108 against a mean of 2.298 ns.

Scan chain ends
---------------

Each chain now ends on the core_clk flop nearest its ``scan_out`` pin, 472 to 514 um from it in ``power2``, since the pins
stand at the foot of the centre gap and the nearest flops are in the channel above the bank 1 macros. Each slab
is taken outwards from its edge nearer the centre gap, so that the way from ``scan_in`` stays short too. The
worst output setup at ss is now +1.159 ns (``scan_out[7]``) in the base, and no scan output sets the
functional margin of either revision.

The 10 ps that ``scan_out[6]`` lost in the release 1.0 ECO, with no cell on its path touched, came from
coupling. The ECO resized and moved ``output8929``, so its net ``net9884`` was routed again, on met4 beside
``net9878``, the last long wire of the ``scan_out[6]`` path, for 451 um. ``net9878`` then read 130.7 fF
against 121.0 fF before, and swapping that net's SPEF alone between the two layouts moves the slack by 10 ps.
The reference register and the clock were the same in both.

The utilization miss of ``power1``
----------------------------------

``power1`` signed off the base (setup +0.818 ns, hold +0.136 ns, 74.53 mW), but the own layout check found
45.6% utilization, over the 45.5% bar. The final layout held 621,083 um2 of cells and taps against 615,376 in
release 1.0. Stage by stage, the clock tree stage made the difference: 83 more gate copies (+1,869 um2), which
follow the new placement, and its setup repair. With the port budgets timed as sign-off times them, seven ends
lay under that stage's 0.3 ns margin at 12.5 ns, and the router's setup repair then sized 2,292 cells of the
design together, 1,862 of them up (its message RSZ-9969). In release 1.0 the same repair had stopped at once on
``scan_out[6]``, which it could not mend, and changed nothing. The repair is now kept to steps that change a
few cells at a time (``tools/flow_repair.tcl``). ``trial1`` placed the same cells (the same placed DEF
checksum) and ended at 616,023 um2, 45.2%, with 0.346 ns of setup at 12.5 ns by the flow's routed timing
against 0.331 ns before.

ECO revision
------------

The ECO ran one round on the routed base of ``power2``. Its functional pass found eight ends under its 0.5 ns
setup margin at 12.5 ns by the layout tool's timing: three from the scan inputs (0.346 to 0.406 ns) and five
in the estimator and the solver (0.400 to 0.495 ns). It resized 15 cells and moved 8, and left two scan-input
ends under the margin (0.384 and 0.423 ns); the shift pass found nothing under its margins. The sign-off command
gave SIGNOFF PASS with 29 checks passed (``frozen`` 8 of 8, 23 touched instances of 1,500), setup +0.385 ns at
``scan_in[4]``, the worst internal end +0.505 ns, the worst output +0.671 ns (``scan_out[7]``) and hold
+0.135 ns. The round's netlist is EQUIVALENT to the base's routed netlist (own job), and every own check passed
on the ECO layout.

In release 1.0 the ECO revision's margin was +0.064 ns, set by ``scan_out[6]``. No scan output sets it now:
the ports' worst is the way in from ``scan_in[4]``, a test path, and the functional ends keep at least
+0.505 ns at 12.5 ns.

Picture
-------

``units.png`` shows the routed base of ``power2`` coloured by unit.

Open
----

* The SRAM figures at ss and ff, the power and the IR drop rest on the SRAM's typical view and the 5 mW figure,
  so they are estimates.
* The gate copies and leaf drivers were not resized; their part was not shown to waste power.
* The ways from the scan inputs into their chains' first flops set the base's margin, counted from an early
  capture clock; they are test paths, and the functional margin of the base at 12.987 ns is larger.
