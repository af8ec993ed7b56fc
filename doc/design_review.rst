Design review
=============

The plan of Madrid-SBF was reviewed before design work by reviewers who had no part in it and saw only the requirements
and the plan. Each finding below came with a concrete failing case. The table gives the fix that the specification now
carries and the bench run, assertion or layout run that covers it. A second reading of the plan later gave the cases
R2-1 to R2-5, which are handled the same way. Bench runs are named by their ``+test=`` argument (see the verification
page).

Findings
--------

===== ======== ================================================================ ================================================= ======================================================================================================
Id    Severity Failing case                                                     Fix                                               Covered by
===== ======== ================================================================ ================================================= ======================================================================================================
DR-1  serious  Bands 1 to 3 share a slope against band 0; adding only the       ``φ(b+1) = φ(b) + 448 σ(b) − a0(b)``, with        model check against a floating-point stitch;
               pair offset leaves bands 2 and 3 157.5 degrees off at their      ``a0`` referred from the centroid to bin 0        bench runs ``workload`` and ``orders``
               junctions
DR-2  serious  With order 3,2,1,0 the drain's first read can meet band 0's      write and partner read leave stage W = 2; drain   assertion in ``sbf_sram``, on in every run;
               last write, and partner data was aligned at two cycles where     starts at least W + 1 after the last transfer;    run ``orders`` (0,1,2,3 and 3,2,1,0 back to
               the path has three                                               partner data aligned at three cycles              back)
DR-3  serious  Threshold 0 and an all-zero overlap: the CORDIC returns a        every sum counts its entries; an empty sum gives  run ``scenes`` (all-zero overlap, single
               random angle and the divisor is zero                             angle 0 and a flag; the slope comes from the      scatterer, full scale)
                                                                                longest spacing with entries; guarded ratio
DR-4  serious  A frame dropped in mid-pair leaves stale products in the         sums clear at each pair start; a tagged drop      run ``marks`` (drop in mid-pair, then a good
               accumulators for the next frame                                  clears the dropped frame's sums and snapshots     frame checked against the model)
DR-5  serious  The core acknowledges, the core reset falls, and ``reg_ack``     each domain takes a copy of the other's reset     runs ``core_reset``, ``reg_reset`` and
               still rises in reset; a register-side reset passes a live        that blocks the request and ``reg_ack`` at once;  ``both_resets``
               request with reset-valued data                                   held address and data without reset
DR-6  serious  The SRAM address pins cannot meet the macro's 40 ps slew limit   one strong driver beside each address pin; the    sign-off electrical check and the flow's
               from the channel                                                 SDC sets the limit those drivers reach            slew check at ss: 0.091 ns in run full3
DR-7  serious  Eight read buses overload the channel at the cut west of         one partner bus and one drain bus, AND-OR, about  global route: 16,224 tracks of overflow
               column 3                                                         135 long nets at any cut                          from logic in the edge strips, then 0; the buses were not among the congested nets (first layout pass)
DR-8  minor    The ratio guarded the wrong operand                              ``r = MA / MB`` with both sums guarded            run ``scenes``
DR-9  minor    An offset sweep straddles the copy and mixes two frames          a read of 0x10 copies the live set to a shadow    run ``registers``
DR-10 minor    alpha 1, beta 1/2 is 11.8% high and gives a gain step            ``max(L, 7L/8 + S/2)``, error −3% to +1%          model check; run ``scenes``
DR-11 minor    The last bins of a frame are judged with the next frame's        threshold, pair and bank travel with each bin     run ``registers`` (order 1,2,3,0, threshold
               threshold                                                                                                          write in mid-frame)
DR-12 minor    The logic budget was overstated                                  10.3 ns a cycle at ss; lean CORDIC step           placed-stage timing (first layout pass)
DR-13 minor    No room around the macros for the port 1 tie cells               macros 20 um inside the core edge                 floorplan check in CI
===== ======== ================================================================ ================================================= ======================================================================================================

Second reading
--------------

===== ======== ================================================================== ============================================= ================================
Id    Severity Failing case                                                       Fix                                           Covered by
===== ======== ================================================================== ============================================= ================================
R2-1  serious  Gated bins 4 to 8 at 10,000 and 56 to 60 at 1,000: an unweighted   centroid weighted by ``mag(A) mag(B)``, from  model check (100:1 scene);
               centroid refers the phase from bin 32 instead of about 6.5, 36     the sums ``W`` and ``WJ`` and the divider     run ``scenes``
               degrees off
R2-2  serious  All overlap magnitudes 150, threshold 0: rounding ``C`` to 16      each ``C[j]`` is shifted by its own amount to model check (weak scene);
               bits by a fixed shift zeroes every lag term while the counts say   16 bits; a zero ``C[j]`` is not lag-valid; a  run ``scenes``
               63                                                                 zero sum is empty
R2-3  serious  A register-side reset asynchronously blocks a core write as the    the core takes the register-side reset        run ``reg_reset`` (each cycle of
               clock gate closes, so only some bits of the hop order land         through a two-flop synchronizer in assertion  a write); crossings check
                                                                                  too, so a begun access completes whole
R2-4  minor    A frame dropped after its last pair was solved has already been    the live set is copied only when the frame is run ``marks`` (late drop)
               copied to the readback registers                                   complete and its three pairs are solved
R2-5  serious  A drop right after a 3,2,1,0 frame clears the accumulators before  the drop travels down the estimator pipeline  run ``marks``
               that frame's last pair is summed                                   in order with the bins and carries a tag
===== ======== ================================================================== ============================================= ================================

Revision 1.1: power recovery
----------------------------

The plan of revision 1.1 gates each SRAM's clock to its accesses (see the specification, section Clocks, resets and
modes). Its review gave two cases.

===== ======== ====================================================== ============================================ ==========================================================
Id    Severity Failing case                                           Fix                                          Covered by
===== ======== ====================================================== ============================================ ==========================================================
DR-14 serious  The gate enable of ``sbf_sram`` stuck at 1: every      ``sbf_sram`` asserts that the gated clock    ``make check-sram-gate`` (a copy with the enable stuck
               macro is clocked in every cycle, every output is the   rises only in a cycle with ``csb0`` low;     at 1 stops on the assertion, the RTL passes); the power
               same and the bench passes, while the power goes back   each configuration has a power goal          goal of both sign-off configurations
               to release 1.0's
DR-15 minor    The plan's power table summed to 47.68 mW against its  the remaining cells are 7.37 mW              ``make power-parts``, the power table by part
               own 47.45 mW
===== ======== ====================================================== ============================================ ==========================================================

The review found no failing case for the read-data path with the gate's delay at ss, the macro input hold at ff, the
gate's enable setup, the insertion cap, the held ``dout0`` with a stopped clock or the shift mode. Their figures on
the layout are in the run record of revision 1.1 (``runs/power_recovery.rst``), where the table by part
of both revisions is also given.

Revision 1.2: spare cells and a metal-only change
-------------------------------------------------

The plan of revision 1.2 places spare cells in the base layout and then adds status bit 7 (input stall) with metal
alone on the routed 80 MHz revision (see the specification, section Revision 1.2). Its review gave five cases.

===== ======== =============================================== ============================================ ===============================================
Id    Severity Failing case                                    Fix                                          Covered by
===== ======== =============================================== ============================================ ===============================================
DR-16 serious  The stitcher takes every ``sdf*`` cell into a   the stitcher and the placed and final layout the placed check on base 1.2 (9,575 of 9,575
               chain, and the placed check counts every        checks leave cells named ``spare_*`` out by  scan flops on a chain); seen to fail with a
               ``sdf*`` cell, so spare flops kept off the      name                                         spare left in the count
               chains fail the check on every landing
DR-17 serious  A spare flop 150 um from the status gate adds   a spare group beside each cluster of control the sign-off ``clocks`` check and hold at ff on
               about 47 fF to a leaf that reaches the 150 ps   and configuration registers, the register    the metal revision; the leaf's load and slew
               slew bar near 47 fF, and a trunk tap clocks it  file's among them; about 20 fF for the sink  in the run record of revision 1.2 (``make
               0.6 to 0.9 ns early                                                                          status-leaf``)
DR-18 serious  1% of the cells in groups is 3,640 to 4,760     18 groups, 2,500 um2, with the centre gap    ``make check-layout`` on base 1.2 (45.1%); the
               um2 and takes utilization over 45.5%; one more  nine sites wider (die 3,689,601 um2)         die goal at sign-off
               row breaks the die goal
DR-19 serious  Only the stall event in the status gate's       the enable also takes the clearing write of  the bench's ``backpressure`` run on the
               enable: a write of 0x0080 alone leaves the gate bit 7                                        patched copy (0x0080 alone clears bit 7 and
               shut and bit 7 set                                                                           keeps bits 0 and 1)
DR-20 minor    ``in_ready`` is low in the first cycle after    a started flop, set one cycle after the      the bench's ``backpressure`` run on the
               the core reset, so a front end that holds       reset, qualifies the stall                   patched copy (``in_valid`` held high through a
               ``in_valid`` high through a reset sets bit 7                                                 core reset reads bit 7 as 0)
===== ======== =============================================== ============================================ ===============================================

The review found no failing case for setup at ss from ``in_valid`` to the status register, hold at ff on that path,
the insertion cap on the status leaf, data slew on the loaded leaf, power, shift with ``scan_en`` high, the clock
domain crossing of bit 7's clear, the keep list of the metal revision's frozen check, or the sign-off equivalence
against the resynthesized RTL.

The review of the plan of revision 2.0, the 100 MHz grade, gave four cases.

===== ======== =============================================== ============================================ ===============================================
Id    Severity Failing case                                    Fix                                          Covered by
===== ======== =============================================== ============================================ ===============================================
DR-21 serious  A third scale stage and a mid-channel drain     the third scale stage takes the one spare    the locked bench's latency check in every run
               bus register give the first ``out_valid`` at    cycle (``out_valid`` at T+24), the drain bus and ``frame_cycles`` 2,048 of the workload, on
               T+25; a stage without its credit slows the      stays one cycle, and the credit returns as   the grade's copy (``make g100-bench``); the
               drain below one bin a cycle                     a word enters the output register or skid    drain path in the specification, section
                                                               register, with the queue at 23 words         Cycle budgets
DR-22 serious  The accumulators' first-bin clear over about    an addend stage with a first-bin flag for    the grade's placed timing by class
               480 sum bits into a 40- or 48-bit adder needs   each sum group, gated addends and the        (``make g100-classes``): the accumulator ends
               about 10.2 ns against 7.9                       pre-added weight-by-index product, so each   at +1.02 to +1.06 ns (``runs/grade100.rst``)
                                                               loop is one multiplexer and one adder
DR-23 serious  A grade ``madrid_sbf`` or ``sbf_corrector`` in  the grade's units in ``g100/rtl``, listed    the base and metal ``synth.v`` before the first
               ``rtl`` gives the 1.2 syntheses a second        only in ``g100/design.json``; the top and    grade change and after the synthesis script
               definition, and grade files out of the bit 7    register file are the patched copies         changed; the three 1.2 final DEF checksums
               patch's reach leave the grade without bit 7                                                  (``runs/grade100.rst``)
DR-24 serious  ``out_ready`` has 3.35 ns and reaches about 25  a skid register at the east edge: the port   setup at ss on the ``out_ready`` paths in the
               clock gate enables, the counters and the        reaches only the output register, the skid   grade's sign-off run; the bench's
               output multiplexer unregistered                 register and their two clock gates           ``backpressure`` run on the grade's copy
===== ======== =============================================== ============================================ ===============================================

The same review found no failing case for the solver at two cycles a step, for the clock and mode entries, the
port budgets, the SRAM power figure or the goals of the grade's limits, and could not show whether the 100 mW goal
passes. The grade's first sign-off run answers that (``runs/grade100.rst``).

The review of the plan of revision 2.1, the grade in release 1.2's footprint, gave four cases.

===== ======== =============================================== ============================================ ===============================================
Id    Severity Failing case                                    Fix                                          Covered by
===== ======== =============================================== ============================================ ===============================================
DR-25 serious  The start RTL routes at about 45.8% by base     the estimator, solver and scale stages of    the own utilization check (``make
               1.2's growth from placed to routed, and the     revision 2.0 are left out; a routed trial    check-layout``) and the routed classes on the
               registered ``out_ready`` and the spares add     of the start RTL sizes the levers: sizing    trial ``g21-t1`` and the signed-off layout
               0.35 points; any 2.0 stage brought back costs   down on slack, repair and clock buffers,     (``runs/revision21.rst``)
               0.6 to 3.1 placed points                        gate copies, synthesis
DR-26 serious  The flow's later sessions take                  the flow counts the ``reg_clk`` lockup       ``make check-ports`` on the grade passes on
               ``held_addr[2]`` as the ``reg_clk`` reference   latch in the mean arrival at its falling     every port; the three 1.2 final DEF checksums
               where sign-off takes ``held_wdata[0]``, and     edge, as sign-off does, in the grade's own   are unchanged (``runs/port_reference.rst``)
               the ports differ by 33.4 ps against 20 ps       settings
DR-27 serious  The grade's limits of release 2.0 (3.88 mm2,    the grade's locked limits change with 2.1;   the ``goals`` items of the grade's sign-off
               100 mW) and those of 2.1 (3.69 mm2, 95.0 mW)    release 2.0's grade is judged by its final   read 95.0 mW and 3,690,000 um2; release 2.0
               cannot both hold under one name                 DEF checksum                                 rebuilt from its commit (``runs/revision21.rst``)
DR-28 serious  A gate sized to its load leaves a spare flop    the leaves beside each spare group keep 20   ``make g100-spare-leaves`` on the grade's final
               about 10 fF of room below 150 ps at tt, so a    fF of room: the nearest copies of each gate  layout: each such leaf with 20 fF more, from the
               later metal-only change could not clock it      within 60 um (and 10 um of margin) are cut   typical Liberty's tables, under 150 ps
                                                               and sized for their load and the room
===== ======== =============================================== ============================================ ===============================================

The same review found no failing case for the die, the channel, the logic budget at 10.0 ns, the drain's cycle
count (T+23 with two scale stages), the output credits, the solver's 93 cycles a pair, the register run's idle
limit, hold, insertion, IR drop, the port budgets, the 1.2 builds' sources, or the drop, reset and scan cases of the
unchanged function.
