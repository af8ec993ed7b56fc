Madrid-SBF integration
======================

``madrid_sbf`` is a flat sky130hd block of 3,010.24 x 1,207.68 um with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in two rows and all logic in the channel between them. Its signals
are routed on met1 to met4, and its supplies are brought out on met5. This guide gives what you need to place
the block in a top level: its pins, its clocks, the views and how they are made, and its supplies.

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
``core_clk``, ``core_rst_n``, ``reg_clk``,      south   in the 100 um gap between macro columns 1 and 2
``reg_rst_n``, ``reg_*``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``
=============================================== ======= ===============================================

Every input and output that switches has a buffer of its own next to its pin. The port budgets, drivers and
loads are those of ``constraints/interface.sdc``.

Clocks
------

============ ================================= ===================== ========================================
Clock        Functional mode                   Shift mode            Registers
============ ================================= ===================== ========================================
``core_clk`` 12.987 ns (12.5 ns after the ECO) 50 ns                 all but the register port
``reg_clk``  40 ns, asynchronous to core_clk   50 ns, same source    the register port
============ ================================= ===================== ========================================

Port budgets count from the mean clock arrival at the registers, as the constraints state. Both trees reach
their registers at 2.2 to 2.6 ns at the slow corner, 1.2 to 1.4 ns at the typical corner and 0.8 to 0.9 ns at
the fast corner (mean arrival of the port registers 2.41, 1.32 and 0.87 ns). The reg_clk tree is delayed at its root to the mean arrival
of the core_clk tree, so that the two clocks can be driven from one source in the shift mode.

The insertion delay of each group of clock pins is written by ``make check-insertion`` to
``build/madrid_sbf/views/insertion_delay.txt``, for every corner and mode. The groups are the flops of each
unit (``u_writer``, ``u_store``, ``u_estimator``, ``u_solver``, ``u_output``, ``u_regport``, ``u_regfile``
and the top), the SRAM clock pins and the registers on port paths. The arrivals are taken from the extracted
layout without the derates of the constraints, and no pin may be later than 3.5 ns. Use these figures when you
balance the top's tree against the block.

Views
-----

``make views`` writes the hand-off views to ``build/madrid_sbf/views`` from the final database.

=========================== =================================================================================
File                        Content
=========================== =================================================================================
``madrid_sbf.lef``          abstract with pins, obstructions and the met5 supply pins
``madrid_sbf.v``            final netlist, with the scan chains, the clock tree, fill and taps
``madrid_sbf_CORNER.lib``   timing model of the block at the corner
``madrid_sbf_CORNER.spef``  parasitics of the corner
``madrid_sbf.func.sdc``     functional constraints, as the layout was timed
``madrid_sbf.shift.sdc``    scan shift constraints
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
met4 ring. The met5 stripes are the block's supply pins, so your grid should cross them on met5 or join them
from above. No signal of the block uses met5.
