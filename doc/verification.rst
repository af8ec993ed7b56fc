Madrid-SBF verification
=======================

The testbench ``madrid_sbf_tb`` (``tb/madrid_sbf_tb.sv``) drives one instance of ``madrid_sbf``, named ``dut``, through
its ports alone and checks every output bin, in order, against the reference model ``sbf_model_pkg``. The scenes that it
sends come from ``sbf_scene_pkg`` (``tb/sbf_scene_pkg.sv``). The bench keeps ``LAG_COUNT`` at its default of 3, holds
``test_mode``, ``scan_en`` and ``scan_in`` at 0, uses no DPI and writes no files. Each run is selected with a ``+test=``
argument and takes under three seconds on the RTL. The twelve runs of the sign-off list simulate 5.2 ms together,
and the bench step gave 4.37 s for them.

Running the bench
-----------------

The sign-off bench step builds the bench with Verilator (``--binary --timing``) together with the RTL, the kit's cell
models and the kit's SRAM model, and runs it once for each entry of ``bench.plusargs`` in ``design.json``, from the
project root. It appends ``+period_ns=`` with the ``core_clk`` period (12.987 ns). A run passes when its last line is
``BENCH PASS``, not counting the report that Verilator itself prints at ``$finish``.

Each test has an initial block of its own, which waits for the common reset at the start and runs only when its
name was selected. Verilator compiles an initial block with its called tasks into one C++ function, and one block
for all tests gave a function of 200,000 lines that took 17 minutes or more to compile in every bench, coverage
and mutant build. With one block a test the bench builds in under a minute.

To run it by hand, build from the project root with a copy of the SRAM model whose ``VERBOSE`` parameter is set to 0,
kept outside the repository, because the kit's model prints a line for every access:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module madrid_sbf_tb -DFUNCTIONAL -DUNIT_DELAY= \
       -Mdir build/bench $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v build/sram_model.v \
       rtl/*.sv model/sbf_model_pkg.sv tb/sbf_scene_pkg.sv tb/madrid_sbf_tb.sv
   build/bench/Vmadrid_sbf_tb +test=marks +period_ns=12.987

========================= ===================================================================================
Argument                  Meaning
========================= ===================================================================================
``+test=NAME``            the run, from the table below (default ``workload``)
``+period_ns=P``          ``core_clk`` period in ns (default 12.987)
``+seed=N``               seed of the scenes, gaps, ``out_ready`` patterns and reset times (default 1)
``+reset=KIND``           reset that ``random_start`` applies first: ``core``, ``port`` or ``both`` (default
                          ``both``)
``+start_seed=N``         seed of the simulator's random start, printed by the bench so that the log names it
========================= ===================================================================================

The bench prints one line for each frame that completes, each frame whose output has been checked, each dropped frame
and each phase of a run. On the first mismatch it prints a line that starts with ``ERROR`` and names the frame, the bin
or register, the expected and the received value, then ``BENCH FAIL``, and then raises ``$error``, which ends the
simulation in Verilator. A watchdog ends a run that is still going after 3 ms of simulated time in the same way.

Testbench
---------

``core_clk`` runs at the period given, and ``reg_clk`` at 40 ns with its first edge at 13.7 ns, so that the two clocks
drift against each other. Both resets are asserted together at 5 ns for 320 ns at the start of every run but
``random_start``, and every later reset is also held for exactly 320 ns, the minimum.

``random_start`` keeps both reset ports high until a random time between 245 and 325 ns and only then asserts its
first reset. An event simulator applies an asynchronous reset only on its falling edge. If a reset synchronizer starts
with its output low, the flops behind it see no edge, and a flop whose clock gate is closed in reset keeps its random
value, which the silicon does not. The first cycles let every synchronizer output rise, so that the reset reaches every
flop. The block's own assertions are switched off (``$assertoff``) until the first core reset, because they would judge
the random state before it. The bench judges the core ports only from the first core reset on.

The input driver offers bins from a queue, one a cycle unless a gap is asked for, and holds the bin and its marks while
``in_ready`` is low. Between bins it drives random data and marks with ``in_valid`` low. The output sink drives
``out_ready`` high, at random with a given probability, in random bursts of 1 to 40 cycles, or low for a set number of
cycles. Inputs on ``core_clk`` are driven 1 ns after the rising edge and the ports are sampled on the falling edge.

The register host performs four-phase accesses on ``reg_clk``. It drives ``reg_write``, ``reg_addr`` and ``reg_wdata``
and raises ``reg_req`` 1 ns after an edge, holds them until it sees ``reg_ack``, lowers ``reg_req`` and waits for
``reg_ack`` to fall. It raises the next request in the cycle after. Between accesses it drives random address and data.
In the register port reset run it can also drop a request when that reset is asserted.

The scoreboard applies the marks rules of the input table (Madrid-SBF interface, Input stream) to every transfer. A
frame whose transfer 2,047 is taken with correct marks is complete, and the bench then calls ``sbf_model_frame`` with
the hop order and threshold that the frame latched. Those are the values of the last write acknowledged before the
frame's first transfer. If a write to either register is still in flight at that transfer, the model is run for both
values and the output may match either. Dropped frames give no expected output.

Checks in every run
~~~~~~~~~~~~~~~~~~~

========================================= =========================================================================
Item                                      Check
========================================= =========================================================================
output bins                               every bin equals the model's, in order, with ``out_sof`` on bin 0 and
                                          ``out_eof`` on bin 1,855; a bin with no complete frame pending fails
output latency                            the first ``out_valid`` of a frame comes at most 24 cycles after its
                                          last transfer, when the previous frame's output had ended by then
held output                               ``out_*`` do not change while ``out_valid`` is high and ``out_ready`` low
``in_ready`` within a frame               high from transfer 0 to transfer 2,047
core reset                                ``in_ready`` and ``out_valid`` low in reset and up to the third rising
                                          edge after its release
``reg_ack``                               rises only with ``reg_req`` high and never in either reset, is low
                                          0.5 ns after ``reg_rst_n`` falls and at every edge of a register port
                                          reset, is low one ``reg_clk`` cycle into a core reset, and falls only
                                          after ``reg_req``
``reg_rdata``                             0 during a register port reset
acknowledge time                          ``reg_ack`` within 60 ``reg_clk`` cycles of the request or of the end of
                                          the last reset
========================================= =========================================================================

Register checks
~~~~~~~~~~~~~~~

A status read is compared with the events that the bench has seen. A bit must be set when its event happened more than
300 ns after the clearing write was acknowledged and more than 300 ns before the read was requested. It must be clear
when no event for it happened after 300 ns before the clearing write was requested. In between, either value is
accepted. The events are a marks error (bit 0), a refused hop order (bit 1), and the flags that the model gives for a
complete frame (bits 2 to 6), which must be set once the frame's last bin has been output. The bench also accepts bits 2
to 5 while a frame is in progress, and from a frame dropped less than 5 µs before the bit's clearing write, although the
interface (section Registers) sets them only for a complete frame: there the check is looser than the interface.
Undefined bits must read 0.

A readback sweep reads 0x10 and then 0x11 to 0x19. The frame shown at 0x19 must be the last complete frame, or the one
before it while the live set is being copied, and the nine values must equal the model's phase, bits 23 to 8 of the
slope and the gain of each pair of that frame. A frame's count is the frame count just after it completed, so the first
frame after reset is frame 1, and frame 0 shows nine zeros. At the end of a run the bench also checks that the sweep
shows the last frame, and reads the hop order, the threshold, the status and the frame count.

Runs
----

================ ========================================================= ====================================================
Run              Drives                                                    Checks, beyond those of every run
================ ========================================================= ====================================================
``workload``     ten random frames back to back, order 0,1,2,3,            ``in_ready`` never falls after the first transfer;
                 threshold 300, ``out_ready`` high                         nine frame intervals take exactly 9 x 2,048 cycles,
                                                                           printed as ``FIGURE frame_cycles N`` (the mean,
                                                                           rounded up)
``orders``       eight frames back to back with orders 0,1,2,3, 3,2,1,0,   each frame latched the order and threshold written
                 0,1,2,3, 3,2,1,0, 1,2,3,0, 2,0,3,1 and two random ones,   during the previous frame; the readback after each
                 each with its own threshold; then four frames each of     group of four frames
                 orders 1,0,2,3, 0,3,2,1 and 1,0,2,3, which complete a
                 pair 64 cycles after another
``backpressure`` random ``out_ready`` (70%) with random gaps in            ``in_ready`` falls only between frames, and falls at
                 ``in_valid``; ``out_ready`` low for 3,000 and 2,500       least once during the long stalls
                 cycles; ``out_ready`` in random bursts
``marks``        stray bins between frames; ``in_sof`` without ``in_sob``  no output from any dropped frame; status bit 0 set
                 on a first bin and in mid-frame; a missing and an extra   and cleared by a write of 1; the frame after each
                 ``in_sob``; an early ``in_sof``; drops in pair 0          drop matches the model; after the late drop the
                 (transfer 540) and pair 2 (order 3,2,1,0, transfer 990);  readback and the frame count still show the last
                 a drop after transfer 1,900; a 3,2,1,0 frame followed     good frame; the 3,2,1,0 frame before the stray bin
                 directly by a bin without ``in_sof``; six frames in a row is output whole; after each series of six drops,
                 dropped 1 to 10 transfers after a pair completes while    after the six rounds and during and after the
                 the solver is busy (order 1,0,2,3 after transfer 1,087,   ``short_frames`` sequence the readback, the frame
                 0,1,2,3 after 575, 0,3,2,1 after 1,599); six rounds of a  count and the status show only the good frames
                 frame dropped just after a pair completes while the
                 solver is busy (two each of order 1,0,2,3 after transfer
                 1,087, 0,3,2,1 after 1,599 and 0,2,1,3 after 1,599),
                 three frames of one transfer and a good frame, with no
                 gap between rounds; then the ``short_frames`` sequence
``scenes``       an all-zero overlap of pairs 0 and 1, a single gated      status bits 2 to 6 as the model sets them, and each
                 scatterer, full-scale inputs with -32,768, overlap bins   scene sets the bits it is meant to; phase and slope
                 100 times stronger than the rest, a weak scene (all       of the strong-bin scene within 0.01 turn and 0.0005
                 magnitudes about 150, threshold 0) and a four-band        turn a bin of the scene's values, of the weak scene
                 stitch, one frame each with the status cleared before;    within 0.02 turn and 0.001 turn a bin; the stitched
                 two frames whose overlaps hold tones of amplitude 1.2 to  output within 15% RMS of the scene without band
                 45, so that the weakest pairs have cross and lag sums     errors; the weak overlaps and the single bins
                 below 2^10 and a few LSBs decide the angles; one frame    exactly as the model gives them, in the output and
                 with a single gated bin in pairs 0 and 2, whose cross     the readback
                 sums are (7, 5) and (63, -37), and eight weak bins in
                 pair 1, which leave the spacing-16 lag sum empty
``registers``    every register and reset value; single-bit aliases of     reset values; undefined addresses read 0 and are
                 each address; writes to read-only and undefined           acknowledged; ignored writes change nothing; a
                 addresses; refused hop orders; write 1 to clear; hop      refused order keeps the register and sets bit 1;
                 order and threshold written in mid-frame (order           mid-frame writes apply from the next frame; every
                 1,2,3,0); sweeps throughout four frames; writes timed     sweep shows one frame whole, and at least one spans
                 to be in flight as each of four frames starts, with       a frame completion; 0x11 to 0x19 keep the shadow
                 thresholds 0 and 9,000 and complementary hop orders       without a read of 0x10; a frame that starts during
                                                                           a write may use the old or the new value
``core_reset``   a core reset in mid-traffic; a core reset in each         registers back to reset values and the register
                 ``reg_clk`` cycle of a threshold write in turn; a         port working; after each write the threshold is 0
                 frame and a register request waiting as the reset ends,   if the host saw ``reg_ack`` before the reset, else
                 and a request raised in the first cycle after it          the written value; frames after reset correct
``reg_reset``    a register port reset in mid-traffic with a read in       frames keep coming every 2,048 cycles with
                 flight; a register port reset in each ``reg_clk`` cycle   ``in_ready`` high; registers, status and frame
                 of a write, alternately to the threshold and the hop      count kept; the written register holds the old or
                 order, with the request dropped or held; four resets      the new value, the new one if the request was held;
                 asserted 1.5 to 34.5 ns after ``reg_ack`` rises; an       the access after reset is served
                 access in the first cycle after the reset
``both_resets``  random traffic with sweeps in flight, then both resets    reset values after each reset, the held request
                 together at a random point; both resets with a request    served, then frames, status and readback correct
                 raised in them; full operation afterwards
``random_start`` the start state that the simulator gives, with both reset reset values after the first reset; ``reg_ack`` and
                 ports high for the first 245 to 325 ns; then the reset    ``reg_rdata`` checked from the first reset on, the
                 named by ``+reset``: a core reset, a register port reset  core ports from the first core reset on; after each
                 followed by a core reset, or both resets together; a      reset in the write the threshold is 0 if the host
                 frame with ``out_ready`` at 70%; the same reset in each   saw ``reg_ack`` before the reset, else the written
                 ``reg_clk`` cycle of a threshold write (both resets with  value (for the port reset, the old or the new one);
                 the request held); another frame                          frames, status and readback correct
``short_frames`` three series of frames of one transfer, each started      every complete frame output whole as the model
                 right after the last transfer of a complete frame and     gives it; during each good frame the readback and
                 followed by a good frame: 8 back to back after order      the frame count show the complete frame before it
                 1,2,3,0 (threshold 0), 16 at 7-cycle intervals after      and status bit 0 is set; at the end 4 frames
                 3,2,1,0 (100), 8 at 201-cycle intervals after 1,0,2,3     complete and 32 dropped, the readback shows the
                 (300); the last good frame has order 0,1,2,3 (50)         last, and the status reads 0 after a write of
                                                                           0x7F
================ ========================================================= ====================================================

The sign-off list in ``design.json`` holds the first nine runs and ``random_start`` once for each reset, twelve runs in
all. ``marks`` ends with the ``short_frames`` sequence, so the list runs it too. In the sign-off runs ``random_start``
starts from the simulator's initial values, all zeros for the bench step and all ones for the mutants, and ``make
check-resets`` runs it from random states.

Resets from a random start
--------------------------

``make check-resets`` (``tests/tests.mk``) runs ``random_start`` for each of the three resets from eight random start
states, with seeds 1, 2, 3, 4, 5, 6, 7 and 8, which makes 24 runs. The simulator starts every flop, latch and memory of
``madrid_sbf`` from a random value drawn from the seed (``SIM_RANDOM_RUN`` in ``tools/tools.mk``). The same number goes
to the bench as ``+seed``, which also moves the reset times, and as ``+start_seed``, which the bench prints. Every reset
is held for 320 ns, and each run also applies its reset in each ``reg_clk`` cycle of a register write.

The target prints a line for each run and a closing count. A run fails when the simulator exits non-zero, when it
passes ``RESET_TIMEOUT`` (600 s), when its log holds ``ERROR`` or ``BENCH FAIL``, or when the log lacks the seed line,
the reset line or exactly one ``BENCH PASS``. The logs are kept in ``RESET_DIR`` (``build/madrid_sbf/sim/resets``).

All 24 runs pass on the RTL, in about 20 s. A copy of the RTL whose output queue write pointer had lost its reset
failed all 24 of them, with a false ``out_sof`` or ``out_eof`` in the first frame, although it passes from a start of
zeros. A run cut short by a time-out of 0.3 s was counted as failed.

Frames of one transfer
----------------------

A frame of one transfer, ended by the next ``in_sof`` with ``in_sob``, is dropped. The drop names its frame by bank
and two-bit tag, and the tag repeats every four frame starts. While a complete frame waits in one bank, every frame
that starts goes to the other bank, so a drop with the complete frame's tag must leave that frame alone (Madrid-SBF
specification, Partner reads).

``short_frames`` starts each series right after the last transfer of a complete frame, so every fourth drop carries
that frame's tag. Orders 1,2,3,0 and 3,2,1,0 complete a pair with the last transfer. In the first series the drops
with the same tag follow the last transfer by 5 and 9 cycles, and in the second series by 35 to 113 cycles. All but
the last of them reach the solver while it still works on that pair and no band of the frame is final. In the third
series the drops meet the output of the frame. A drop cannot meet a waiting snapshot of a complete frame, because a
snapshot waits only while the solver works on another pair of the same frame. Two pairs complete 64 cycles apart at
the closest, and a pair that completes with the last transfer follows the one before by 448 cycles or more, so the
solver has taken every snapshot of the frame before a later frame starts.

A copy of the RTL in which a drop compared the tag alone fails both runs, because a drop of the other bank clears the
final flags of the frame that is being output:

.. code-block:: text

   short_frames: ERROR frame start 27 never reached transfer 300, output of frame 1 stopped at bin 512
   marks:        ERROR frame start 68 never reached transfer 300, output of frame 23 stopped at bin 1408

``marks`` fails there in the six rounds, which now follow each other without a gap. With the rounds left out, it
fails in the first series with ``readback after series 1: readback shows frame 22, expected frame 23``.

SRAM clock gates
----------------

Each SRAM's clock passes a clock gate that opens in exactly the cycles with ``csb0`` low (Madrid-SBF
specification, Clocks, resets and modes). The bench compares only the ports, so a gate whose enable were stuck at
1 would give the same outputs and pass: the macros would be clocked in every cycle, and only the power would show
it. ``sbf_sram`` therefore asserts at each rising edge of the gated clock that ``csb0`` is low or ``scan_en`` is
high (design review DR-14), and the assertion is active in every run.

``make check-sram-gate`` (``tests/tests.mk``, part of ``make ci``) runs the ``workload`` run in the four-state
simulator twice: on the RTL as it is, which must pass with no message from the assertion, and on a copy of the
RTL whose gate enable is edited to ``1'b1``, which must end with an error from the assertion. The check was seen
to fail on a bad input: with the assertion taken out of a copy of the RTL, it printed ``sram gate check: FAIL,
the copy with the enable stuck at 1 did not stop on the assertion``.

Both runs hold ``core_rst_n`` and ``reg_rst_n`` low from time zero until the testbench asserts them itself at 5 ns.
A module bound into the testbench (``tests/sbf_reset_from_start.sv``) forces them and releases them at 6 ns, and the
RTL's run must print ``resets held from time zero``. A copy of the module without that line made the check print
``sram gate check: FAIL, the RTL's run did not hold its resets from time zero``. Without the hold, a period of 10 ns
or less puts the first rising edge of ``core_clk`` at or before the first reset. At 10.0 ns the edge and the fall of
both resets come at 5.0 ns, the simulator takes the edge first, and every assertion of the block judges flops that
no reset has set yet. The block's assertions take no reset (none of them uses ``disable iff``) and rely on the block
being reset before its first edge, which the testbench gives at every period above 10 ns. The run was therefore
changed, not the RTL.

The assertion stays active after the reset with the hold. The copy with the enable stuck at 1 gave its message
through to the end of the run (143,144 messages at 10.0 ns), and a copy of the grade's ``sbf_sram`` whose
gate stays open for one cycle after each access, run in the simulator directly with the hold, gave its first
message at 6,525 ns. The other runs but ``random_start`` keep the testbench's own start, so at 10.0 ns they
meet the same first edge. They were not run in the four-state simulator at that period, and the sign-off bench
runs them in Verilator from two-state values.

The locked testbench cannot change in this revision, so the gate has no run of its own beyond the assertion.
The power goal of each sign-off configuration (at most 78.0 mW for the base and 80.0 mW for the ECO revision)
would also fail with the gate open, since release 1.0, whose macros were clocked in every cycle, drew 87.45
and 89.31 mW.

Status bit 7 in the metal revision
----------------------------------

The metal revision of release 1.2 adds status bit 7, input stall (Madrid-SBF specification, section Revision 1.2).
The testbench and model of the base stay locked, so the bit's checks are a patch, ``eco/metal_bench.patch``, which
``make metal-source`` applies after the RTL patch to a copy in ``build/madrid_sbf_metal/src``. ``make metal-bench``
runs the sign-off command's design and bench checks on that copy, and CI runs it too. The bench patch was
written from the specification, separately from the RTL patch. A patch must apply exactly (no fuzz): a copy of
the RTL patch with one context line changed stopped ``make metal-source`` with ``1 out of 4 hunks FAILED``.

In every run the bench logs a stall at each rising edge of ``core_clk`` at which the core is out of reset,
``in_valid`` is 1, ``in_ready`` is 0 and ``in_ready`` has been high since the last core reset. Back-to-back stall
edges make one event that stands for each edge it spans. The status check takes bit 7 like bits 0 to 6, with the
same 300 ns windows around the clearing write and the read, and bits 15 to 8 must read 0. The new cases are in
two runs, so the bench keeps its twelve runs:

================ ======================================================================================================
Run              Case
================ ======================================================================================================
``backpressure`` ``out_ready`` held low until ``in_ready`` falls under ``in_valid``: bit 7 reads 1
``backpressure`` a write of 0x0080 while the stall goes on, every edge through the write a stall: bit 7 still reads 1
``backpressure`` a core reset while a frame's first bin is offered, ``in_valid`` held high through the reset and the
                 rise of ``in_ready``: bit 7 reads 0, and the frame is then output
``backpressure`` a register port reset keeps bit 7
``backpressure`` with bits 0 and 1 also set and ``in_valid`` low, a write of 0x0080 alone clears bit 7 and leaves the
                 others (0x0083 to 0x0003)
``workload``     the workload never stalls: bit 7 reads 0 at the end
================ ======================================================================================================

The bench on the patched copy took 11.0 s of simulation against the 40 s budget (base 11.0 s). On the patched copy
the sign-off run of design, bench, coverage and mutants passed: coverage 99.57% of lines and 98.43% of branches, 29
of 30 mutants and 17 of 20 in control logic caught, the same four survivors as the base. One mutant fell in the
change (``started`` stuck at 1), and the ``core_reset`` run caught it.

Each new case was seen to fail on a broken copy of the patched RTL, run with the patched bench (these copies were
run with the simulator directly, outside the sign-off command): bit 7 never set (the first case), a write of 1
not clearing it (the lone clear), no started flop (the reset case), the bit set only at a stall's first edge (the
write during a stall), the bit not reset by a core reset (the reset case), a register port reset that clears it,
a write of 0x0080 that clears every bit (the lone clear), ``in_valid`` ignored and ``in_ready`` inverted.

One weakness stays. A copy in which the clearing write beats a stall in the same cycle, for bit 7 alone, passed
every run: while the stall goes on, the next edge sets the bit again before any read can see the one cycle in
which it was clear, and the bench cannot place a single stall edge on the cycle in which the write lands, which
lies inside the block. The same holds for bits 0 to 6. The sign-off command's ``rtl`` and ``equiv`` checks compare
the metal netlist with the patched RTL, whose event wins.

Drop alignment
--------------

A drop travels down the estimator beside the bins and reaches the sums in the same cycle as a bin sent with it,
and the solver holds frame events back one cycle longer, until the estimator has cleared the dropped frame's
snapshot flags. The writer sends a bin to the estimator and a drop to both units from the same register stage. In
revision 2.1 the grade takes release 1.2's estimator and solver from its bit 7 copy, so the grade and release 1.2
have the same two delays, 10 cycles in the estimator (``DROP_DELAY``) and 11 in the solver (``EVENT_DELAY``). A bin
takes 9 cycles from the writer to the sums, and so does a drop. The grade of revision 2.0 had delays of 12 and 13.

The drop alignment bench (``tests/sbf_drop_tb.sv``, top ``sbf_drop_tb``) drops frames at the cycles where a delay
one or two cycles off would act differently. For each pair it takes the transfers of the pair's first and last bin
from the hop order (specification, section Partner reads) and drops the frame a set number of cycles after one of
them:

============================== ============================================== ==============================
Drop                           Placement                                      Cycles from the bin to the drop
============================== ============================================== ==============================
the next frame's start         1 to 6 transfers after the pair's last bin     1 to 6
a marks error (wrong           1 transfer and 1 to 3 idle cycles after the    2 to 4
``in_sob``), then the next     pair's last bin
frame
three frames of one transfer,  3 transfers after the pair's last bin          3
then the next frame
three frames of one transfer,  1 or 2 transfers after the pair's first bin    1 or 2
then the next frame
============================== ============================================== ==============================

After three frames of one transfer the next good frame has the dropped frame's bank and tag. The cases run for
every pair of the orders 0,1,2,3, 1,0,2,3, 3,2,1,0 and 0,2,1,3, 134 cases and 239 drops in all. Order 1,0,2,3
completes pair 1 64 cycles after pair 0, so its pair 1 drops meet the solver at work on pair 0. Order 3,2,1,0
completes pair 0 with the last transfer, so that pair has only its first-bin cases. Each dropped frame is followed
by a good frame in the same bank, with its own random scene, order and threshold. ``out_ready`` is held high
throughout.

The bench checks:

* every output bin of every good frame against the model, in order, with ``out_sof`` and ``out_eof``
* the first ``out_valid`` of a good frame within 24 cycles of its last transfer
* ``out_valid`` high from ``out_sof`` to ``out_eof``, because with ``out_ready`` high the output never waits for a
  correction (specification, section Throughput and latency)
* ``in_ready`` high whenever a bin is offered
* once each good frame has started: status bit 0 set by the drop before it, bits 1 and 15 to 7 clear, bit 0 clear
  after a write of 0x0001, the readback sweep showing the good frame before, and the frame count
* at the end: status bits 2 to 5 set where the model sets them for a good frame, and bit 6 as the model gives it

It also prints two signatures, one of ``in_ready`` and ``out_valid`` in every ``core_clk`` cycle and of the output
bin and marks in every cycle with ``out_valid`` high, one of ``reg_ack`` and ``reg_rdata`` in every ``reg_clk``
cycle. Two designs with different signatures differ at the ports, and equal signatures show the same ports in
every cycle of the run unless the hash collides. The scenes come from ``$urandom``, so the signatures of one design
differ between the four-state simulator and Verilator. The run simulates 4.47 ms at 10.0 ns (447,492 cycles).

Alignment assertions
~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.2 must not change, so the assertions are bound in from ``tests/sbf_drop_alignment.sv``: one
module into ``sbf_estimator``, one into ``sbf_solver`` and one into ``madrid_sbf``, which compares the two units.
They read the units' own registers and never the delay parameters, so an edit of a delay moves what they check and
not what they check it against. Synthesis never reads the file, and ``rtl`` and ``g100`` are unchanged, so neither
the netlists of release 1.2 nor the grade's can move.

========= ============================================================= ===============================================
Rule      Check                                                         Message
========= ============================================================= ===============================================
order     When a drop reaches the sums (``sum_drop``), no stage from    ``sbf_estimator: drop of bank B tag T reached
          the first alignment register to the product stage holds a     the sums ahead of a bin of its frame``
          bin with the drop's bank and tag
sums      Every drop reaches the sums (``sum_drop``) as many cycles     ``sbf_estimator: drop of bank B tag T took N
          after it leaves the writer (``drop_valid``) as the first bin  cycles from the writer to the sums, where it
          took from ``est_valid`` to ``addend_valid``, with the same    must take 9``
          bank and tag
snapshot  Every snapshot that the solver takes (``copy``) is of a bank  ``sbf_solver: snapshot of bank B tag T taken
          that is live with the snapshot's tag                          after its frame's drop or the bank's next
                                                                        start``
events    Every drop event in the solver (``event_drop``) comes in the  ``sbf_solver: drop of bank B tag T took N cycles
          cycle after the same drop cleared the estimator's snapshots   from the estimator's snapshots to the solver,
          (``snapshot_drop``), with the same bank and tag               where it must take 1``
========= ============================================================= ===============================================

The order and snapshot rules are those of revision 2.0, rewritten for release 1.2's stages. They hold because a bin
still ahead of the sums was sent after the drop, and a later frame with the same bank and tag sends its first bin
to the estimator at least 512 transfers after its start, and because a snapshot completes at least 512 transfers
after its frame's start event while the bank leaves that tag only at the frame's drop event or the bank's next
start. Both arguments are reasoning, checked only by the runs below. The order rule cannot see a drop one cycle
early, because a drop leaves the writer at least one cycle after the last bin of its frame and a bin in the addend
stage is summed before a drop of the same cycle.

The sums and events rules state the alignment exactly, and they are stricter than the ports need. The sums rule
takes its reference from the first bin after reset and applies it to every drop. That every bin takes the same 9
cycles holds by structure, because each stage's valid flag is the one before it registered, with no stall, but it
is not checked bin by bin. The events rule times the drop event alone. The solver delays its start and done events
in the same way, so an edit of ``EVENT_DELAY`` moves all three, but an edit of one of them alone is not checked.

Each module prints a closing count (``drop alignment: ...``), and ``make drop-test`` fails a run in which any drop
went untimed, so a run without the assertions cannot pass. In Verilator the first message ends the run.

Running the test
~~~~~~~~~~~~~~~~

``make drop-test`` (``tests/tests.mk``, part of ``make ci``) runs the bench with the assertions bound in, in the
four-state simulator, on release 1.2's RTL at 12.987 ns and on the grade's copy at 10.0 ns, side by side. It fails
unless both end with ``BENCH PASS`` and no error, and every drop was timed. The bench is also an extra bench of
both sign-off configurations, so the sign-off command's coverage and mutants checks run it, without the
assertions. The grade's configuration listed them with it for a time, and the mutants check of the grade's record
run failed to build that bench: Verilator could not resolve the bind's references from the top into
``u_estimator`` and ``u_solver``. The assertions therefore run in ``make drop-test`` and ``make drop-probes`` alone.
The sign-off command's ``bench`` check runs only the twelve runs of the design file, and no extra bench counts at a
release.

``make drop-probes`` makes edited copies of the grade's RTL, the files of its design file with the bit 7 copies of
the other units, in ``build/madrid_sbf/sim/drop``. Each edit must find its text exactly once, or the target stops
before any run. It then runs the bench on the grade and on every copy, four at a time, with the watch module
``tests/sbf_drop_watch.sv`` bound in too. The watch counts the pairs that the estimator completes and the snapshots
that the solver takes, abandons after a drop or start, or refuses because its bank is no longer live with the
work's tag.

======================= =================================================================== ==================
Copy                    Edit                                                                Required
======================= =================================================================== ==================
``estimator_delay_N``   the estimator's drop delay N (8, 9, 11 and 12) instead of 10        caught
``solver_delay_N``      the solver's event delay N (9, 10, 12 and 13) instead of 11         caught
``solver_no_tag``       event delay 9, and results accepted without the bank's tag          caught by the test
``drop_tag_bit``        bit 0 of the fifth stage of the solver's drop tag stuck at 1        caught
``grade_no_tag``        results accepted without the bank's tag, with the grade's delays    reported
``queue_bit``           every push also writes bit 1 of pair queue entry 3, with the        reported
                        pushed pair's bit 1 at tail 3 and 0 elsewhere
``step_reset``          the corrector's first ``step_valid`` without reset                  reported
======================= =================================================================== ==================

A copy is caught when the bench fails or any assertion fires. The target prints a line for each copy with its
verdict, whether its port signatures equal the grade's, and the number of messages of each rule. It fails if the
grade does not pass, if a copy does not run to a verdict, if a copy that must be caught passes, or if
``solver_no_tag`` gets past the bench itself. The last three copies, the tag term of the solver's accept and two
survivors of the sign-off command's mutants (section Mutants), are argued to leave the ports as they are. They run
so that a change in what they give is seen.

Results
~~~~~~~

``make drop-test`` on commit ``302a23c`` passed in 16.0 s, compiles included. Both runs timed 239 drops at the sums
and at the solver and checked 590 snapshots, with no message. Release 1.2 gave port signatures ``e75dbb8f`` and
``cd17edfc`` over 447,429 cycles, and the grade ``9018d10f`` and ``75b2cc19`` over 447,492 cycles, the same as
without the assertions. The assertions therefore hold on release 1.2 as well.

``make drop-probes`` on the same commit (seed 1, 10.0 ns, four runs at a time) passed in 52.2 s:

====================== ==================== ============== ====================== ==============================
Copy                   Verdict              Port           Messages (order,       Inside (snapshots taken,
                                            signatures     sums, snapshot,        abandoned, refused, solver
                                                           events)                busy)
====================== ==================== ============== ====================== ==============================
grade                  pass                                0, 0, 0, 0             590, 85, 0, 58,459 cycles
``estimator_delay_8``  caught by assertions the grade's    47, 239, 0, 239        543, 38, 0, 54,053 cycles
``estimator_delay_9``  caught by assertions the grade's    0, 239, 0, 239         561, 56, 0, 55,751 cycles
``estimator_delay_11`` caught by assertions the grade's    0, 239, 0, 239         610, 105, 0, 60,319 cycles
``estimator_delay_12`` caught by assertions the grade's    0, 239, 9, 239         619, 105, 9, 61,156 cycles
``solver_delay_9``     caught by assertions the grade's    0, 0, 29, 239          590, 76, 9, 58,459 cycles
``solver_delay_10``    caught by assertions the grade's    0, 0, 0, 239           as the grade
``solver_delay_12``    caught by assertions the grade's    0, 0, 0, 239           as the grade
``solver_delay_13``    caught by assertions the grade's    0, 0, 0, 239           as the grade
``solver_no_tag``      caught by the test   bench failed   0, 0, 1, 3             not counted
``drop_tag_bit``       caught by assertions the grade's    0, 0, 0, 124           as the grade
``grade_no_tag``       not caught           the grade's    0, 0, 0, 0             as the grade
``queue_bit``          not caught           the grade's    0, 0, 0, 0             as the grade
``step_reset``         not caught           the grade's    0, 0, 0, 0             as the grade
====================== ==================== ============== ====================== ==============================

Every delay copy ends with ``BENCH PASS`` and the grade's signatures, so none of them is caught through the ports,
and the sums and events rules catch all eight on every drop. The rules of revision 2.0 catch three of them, each
two cycles off:

* An estimator drop two cycles early overtakes the last bin of its frame when the drop comes one transfer after
  the pair's last bin, which the order rule sees 47 times. It clears the sums before the pair's last bin, where the
  grade clears the snapshot just after it, so the solver takes 47 fewer snapshots of dropped frames. One cycle
  early, the drop meets the last bin at the sums and the snapshot is never set, 29 fewer snapshots.
* An estimator drop late by one leaves a dropped frame's snapshot valid one cycle longer. The solver takes 20 more
  of them and abandons all of them. Late by two, it takes 29 more, 9 of them after the drop event, which the
  snapshot rule sees, and their results are refused because the bank is no longer live.
* A solver event two cycles early lets the solver take a dropped frame's snapshot after the event, which the
  snapshot rule sees 29 times. The solver abandons 9 fewer pieces of work than the grade and refuses 9 results,
  because it accepts a result only for a bank that is live with the work's tag. How the 29 snapshots split beyond
  that was not counted. One cycle early, or late by one or two, the solver takes and abandons the same snapshots
  as the grade, and only the events rule sees the copy.

The event delay matters at the ports only without the bank's tag in the accept. The copy ``solver_no_tag`` fails in
the third case (order 0,1,2,3, pair 0, the next frame's start three transfers after the pair's last bin): good
frame 3, bin 512, expected ``f704f99c``, received ``fe0b0d36``. The dropped frame's pair 0 is taken into the good
frame's bank and band 1 gets the wrong correction. The copy ``grade_no_tag``, with the same accept and the grade's
delays, passes with the grade's signatures and counts, and no result was refused by the tag alone, so with the
grade's delays the alignment alone guards the bank.

The events rule also catches ``drop_tag_bit``, on each of the 124 drops with an even tag, where the drop event
reaches the solver with an odd one. It is the mutant ``u_solver.delay_drop_frame[12]`` of the section Mutants, so
the sign-off command's mutants check, whose extra bench runs without the assertions, does not catch it, and it
stays a survivor in both configurations. The other two survivors pass with the grade's signatures and counts.

The target fails as it should. With ``DROP_ESTIMATOR_TEXT`` set to a text that the estimator does not hold, it
stopped before any run, and with ``grade_no_tag`` added to the copies that must be caught, it failed on that copy
(``FAIL, not caught: grade_no_tag``). ``make drop-test`` with ``DROP_ALIGNMENT=`` (no assertions) failed both runs
because no drop was timed. In Verilator (``--binary --timing``, built by hand), the copies ``estimator_delay_9`` and
``solver_delay_10`` stopped at 27.6 us, on their first sums and events message.

The sign-off run of lock, design and bench on the grade with the assertions in the extra bench (``signoff run
signoff/madrid_sbf_g100.toml -j 4 --only lock,design,bench`` on commit ``302a23c``) passed, with 8.95 s of
simulation for the twelve runs. That check does not run the extra bench. The same run with coverage added, whose
check builds the extra bench in Verilator, passed too. The drop bench timed 239 drops there and took 10.3 s, and all
runs together covered 99.6% of lines and 98.4% of branches. With the twelve runs the drop bench stays within the
sign-off command's 40 s for all runs. The mutants check was not run.

What is argued and not proved:

* That no input tells the one-cycle copies from the grade at the ports. They differ inside, and the sums and events
  rules are stricter than the ports need.
* That the order and snapshot rules hold at the grade's delays for every input, and that every bin takes as long
  to the sums as the first one.
* That the 134 cases reach every placement of a drop where a delay off by one or two matters.
* That ``grade_no_tag``, ``queue_bit`` and ``step_reset`` change no port (section Mutants for the last two).

The 100 MHz grade
-----------------

The grade's RTL (``g100/rtl`` with the bit 7 patch on copies of the other units) runs the locked testbench with the
locked bench patch, at its own period of 10.0 ns: ``make g100-bench`` runs the sign-off command's design and bench
checks on that copy, and CI runs it too. The bench is unchanged, so the grade is held to the same cases, the same
bit-exact model and the same limit of 24 cycles from a frame's last transfer to its first ``out_valid``.

In revision 2.1 the grade keeps two units of its own: the register port, which starts an access from ``reg_req``,
and the output sequencer, with ``out_ready`` registered behind a skid register. The estimator, solver and corrector
are release 1.2's again, taken from the bit 7 copy. The drop delays are therefore 10 and 11 cycles as in release 1.2.
The corrector's band start assertion went with revision 2.0's units. The drop alignment assertions are now bound into
release 1.2's estimator and solver by the drop alignment bench in ``make drop-test`` and ``make drop-probes``
(section Drop alignment).

Function checks
~~~~~~~~~~~~~~~

The sign-off run of lock, design, bench, coverage and mutants on the grade's copy (``make g100-function THREADS=4``,
run ``g100-fn21`` on commit ``a530dbf``, 11 min 49 s) passed every check. The twelve runs and the extra bench passed.
The first ``out_valid`` and the register run's wait are not printed by the bench, so ``make latency`` measures them
at the ports (section Drain latency below).

============================================= ============================== ==============================
Figure                                        Revision 2.0                   Revision 2.1
============================================= ============================== ==============================
twelve runs of the locked bench               pass (``g100-v1``)             pass (``g100-fn21``)
``bench_frame_cycles``                        2,048 (``g100-v1``)            2,048 (``g100-fn21``)
simulation time of the twelve runs            11.5 s                         9.7 s (``g100-fn21``)
lines covered                                 99.61% (``g100-v1``)           99.57% (``g100-fn21``)
branches covered                              98.30% (``g100-v1``)           98.43% (``g100-fn21``)
mutants caught, all modules                   29 of 30 (``g100-v1``)         29 of 30 (``g100-fn21``)
mutants caught, control logic                 18 of 20 (``g100-v1``)         17 of 20 (``g100-fn21``)
survivors                                     3                              4
first ``out_valid`` after the last transfer   T+24 (``g100-lat20``)          T+23 (``g100-lat21``)
register run's wait for its first bin         5,694 of 6,000 cycles          5,694 of 6,000 cycles
                                              (``g100-lat20``)               (``g100-lat21``)
longest busy spell of the solver              176 cycles                     110 cycles (``g100-sw21``)
============================================= ============================== ==============================

Run ``g100-fn2`` of revision 2.0 repeated ``g100-v1`` with the alignment assertions and gave the same figures.
Revision 2.1's coverage and mutant figures equal those of the metal revision of release 1.2 (section Status bit 7
in the metal revision). Four lines and six branches stay uncovered: the ``default`` arms of the solver's two state
machines, the ``test_mode`` arms of the reset synchronizer and the register file, the estimator's guard for a
snapshot select of 3, and the sequencer's choice when both banks are full.

The four survivors are release 1.2's four, at the same lines. Three stand in release 1.2's units, and the fourth in
the grade's sequencer, whose drain keeps release 1.2's ``band_first`` and ``correction_ready``:

* ``u_solver.delay_drop_frame[12]`` stuck at 1 (bit 0 of the tag of a drop, ``sbf_solver.sv`` line 118)
* bit 3 of the solver's pair queue write stuck at 1 (``sbf_solver.sv`` line 168)
* ``u_output.u_corrector.step_valid`` without reset (``sbf_corrector.sv`` line 217)
* ``u_output.band_first`` inverted (``g100/rtl/sbf_output.sv`` line 64)

Revision 2.0's runs did not leave the last of them.

Survivors
~~~~~~~~~

No better test was written, because none of the four can reach the ports through inputs that the interface
defines. Each reason is given in the section Mutants and is argued, not proved. ``make survivor-watch`` counts,
inside the grade's RTL, the cases that each mutant needs, over the nine runs of ``make latency`` and the drop
alignment test. It fails if a run reaches a case in which a reason would not hold. Run ``g100-sw21`` (``make
g100-make TARGETS=survivor-watch`` on commit ``ae98e58``, 31 s) passed:

============================= =========================================== =========================================
Survivor                      Case it needs                               Reached in ``g100-sw21``
============================= =========================================== =========================================
``band_first`` inverted       the drain at a position in band 1 to 3      never, in 720 band starts; each band's
                              whose correction is not final               first read came at least 400 cycles after
                                                                          its correction became final
pair queue write bit 3        a push that leaves two entries waiting      never, in 1,015 pushes; the solver was
                                                                          busy for 110 cycles at most
drop tag bit 0                a drop with an even tag                     162 drops, all of a live bank, 65 of them
                                                                          while the solver worked on the dropped
                                                                          frame
``step_valid`` without reset  a core reset released with no clock edge    never; every one of 28 resets held 34
                              inside                                      edges or more
============================= =========================================== =========================================

A test cannot do better for any of them:

* The drain reads the 512 bins of band 0 first, at most one a cycle, so it reaches band 1 at least 512 cycles
  after a frame's last transfer. The last pair completes within 15 cycles of that transfer, and the solver took
  at most 110 cycles for a pair and its chain in every run. No port sequence lets the drain overtake the solver.
* Pairs of one frame complete 64 cycles apart at the closest and the next pair 448 cycles later, and a later
  frame's first pair comes at least 512 transfers after its start. The queue therefore never holds two waiting
  entries while the solver needs 110 cycles.
* The drop tag bit is reached often. The mutant then leaves the dropped frame's bank live and lets its work run
  on, but the next frame to start in that bank clears the bank and abandons the work before a frame in that bank
  can complete, and the readback and status take no bank without a complete frame. The difference stays inside the
  solver.
* The core reset synchronizer asserts at once and releases after two ``core_clk`` edges, and ``step_valid[0]``
  loads ``angle_valid``, which the reset holds at 0, at each of them. Only with ``test_mode`` at 1, two edges
  after a reset without edges, and functional operation after it without a new reset, could the flop keep a
  power-up 1. The interface allows ``test_mode`` at 1 only in scan test, which leaves every flop arbitrary, so a
  functional reset must follow it.

The target was seen to fail on a bad input. A copy of the grade's solver that pops the pair queue only with two
entries waiting failed the ``workload`` run and the drop test with ``a survivor's case was reached`` (29 and 638
pushes that left two entries waiting), although the locked bench passed on it. With no new test, the mutants group
was not run again, and ``g100-fn21``'s figures stand.

Drain latency
~~~~~~~~~~~~~

``make latency`` (``tests/tests.mk``) binds a port watch (``tests/sbf_latency_watch.sv``) into the locked testbench
and runs its nine runs other than ``random_start`` in the four-state simulator, with the resets held from time zero
(section SRAM clock gates). The watch counts each frame's transfers by the marks rules. For every frame whose
output can start at once, because every earlier frame has been output whole, it gives the ``core_clk`` edge after
which ``out_valid`` first rises, counted from the edge of the frame's last transfer (T). It also gives the longest
wait for a transfer, counted as the bench's idle limit counts it. The target fails when a run fails, when no frame
is timed, or when a frame is later than ``LATENCY_LIMIT`` (24).

Run ``g100-lat21`` (``make g100-make TARGETS=latency`` on commit ``4bfff13``, 16 s) timed 102 frames, all at T+23,
one cycle inside the limit. The register run waited 5,694 cycles for its first bin, 306 cycles (5.1%) inside the
idle limit of 6,000, with its first transfer at 57,265 ns. Run ``g100-lat20``, the same target on revision 2.0's
grade (its ``g100/rtl`` and design file of commit ``081e5ea``), gave T+24 in the ``workload`` and ``registers``
runs and the same 5,694 cycles, because the register port is unchanged. Release 1.2 at 12.987 ns (``make
latency``, the same two runs) also gives T+23, and its register run waits 5,360 cycles. With ``LATENCY_LIMIT=22``
the grade's ``workload`` run failed with ``FAIL, T+23 to T+23 over 10 frames, beyond T+22``.

RTL checks
~~~~~~~~~~

Run ``g100-own21`` (commit ``a530dbf``) made the three own checks of the RTL on the grade's copy:

========================================== ====== ==============================================================
Command                                    Result Logs
========================================== ====== ==============================================================
``make g100-make TARGETS=check-sram-gate`` pass   ``build/madrid_sbf_g100/sim/sram_gate/rtl.log``, ``stuck.log``
``make g100-make TARGETS=check-resets``    pass   ``build/madrid_sbf_g100/sim/resets/KIND.SEED.log``
``make g100-make TARGETS=check-control``   pass   ``build/madrid_sbf_g100/sim/control.log``
========================================== ====== ==============================================================

The RTL's run of the gate check gave no message from the gate's assertion, and the copy with the enable stuck at 1
ended with exit 1 and 143,144 messages, as in revision 2.0. The reset runs passed 24 of 24 at 10.0 ns, eight seeds
of each reset. Run without the hold (``GATE_RESET=`` on the same command), the gate check fails as before: at the
first ``core_clk`` edge, 5.0 ns, seven assertions that the grade's RTL elaborates fired on unknown state, 28 messages
in all, the gate's own among them. The control check uses its own testbench, whose clocks are fixed at 12.987 and
40 ns, so it did not run at the grade's period.

The output sequencer still asserts that each read of a band follows the one before it. A copy of the grade's
sequencer that skips bin 101 fired the assertion in the ``workload`` run at 22,245 ns, before the bench found the
wrong bin at 22,465 ns.

Weaknesses and checks not run on the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The four survivors are argued, not proved. ``make survivor-watch`` counts their cases only in the runs above.
* ``make drop-probes`` fails on revision 2.1. Its delay edits name revision 2.0's estimator and solver, so they no
  longer change anything, while its check of each edit passes because release 1.2's text already reads as the
  edited line. Its copies ``estimator_delay`` and ``solver_delay`` are therefore the grade itself, and the target
  fails on the missing alignment assertions and on ``solver_no_tag``, which passes with release 1.2's delays. CI
  runs ``make drop-test``, which passed on commit ``ae98e58`` for release 1.2 and the grade.
* The register run's margin is 306 cycles: a register access one ``reg_clk`` cycle longer in each phase would fail
  it.
* The latency and survivor watches run in the four-state simulator only, and neither times the ``random_start``
  runs.
* The control check did not run at 10.0 ns.
* The ports do not show the alignment of a drop. Copies with either delay one or two cycles off pass the drop
  alignment bench with the grade's port signatures, and are caught only by the alignment assertions (section Drop
  alignment). The assertions are bound into the drop alignment bench alone, so the locked bench's twelve runs do not
  carry them. That no input can tell the copies apart at the ports is argued, not proved.

Review findings
---------------

The findings are those of the Design review document (sections Findings and Second reading). The one-access-a-cycle
assertion in ``sbf_sram`` is active in every run. DR-14 and DR-15 (revision 1.1) are covered by the section SRAM
clock gates above and by the run record of revision 1.1 (``runs/power_recovery.rst``). DR-19 and DR-20 (revision
1.2) are covered by the section Status bit 7 in the metal revision above.

========== =====================================================================================================
Finding    Run and case
========== =====================================================================================================
DR-1       ``scenes`` (four-band stitch against the scene), ``workload`` and ``orders`` against the model
DR-2       ``orders`` (0,1,2,3 and 3,2,1,0 back to back, twice)
DR-3       ``scenes`` (all-zero overlap, single gated scatterer, full scale)
DR-4       ``marks`` (drops in pair 0 by an extra ``in_sob`` and by an early ``in_sof``, then a good frame)
DR-5       ``core_reset``, ``reg_reset``, ``both_resets``, ``random_start``
DR-8       ``scenes`` (a zero magnitude sum on each side of a pair)
DR-9       ``registers`` (sweeps throughout four frames, shadow kept without a read of 0x10)
DR-10      ``scenes`` (four-band stitch), all runs against the model
DR-11      ``registers`` (order 1,2,3,0, threshold and hop order written in mid-frame)
R2-1       ``scenes`` (overlap bins 100 times stronger than the rest)
R2-2       ``scenes`` (weak scene)
R2-3       ``reg_reset`` (each cycle of a hop order write)
R2-4       ``marks`` (drop after transfer 1,900)
R2-5       ``marks`` (3,2,1,0 frame followed by a bin without ``in_sof``)
========== =====================================================================================================

Readings of the documents
-------------------------

Where the Madrid-SBF interface leaves a detail open, the bench reads it as follows.

* The first bin of a frame "appears" when ``out_valid`` is high after the 24th rising edge that follows the frame's
  last transfer, at the latest.
* "Three cycles after its release" is read as up to the third rising edge of ``core_clk`` after ``core_rst_n`` rises.
  Samples taken before that edge must show both low.
* The count in 0x19 is the frame count just after the frame completed, so the first frame after a reset shows 1.
* A write whose request the host drops in a register port reset may or may not land. A request held through either
  reset is served when both resets have ended, so a write held through a core reset lands after it.
* A register port reset alone defines only the register side, so from a random start the bench follows it with a core
  reset before it judges the core. A core reset alone also holds the handshake idle, so after it the register port
  must work from any start.
* A frame of one transfer, ended by the next ``in_sof`` with ``in_sob``, is a dropped frame like any other.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and
14 of them. With the bench as it stands, a run of ``--only design,bench,coverage,mutants`` catches 29 of the 30 and 17
of the 20. The table gives the four survivors of that run, and three mutants that earlier runs left and that the
bench now catches (the last of them is no longer drawn and was checked with a hand copy). To repeat one by hand, put
the change into a copy of the RTL and build the bench on it as the bench step does.

======================================== ================== ============================================================
Mutant                                   Result             Reason
======================================== ================== ============================================================
``u_solver.source_spread[10]`` stuck at  caught, ``scenes`` A cross or lag sum narrower than 11 bits is then normalized
1 (normalization)                                           to 12 bits instead of 24, which moves the rounding of the
                                                            CORDIC. The single-bin pairs of the last scene have cross
                                                            sums (7, 5) and (63, -37), whose angles then change by 2, so
                                                            the band 1 output and the phase readback differ from the
                                                            model.
bit 2 of a spacing-4 lag partial product caught, ``scenes`` The eight weak bins of pair 1 in the last scene leave the
stuck at 1                                                  spacing-16 sum empty, so the slope comes from the spacing-4
                                                            sum, whose products of a few LSBs the stuck bit changes. The
                                                            band 2 output differs.
``u_estimator.snapshot_drop_tag[0]``     caught, ``marks``  A drop whose tag is even then leaves the waiting snapshot of
stuck at 1 (in the snapshot of pair 2)                      pair 2 valid. In the restart rounds of order 0,2,1,3 the
                                                            good frame after the three short frames carries the tag of
                                                            the dropped frame, takes the stale snapshot as its own pair
                                                            2, and band 3 gets a wrong correction. A hand copy fails
                                                            at frame 28, bin 1,408.
``u_solver.delay_drop_frame[12]`` stuck  not caught, no     Bit 0 of the tag at the fifth stage of the solver's drop
at 1 (tag of a drop)                     effect at the      delay. A drop with an even tag then reaches the solver with
                                         ports (argued)     an odd one, so it neither clears its bank's state nor
                                                            abandons the work on its frame. The bank is the dropped
                                                            frame's own, and the next frame to start takes that bank,
                                                            which clears the same state and abandons the same work.
                                                            Until then the bank is neither copied to the readback nor
                                                            reported in the status, because both need a complete frame.
                                                            A hand copy with counters passed the twelve runs and
                                                            ``short_frames`` with 54 drops ignored by the solver, some
                                                            of them while it worked on the dropped frame.
bit 3 of the solver's pair queue write   not caught, no     Every push then also writes bit 1 of queue entry 3. That
stuck at 1                               effect at the      changes a pair only if entry 3 is still waiting when another
                                         ports (argued)     pair is pushed, so two entries would have to wait at once.
                                                            Pairs complete at the end of a slot and 64 bins into a slot,
                                                            so two complete 64 cycles apart at the closest and the next
                                                            at least 448 cycles later, while a pair and its chain take
                                                            at most 110 cycles. The queue is therefore empty at every
                                                            push. A copy of the RTL with counters found none of the 397
                                                            pushes with a waiting entry, and 110 cycles as the longest
                                                            busy spell of the solver, over the twelve runs and
                                                            ``short_frames``.
``u_output.u_corrector.step_valid``      not caught, no     The flop loads ``angle_valid``, which is held in reset, at
without reset                            effect at the      every ``core_clk`` edge. The core reset synchronizer asserts
                                         ports (argued)     at once and releases after two edges, so the flop holds 0
                                                            before the reset ends, whatever the length of the reset, and
                                                            the stages after it are held in reset until then. Only with
                                                            ``test_mode`` at 1, outside functional operation, could a
                                                            reset without clock edges leave it set. A hand copy also
                                                            passed the 24 random-start runs in Verilator (seeds 1 to 8).
``u_output.band_first`` inverted         not caught, no     It matters only when the drain reaches a band whose
                                         effect with any    correction is not final. The last pair of a frame completes
                                         input that the     within 15 cycles of its last transfer, and the solver
                                         interface defines  finishes it and the chain within about 250 cycles, while the
                                         (argued)           drain starts after the last transfer and reads at most one
                                                            bin a cycle, so it reaches band 1 at least 512 cycles later.
                                                            A drop clears the final flags of its own bank only, never
                                                            those of a bank that is being drained. The copy with
                                                            counters measured at least 400 cycles between a band's
                                                            final flag and the first read of that band, and no read of
                                                            a band without a final correction, over the twelve runs and
                                                            ``short_frames``.
======================================== ================== ============================================================

The four survivors stay within the bars of the sign-off run. They are argued here, not proved. In revision 1.1, with the SRAM clock
gates in the RTL and the testbench locked, the sign-off runs ``power1`` and ``power2`` left the same four
survivors, under the same numbers of the draw (``runs/power_recovery.rst``).
