Madrid-SBF specification
========================

Madrid-SBF is the sub-band stitching processor of a short-range imaging radar. The radar sweeps four adjacent
sub-bands in each frame, in a programmable hop order. Each sub-band reaches the block as 512 complex bins, and adjacent
sub-bands share 64 bins of frequency. The block stores each sub-band in its own SRAM, measures the phase, delay and gain
mismatch of each adjacent pair on the shared bins, chains the pair results into one correction for each band against
band 0, and streams the corrected wideband spectrum of 1,856 bins to the range transform. It takes one frame every
2,048 cycles of ``core_clk``, sustained.

The block is one flat level, ``madrid_sbf``, in sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The
base revision is signed off at 77 MHz. An ECO on the routed database takes the same netlist to 80 MHz. Ports, registers
and handshakes are given in the interface document (Madrid-SBF interface).

Frame and bands
---------------

Band ``b`` bin ``n`` (``n`` = 0 to 511) lies at wideband bin ``448 b + n``. Band ``b`` bins 448 to 511 and band ``b + 1``
bins 0 to 63 are the overlap of pair ``b`` (``b`` = 0 to 2). In the overlap, ``j`` = 0 to 63 numbers the bins, and
``A[j]`` is band ``b`` bin ``448 + j`` and ``B[j]`` band ``b + 1`` bin ``j``. Both are the same frequency.

The hop order register gives the band of each slot. It is latched with the gate threshold at the first transfer of each
frame, and the frame keeps both values to its end, through every pipeline stage. A frame is complete when its transfer
2,047 is taken with correct marks.

Data flow
---------

============================ ==================== ==================================================================
Unit                         Module               Function
============================ ==================== ==================================================================
Writer                       ``sbf_writer``       checks the marks, counts bins, writes each bin to macro
                                                  ``4 bank + band`` at address ``n``, issues the partner reads,
                                                  swaps the banks and drives ``in_ready``
Sample store                 ``sbf_store``        eight SRAMs, a read-data register beside each, and the partner and
                                                  drain buses
Estimator                    ``sbf_estimator``    sums the gated cross-spectrum, lag products and magnitudes of each
                                                  pair, and copies them to the pair's snapshot
Solver                       ``sbf_solver``       one vectoring CORDIC and one divider: pair results, then the chain
                                                  of band corrections for each bank
Corrector                    ``sbf_corrector``    phase ramp, rotation, gain, rounding and saturation
Output sequencer             ``sbf_output``       reads the draining bank in frequency order and drives ``out_*``
Register port                ``sbf_regport``      four-phase port on ``reg_clk``
Register file                ``sbf_regfile``      registers on ``core_clk``
============================ ==================== ==================================================================

SRAM wrappers (``sbf_sram``), clock gates (``sbf_clock_gate``), synchronizers (``sbf_sync``) and reset synchronizers
(``sbf_reset_sync``) are the only modules that instantiate kit cells or macros.

Banks
~~~~~

Macro ``4 bank + band`` holds one band of one frame, one 32-bit word a bin, with I in bits 31 to 16 and Q in bits 15 to
0. A frame fills one bank while the previous frame drains from the other. Each bank is free, filling, full or draining.
A frame starts only on a free bank, and the bank after it is the other one. A dropped frame's bank is free again, and
the next frame uses it. A full bank starts draining once the drain of the other bank has ended, at least three cycles
after the bank's last write.

Partner reads
~~~~~~~~~~~~~

When band ``b + 1`` arrives and band ``b`` is already stored, the writer reads band ``b`` bins 448 to 511 while band
``b + 1`` bins 0 to 63 arrive. When band ``b`` arrives and band ``b + 1`` is stored, it reads band ``b + 1`` bins 0 to 63
while band ``b`` bins 448 to 511 arrive. The write of a bin and its partner read leave the same pipeline stage, two
cycles after the transfer, and go to different macros, so each macro sees one access a cycle at most. ``sbf_sram``
asserts this in simulation. The partner's word reaches the estimator three cycles after its read, and the arriving bin
is delayed to match.

Each bin carries its pair number, its bank, its frame's threshold and its frame's tag down the estimator pipeline. A
drop travels down the same pipeline, in order with the bins, and carries the bank and tag of the dropped frame, so that
it clears or discards only the sums, snapshots and solver work of that frame. The two-bit tag repeats after four frame
starts, and frames dropped after a few transfers can start four times while a complete frame in the other bank is
still being solved or output. The bank in the compare keeps such a drop away from the complete frame, because every
frame started meanwhile goes to the other bank.

Estimator arithmetic
--------------------

All values are integers. ``x >>> s`` is an arithmetic shift right, which rounds toward minus infinity. ``wrapN(x)`` is
``x`` reduced to ``N``-bit two's complement. ``width(x)`` is the least ``w`` with ``−2^(w−1) ≤ x < 2^(w−1)``.

Magnitude. For a bin ``(I, Q)``, ``L`` and ``S`` are the larger and smaller of ``|I|`` and ``|Q|`` (``|−32768|`` is
32,768), and ``mag = max(L, floor(7 L / 8) + floor(S / 2))``. Its error lies between about −3% and +1% for large
values, the floors take it lower for small ones (−3.7% at (105, 105)), and it is at most 45,056.

Gate. Bin ``j`` is gated in when ``mag(A[j]) ≥ T`` and ``mag(B[j]) ≥ T``, with ``T`` the frame's threshold.

Cross-spectrum. ``C[j] = A[j] · conj(B[j])``, exactly: ``Re = AI·BI + AQ·BQ`` and ``Im = AQ·BI − AI·BQ`` (33 bits).

Lag term. ``s[j] = max(0, max(width(Re C[j]), width(Im C[j])) − 16)`` and ``N[j] = (Re C[j] >>> s[j], Im C[j] >>> s[j])``,
a 16-bit complex value with the same phase as ``C[j]``. Bin ``j`` is lag-valid when it is gated in and ``C[j] ≠ 0``.

The sums of one pair, over the gated-in bins ``j``:

============ ======== ==================================================== =========================================
Sum          Bits     Terms                                                Count
============ ======== ==================================================== =========================================
``X``        2 x 40   ``C[j]``                                             ``nX``, the gated-in bins
``W``        40       ``mag(A[j]) · mag(B[j])``                            
``WJ``       48       ``j · mag(A[j]) · mag(B[j])``                        
``MA``       24       ``mag(A[j])``                                        
``MB``       24       ``mag(B[j])``                                        
``L1``       2 x 40   ``N[j] · conj(N[j−1])``, both lag-valid              ``n1``
``L4``       2 x 40   ``N[j] · conj(N[j−4])``, both lag-valid              ``n4``
``L16``      2 x 40   ``N[j] · conj(N[j−16])``, both lag-valid             ``n16``
============ ======== ==================================================== =========================================

``LAG_COUNT`` (1 to 3, set to 3 from the cell count of trial synthesis) keeps the first one, two or three lag sums. No
sum can overflow. All sums, counts and lag history clear at the first bin of each pair, so a pair never sees a bin of
another pair or frame. When the last bin of a pair is summed, the sums and counts are copied to that pair's snapshot,
tagged with its bank and frame.

Solver arithmetic
-----------------

Normalization. A complex sum ``(x, y)`` that is not zero is shifted by one amount so that
``max(width(x), width(y))`` becomes 24: right (arithmetic) if it is larger, left if smaller.

Vectoring CORDIC. ``angle(x, y)`` of a normalized pair, in units of 2^16 a turn: if ``x < 0``, negate both and start
``z`` at 32,768, else at 0. Then for ``i`` = 0 to 14, with ``a[i]`` from the table below: if ``y ≥ 0``,
``(x, y, z) ← (x + (y >>> i), y − (x >>> i), z + a[i])``, else ``(x − (y >>> i), y + (x >>> i), z − a[i])``. The result is
``wrap16(z)``. Values stay within 26 bits.

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
i     0     1     2     3     4     5     6     7     8     9     10    11    12    13    14
a[i]  8192  4836  2555  1297  651   326   163   81    41    20    10    5     3     1     1
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

``a[i]`` is ``round(2^16 · atan(2^−i) / 2π)``.

Division. ``div(u, v) = min(65535, floor(u / v))`` for unsigned ``u`` and ``v > 0``.

Pair result. For each pair the solver forms the phase ``a0`` (16 bits, 2^16 a turn), the slope difference ``e``
(24 bits, 2^24 a turn a bin) and the gain ratio ``r`` (16 bits, 2^14 for unity):

#. The cross sum is empty when ``nX`` is 0 or ``X`` is zero. Then ``a0 = 0`` and ``e = 0``, status bit 2 is set, and
   steps 2 to 5 are skipped. The gain step 6 is taken for every pair.
#. ``p = angle(X)``, the phase at the weighted centroid of the gated bins.
#. Centroid ``c = div((WJ >> k) · 2^8, W >> k)``, with ``k = max(0, width(W) − 24)``, in units of 1/256 bin. ``W`` is
   not zero, since ``X`` is not. Weighting by ``|A||B|`` keeps the centroid where the cross sum takes its phase when
   the gated bins differ in strength.
#. Slope. ``E = 0``. For each kept spacing ``d`` (1, 4, 16) in that order: if ``n_d > 0`` and ``L_d`` is not zero,
   ``q = angle(L_d)`` and ``E ← wrap24(E + (wrap24(q · 2^8 − d · E) >>> log2 d))``. Otherwise ``E`` is kept and status
   bit 3 is set. Each spacing thus unwraps the next, and the slope comes from the longest spacing with entries.
   ``e = E``.
#. ``a0 = wrap16(p − ((e · c + 2^15) >>> 16))``, which refers the phase from the centroid to ``j = 0``.
#. Gain. If ``MA`` or ``MB`` is 0, ``r = 16384`` and status bit 4 is set. Otherwise ``r = div(MA · 2^14, MB)``, and status
   bit 5 is set when the quotient is 65,535.

The solver takes pairs in the order in which they complete. A pair takes 93 cycles at ``LAG_COUNT`` = 3.

Correction chain
~~~~~~~~~~~~~~~~

Each bank has a correction for each band: phase ``φ`` (16 bits, 2^16 a turn), slope ``σ`` (24 bits, 2^24 a turn a bin)
and gain ``G`` (16 bits, 2^14 for unity), and a final flag. Band 0 is the reference: ``φ0 = 0``, ``σ0 = 0``,
``G0 = 16384``. When pairs 0 to ``b`` of a frame are solved, band ``b + 1`` is made final with:

* ``φ(b+1) = wrap16(φ(b) + ((448 · σ(b) + 128) >>> 8) − a0(b))``
* ``σ(b+1) = wrap24(σ(b) − e(b))``
* ``G(b+1) = min(65535, floor((G(b) · r(b) + 8192) / 2^14))``, with status bit 5 set only when the product exceeds 65,535 before the ``min``

Band ``b``'s correction holds over its 448 bins below the overlap, so the term ``448 σ(b)`` carries its slope across to
band ``b + 1``. The final flags of a bank clear when a frame starts filling it.

Why this is right. If band ``b`` bin ``n`` carries the error ``G⁻¹ exp(i(φ(b) + σ(b) n))`` against the true spectrum,
then ``C[j]`` has the phase ``φ(b) + 448 σ(b) − φ(b+1) + (σ(b) − σ(b+1)) j``, so ``a0`` estimates the first three terms
and ``e`` the slope difference.

Accuracy. The sections Estimator arithmetic to Corrector arithmetic fix the arithmetic of the stitch bit for bit; no
accuracy of the stitch is specified. The accuracy depends on the scene and on the phase, delay and gain mismatch
between the bands, for which no range is given. Two properties of the arithmetic govern it:

* ``p``, the angle of the cross sum, is the phase at the weighted centroid only while ``C[j]`` turns little across
  the gated bins. A slope difference ``s`` between neighbouring bands turns ``C[j]`` by about 64 ``s`` across the
  overlap, and ``p`` then departs from the phase at the centroid by an amount that depends on how the scene's
  strength falls in the gated bins. That error passes into ``a0`` and along the chain to every later band.
* The slope moves in steps of 2^-16 / d turn a bin, ``d`` the longest spacing with entries, and the chain carries
  each band's slope error across its 448 bins to the next band.

The model check against a floating-point stitch runs the model on one draw of each of its scenes, with the same band
errors in each: bands 1 to 3 at 40°, −100° and 150° of phase, 2.5, −1.5 and 3.5°/bin of slope (neighbours differ by up
to 5°/bin) and gains of 0.7, 1.3 and 0.9. Its limits and figures belong to those draws and are not an accuracy of the
stitch. Its run record (Model check against a floating-point stitch) gives them, and also other draws of its scatterer
scene with the same band errors, many of which miss its phase limit (section Other draws of the scatterer scene).

Corrector arithmetic
--------------------

Band 0 passes unchanged. For band ``b`` ≥ 1 and bin ``n`` (64 to 511) with input ``(I, Q)``:

#. ``θ = (φ(b) · 2^8 + σ(b) · n) mod 2^24`` and ``θ16 = floor((θ + 128) / 2^8) mod 2^16``.
#. Rotation by ``z = wrap16(−θ16)``: ``x = I · 2^4``, ``y = Q · 2^4`` (22 bits). If bits 15 and 14 of ``z`` differ,
   negate ``x`` and ``y`` and take ``z ← wrap16(z + 32768)``. Then for ``i`` = 0 to 14: if ``z ≥ 0``,
   ``(x, y, z) ← (x − (y >>> i), y + (x >>> i), z − a[i])``, else ``(x + (y >>> i), y − (x >>> i), z + a[i])``.
#. ``M = floor((G(b) · 39797 + 2^15) / 2^16)``, the gain divided by the CORDIC's own gain of 1.64676.
#. ``out_i = sat16((x · M + 2^17) >>> 18)`` and ``out_q = sat16((y · M + 2^17) >>> 18)``, where ``sat16`` clips to
   −32,768 and 32,767 and sets status bit 6 when it clips.

The drain waits at a band boundary with ``out_valid`` low until that band's correction is final.

Throughput and latency
----------------------

The input takes one bin a cycle, so a frame fills a bank in 2,048 cycles. The output needs 512 + 3 x 448 = 1,856
cycles a frame, which leaves 192 cycles for the start of the drain and for backpressure. The drain of a frame starts
at most 24 cycles after its last transfer. The solver has at least 512 cycles after the drain starts before band 1
needs its correction, and needs about 100 cycles for a pair, so with ``out_ready`` high the output never waits for a
correction. Measured over a run of back-to-back frames, the mean time between successive ``out_sof`` is 2,048 cycles.

Clocks, resets and modes
------------------------

============ ======================= ======================= =========================================
Clock        ``func``                ``shift``               Domain
============ ======================= ======================= =========================================
``core_clk`` 12.987 ns (12.5 ECO)    50 ns                   everything but the register-port side
``reg_clk``  40 ns, asynchronous     50 ns, same source      ``sbf_regport``
============ ======================= ======================= =========================================

Every register group with an enable is behind a clock gate, a ``sky130_fd_sc_hd__sdlclkp`` whose test enable is
``scan_en``.

Each SRAM's ``clk0`` also has its own gate inside ``sbf_sram``, open in exactly the cycles that select the macro
(``csb0`` low), because the macro's timing view charges each clock edge whether the macro is selected or not. A macro
is accessed in about a quarter of the cycles, so the gates save about 12.8 mW at 77 MHz. ``sbf_sram`` asserts in
simulation that the gated clock rises only in a cycle with ``csb0`` low, outside shift. An enable that opens too
often changes no output, so only the assertion and the power figure can show it. With the clock stopped, the macro
holds its last read word on ``dout0``, and the read-data register samples it only in the cycle after a read. In shift,
``scan_en`` opens every gate, so the macros are clocked and can be written with the chains' state. Their contents are
part of no test.

The register port crosses between the clocks in both directions with two-flop synchronizers. The request level goes
to the core, and the response level comes back. The address, write flag and write data are held in ``reg_clk`` flops
without reset from the request until the response, and the core samples them only after its synchronized request
rises, so they cross as qualified data. The read data is held in the core while the response is high and is captured
into ``reg_clk`` flops once the synchronized response rises.

Resets. Each domain has its own reset synchronizer, which asserts at once and releases after two edges. Each domain
also gets a copy of the other domain's reset:

* The register side takes ``core_rst_n`` through a reset synchronizer of its own, which asserts at once. It holds the
  handshake idle and ``reg_ack`` low while the core is in reset.
* The core takes ``reg_rst_n`` through a two-flop synchronizer, in assertion as well as release. While that copy is low,
  the core starts no access. Because the copy changes only on a ``core_clk`` edge, an access that the core has begun
  is completed whole, and the write enable of a clock-gated register never changes while its gate is open.

Each reset must be held for at least 8 ``reg_clk`` cycles (320 ns), about 25 ``core_clk`` cycles. That covers both
reset synchronizers, the two-flop copies and the return of the handshake to idle.

Scan. The ``shift`` mode holds ``test_mode`` and ``scan_en`` at 1. Scan flops and the eight chains are inserted in the
layout, after the floorplan. The scan outputs are tied low in the RTL. With ``test_mode`` at 1 the reset synchronizers
pass the reset ports straight through. No chain ends on a synchronizer's first stage.

Floorplan
---------

The eight macros stand in two rows of four, one column for each band with band 0 at the west. Bank 0 is the north row
and bank 1 the south row. A horizontal channel between the rows holds all the logic. Both rows turn their port 0 edge
to the channel, and neighbouring columns mirror so that their address pins face one gap. The gap between columns 1
and 2 carries the clocks, resets, register port and scan from the south edge into the channel. The writer and the
input pins are at the west end of the channel, the estimator and solver in the middle, and the corrector, the output
sequencer and the output pins at the east end. The read-data registers sit at the channel edge under their macro's
data pins.

The die is sized for 45% utilization: standard-cell area (logic, buffers, clock tree, spare cells and taps) over the core area
outside the macros. With about 613,000 um2 of routed cells and taps this gives a die of 3,014.38 x 1,224.00 um and a
channel of 342.76 um. Signals route on met1 to met4. The power grid has met1 rails, met4 stripes over the logic and
met5 stripes over the whole die, joined to each macro's ring. The met5 stripes run to the west and east die edges, and
their ends there are the block's supply pins, where the top joins the grid.

Data slew is held to 0.75 ns at ss. At the fifth of their seven load points the cells' tables give 0.40 to 0.78 ns
of output slew, and beyond it they take one coarse step to about 1.6 ns, so the limit keeps delays in the densely
sampled part of the tables.

The SRAM Liberty view was characterized only up to 40 ps of input slew, and sets that as the limit on the address
pins. Each address pin gets its own strong driver placed beside it, and the constraints set the limit that those
drivers reach.

Timing budget
-------------

The RTL is pipelined for 12.5 ns, because the ECO cannot change the logic. At ss, 1.60 V, 100 C, with 0.4 ns of setup
uncertainty, 5% derate, and a scan flop's 0.76 ns clock-to-output and 0.48 ns setup,
(12.5 − 0.4 − 0.48) / 1.05 − 0.76 = 10.3 ns of each cycle is left for logic and wire. A full adder or a 4-input mux
takes about 1.2 ns there, so every 16 x 16 multiplier has two pipeline stages at least. The only one-cycle loops are
the estimator's accumulators, the CORDIC step and the divider step.

================================================ ===========================
Path                                             Budget at 12.5 ns
================================================ ===========================
input port to first register                     12.5 − 5.0 − 0.4 = 7.1 ns
register to output port                          12.5 − 6.25 − 0.4 = 5.85 ns
register port, each way (40 ns)                  40 − 18 − 0.4 = 21.6 ns
SRAM read data to its register                   about 5.2 ns
read-data register over a bus to its user        one cycle
crossings between the clocks                     12.5 ns maximum delay
================================================ ===========================

Port budgets count from the mean clock arrival at the registers. The clock insertion delay must be at most 3.5 ns at
every flop and macro clock pin, at every corner, in every revision.

The SRAMs have a typical Liberty view only, so every SRAM figure at the slow and fast corners is an estimate, with a
10% derate on the macros.

Revision 1.2: spare cells and a metal-only change
-------------------------------------------------

Release 1.2 has three revisions. The base carries spare cells in its layout and keeps the function of release 1.1.
The ECO revision takes it to 12.5 ns as release 1.1 did. The metal revision then adds status bit 7 (input stall) to
the routed ECO revision with metal alone, as a change made after tapeout would be: no cell is added, removed,
resized or moved, and the power grid on met4 and met5 stays as it is.

=========== ========================== ========= ======================================================
Revision    Configuration              Period    Start
=========== ========================== ========= ======================================================
base 1.2    ``madrid_sbf.toml``        12.987 ns RTL of release 1.1, with the spare cells placed
ECO 1.2     ``madrid_sbf_eco.toml``    12.5 ns   base 1.2 routed, timing ECO
metal 1.2   ``madrid_sbf_metal.toml``  12.5 ns   ECO 1.2 routed, status bit 7 by metal alone
=========== ========================== ========= ======================================================

Spare cells
~~~~~~~~~~~

The spares are 18 groups of one mix, 2,500 um2 in all. A group holds two scan flops with reset (``sdfrtp_1``), a
``mux2_1``, a ``buf_8`` (which drives 1 mm of met4 at ss within the slew limit), two each of ``nand2_1``, ``nor2_1``
and ``inv_2``, an ``a21oi_1``, an ``o21ai_1``, an ``xor2_1``, two ``diode_2`` for antennas that metal alone could
not mend, and a ``conb_1`` that ties every input: resets high, all else low. Outputs are open. Fourteen groups
stand in two lines of seven along the channel, where the logic lies evenly, and four stand beside the clusters of
control and configuration registers (the register file's status, hop order, threshold and count registers, the
register port's handshake flops, the writer's and solver's frame state, and the output's valid flag), at the places
that these took in release 1.1. The groups are placed and fixed in the floorplan, before global placement, so that
a spare flop used later joins its neighbours' clock leaf with a short wire. Spare flops are clocked by nothing, are
on no scan chain and draw no clock power. Repair, tie handling and the scan stitcher leave every cell named
``spare_*`` alone.

The spares count in the utilization. To keep it at 45% the centre gap is nine sites (4.14 um) wider than in release
1.1, which adds 5,030 um2 of free core and makes the die 3,014.38 x 1,224.00 um (3,689,601 um2).

Status bit 7
~~~~~~~~~~~~

Bit 7 of the status register (0x02) is set by a rising edge of ``core_clk`` at which ``in_valid`` is 1 and
``in_ready`` is 0, while the core is out of reset, except the first cycle after the core's internal reset is
released. It is sticky and cleared by writing 1, and an event in the cycle of the clearing write wins, as for bits 0
to 6. ``in_ready`` resets to 0 and first rises one cycle after the internal reset is released, so a started flop that
is set one cycle after the reset qualifies the event, and a front end that holds ``in_valid`` high through a reset
does not set the bit. The bit is one more flop on the status register's gated clock, whose enable also takes the
stall event and the clearing write of bit 7. The read multiplexer returns it at 0x02 bit 7. The change is
``eco/metal_rtl.patch`` against the RTL of the base, and the metal revision's layout carries it out on spares (see
the ECO guide, section Metal-only change).

Revision 2.0: the 100 MHz grade
-------------------------------

A second product samples its front end at 100 MHz, and the grade ``madrid_sbf_g100`` serves it: the same block,
signed off at 10.0 ns from RTL as a new set of masks. Ports, pins and pin sides, the eight macros, the floorplan's
topology, the clocks and modes, the eight scan chains, full clock gating and the spare mix stay as in release 1.2.
The function is that of metal 1.2, status bit 7 included. This section describes the grade of release 2.0, whose
layout and units revision 2.1 replaces (section Revision 2.1).

============ ================================ ======== ==========================================================
Revision     Configuration                    Period   Start
============ ================================ ======== ==========================================================
grade 100    ``madrid_sbf_g100.toml``         10.0 ns  RTL of ``g100/rtl`` with the bit 7 patch, new layout
============ ================================ ======== ==========================================================

Grade selection
~~~~~~~~~~~~~~~

The units that change for 10.0 ns are kept in ``g100/rtl``: the estimator and its product, the solver with its
CORDIC and divider, the corrector with its step, the output sequencer, the register port, and the package
``sbf_grade_pkg`` of pipeline depths. The grade's design file ``g100/design.json`` lists them with copies of the other
units, to which the bit 7 patch is applied as for the metal revision, so the grade's top and register file carry
bit 7. The design file defines ``SBF_GRADE_100``, which the package reads. Without it the package gives the depths of
release 1.2. The grade's units pass the locked testbench with either setting, and the register port keeps its
shorter access in both.

The three revisions of release 1.2 read ``rtl/*.sv`` and never this folder. Their netlists and layouts must stay
bit for bit, because base 1.2 and metal 1.2 stand for parts already made and the metal revision's script names nets
of the ECO database. A second ``sbf_corrector`` or ``madrid_sbf`` in ``rtl`` would give the 1.2 syntheses two
definitions, and an edit of a 1.2 unit for the grade can rename a register or move the synthesized netlist, so the
grade's units are separate files.

Timing budget at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~

With the corner, uncertainty, derate and scan flop of the base, (10.0 − 0.4 − 0.48) / 1.05 − 0.76 = 7.9 ns of each
cycle is left for logic and wire, against 10.3 ns at 12.5 ns.

================================================ ==============================================================
Path                                             Budget at 10.0 ns
================================================ ==============================================================
input port to first register (``in_*``)          10.0 − 5.0 − 0.4 = 4.6 ns
``out_ready`` to its first register or gate      10.0 − 6.25 − 0.4 = 3.35 ns, four endpoints (see below)
register to output port (``out_*``)              10.0 − 6.25 − 0.4 = 3.35 ns
test ports and ``core_rst_n`` in ``func``        10.0 − 6.25 − 0.4 = 3.35 ns, each way
register port, each way (40 ns)                  40 − 18 − 0.4 = 21.6 ns
SRAM read data (falling edge) to its register    about 10.0 / 2 − 0.4 − 0.6 = 4.0 ns
read-data register over a bus to its user        one cycle
crossings between the clocks                     10.0 ns maximum delay
================================================ ==============================================================

Each 16 x 16 product takes three stages: the estimator's cross-spectrum and lag products form nibble products,
then halves, then the sum, and the corrector's scale multiply forms byte products, then the rounded sum, then the
saturation. The estimator's magnitude takes a stage of its own. Its accumulators take a product every cycle and
start a new pair in the cycle after the last bin of the previous one, so they keep one cycle a product: an addend
stage registers a copy of the first-bin flag for each sum group, the gated addends and the weight-by-index product,
and each loop is one multiplexer and one adder. The solver's CORDIC and divider steps take two cycles each.

``out_ready`` reaches only the output register, a one-word skid register and their two clock gates. The output
sequencer's queue moves a word forward whenever the skid register is empty, so the queue, the credits and the read
issue see registered state alone.

Cycle budgets
~~~~~~~~~~~~~

The first ``out_valid`` of a frame must follow its last transfer within 24 cycles. With the last transfer at edge T:

====== ================================================================================================
Edge   Drain path of the grade
====== ================================================================================================
T+1    ``frame_done`` registered
T+2    first read issued (``dr_en``), a credit taken
T+3    corrector entry, the band's correction held
T+4    phase ramp
T+5    angle, half turn and step 0's controls; the drained word at the corrector
T+6    step 0 (pre-rotation)
T+7    steps 1 to 14, one a cycle, to T+20
T+21   scale: byte products
T+22   scale: sum of the halves and rounding
T+23   scale: saturation, the corrector's output
T+24   ``out_valid``, loaded straight into the output register when the queue and skid register are empty
====== ================================================================================================

The phase ramp is an accumulator: a band's first bin (64) loads φ · 2^8 − 128 + 64 σ and each later bin adds σ, so
the sequencer must read a band's bins in order. It asserts that each read follows the one before it in its band.

The sequencer issues a read only against a credit. A credit is held from the issue until the word enters the
output register or the skid register, plus one cycle for the registered count: 21 corrector cycles and 2, 23 in
all. The queue holds 23 words, so the drain takes one bin a cycle with ``out_ready`` high, and the output register
and skid register take the two words that a low ``out_ready`` holds back.

A pair takes 160 cycles in the solver at ``LAG_COUNT`` 3 (93 in release 1.2): an angle takes 32 cycles and a
division 33. In the ``orders`` and ``scenes`` runs band 1 was final at most 179 cycles after ``frame_done``, against
the 512 cycles that the drain of band 0 leaves. The estimator is two cycles deeper, so a drop reaches the sums 12
cycles after it leaves the writer and the solver holds frame events back 13 cycles.

The register port starts an access from ``reg_req`` itself and captures the address and data at the start, so an
access costs one ``reg_clk`` cycle less in each phase than in release 1.2. The testbench's register run, whose idle
limit of 6,000 cycles spans its long sequence of register accesses, passes at 10.0 ns only with that.

Floorplan
~~~~~~~~~

The topology is that of release 1.2. The grade holds about 12% more placed cell area, so the channel is 391.72 um
(18 rows taller) and the centre gap 130.82 um (58 sites wider). The die is 3,041.06 x 1,272.96 um (3.87 mm2). The
channel grows in steps that keep the north macros' top edges within 1.5 um above a gcell line (1.34 um here), and
the centre gap takes the rest. The routed layouts of release 1.2 read 45.1% where the placed ones read 41.0%, so the placed grade is
sized for 40.9%. The spare groups stand on two lines at a quarter and three quarters of the channel height and beside
the grade's own clusters of control and configuration registers.

Revision 2.1: the grade in release 1.2's footprint
--------------------------------------------------

Revision 2.1 puts the 100 MHz grade into base 1.2's footprint, pin for pin, so that a chip can take either grade in
the same slot with no change at its top level. It is a new set of masks made from RTL, which recovers area and power
from the grade of revision 2.0. The configuration, build folder and make targets of the grade keep their names, and
the grade of revision 2.1 replaces that of revision 2.0. The three revisions of release 1.2 stay bit for bit.

Footprint
~~~~~~~~~

================= ===================================================================================================
Item              Grade of revision 2.1
================= ===================================================================================================
die               3,014.38 x 1,224.00 um (3,689,601 um2), base 1.2's
signal pins       base 1.2's: same name, direction, layer, shape and place
supply pins       base 1.2's, the met5 stripe ends at the west and east edges
macros            base 1.2's places and orientations
power grid        base 1.2's
spare cells       288 in 18 groups at base 1.2's places
================= ===================================================================================================

The grade keeps the floorplan settings of the base, so its die, macros, rows and power grid come from the same
values. Signal pins are placed by the layout tool for each netlist, and at the grade's first floorplan 127 of the 139
pins differed from the base's. The grade therefore reads every signal pin's layer and rectangle from base 1.2's
floorplan database and places it there; a pin that either side lacks stops the floorplan. ``make check-footprint``
compares the grade's LEF with base 1.2's: the size, and every pin's name, direction, use, layer and rectangles.

RTL
~~~

The grade starts from the RTL of metal 1.2 (status bit 7) and keeps two units of its own in ``g100/rtl``, beside
the package ``sbf_grade_pkg``:

* the register port, which starts an access from ``reg_req`` itself, so that the testbench's register run stays
  within its idle limit of 6,000 cycles at 10.0 ns;
* the output sequencer, with ``out_ready`` registered behind a skid register at the east edge.

The estimator's three-stage products and addend stage, the solver's two-cycle steps and the third stage of the scale
multiply of revision 2.0 are left out. The grade takes release 1.2's estimator, solver and corrector from its bit 7
copy, with their drop delays of 10 and 11 cycles. Their timing at 10.0 ns then rests on synthesis, placement, the
clock tree and sizing (section Area and timing below).

The drain is back to release 1.2's depth. With the last transfer at edge T, ``frame_done`` is registered at T+1,
the first read issues at T+2, the corrector takes 20 cycles, and the first ``out_valid`` rises at T+23, one cycle
inside the limit of 24. The output register and the skid register take the word as it leaves the corrector, so the
registered ``out_ready`` adds no cycle to the drain. A credit is held from the read issue until its word enters the
output register or the skid register, plus one cycle for the registered count: 20 corrector cycles and 2, 22 in
all, and the queue holds 22 words. The drain therefore takes one bin a cycle with ``out_ready`` high, and a frame
drains in 1,856 cycles as in release 1.2.

Port budgets
~~~~~~~~~~~~

Port budgets count from the register nearest the mean clock arrival. Sign-off takes that mean over every register
of the clock at its active edge, ``reg_clk``'s scan lockup latch on the falling edge included. The grade's flow
counts the latch in the mean as well (``port_mean_falling_edge``), so that it takes the same reference register
as sign-off and its port slacks agree with sign-off's within 20 ps.

Area and timing
~~~~~~~~~~~~~~~

In base 1.2's outline one point of utilization is 13,674 um2 of free core (1,367,443 um2 outside the macros). The
RTL of release 1.2 synthesized for 10.0 ns holds more logic than at 12.987 ns, so the grade's area comes back by
these settings of its own:

* synthesis at high effort (``G100_SYNTH_OPTIONS``), which gave 42,323 cells against 45,860 at the default effort;
* timing-driven placement without the buffers of its own repair passes, which the placement's repair then adds
  where the slack and slew still need them;
* sizing down on the global routes: a logic cell whose output has 0.8 ns of setup slack takes the next smaller
  size of its kind, and takes its size back if its output then falls under the slack kept or passes 0.5 ns of
  slew (``scripts/size_down.tcl``).

Setup must hold at ss at 10.0 ns with 5% derate and 0.4 ns of uncertainty, as in revision 2.0.

These settings do not bring the grade into the band of 45.0 ± 0.5%. Its routed layout holds 632,540 um2 of cells,
spares and taps, 46.26%, against 494,862 um2 of logic in base 1.2 at 12.987 ns and 513,252 um2 in the grade. The
levers that were tried and what limits them are given in the run record of revision 2.1.

Clock tree
~~~~~~~~~~

The tree keeps revision 2.0's structure: clock gate copies sized to their load, clkbuf_8 taps, and a hand-built
trunk of three buffers a side at the foot of the centre gap. In base 1.2's outline each trunk net also gets a
repeater at the centre of its taps, because the far taps reached 0.77 ns of slew at ss on minimum-width wire 1.4 mm
long, over the 0.75 ns limit. Clock-pin slew stays within 140 ps at tt.

A later metal-only change must be able to clock a spare flop from a leaf beside its group, and the base layers
cannot resize that leaf's gate. Of each clock gate, the copies nearest to a spare group, within 60 um of a spare
flop and 10 um more for the moves of legalization and repair, keep 20 fF of room: one spare flop's clock pin
(2.44 fF) and 60 um of wire. Such a copy is cut to 18 fF below its size's limit and sized for its load plus the
room. ``make g100-spare-leaves`` lists those leaves with their load and the slew that 20 fF more would give, read
from the typical Liberty's tables, and fails on 150 ps or more.
