First layout pass
=================

The first full-size netlist went from placement to a routed, filled layout and a GDS on the
working trees between commits ``f4b933f`` and ``2176b85``. Each stage takes seconds to a minute at 41,000 cells, so
every idea was judged at placement, the clock tree or global route before detailed routing. The figures are at the
slow corner (ss, 1.60 V, 100 C) with the flow's own estimates unless a row says otherwise.

Placement and the trial period
------------------------------

Without timing repair, the placed design missed by 0.94 ns at 12.987 ns and by 1.43 ns at 12.5 ns. The worst paths
were inside the estimator's lag multipliers (a 16 x 8 partial product with its Booth select nets at 1 ns of slew)
and the corrector's CORDIC steps, where one sign bit selects 60 adder inputs. Both are fan-out and sizing faults
that repair removes, not logic depth: a trial ``repair_timing`` on the same placement reached +0.22 ns at 12.5 ns
in 4 s. The placement stage now repairs setup with a 0.4 ns margin at 12.5 ns and reaches about +0.5 ns there, so
the RTL was left as it was.

::

    u_estimator.g_lag_product[0].u_lag.re_re_high[23]  required 11.598  arrival 13.025  slack -1.427 (12.5 ns, before repair)

Global route (DR-7)
-------------------

The first global route overflowed by 16,224 tracks. About 4,900 logic cells had been placed in the 20 um strips
at the core edge, and their nets ran round the macros along the die edges and up the 60 um address gaps, while the
SRAM view blocks met1 to met4 over the whole macro. Hard placement blockages over the strips (the port 1 tie cells
and taps are placed there before them), soft blockages over the gaps and in front of each gap mouth, and lower
global-route adjustments took it to zero. Padding the multiplier cells and a lower placement density were tried
and made it worse. The partner and drain buses of DR-7 did not appear among the congested nets.

============================================= ============ =========== ==================
Run                                           Overflow     WNS 12.5    Cell area (um2)
============================================= ============ =========== ==================
first placement, 236 um channel               16,224       −3.79       479,227
strips blocked, 280 um channel                1,032        −0.35       526,240
met1 adjustment 0.40                          352          −0.35       526,240
after the tree, edge rows closed              0            +0.08       576,800
============================================= ============ =========== ==================

Clock tree
----------

The tree builder alone gave core_clk insertion of 3.47 to 3.76 ns with 10 to 12 levels, over the 3.5 ns limit.
The latest sinks sat behind clock gates whose registers spread over 1.6 mm of the channel. Each gate is now copied
beside every group of at most 20 of its registers within 200 um (651 copies of 131 gates), the tree uses clkbuf_8
and clkbuf_16, and reg_clk is delayed at its root to core_clk's mean arrival. Without that delay the shift mode,
which runs both clocks from one source, missed hold by 1.03 ns between the clocks. The routed tree reached 3.33 ns
at ss, 1.85 ns at tt and 1.26 ns at ff at the 280 um channel.

Routing, antennas and the SRAM pins (DR-6)
------------------------------------------

Detailed routing on met1 to met4 ends with no router violation. The layout's copy of the SRAM view gives each input
pin a gate area, so antenna repair protects the macro inputs too (42 diodes, no violation after routing). Each
address pin has its own buf_8 beside it, and the worst slew at an SRAM address pin is 0.097 ns at ss (flow check,
extracted parasitics), within the 0.1 ns that the constraints set.

What failed or was left open
----------------------------

The first routed layout failed sign-off on 38 ports without their own buffer and on the shift-mode hold above, and
both were mended before the first whole sign-off run on the next layout. The outline was then raised from a 280 to
a 307 um channel to hold 45% utilization of the routed cell area (48.2% before), and the taller tree rose to
3.515 ns at ss, over the limit. That is the open item of the clock tree at the time of this record.
