Drop fix and the second base revision
=====================================

The bench run ``short_frames`` sends a complete frame, then frames of one transfer that are each dropped by the
next frame's start, then a good frame. On the first base revision (commit ``c2b1b01``) the output of the complete
frame stopped at its next band boundary for good, and the good frame was never output::

    [  131626.9 ns] ERROR short frames: no transfer for 6000 cycles (0 bins queued, 2 frames to output)
    BENCH FAIL

Cause and fix
-------------

A drop named its frame by the two-bit frame tag alone, which repeats after four frame starts. While a complete
frame is solved and output in one bank, every new frame goes to the other bank, so the fourth short frame's drop
carried the complete frame's tag and cleared its bank's final flags in the solver. The writer now sends the
dropped frame's bank with the drop, and the estimator's sums and snapshots, the solver's work and the solver's
bank state compare bank and tag (commit ``7d75b20``). The bench now runs three series of short frames (8 back to
back, 16 at 7 cycles, 8 at 201 cycles) at the end of ``marks``, so the sign-off list covers the case, and both
``marks`` and ``short_frames`` fail on the RTL before the fix (``doc/verification.rst``).

Layout
------

The fix adds a few flops and compares. Synthesis gave 41,481 cells (40,971 before). The first layout of the new
RTL (run ``drop1``, ``--only`` every layout, logic and timing check, commit ``7d75b20``) failed one check:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 3 pins over; worst clock_tap_0/A 0.7554 ns (at most 0.75),
            clock_tap_1/A 0.7547 ns (at most 0.75)

The placement had moved the clock's sinks so that the west half of the channel held fifteen taps, and the far
trunk of that half drove eight of them at the end of a net about 1.4 mm long. On the first revision the far
trunks drove seven taps each, and the worst tap read 0.726 ns. Each half now has three trunk buffers, five or six
taps each (commit ``bd2811f``), and the clock tree is otherwise built as before.

============================== ======================= ======================= ========================
Figure                         first revision          ``drop1``               ``drop2``
                               (``final``, 22d576a)    (7d75b20, two trunks)   (bd2811f, three trunks)
============================== ======================= ======================= ========================
verdict                        SIGNOFF PASS            FAIL (electrical)       SIGNOFF PASS, 29 checks
setup at 12.987 ns, ss         +0.487 ns               +0.574 ns               +0.561 ns
hold                           +0.131 ns               +0.111 ns               +0.117 ns
worst clock tap slew, ss       0.726 ns                0.755 ns                under 0.75 ns (pass)
clock pin slew, tt             136 ps                  127 ps                  127 ps
cell area                      588,188 um2             591,482 um2             593,200 um2
power (estimate)               86.9 mW                 87.1 mW                 87.4 mW
IR drop                        0.29%                   0.29%                   0.29%
============================== ======================= ======================= ========================

``drop2`` is a whole run of ``signoff/madrid_sbf.toml`` with ``--record`` on a clone of ``bd2811f`` whose layout
was built by ``make`` from that commit. It wrote the base's row of ``runs/signoff.csv``. The ECO on this base is
recorded in ``eco.rst``.

Lines of both runs (``drop2``, then ``drop2_eco``):

.. code-block:: text

    SIGNOFF PASS madrid_sbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 259 s
    PASS  electrical   19 of 19 items passed, 413 s
    PASS  slack        48 of 48 items passed, 413 s
    PASS  clocks       16 of 16 items passed, 504 s
    PASS  lvs          10 of 10 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  drc          3 of 3 items passed, 983 s

    SIGNOFF PASS madrid_sbf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  frozen       8 of 8 items passed, 252 s
    PASS  slack        48 of 48 items passed, 456 s
    PASS  goals        4 of 4 items passed, 0 s
