Madrid-SBF timing ECO
=====================

The ECO takes the routed and signed-off base layout of ``madrid_sbf`` from 12.987 ns to 12.5 ns (80 MHz) without
a new synthesis or placement. The logic, the outline, the pins, the macros, the power grid and the clock tree
stay as they are. You may resize cells, add buffers and move standard cells, and at most 1,500 instances may be
touched over all rounds, counted against the base layout. Each round must be proved equal to the RTL and signed
off with the limits of the base, the 3.5 ns clock insertion limit included.

The ECO reads only the base's outputs, so the base's RTL, constraints and flow stay unchanged and ``make``
still rebuilds the base. The timing ECO needs no RTL or test change. The patches in this folder belong to the
metal-only change of revision 1.2, described in the last section.

Running the ECO
---------------

The targets come from ``eco/eco.mk``, which the Makefile includes.

======================== ============================================================================================
Target                   Result
======================== ============================================================================================
``make eco``             every round on the base's ``final.odb``, then the last round's ``final.odb``, ``final.def``,
                         ``final.v``, ``touched.txt`` and ``final.gds`` in ``build/madrid_sbf_eco``, and the
                         extraction of the final DEF at each corner (``final_slow.spef``, ``final_fast.spef``,
                         ``final_typical.spef``)
``make eco-equiv``       equivalence of each round's netlist with the RTL, and with the base's netlist register by
                         register (the job against the RTL ends without an answer on routed netlists)
``make eco-equiv-base``  equivalence of each round's netlist with the base's netlist alone, a few seconds a round
``make eco-views``       hand-off views at 12.5 ns in ``build/madrid_sbf_eco/views``, with the insertion delay
                         table of every clock pin group, corner and mode
``make eco-checks``      the base's own checks on the ECO layout: insertion delay, layout, SRAM address slew, scan
                         shift, port slacks against sign-off's, power by part, clock arrival spread and SRAM
                         margins
``make eco-signoff``     the sign-off command with ``signoff/madrid_sbf_eco.toml``, then ``make eco-equiv-base``
                         and ``make eco-checks``
======================== ============================================================================================

``ECO_ROUNDS`` (default 1) sets the number of rounds, and ``ECO_BUILD`` the folder. The base is taken from
``BUILD``, so ``make eco BUILD=FOLDER ECO_BUILD=OTHER`` runs the ECO on a copy of a base. The ECO is redone
only when the content of its inputs changes, as the base's stages are.

A round
-------

Each round runs ``eco/round.tcl`` twice, once in the functional mode at 12.5 ns and once in the scan shift
mode. Each pass times its mode at the slow corner (ss, 1.60 V, 100 C, maximum RC) and the fast corner (ff,
1.95 V, −40 C, minimum RC) with the SPEF of its start, writes the failing ends by class, repairs them and
routes the changes. The first pass of the first round reads the base's view SPEFs, and every later pass
reads those that the pass before it wrote.

The repair does the following:

1. The clock network is traced from the clock ports through buffers, inverters and gates, and its cells,
   nets and sinks are set ``dont_touch``. A flop is held too, because a new size or place takes its clock
   wire along.
2. Fill is removed, and an incremental global route is opened.
3. Slew and load are repaired, then setup at the slow corner and hold at both corners, with pin swaps,
   gate copies, rebuilt logic and buffer removal barred. Setup is repaired first with the output ports
   held out and then with them, because the repair stops at an end that it cannot mend and leaves the
   others with it. The layout tool's own settings for these repairs are in ``tools/eco_repair.tcl``.
4. The touched instances are counted against the base. The pass stops there, before any wire changes, if
   the count passes 1,500.
5. Every unchanged cell is locked, and the new and changed cells are legalized. The cells stay locked
   through detailed routing and antenna repair, because the router moves unlocked neighbours.
6. The wires of every net on a changed cell are removed, the global routes are updated, and the nets are
   routed again. Antennas are checked and repaired up to three times.
7. Fill is placed again, the supplies are connected, and the database, DEF and netlist are written before
   extraction, which drops the router's patches.
8. Each corner is extracted again, the result is timed, and the touched instances are written to
   ``touched.txt``.

A pass that finds nothing under its margins says so in its log and writes its start database unchanged.
A pass exits 1 if the router or the antenna check leaves violations, if a clock cell or sink was touched,
or if the count is over the limit.

The failing ends are written to ``ends_before.txt`` and ``ends_after.txt`` in these classes:

==================== ================================================================================
Class                Ends
==================== ================================================================================
``accumulator``      an estimator register that feeds itself (the sum and lag accumulators)
``cordic_divider``   a register of the solver's CORDIC or divider
``sram_read``        paths from an SRAM macro
``read_bus``         paths from the read-data registers of the sample store to their users
``port``             paths from or to a port
``other``            every other setup path
``hold_fast``        hold in the functional mode at ff, also ``hold_slow`` at ss
``hold_shift_fast``  hold in the shift mode at ff, also ``hold_shift_slow``
==================== ================================================================================

Slew, load and fanout violations are counted in the same file and listed in ``electrical_*.txt``.

Margins
-------

The pass aims at 0.5 ns of setup slack at ss and 0.05 ns of hold slack at both corners by the layout tool's
own timing (``eco/settings.tcl``). Its start is timed as the sign-off command times it: the parasitics come
from OpenROAD's extraction of the routed DEF (``flow/extract.tcl``), a session a corner, and the port budgets
count from the register that the sign-off command takes, the one nearest the slow corner's mean clock
arrival (``flow/README.rst``, routed timing). ``make check-ports`` holds the flow's port slacks within 20 ps of
the sign-off's on the final layout of each revision.

The setup margin is wide because the base already meets 12.5 ns by about 0.35 ns, and its worst ends there are
the ways from the scan inputs into the first flops of their chains, whose capture clocks are early. On the base
of revision 1.1 (run ``power2``, ``runs/power_recovery.rst``) the functional pass found eight ends under 0.5 ns,
three from scan inputs (0.346 to 0.406 ns) and five inside the estimator and the solver (0.400 to 0.495 ns). It
resized 15 cells and moved 8, which left two scan-input ends under the margin (0.384 and 0.423 ns by the layout
tool); the shift pass found nothing. With a margin of 0.05 ns a pass on a trial base of this revision found
nothing to do and wrote the base unchanged, and the sign-off command's ``frozen`` check then stops, since its
start is the final layout itself. The changed nets are timed on estimates until the round extracts its result
again, so an end that the pass leaves just above its margin is judged by the sign-off command.

A hold margin of 0.15 ns made hold repair add 1,998 cells for 35 ends, so the hold margin stays at 0.05 ns.

The layout tool's own extraction reads 3 to 7% less capacitance than OpenROAD's on the clock trunks and 0.92
to 1.31 times OpenROAD's figure net by net (``tools/README.rst``), so it is used only for the estimates
between extractions.

Sign-off
--------

``signoff/madrid_sbf_eco.toml`` includes the base's limits and keeps every entry of the base's configuration.
Its functional mode reads ``eco/func.sdc``, which sets the period to 12.5 ns and reads the base's functional
constraints. It adds these entries:

===================== ====================================================================================
Entry                 Content
===================== ====================================================================================
``[frozen]``          the base's ``final.def`` as the start, with ports, logic, pins, pin order, outline and
                      clock tree kept, and met5 and via4 unchanged, since they carry only the grid
goal ``period_ns``    at most 12.5 ns
goal                  ``cells_added + cells_removed + cells_resized + cells_moved`` at most 1,500
``touched_instances``
===================== ====================================================================================

The sign-off command counts a cell that is resized and moved under both figures, and ``touched.txt`` counts
it the same way. Fill is not counted.

Metal-only change
-----------------

Revision 1.2 adds status bit 7 (input stall) to the routed ECO revision with metal alone, as a change after
tapeout would be made (Madrid-SBF specification, section Revision 1.2). No cell is added, removed, resized or
moved, the power grid stays, and only the nets that the change alters are routed again on met1 to met4.

================================= ===================================================================================
Target                            Result
================================= ===================================================================================
``make metal-source``             a copy of ``rtl``, ``model`` and ``tb`` in ``build/madrid_sbf_metal/src`` with
                                  ``metal_rtl.patch`` and ``metal_bench.patch`` applied; a patch that does not
                                  apply exactly stops it
``make metal-bench``              the sign-off command's design and bench checks on that copy (part of ``make ci``)
``make metal-synth``              the patched RTL synthesized anew (``build/madrid_sbf_metal/synth.v``), the
                                  reference of the revision's equivalence check
``make metal``                    ``eco/metal.tcl`` on the ECO revision's ``final.odb``, then ``final.odb``,
                                  ``final.def``, ``final.v``, ``rerouted.txt``, the parasitics of each corner, the
                                  routed timing at 12.5 ns and ``final.gds`` in ``build/madrid_sbf_metal``
``make metal-views``              hand-off views at 12.5 ns, with the insertion delay table
``make metal-checks``             the base's own checks on the metal layout (scan shift through every chain among
                                  them), the status leaf report and the spare picture
``make metal-signoff``            ``signoff/madrid_sbf_metal.toml``, then ``make metal-checks``
================================= ===================================================================================

``eco/metal.tcl`` maps the change onto spares named in ``eco/metal_settings.tcl``. It finds each signal that it
needs by query: ``in_ready`` and the read data at their flops, the core reset at a status flop, the status gate's
enable at the gate, and the decoder's write and address nets by their names in the synthesized netlist, checked
against the function of their driver. ``in_valid`` and ``held_wdata[7]`` are taken from the copy, behind buffers and
pairs of inverters, with a load nearest to the spare, so that no net gains a long wire. A first trial took
``in_valid`` from the first net of its buffer tree, 1.5 mm from the spare, and broke the slew limit there (2.8 ns).

============================ =============================================== =====================================
Spare                        Function                                        Beside
============================ =============================================== =====================================
``spare_control_inverter_0`` ``in_valid`` inverted                           the writer's ``in_ready`` flop
``spare_control_nor_0``      ``in_valid`` and not ``in_ready``
``spare_regfile_flop_0``     started flop, set one cycle after the core      the status register
                             reset, on the free-running leaf
                             ``core_clk_leaf_42``
``spare_regfile_nand_0``     stall, inverted (qualified by the started flop)
``spare_regfile_nand_1``     clear of bit 7, inverted (a write to 0x02 with
                             data bit 7)
``spare_regfile_oai``        next value of bit 7 (A2 stays tied low)
``spare_regfile_flop_1``     bit 7, on the status gate's leaf
``spare_regfile_mux``        the status gate's enable, forced open by the
                             stall or the clear of bit 7
``spare_grid_e1_s_nand_0``   bit 7 kept, inverted                            35 um east of the register file group
``spare_grid_e1_s_nand_1``   stall or clear of bit 7
``spare_grid_e1_s_mux``      read data bit 7: bit 7 at address 0x02
============================ =============================================== =====================================

The new flops' resets take the core reset, their scan inputs stay tied low, and they join no scan chain: a chain
that took them would change its length and the tester's patterns after tapeout, so the two flops are left out of
the scan test, and every chain shifts as before (``make metal-checks``). The status gate's enable and the read data
of bit 7 are cut from their old drivers and remade from the mux outputs. Every net that gains or loses a pin loses
its wires and is routed again with every cell locked, since the router moves unlocked neighbours. The script
stops on a router or antenna violation, and on any cell added, removed, resized or moved.

The metal revision's sign-off configuration, ``signoff/madrid_sbf_metal.toml``, includes the base's limits and the
ECO revision's entries. Its bench, ``rtl`` and ``equiv`` checks judge the patched copy (``eco/metal_design.json``
names its files), and ``files.synth`` is the patched RTL synthesized anew. ``[frozen]`` starts from the ECO
revision's ``final.def`` and keeps the base layers (every cell and fill in its place), the ports, pins, pin order
and outline, with met5 and via4 unchanged. Its goals are a period of at most 12.5 ns, power of at most 80.0 mW,
no cell added, removed, resized or moved, and the count of rerouted nets, which is recorded.

