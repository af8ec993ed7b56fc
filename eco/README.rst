Madrid-SBF timing ECO
=====================

The ECO takes the routed and signed-off base layout of ``madrid_sbf`` from 12.987 ns to 12.5 ns (80 MHz) without
a new synthesis or placement. The logic, the outline, the pins, the macros, the power grid and the clock tree
stay as they are. You may resize cells, add buffers and move standard cells, and at most 1,500 instances may be
touched over all rounds, counted against the base layout. Each round must be proved equal to the RTL and signed
off with the limits of the base, the 3.5 ns clock insertion limit included.

The ECO reads only the base's outputs, so the base's RTL, constraints and flow stay unchanged and ``make``
still rebuilds the base. No RTL or test change has been needed, so this folder holds no patch.

Running the ECO
---------------

The targets come from ``eco/eco.mk``, which the Makefile includes.

===================== ==========================================================================================
Target                Result
===================== ==========================================================================================
``make eco``          every round on the base's ``final.odb``, then the last round's ``final.odb``, ``final.def``,
                      ``final.v``, ``final_slow.spef``, ``final_fast.spef``, ``touched.txt`` and ``final.gds``
                      in ``build/madrid_sbf_eco``
``make eco-equiv``    equivalence of each round's netlist with the RTL, and with the base's netlist register by
                      register (the job against the RTL ends without an answer on routed netlists)
``make                equivalence of each round's netlist with the base's netlist alone, a few seconds a round
eco-equiv-base``
``make eco-views``    hand-off views at 12.5 ns in ``build/madrid_sbf_eco/views``, with the insertion delay
                      table of every clock pin group, corner and mode
``make eco-checks``   the base's own checks on the ECO layout: insertion delay, layout, SRAM address slew and
                      scan shift
``make eco-signoff``  the sign-off command with ``signoff/madrid_sbf_eco.toml``, then ``make eco-equiv-base``
                      and ``make eco-checks``
===================== ==========================================================================================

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

The pass aims at 0.05 ns of setup and hold slack by the layout tool's own timing (``eco/settings.tcl``).
That timing mostly lies below the sign-off command's, for two reasons. The layout tool's extraction reads
more load on long nets, which took 0.24 ns from one corrector path of the base (0.038 against 0.280 ns), and
the port budgets, which count from the register nearest the mean clock arrival, count from a register that
clocks earlier in a session with two corners loaded. The output ``scan_out[5]`` reads −0.053 ns there and
+0.171 ns at sign-off. One path read 13 ps above the sign-off figure, which the margin covers.

Port paths that miss in the layout tool's timing are repaired as far as sizing and buffering reach. What is
left is listed in ``ends_after.txt`` and judged by the sign-off command.

The layout tool also reads the slew at the far end of a long wire well below the sign-off's timer. On the
rebuilt base, ``rebuffer219/A`` at the end of a 1 mm net from an ``inv_16`` reads 0.44 ns in the layout tool
and 0.756 ns at sign-off, over the 0.75 ns limit. The ECO does not see such a pin, so a slew failure of the
sign-off on the base stays in the ECO revision.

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
