Run 6: remote branches, a root buffer halfway and double-spaced trunks
======================================================================

Run 6 takes the clock transition misses of run 4. Synthesis, floorplan, power grid, scan and placement are run 4's (``build/run4`` copied to ``build/run6``). The tree stage, routing, the ECO rounds and the final stage follow the commit of this record. The result is not signed off: the clock checks now pass, but the trunk wire on M6 and M7 fell under its target.

What run 4 left, and why
------------------------

Every clock pin over 60 ps in run 4 sat at the end of 84 to 108 um of M6 or M7 from a BUFx16f or BUFx24:

- the channel between ``u_ctx2`` and ``u_ctx3`` (x 55.6 to 73.6 um) holds 288 flops and seven gate groups, but no tree level. Its leaf buffers hung on ``clknet_4_8_0`` and ``clknet_4_9_0``, whose drivers stand east of ``u_ctx4`` at x 146 um, and its gate-group repeaters on feeds at x 158 um. The wires crossed both tables (110.6 ps at ``clkbuf_leaf_166_clk_core/A``, 86.2 ps at ``clkbuf_gates_1_repeater/A``);
- the root buffer stood beside the north pin and drove 82 um down to eleven loads (62 ps at the SRAM feeds);
- coupling added to the length. One gate net of 105 um had 26 fF and 86 ps in the SPEF, another of 128 um had 18 fF and 56 ps.

Changes
-------

- **Remote branches.** A leaf buffer or gate group more than 50 um from its driver becomes a tap. It stands beside its driver's net and drives a BUFx12 repeater placed amid its loads, and where a macro lies between the two, each slides toward the other up to the macro's edge, so that the wire between them is no longer than the span it crosses. The tap rounds then balance the flops below it with the repeater counted. Thirteen branches were remote: the four leaves and seven gate groups of the channel, and two leaves east of ``u_sm4``.
- **Root buffer.** The clk_core root buffer stands halfway between the pin and the tree's first buffer, so that the port's driver and the buffer each drive about 43 um.
- **Trunk spacing.** The trunk nets (96 besides the builder's own root nets) take a rule of twice the usual spacing on every layer, as the builder gives its root nets.
- **ECO guides.** A round takes the alternative router's guides only for the trunk nets that it routes again. This did not change the outcome (below).

Tree stage and routing
----------------------

The tree stage took 11 min and moved the taps in five rounds (39 taps). ``check_clocks.tcl`` with placement estimates gave a worst clk_core slew of 48.1 ps, skew 40.9 ps and insertion 308.5 ps against 70.9, 48.1 and 317.9 ps for run 4's tree stage; ``u_ctx4``'s SRAM clock was 22 ps outside its window, which the ECO's window step is there to mend. The stage's setup and hold figures equal run 4's (+48.1 ps, fast-corner hold +14.9 ps).

Global routing ended with no overflow (10.0% in use). Detailed routing converged in five iterations (11,301, 1,335, 907, 16, 0 violations) in 64.5 min at 27.8 GB on 8 threads, beside bench sign-off runs on the same machine; the whole stage took 76.5 min. On the extracted routed database (``6_route.figures``): setup +84.3 ps, fast-corner hold +4.4 ps, 50,317 cells, nine data pins over 120 ps. ``check_clocks.tcl`` (extracted) gave one clock pin over 60 ps, ``clkbuf_leaf_2_clk_core_repeater/A`` at 69.8 ps, skew 56.6 ps, insertion 303.6 ps and the SRAM clocks within 14.3 ps. That one net's route ran round the north of the tables, 149 um for a driver 98 um from its load. ``check_trunk_layers.py`` gave 95.0% of 4,942 um on M6 and M7.

ECO and final
-------------

The first round stepped ``clkbuf_leaf_2_clk_core`` from a BUFx10 to a BUFx12, stepped data drivers up 59 times in six rounds (19 pins over 108 ps at the start) and inserted two hold buffers; 40 nets were routed again, and detailed routing ended with no violation. Routed again, the leaf net took the straight way over the tables (98 um). Its extraction gave setup +83.5 ps, fast-corner hold +6.3 ps, no pin over its limit, a worst clock slew of 50.5 ps and 50,319 cells. The second round found nothing to mend.

The trunk share fell to 90.9% in that round. Trunk nets that the round did not touch came out with more M4 and M5 (``clknet_4_7_0`` from 94.3% to 82.4%, ``clknet_4_14_0`` from 91.1% to 76.5%), although their guides were the routing stage's. The first form of the round, which gave every trunk net the alternative router's guides, had given 91.1%, and the round was run again with guides only for the two nets that it routed again: the loss stayed. In both forms, and in run 4's round, the router's log shows track assignment over the whole design. We take it that detailed routing routes the double-spaced trunk nets again there, where run 4's round, without the rule, lost 0.2 points; this was not tested further.

``make check-own`` on the final database:

============================ ============== ============== ==========
Figure                       run 4          run 6          Target
============================ ============== ============== ==========
Clock pins over 60 ps, SS    18 (110.6 ps)  0 (50.5 ps)    0
clk_core skew                77.1 ps        39.8 ps        80 ps
Insertion delay              336.2 ps       287.9 ps       350 ps
SRAM window miss             16.1 ps        13.4 ps        20 ps
Trunk wire on M6 and M7      95.5%          90.9%          95%
SLVT share                   6.5%           6.5%           25%
Scan chains shifting         10 of 10       10 of 10       10
============================ ============== ============== ==========

The four-state run and the floorplan check passed as before.

Sign-off
--------

``signoff run signoff/cangas_cm.toml --record`` on the final database took about 36 min and ended::

    PASS  electrical   13 of 13 items passed, 171 s
    PASS  slack        42 of 42 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 884 s
            note: survivor 91 (control): rtl/cm_match_model.sv:273: u_match.uncorrectable_count[6] stuck at 0
    PASS  drc          3 of 3 items passed, 1014 s
    OPEN  faults       5 of 6 items passed, 342 s
            error clock_trunk_low_layers: the command fails without the fault
    SIGNOFF OPEN cangas_cm (not signed off): 28 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels, record

The clock check's fault entry (a weak leaf buffer) now passes, since the check passes on the clean copy and fails on the damaged one. The trunk check's entry is open in its place, on the pending row of the trunk miss. ``signoff.csv`` holds the figures of the whole run, and ``run6-signoff.txt`` its check lines with the own checks' results.

================================ ============================== ==============================
Figure                           run 4                          run 6
================================ ============================== ==============================
Setup slack, func SS             +62.1 ps                       +83.5 ps
Hold slack, worst (FF)           +4.5 ps                        +6.4 ps
Clock skew (signoff's)           70.4 ps                        43.5 ps
Clock latency (signoff's)        271.9 ps                       270.2 ps
Port skew (signoff's)            56.1 ps                        20.8 ps
Worst slew at SS (any pin)       110.6 ps (a clock pin)         115.0 ps (a data pin)
Mutants caught, all and control  29 of 30, 18 of 20             30 of 30, 19 of 20
DRC, router violations           0, 0                           0, 0
IR drop                          1.59% (11.1 mV)                1.61% (11.3 mV)
Power                            33.0 mW                        33.1 mW
Cell area                        6,646 um2                      6,649 um2
================================ ============================== ==============================

The mutant figures of run 6 come from the bench's new ``frozen`` case and the context-table model's check of read and write-back pairs, committed before the run.

What we would fix next
----------------------

- Trunk layers: the spacing rule should cover M6 and M7 only, where the trunks run, and the ECO's detailed routing should leave the trunk nets that it does not touch. Either needs a routing run to judge; neither was tried here.
- The remote-branch feeds should line up with their repeaters along the macro edge before they cross, so that a crossing is a straight wire, rather than leaving the router to find it.
