Madrid-SBF integration
======================

``madrid_sbf`` is a flat sky130hd block of 3,014.38 x 1,224.00 um with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in two rows and all logic in the channel between them. Its signals
are routed on met1 to met4, and its supplies are brought out on met5. This guide gives what you need to place
the block in a top level: its pins, its clocks, the views of each revision and how they are made, and its
supplies.

Revisions
---------

The block is delivered in three revisions with the same outline, pins, macros, power grid and clock tree.

=========== ============ ====================================================================================
Revision    core_clk     Made by
=========== ============ ====================================================================================
base        12.987 ns    the flow from RTL to GDS (``make gds views``), views in ``build/madrid_sbf/views``
ECO         12.5 ns      the timing ECO on the base's routed database (``make eco eco-views``), views in
                         ``build/madrid_sbf_eco/views``
metal       12.5 ns      status bit 7 by metal alone on the ECO revision's routed database (``make metal
                         metal-views``), views in ``build/madrid_sbf_metal/views``
=========== ============ ====================================================================================

The ECO resizes, adds and moves standard cells only, and the metal revision changes only wires on met1 to met4
and the connections of spare cells, so the pins, the abstract's outline and the supply pins are the same in all
three. The metal revision's function differs in status bit 7, which reads 0 in the other two. Take every view of one revision from that revision's folder, because the netlists,
parasitics, timing models and insertion delays differ.

The 100 MHz grade of revision 2.0 is a block of its own: ``make g100`` writes its layout and views to
``build/madrid_sbf_g100`` and ``build/madrid_sbf_g100/views``, with the same files as below. It has the same pins,
pin sides, supplies and power grid pitch as release 1.2 and the function of the metal revision, but a larger
outline of 3,041.06 x 1,272.96 um (a channel of 391.72 um and a centre gap of 130.82 um), ``core_clk`` at 10.0 ns
in the functional mode and its own clock tree. Its south pins lie in the 130.82 um centre gap, and its met5
supply pins continue at the same pitch over its taller die. Its insertion delay reaches 2.53 ns at ss.

Pins
----

Every signal pin lies on the die edge. The horizontal pins are on met3 and the vertical pins on met2.

=============================================== ======= ===============================================
Pins                                            Edge    Position
=============================================== ======= ===============================================
``in_valid``, ``in_ready``, ``in_i``, ``in_q``, west    within the channel, 10 um clear of the macros
``in_sof``, ``in_sob``
``out_valid``, ``out_ready``, ``out_i``,        east    within the channel, 10 um clear of the macros
``out_q``, ``out_sof``, ``out_eof``
``core_clk``, ``core_rst_n``, ``reg_clk``,      south   in the 104.14 um gap between macro columns 1 and 2
``reg_rst_n``, ``reg_*``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``
=============================================== ======= ===============================================

Every input and output that switches has a buffer of its own next to its pin. The port budgets, drivers and
loads are those of ``constraints/interface.sdc``.

Clocks
------

============ ====================================== ================== =========================
Clock        Functional mode                        Shift mode         Registers
============ ====================================== ================== =========================
``core_clk`` 12.987 ns (base), 12.5 ns (ECO, metal) 50 ns              all but the register port
``reg_clk``  40 ns, asynchronous to core_clk        50 ns, same source the register port
============ ====================================== ================== =========================

Port budgets count from the register whose clock arrival is nearest the mean arrival of the registers, as the
constraints state. Each SRAM's clock passes a clock gate beside its ``clk0`` pin, which opens only in the cycles
that access the macro and is open throughout the shift mode. The reg_clk tree is
delayed at its root to the mean arrival of the core_clk tree, so that the two clocks can be driven from one
source in the shift mode. The ECO does not touch the clock tree, so the revisions have the same arrivals to
within the load of the resized cells on the clock pins. The metal revision adds one flop to the status
register's gated leaf, whose latest arrival at ss moves from 2.229 to 2.250 ns, and one to a free-running leaf
beside it.

The insertion delay of each group of clock pins is written with the views to ``views/insertion_delay.txt`` of
each revision, for every corner and mode. The groups are the flops of each
unit (``u_writer``, ``u_store``, ``u_estimator``, ``u_solver``, ``u_output``, ``u_regport``, ``u_regfile``
and the top), the SRAM clock pins and the registers on port paths. The arrivals are taken from the extracted
layout without the derates of the constraints, and no pin may be later than 3.5 ns. Use these figures when you
balance the top's tree against the block.

Views
-----

``make views`` writes the base's hand-off views to ``build/madrid_sbf/views`` from the final database,
``make eco-views`` the ECO revision's to ``build/madrid_sbf_eco/views`` and ``make metal-views`` the metal
revision's to ``build/madrid_sbf_metal/views``. Each folder holds the following, and
the GDS is ``final.gds`` one folder up.

=========================== =================================================================================
File                        Content
=========================== =================================================================================
``madrid_sbf.lef``          abstract with pins, obstructions and the supply pins at the met5 stripe ends
``madrid_sbf.v``            final netlist, with the scan chains, the clock tree, fill and taps
``madrid_sbf_CORNER.lib``   timing model of the block at the corner
``madrid_sbf_CORNER.spef``  parasitics of the corner
``madrid_sbf.func.sdc``     functional constraints, as the layout was timed
``madrid_sbf.shift.sdc``    scan shift constraints
``insertion_delay.txt``     insertion delay of each clock pin group at each corner and mode
=========================== =================================================================================

Each corner is written in a session of its own, because a session with several corners loaded gives the fast
model the slow corner's clock-to-output. The models are made from a copy of the functional constraints without
the ``set_driving_cell`` lines, which would tie the model's input slews to the slow library.

========== ===================== =======================================
Corner     Cell library          Extraction rules
========== ===================== =======================================
slow       ``ss_100C_1v60``      ``rules.openrcx.sky130A.max.calibre``
typical    ``tt_025C_1v80``      ``rules.openrcx.sky130A.nom.calibre``
fast       ``ff_n40C_1v95``      ``rules.openrcx.sky130A.min.calibre``
========== ===================== =======================================

The SRAM has a typical Liberty view only. Every SRAM figure at the slow and fast corners, in the models and in
the insertion table, is therefore an estimate, with a 10% derate on the macro's delays.

The layout reads a run-time copy of the SRAM LEF, ``build/madrid_sbf/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef``,
that gives each input pin an ``ANTENNAGATEAREA`` of 0.06 um2 so that the nets into the macros are checked for
antennas. Name that copy wherever the macro's LEF is asked for. The layout also reads a copy of the SRAM
Liberty view that holds the address pins to 0.1 ns of slew in place of the view's 0.04 ns.

Supplies
--------

The supplies are ``vccd1`` and ``vssd1``. The block has met1 rails and met4 stripes (1.6 um at a 27.14 um pitch)
over its rows, and met5 stripes of 1.6 um at a 27.2 um pitch over the whole die, which also join each macro's
met4 ring. The met5 stripes run from the west die edge to the east die edge, alternating between the two
nets, and the block covers all of its area with them. met5 is the top metal of the kit, so nothing can cross
the block from above. Your grid joins the block at the stripe ends: the last 5 um of each stripe at the west
and east edges is a supply pin (88 pin shapes on ``vccd1`` and 90 on ``vssd1`` in the release 1.2 abstracts of run
``rel12``), and your met5 stripes should meet them end to end at the same pitch and offset (the first stripe, on
``vssd1``, has its centre 19.04 um above the die's south edge). No signal of the block uses met5.

The static drop inside the block, fed at those pin shapes alone, is 0.27% (4.9 mV on ``vccd1``) at 74.45 mW,
the workload's power at 77 MHz with each SRAM taken as 5 mW (base of revision 1.1, run ``power2``). The drop of your own grid up to the stripe ends
adds to it, so the two levels share the 3% limit. The figure is an estimate, because the SRAM's power is
not modelled beyond that figure.
