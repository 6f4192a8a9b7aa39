Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete cases through it and reported faults they could show. A second reading of the plan added three cases (D1 to D3), and the first detailed route added D4. Each row gives the failing case, its severity, the fix that went into the plan or the specification, and the test or run that covers it. The status of each cover is in the README table and the run records under ``runs/``.

================ ======== ====================================================== ============================================================ ==============================================
Finding          Severity Failing case                                           Fix                                                          Covered by
================ ======== ====================================================== ============================================================ ==============================================
R1               high     ``rst_core_n`` falls mid-beat. A plain two-flop        The core synchronizer asserts asynchronously (non-scan       bench runs ``reset_core`` and ``reset_both``
                          synchronizer used synchronously clears the logic two   flops with asynchronous clear) and gates ``s_axis_tready``
                          or three edges later, so up to three input beats are   and ``m_axis_tvalid``. The first beat after a core reset
                          taken and lost.                                        is a header.
R2               high     ``scan_en`` held at one value in every mode is         ``scan_en`` is held at 0 only in ``func``. The ``shift``     ``signoff`` timing in ``shift`` at both corners,
                          rejected, and with SE at 1 the timer passes no edge    mode and the flow's SDC leave it free with input delays.     the scan shift simulation
                          through an ICG, so shift hold on gated registers is
                          never repaired.
R3               high     CTS builds most of the clock trunk on M3 to M5, so     After CTS and before global routing every clock net above    trunk-layer script on the routed database
                          the M6/M7 share of the trunk is 10 to 30% against      the last buffer level gets the M6 to M7 layer range.
                          95%.
R4               high     50 ps of SRAM hold at every corner on 1,198 inputs.    Skew is held over the flip-flops. SRAM clock pins have       skew and insertion script, fast-corner hold,
                          Early SRAM clocks eat the skew budget, buffering       their own early window. Remaining hold buffers are counted.   cell count after routing
                          costs about 3,600 cells.
R5               medium   A register behind a clock gate keeps a stale value     Every clock-gate enable includes the reset and the           bench run ``reset_core`` (block after an
                          through a reset or block-start clear.                  block-start clear.                                           aborted one), gate simulation, four-state run
R6               medium   A configuration behind the last beat of a block        A header is taken only when every earlier block has sent     bench runs ``config`` and ``lengths``
                          changes the settings of bytes still being coded, and   its status packet. The block ends at the configured length
                          the block end is set twice.                            or an early ``tlast``, with status flags.
R7               low      The raw resets are asynchronous inputs without a       ``set_max_delay`` of 1 ns with a false hold path and a       ``signoff`` checks constrained, exceptions
                          bound or crossing entry.                               written reason, and a ``reset`` crossing entry per mode.     and crossings
R8               low      The stated macro powers come on top of the fakeram     The documents state that the analysis is pessimistic by the  ``signoff`` power and ir
                          Liberty clock energy, so the IR conditions were        Liberty part. Each SRAM clock is gated by its chip enable.
                          misstated.
D1               high     After the history wraps, a match pointer into the      Only lanes already filled in this pass are served from the   bench run ``wrap`` (match distances 8,189 to
                          word still being gathered takes lanes that the         gathering register. The others are read from the memory,     8,192 bytes), model round trip against a
                          gathering register does not hold yet, so encoder and   which holds the previous pass.                               plain 8 KB history
                          decoder disagree.
D2               medium   With a block length of 8, data packets A and B and     The engine takes a header of any packet only when every      bench run ``config`` (case ``config_behind``)
                          then a configuration C arrive. C waits only for A,     block taken before it has sent its status packet, so B
                          so B is coded with C's settings.                       is taken only after A ends and C only after B ends.
D3               medium   The ring reset clears the ring synchronizer at once    The ring reset is synchronized on both edges by two plain    bench run ``reset_ring`` (each ring word is
                          and gates ``ring_out`` asynchronously, so the running  flops. ``ring_out`` changes only after ``clk_ring`` edges,   zero or whole), ``signoff`` crossings
                          neighbour can capture a torn word or go metastable.    and the minimum reset length covers the two stages.
D4               high     The history memory turned R90 along the north edge     The history stands upright east of the south row, and its    run record of the first detailed route, floorplan
                          has no pin access point (DRT-0073 on its first pin     166.6 um length sets the core height of the 2:1 outline.     check in CI, ``signoff`` routing
                          at every position tried), and a real process does not  Starting utilization falls from 52% to about 37%, which
                          turn a memory either.                                  stays open as a missed target, and so does the die area
                                                                                 (58,605 um2 against 42,500 um2, run 10).
================ ======== ====================================================== ============================================================ ==============================================

Outcomes of the first full pass
-------------------------------

The first full pass (run 3a, then run 3 with the new clock-tree stage, then runs 4, 6, 7, 8 and 10) covered the findings that need a layout. The figures are from the run records under ``runs/``.

======== ============== ==========================================================================================
Finding  Run            Outcome
======== ============== ==========================================================================================
R2       3a, 3, 8, 10   ``signoff`` timed ``shift`` at three corners. Run 3a missed hold by 16.3 ps at 27 to 32 ``scan_en`` SE pins, as ``scan_en`` is timed from the clk_ring mean into late clk_core flops. With 57 ps of skew in run 3, every shift path passes. The scan shift simulation passed on all ten chains of the final netlist. Run 8 passes shift at every corner (hold +6.8 ps at FF), and so does run 10 (hold +7.2 ps at FF). Closed.
R3       3a, 3, 4, 6-10 The trunk-layer script on the routed database gave 83.4% (3a) and 91.9% (3) on M6 and M7 against 95%. In run 3 the stock global router left three trunk nets and a gate net wholly on M4 and M5; run 4 takes the trunk nets' guides from the alternative global router and gave 95.7% after routing and 95.5% on the final database. Run 6 double-spaces the trunk nets: 95.0% after routing, 90.9% after the ECO round routed them again. Run 7 holds every untouched net in the ECO rounds and adds a trunk stage that routes the trunk nets under 99% again behind pin windows: 95.4% on the final database. Run 8 narrows the windows to 0.5 um and routes the nets left with violations again in wider ones: 95.7% of 4,866 um. Run 10 adds the router's rule check of the trunk stage's wires, whose repair of one trunk net gives 95.74% of 4,865 um. Closed, with 0.7 points to spare.
R4       3a,3,4,6,8,10  Run 4 met skew (77.1 ps) and insertion delay (336.2 ps) with extracted parasitics, and run 6 gives 39.8 and 287.9 ps with every clock pin under 60 ps. Every hold path passes at the fast corner (+6.3 ps in the flow, +6.4 ps in ``signoff``), with 50,319 cells after routing. The SRAM offset is stated for each corner, since it shrinks to about 0.6 at the fast corner: 80 ps slow and 50 ps fast, and the SRAM clocks lie within 13.4 ps of it (run 6). Run 8 gives 50.8 ps of skew, 307.3 ps of insertion delay, every clock pin under 47.7 ps, the SRAM clocks within 13.3 ps, and fast-corner hold +6.8 ps in ``signoff``. Run 10, with the tree stage of run 9, gives 39.1 ps of skew, 287.5 ps of insertion delay, every clock pin under 47.7 ps, the SRAM clocks within 13.5 ps, and fast-corner hold +7.2 ps in ``signoff``. Closed.
R8       3a, 3, 8, 10   ``signoff`` power on the workload is 32.9 mW, of which 19.6 mW are macros with the stated powers added, and the static drop is 1.56% (10.9 mV) against 3%. Run 8: 33.0 mW and 1.62% (11.3 mV); run 10: 33.0 mW and 1.63% (11.4 mV). Closed.
======== ============== ==========================================================================================

