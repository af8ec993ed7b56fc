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

The 100 MHz grade of revision 2.1 is rebuilt from RTL with ``core_clk`` at 10.0 ns and has base 1.2's outline and
pins, so your top level can take either block in the same slot. ``make check-footprint`` finds its abstract (LEF)
equal to base 1.2's in size and in every pin's name, direction, use, layer and rectangles. The timing models
(Liberty, at 10.0 ns), the parasitics (SPEF) and the power differ, and each SRAM is taken as 6.25 mW at 100 MHz
against 5 mW at 80 MHz. Both cells are named ``madrid_sbf``, so a top level holds one of the two. The grade,
which is not signed off, is described in section 100 MHz grade below.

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

``make check-views`` checks the base's views against its final layout and fails on any difference: the
abstract's size and pins, one model a corner at the revision's periods, the clocks of both modes' constraints, the
parasitics of each corner, the netlist's instances and the six corners and modes of the insertion table.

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

100 MHz grade
-------------

``madrid_sbf_g100`` is the block rebuilt from RTL for ``core_clk`` at 10.0 ns, with the function of the metal
revision. In revision 2.1 its die, signal pins, supply pins, macros and power grid are those of base 1.2, and so are
the cell name (``madrid_sbf``) and the names of the view files. Its clock tree, netlist, timing and power are its
own. ``make g100`` writes its GDS to ``build/madrid_sbf_g100/final.gds`` and its views to
``build/madrid_sbf_g100/views``. Take every view from that folder. Because the cell and library names are the
same as release 1.2's, a top level can hold only one of the two.

Revision 2.1 of the grade is not signed off while its utilization miss stands in the pending list: 46.26% of the
core outside the macros routed, against the band of 45.0 ± 0.5%. The sign-off command passed it (run ``g21-rec``)
and every other own check of the grade passed. Its views are those of that layout.

The grade's figures in this section come from the views of run ``g21-rec``, the grade's record build of commit
``9df3ea0``, and those of release 1.2 from run ``rel12``, unless another run is named.

Footprint
~~~~~~~~~

The die is 3,014.38 x 1,224.00 um, as in base 1.2. The 137 signal pins have base 1.2's names, directions, layers
and rectangles on the edges given in section Pins, and the south pins lie in base 1.2's centre gap of 104.14 um
between macro columns 1 and 2. The supply pins are base 1.2's 88 shapes on ``vccd1`` and 90 on ``vssd1`` at the
met5 stripe ends, and the macros stand at base 1.2's places. A top level planned for base 1.2 therefore takes the
grade in the same slot with no change of pins or grid.

``make check-footprint`` compares the grade's abstract with base 1.2's. It checks the size and every pin's name,
direction, use, layer and rectangles, and fails on any difference. On the abstract of run ``g21-rec`` against base
1.2's of run ``rel20`` it compared 139 pins and 315 ports and found none. The pins' antenna figures and the
obstructions are not compared, because they follow the routing inside each block. Take them from the grade's own
abstract when you check the antennas of your top level.

What differs lies inside the outline. The timing models are made at 10.0 ns, and the parasitics, the netlist and
the insertion delays are the grade's own. The power is higher, and each SRAM is taken as 6.25 mW at 100 MHz against
5 mW at 80 MHz in release 1.2 (section Power and supplies below).

Clocks and ports
~~~~~~~~~~~~~~~~

============ ================ ================
Clock        Functional mode  Shift mode
============ ================ ================
``core_clk`` 10.0 ns          50 ns
``reg_clk``  40 ns            50 ns
============ ================ ================

The functional constraints of the grade are ``constraints/g100/func.sdc``, and its shift mode is that of release
1.2. The port budgets count from the register nearest the mean clock arrival, as in release 1.2. Only the test
ports' budget and the bounds on the crossings and the reset ports are tighter.

===================================================== ============ ============
Functional constraint                                 Metal 1.2    Grade
===================================================== ============ ============
front end inputs and ``in_ready``                     5.0 ns       5.0 ns
``out_ready`` and the output stream                   6.25 ns      6.25 ns
register port                                         18.0 ns      18.0 ns
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` 10.0 ns      6.25 ns
crossings between the clocks, reset ports (max delay) 12.5 ns      10.0 ns
===================================================== ============ ============

The worst figures of the slow models (ss, 1.60 V, 100 C) are given below. A setup time is measured at the block's
pins, so the insertion delay of its clock tree is already taken into it. Each figure is the table's value at zero
input slew and, for an output, at the smallest load of the table. A setup time is the larger of those for rising
and falling data, and a clock-to-output time is that of the rising output. The reset ports are not counted.

============================= ====================== ======================
Slow model                    Metal 1.2              Grade
============================= ====================== ======================
setup, ``in_*``               2.324 ns               1.125 ns
setup, ``out_ready``          2.210 ns               0.193 ns
setup, ``reg_*`` inputs       −0.754 ns              0.094 ns
clock to ``in_ready``         4.390 ns               4.901 ns
clock to ``out_*``            3.380 ns               3.554 ns
clock to ``reg_*`` outputs    4.544 ns               4.537 ns
clock to ``scan_out``         3.372 ns               3.943 ns
============================= ====================== ======================

In the grade no falling output is later than the worst rising output of its group, so the figures above hold for
both edges. In metal 1.2's slow model, as rebuilt in run ``rel20``, the falling output is later at ``out_valid``
(3.488 ns), ``reg_rdata[9]`` (4.579 ns) and ``scan_out[1]`` (3.467 ns). A top level that may take either block
must meet the later figure of the two at each port.

Insertion delay
~~~~~~~~~~~~~~~

The grade's insertion delay by clock pin group in the functional mode is given below, from its own
``insertion_delay.txt``. The shift mode gives the same arrivals, except that its port group holds
the 811 pins of every port path in shift.

================= ====== ================ ========== ==========
Group             Pins   ss (ns)          tt latest  ff latest
================= ====== ================ ========== ==========
top               6      2.282 to 2.465   1.355      0.900
``u_estimator``   4,566  2.221 to 2.930   1.619      1.063
``u_output``      2,169  2.176 to 2.781   1.547      1.025
``u_solver``      1,877  2.201 to 2.744   1.527      1.011
``u_writer``      197    2.282 to 2.683   1.493      0.986
``u_store``       352    2.255 to 2.707   1.489      0.972
``u_regfile``     374    2.280 to 2.511   1.402      0.919
``u_regport``     45     2.427 to 2.576   1.394      0.919
SRAM ``clk0``     8      2.651 to 2.785   1.547      1.017
port paths        137    2.282 to 2.750   1.514      0.995
================= ====== ================ ========== ==========

The grade's tree has sized gate copies, clkbuf_8 taps and a repeater on each trunk net, and the leaves beside the
spare groups keep room for a spare flop. The latest arrival is 2.930 ns at ss against 2.555 ns in metal 1.2,
within the 3.5 ns limit. Balance the top's tree against the table of the block that you place, because the two
differ.

Power and supplies
~~~~~~~~~~~~~~~~~~

The sign-off power of the grade is 94.76 mW (run ``g21-rec``), the workload's power at 100 MHz with each SRAM taken
as 6.25 mW, which is 50.00 mW of the total. The grade's goal is 95.0 mW. Metal 1.2 drew 75.35 mW at 80 MHz with 5 mW for each SRAM. The SRAM
figure is an estimate, as in release 1.2.

The supplies are ``vccd1`` and ``vssd1`` on base 1.2's met5 stripes, with the same 88 pin shapes on ``vccd1`` and
90 on ``vssd1``, so your grid meets either block at the same stripe ends. Fed at those pin shapes alone, the static
drop inside the grade is 0.36% (6.42 mV) on ``vccd1`` and 0.34% on ``vssd1`` at 94.76 mW (run ``g21-rec``).

Views of the grade
~~~~~~~~~~~~~~~~~~

The grade's views hold the same files as release 1.2's, written by the same steps at the grade's periods.

============================ ================================== ==================================
View                         Metal 1.2 (run ``rel12``)          Grade (run ``g21-rec``)
============================ ================================== ==================================
GDS and abstract outline     3,014.38 x 1,224.00 um             3,014.38 x 1,224.00 um
abstract pins                137 signal pins, 88 and 90 supply  base 1.2's (``make check-footprint``)
                             pin shapes
netlist                      178,855 instances, 8 SRAMs         174,278 instances, 8 SRAMs
parasitics, each corner      55,230 nets                        55,780 nets
timing models                137 pins, 74 setup and 70 hold     the same pins and arcs
                             arcs
``core_clk`` in ``func.sdc`` 12.5 ns                            10.0 ns
============================ ================================== ==================================

``make g100-make TARGETS=check-views`` checks the grade's views against its layout, and it passes on the views of
``g21-rec`` with all six corners and modes of the insertion table.
