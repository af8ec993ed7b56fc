Madrid-SBF interface
====================

Madrid-SBF takes four sub-bands of 512 complex bins a frame from the radar front end, measures and removes the phase,
delay and gain mismatch between adjacent sub-bands, and streams 1,856 corrected bins a frame to the wideband range
transform. This page gives what you see at the ports and registers. The arithmetic behind the output values is in the
specification.

Ports
-----

============================== ======= ====== ====== ===========================================================
Port                           Dir     Width  Edge   Meaning
============================== ======= ====== ====== ===========================================================
``core_clk``                   in      1      south  core clock, 12.987 ns (12.5 ns after the ECO)
``core_rst_n``                 in      1      south  core reset, active low, asynchronous assertion
``in_valid``                   in      1      west   bin offered by the front end
``in_ready``                   out     1      west   bin taken by the block
``in_i``, ``in_q``             in      16, 16 west   bin, two's complement
``in_sof``                     in      1      west   first bin of a frame
``in_sob``                     in      1      west   first bin of a sub-band
``out_valid``                  out     1      east   corrected bin offered to the range transform
``out_ready``                  in      1      east   bin taken by the range transform
``out_i``, ``out_q``           out     16, 16 east   corrected bin, rounded and saturated
``out_sof``, ``out_eof``       out     1, 1   east   first and last of the 1,856 bins of a frame
``reg_clk``                    in      1      south  register port clock, 40 ns, asynchronous to ``core_clk``
``reg_rst_n``                  in      1      south  register port reset, active low, asynchronous assertion
``reg_req``                    in      1      south  request of the four-phase handshake
``reg_ack``                    out     1      south  acknowledge of the four-phase handshake
``reg_write``                  in      1      south  1 for a write, 0 for a read
``reg_addr``                   in      8      south  register address
``reg_wdata``                  in      16     south  write data
``reg_rdata``                  out     16     south  read data, valid while ``reg_ack`` is high after a read
``test_mode``                  in      1      south  1 in scan test, 0 in functional operation
``scan_en``                    in      1      south  scan shift enable, also the clock gates' test enable
``scan_in``                    in      8      south  scan chain inputs
``scan_out``                   out     8      south  scan chain outputs
============================== ======= ====== ====== ===========================================================

Every port but the clocks and resets is timed on a rising edge of its clock. ``test_mode`` and ``scan_en`` must be 0
in functional operation.

Input stream
------------

A bin is transferred at a rising edge of ``core_clk`` where ``in_valid`` and ``in_ready`` are both high. Once the front
end raises ``in_valid``, it keeps it high, and ``in_i``, ``in_q``, ``in_sof`` and ``in_sob`` stable, until the bin is
taken. It may lower ``in_valid`` between any two bins.

A frame is 2,048 transfers: four slots of 512 bins. Transfer ``k`` of a frame (0 to 2,047) is bin ``k mod 512`` of slot
``k / 512``. ``in_sof`` must be 1 on transfer 0 and 0 on every other transfer. ``in_sob`` must be 1 on transfers 0, 512,
1,024 and 1,536 and 0 on all others. The sub-band (band) of a slot is given by the hop order register as latched at the
frame's first transfer, not by the port.

============================================ ============================================================================
Case                                         Outcome
============================================ ============================================================================
transfer with ``in_sof`` = 1, ``in_sob`` = 1 starts a frame; a frame in progress is dropped and flagged
transfer with ``in_sof`` = 1, ``in_sob`` = 0 marks error: a frame in progress is dropped, the bin is discarded
``in_sob`` differs from the count mid-frame  marks error: the frame is dropped, the bin is discarded
transfer with ``in_sof`` = 0 between frames  marks error: the bin is discarded
transfer 2,047 with correct marks            the frame is complete, counted and queued for output
============================================ ============================================================================

Every marks error sets status bit 0. After a dropped frame the block is between frames: it discards every bin, each a
marks error, until the next transfer with ``in_sof`` and ``in_sob`` both 1. A dropped frame gives no output, leaves the
readback registers and the completed frame count unchanged, and does not disturb the output, the offsets or the flags of
any complete frame before or after it.

``in_ready`` is low while the core is in reset. Between frames it is low while the bank that the next frame needs is
still being read out, which only happens when the range transform has held ``out_ready`` low. Within a frame it is
always high. With ``out_ready`` held high, ``in_ready`` stays high from the end of reset on, and the block takes one
frame every 2,048 cycles without a gap.

Output stream
-------------

A bin is transferred at a rising edge of ``core_clk`` where ``out_valid`` and ``out_ready`` are both high. While
``out_valid`` is high and ``out_ready`` low, the block holds all ``out_*`` outputs stable. ``out_valid`` is low while the
core is in reset.

Each complete input frame gives exactly 1,856 output bins, in frequency order, with ``out_sof`` on the first and
``out_eof`` on the last:

=============== ============ ============== ============
Output bins     Band         Input bins     Count
=============== ============ ============== ============
0 to 511        0            0 to 511       512
512 to 959      1            64 to 511      448
960 to 1,407    2            64 to 511      448
1,408 to 1,855  3            64 to 511      448
=============== ============ ============== ============

Frames are output in the order in which they completed. The first bin of a frame appears at most 24 cycles after its
last input transfer or after the previous frame's last output transfer, whichever is later. Within a frame ``out_valid``
falls only at a band boundary, for a few cycles, if that band's correction is not ready yet. With ``out_ready`` high
throughout, output frames follow one another every 2,048 cycles.

Register port
-------------

The register port is a four-phase handshake timed on ``reg_clk``:

#. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds all four stable
   until ``reg_ack`` rises.
#. The block performs the access in the core and raises ``reg_ack``. After a read, ``reg_rdata`` holds the value while
   ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host may raise ``reg_req`` again in the next cycle after ``reg_ack`` is seen low.

An access takes six ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and six from ``reg_req`` low to ``reg_ack`` low
(five each in the 100 MHz grade). The block never raises ``reg_ack`` while either clock domain is in reset. A request
that is high when both resets have ended is served, as if it had been raised in the first cycle after the last reset
ended. If the core is reset while ``reg_ack`` is high, ``reg_ack`` falls within one ``reg_clk`` cycle; a host that still
holds ``reg_req`` high when the core reset ends starts a new access with the same address and data.

Registers
---------

All registers are 16 bits. Undefined bits read as 0.

======== ===================== ========== =========== ===========================================================
Address  Register              Access     Reset       Contents
======== ===================== ========== =========== ===========================================================
0x00     hop order             read/write 0x00E4      band of slot ``s`` in bits ``2s+1`` to ``2s``
0x01     gate threshold        read/write 0x0000      magnitude gate threshold, unsigned
0x02     status                read/W1C   0x0000      sticky error flags, write 1 to clear
0x03     frame count           read       0x0000      complete frames since reset, wraps at 2^16
0x10     pair 0 phase          read       0x0000      see offset readback
0x11     pair 0 slope          read       0x0000
0x12     pair 0 gain           read       0x0000
0x13     pair 1 phase          read       0x0000
0x14     pair 1 slope          read       0x0000
0x15     pair 1 gain           read       0x0000
0x16     pair 2 phase          read       0x0000
0x17     pair 2 slope          read       0x0000
0x18     pair 2 gain           read       0x0000
0x19     offset frame          read       0x0000      frame count of the set shown at 0x10 to 0x18
======== ===================== ========== =========== ===========================================================

Reads of any other address return 0, and writes to it or to a read-only register are ignored. Every access is
acknowledged.

Hop order. A write whose four fields are not a permutation of 0, 1, 2 and 3 is refused: the register keeps its value
and status bit 1 is set. Bits 15 to 8 of the write data are ignored.

Status bits. Each bit is set by its event and cleared by writing 1 to it. An event in the same cycle as the clearing
write wins, so the bit stays set. Bits 2 to 5 are set for a frame once it is complete and its three bands are final, at
most 130 ``core_clk`` cycles after its last transfer, so a dropped frame never sets them.

===== ==================== ================================================================================
Bit   Name                 Set when
===== ==================== ================================================================================
0     marks                a transfer's marks disagree with the bin count (frame dropped or bin discarded)
1     hop order            a write to the hop order register was refused
2     empty cross          a pair had no gated bin, or its cross-spectrum sum was zero
3     empty lag            a lag sum of some spacing had no entry, or was zero, in a pair whose cross sum is not empty
4     gain guard           a pair's magnitude sum of either band was zero
5     gain saturation      a gain ratio came out as 65,535, or a chained gain was clipped to 65,535
6     output saturation    an output component was clipped to the 16-bit range
7     input stall          metal revision only: a rising edge of ``core_clk`` saw ``in_valid`` high and
                           ``in_ready`` low, after ``in_ready`` had first been high since the last core reset
===== ==================== ================================================================================

Bit 7 exists only in the metal revision of release 1.2, which adds it with metal alone. In the base and ECO
revisions it reads 0 and a write to it has no effect. In the metal revision it shows that the block held back a
bin that the front end offered, which happens only between frames while the range transform holds ``out_ready``
low. After a core reset ``in_ready`` is low during the reset and for three cycles after its release, and those
cycles never set the bit, so a front end may hold ``in_valid`` high through a reset. A register port reset
keeps the bit.

Frame count. It moves two ``core_clk`` cycles after the frame's last transfer.

Offset readback. When a frame is complete and all three of its pairs are solved, the nine pair results and the frame's
count are copied, in one core cycle and at most 120 ``core_clk`` cycles after the frame's last transfer, into a live
set. A read of 0x10 copies the live set into a shadow set and returns the shadow's 0x10. Reads of 0x11 to 0x19 return
the shadow set without copying. A sweep that reads 0x10 first and then 0x11 to 0x19 therefore always shows one frame,
whatever the core does in between. For pair ``p`` (0 to 2), between band ``p`` and band ``p + 1``:

========== ===============================================================================================
Register   Contents
========== ===============================================================================================
phase      ``a0``, the phase of the pair's cross-spectrum at bin 0 of band ``p + 1``, 2^16 a turn
slope      bits 23 to 8 of ``e``, the slope difference ``σ(p) − σ(p+1)``, 2^16 a turn a bin
gain       ``r``, the magnitude ratio of band ``p`` to band ``p + 1``, 2^14 for unity
========== ===============================================================================================

Where requests meet
-------------------

=========================================================== ======================================================
Case                                                        Outcome
=========================================================== ======================================================
hop order or threshold write during a frame                 takes effect at the next frame's first transfer
write that completes before a frame's first transfer        that frame uses it
write in flight during a frame's first transfer             that frame or the next uses it; the order is free
status write-1-to-clear in the cycle of a new event         the bit stays set
read of 0x10 in the cycle of a live-set copy                returns either the old or the new set, whole
read of 0x11 to 0x19 after 0x10                             the shadow set, never a mix of two frames
frame count read during a frame's completion                the old or the new count; the order is free
request during either reset                                 no acknowledge until both resets have ended
core reset during an access                                 ``reg_ack`` falls and every register takes its reset
                                                            value; a request still held when the reset ends is
                                                            served again
register port reset during an access                        the core completes a write it has started, whole
=========================================================== ======================================================

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a synchronizer in their own domain.
Each must be held low for at least 320 ns (8 ``reg_clk`` cycles), which covers every synchronizer path of both domains.
They may be asserted together or alone, in any order.

A core reset clears every core register to its reset value: the banks are empty, frames in progress are lost, and the
registers at 0x00 to 0x19 return to their reset values. ``in_ready`` and ``out_valid`` are low during the reset and for
three ``core_clk`` cycles after its release. The register port keeps its state but acknowledges nothing until the core
is out of reset.

A register port reset clears the handshake logic and ``reg_rdata``. The core keeps every register and goes on with
its frames. ``reg_ack`` is low during the reset.

Scan
----

In scan shift, hold ``test_mode`` and ``scan_en`` at 1, run ``core_clk`` and ``reg_clk`` from one 20 MHz source, and
shift chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold only ``core_clk`` flops. Chain 7 starts
with every ``reg_clk`` flop, passes a lockup latch, and ends with ``core_clk`` flops. The chains differ in length by one
flop at most. With ``test_mode`` at 1 the reset ports drive both domains directly.
