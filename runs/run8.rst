Run 8: repairs moved to their stages
====================================

Run 8 rebuilds the block from the power grid onward with three repairs moved out of later stages, and a trunk stage that aims at more margin. Synthesis and floorplan are run 7's (``1_synth.v`` and ``2_floorplan.odb`` copied, the inputs unchanged), and every later stage ran from commit 43d1fff in ``build/run8`` with the Makefile's settings.

Changes
-------

- **Supply via stacks in the grid.** ``flow/pdn.tcl`` draws each M5-to-M8 stack with seven rows of cuts (``add_pdn_connect -max_rows 7``). Its M6 pads come out 0.054 x 0.522 um, and its V5, V6 and V7 vias have the cut arrays that run 7's final stage cut them to (930 of each). The V7 via's M8 enclosure stays as tall as the strap, inside it. A check at the end of the stage stops it on any M6 supply shape taller than 0.64 um; on run 7's grid it fails with 2,790 such shapes. The final stage edits no supply shape any more.
- **Remote clock feeds lined up.** A remote branch's feed, once slid to the edge of the macros that its wire crosses, moves along that edge to its repeater's height. In run 7 the feed of ``clkbuf_leaf_2_clk_core`` ended 22 um below its repeater after the tap rounds, and routing took the wire 25 um round the north of the context tables (69.8 ps at the repeater, mended by the ECO's driver step). In run 8 all eleven crossing feeds stand level with their repeaters (``5_cts.log``); the two remote branches that cross no macro are as before.
- **Trunk stage in two passes.** Run 7 left 228 um of its 4,908 um of trunk wire off M6 and M7, 159 um of it within 0.5 um of a pin and 64 um between 0.5 and 1 um (``check_trunk_layers`` wires of run 7's final database, measured from the segments' midpoints). The trunk stage now opens M3 to M5 only in windows of 0.5 um round the pins, for eight router iterations. A trial with such windows on run 7's routing database went 288, 97, 65, 37, 35, 35 and 23 violations, and stayed at 23 for four more iterations; it was stopped. ``flow/trunk_repair.tcl`` then routes the trunk nets that the router still names again in windows of 1 um (2 um if any remain), each pass in a session of its own. A test of that step on run 7's trunk database, with one net named, routed it clean in 8 min.

Tree stage and routing
----------------------

The tree stage (15 min) gave the figures of run 7's to the tenth of a picosecond, apart from slow-corner hold (+28.3 against +35.2 ps on the estimates). All eleven crossing feeds stand level with their repeaters. Global routing had no overflow and the same timing as run 7's (setup +34.8 ps with placement repair), and detailed routing went 7,160, 1,232, 731, 16, 4, 4 and 0 violations (62 min with 8 threads, 27.8 GB).

======================================== =============== ===============
Routing stage (``6_route.figures``)      run 7           run 8
======================================== =============== ===============
Setup slack, SS                          +84.3 ps        +62.3 ps
Hold slack, FF                           +4.4 ps         +6.9 ps
Worst clock pin, SS                      69.8 ps         47.7 ps
Trunk wire on M6 and M7                  95.0%           94.9% of 4,844 um
======================================== =============== ===============

The wire of ``clknet_leaf_2_clk_core`` is one M6 segment of 74.6 um at y 64.72 um, where run 7 took it 25 um north round the tables. ``check_clocks.tcl`` on both routing databases, each with its own routing stage's extraction, gave:

======================================== =============== ===============
Clock figure at routing                  run 7           run 8
======================================== =============== ===============
Worst clock pin                          69.8 ps         47.7 ps
clk_core skew                            56.6 ps         50.4 ps
clk_core insertion delay                 303.6 ps        307.1 ps
SRAM window miss                         14.3 ps         13.6 ps
======================================== =============== ===============

The lower setup slack comes with the line-up. Moving a feed along the channel lengthens the tree net that it hangs on, and the stage's driver sizing then stepped ``clkbuf_1_1_0_clk_core`` and ``clkbuf_2_2_0_clk_core`` up to BUFx24 (BUFx16f in run 7) and the root buffer ``clkbuf_port_clk_core15670`` to BUFx24. The branch under ``clkbuf_2_2_0_clk_core`` arrives about 20 ps later, and the worst path (``p4[10]`` to ``u_mixer.dot_digit_q[61]``) launches at 302.1 ps against 281.7 ps in run 7. A trial that moved the repeater to the feed's height instead (tree stage only, ``build/run9_old_trial``) kept the upper sizes of run 7, but pulled ``clkbuf_leaf_166_clk_core_repeater`` away from its flops after a tap round: 66.3 ps on the estimates, still 58.4 ps at BUFx24. It was not routed.

Trunk stage
-----------

The trunk stage took 99 trunk nets under 99% (94.92% of 4,844 um before). The first pass went 211, 80, 24, 19, 17, 17, 11, 11 and 11 violations in nine iterations (49 min); the 11 markers named five trunk nets, mostly at the pins of the ctx3 SRAM feed (``clknet_sram_2`` and ``clknet_sram_repeater_2``, metal spacing and shorts on M4 above the macro) and between a remote repeater's input and output pins on M2. The second pass routed those five in 1 um windows and stayed at 2 violations for 64 iterations (23 min); the third routed the two nets left (``clknet_leaf_1_clk_core``, ``clknet_4_9_0_clk_core``) in 2 um windows and ended clean (5 min). The trunk share rose to 95.74% of 4,866 um, against run 7's 95.39% after its stage. Setup +62.9 ps, fast-corner hold +6.8 ps, worst clock pin 47.6 ps on the stage's extraction.

ECO and final
-------------

The first ECO round found no clock pin over its aim (``clock slew: 0 drivers resized``): no clock net was touched, where run 7's round had to step up the driver of ``clknet_leaf_2_clk_core`` (69.8 ps). It stepped up 47 data drivers in six rounds for the seven data pins over 120 ps and 19 over 108 ps, added no hold buffer, and routed 36 nets again with 51,554 nets held (no router violation). The second round found nothing to change. The router's rule check of the rounds' wires gave 687 markers over the block, none naming a net that the rounds routed, so the rule-check stage made no repair pass and wrote the second round's database as its own. The final stage edited no supply shape. On the final database (``8_final.figures``): setup +62.9 ps, fast-corner hold +6.8 ps, 50,325 cells, 6,865.5 um2 of cells, worst clock pin 47.7 ps, no electrical violator.

Both the rule-check stage and the trunk repair copy their input when they have nothing to do, and Tcl's ``file copy`` keeps the source's time stamp cut to the second, so ``make`` took ``7_drc.odb`` as older than ``7_eco2.odb`` and started the stage again on ``make copy-views``. That run was stopped in its first rule check; it had overwritten ``7_drc.log`` but no database. Both scripts now stamp the copy anew, and the outputs of run 8 were stamped in order by hand, since their contents are unchanged.

The router's own rule check (``drt::check_drc``, ``flow/drc_markers.tcl``) gives 687 markers on the final database (469 end-of-line keep-out, 128 metal spacing, 43 corner spacing, 38 end-of-line spacing, 9 minimum width; 385 on M2, 221 on M3, 59 on M5) and the same 687 on the routing stage's database, so again they come with the stock detailed routing (run 7: 628).

Sign-off and own checks
-----------------------

``make check-own`` on the final database (``build/checks_run8``) passed every check. ``signoff run signoff/cangas_cm.toml --record -j 8`` (``build/signoff/run8``) passed every check but two: ``goals`` is open on the die area, as listed, and ``rebuilt`` failed because the run had read ``views/`` while it still held run 7's views; run 8's were copied in five minutes after the run began. The run was made again with ``views/`` in place (``build/signoff/run8b``, ``-j 12``), which ended::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1476 s
    OPEN  goals        1 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 458 s
    SIGNOFF OPEN cangas_cm (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

=================================== ====================== ======================
Figure                              run 7                  run 8
=================================== ====================== ======================
Setup slack, func SS / TT / FF      +84.4 / +204.6 /       +62.9 / +205.5 /
                                    +254.6 ps              +255.0 ps
Hold slack, func SS / TT / FF       +33.1 / +22.1 / +7.4   +31.2 / +21.2 / +6.8
                                    ps                     ps
Setup slack, shift SS / TT / FF     +933.2 / +954.6 /      +933.2 / +954.6 /
                                    +965.4 ps              +965.4 ps
Hold slack, shift SS / TT / FF      +33.1 / +22.1 / +7.4   +31.2 / +21.2 / +6.8
                                    ps                     ps
Worst data slew, SS                 109.5 ps               106.8 ps
Worst clock pin, SS (own check)     50.5 ps                47.7 ps
clk_core skew (own check)           40.1 ps                50.8 ps
clk_core insertion (own check)      286.8 ps               307.3 ps
SRAM window miss (own check)        13.7 ps                13.3 ps
Clock skew, latency, port skew      43.7, 269.5, 21.3 ps   44.3, 272.9, 26.0 ps
(signoff's)
Trunk wire on M6 and M7             95.4% of 4,908 um      95.7% of 4,866 um
DRC beyond stock classes            0 (34,545 stock)       0 (34,484 stock)
Router rule-check markers           628                    687
IR drop, VDD / VSS                  1.61% / 1.24%          1.62% / 1.27%
Power on the workload               33.05 mW               32.98 mW
Cells placed, cell area             50,322, 6,649.4 um2    50,327, 6,649.0 um2
Clock nets changed by the ECO       1                      0
Nets routed again by the ECO        42 + 8                 36 + 0
Supply shapes edited after routing  930 stacks, 930 pads   none
=================================== ====================== ======================

The figures of both columns are ``signoff``'s (run 7: ``build/signoff/run7c``; run 8: ``build/signoff/run8b``, the same as ``run8``) unless marked as the own checks'. Run 8 is better on clock slew, the SRAM window and the trunk share, and it needs no supply edit after routing and no clock repair in the ECO. It is worse on setup slack (21.5 ps), clk_core skew (10.7 ps) and insertion delay (20.5 ps), all still within their limits, for the cause given under the tree stage. That cause is not fixed in run 8.

Tree stage trial after run 8
----------------------------

A trial of the tree stage on run 8's placement (``build/run10``, tree stage only, not routed) kept each remote feed on its slid point and moved the repeater to the feed's height as far as its own loads' span allows; only the rest of the offset moved the feed. ``scripts/check_clocks.tcl`` on each tree stage's database with placement estimates (``CLOCK_SPEF=placement``) gave:

======================================== ============ ============ ============
Tree stage, placement estimates          run 7        run 8        trial
======================================== ============ ============ ============
clk_core skew, slow                      40.9 ps      46.6 ps      46.0 ps
clk_core insertion, slow                 308.5 ps     324.6 ps     323.6 ps
Worst clock pin                          55.1 ps      55.1 ps      55.1 ps
Setup slack, SS (stage report)           +48.1 ps     +48.1 ps     +48.1 ps
======================================== ============ ============ ============

The trial is no better than run 8, and the feeds' places show why. After the tap rounds all six remote leaf feeds hang on ``clknet_2_2_0_clk_core`` and all seven gate-group feeds on ``clknet_1_1_0_clk_core``, in one column on the east edge of the westmost tables (x 146.3 um). In run 7 they stood in clumps at the nets' own pins (gate feeds at y 23.5 to 24.6 and 68.0 to 68.3 um, leaf feeds at 36.2 to 42.1 um), so the two nets stayed short. Lined up, they spread along the column from y 12.2 to 67.2 um (run 8), which adds a spine of about 55 um to each net; the loads of ``clkbuf_1_1_0_clk_core`` saw 56.2 ps against 48.1, those of ``clkbuf_2_2_0_clk_core`` 58.1 against 48.0, and both were stepped to BUFx24. The repeaters' loads span only 1.1 to 16.7 um in height, far from the clumps, so moving the repeaters inside their spans leaves nearly the whole offset to the feeds. The cost of the line-up is thus the spread of thirteen feeds along one column, not the sizing rule.

A second trial (``build/run11``, tree stage only) gave the remote branches of one kind on one side of the macros a shared crossing: one feed beside the tree, one repeater at the far edge of the tables, and the branches' own buffers left amid their loads behind that repeater. The thirteen crossings became three (the four westmost leaf branches, 34 flops; the seven gate groups, 256 flops; and leaves 139 and 140, which cross no macro), the upper drivers kept run 7's sizes, and the tap rounds hung the leaf crossing on ``clknet_1_1_0_clk_core`` and the gate crossing on ``clknet_0_clk_core``, as high as the tree goes. It was worse: skew 53.3 ps and insertion 334.3 ps at the slow corner (placement estimates, setup +48.1 ps, hold +34.4 ps slow and +14.9 ps fast), with the latest flops in ``u_ctx4`` behind the shared gate crossing. One tap for 256 gated flops balances them only as a whole, and the extra level leaves no higher net to tap. A third trial (``build/run12``, tree stage only) kept run 8's line-up and added a balancing step after the driver sizing: each of the six level-one and level-two tree buffers was tried one size up and down, and a step was kept where the slow corner's skew fell by more than 1 ps without a rise in insertion, fast-corner skew, SRAM miss or clock slew. The flops' arrivals by branch showed where run 8 loses: the 697 flops under ``clkbuf_2_2_0_clk_core`` arrive 19 ps later than in run 7 (mean 312.2 against 293.0 ps), the other branches 2 to 7 ps later. The step took ``clkbuf_2_2_0_clk_core`` back from BUFx24 to BUFx16f (its input loads the spread net above it) and found nothing more: skew 44.1 ps and insertion 322.1 ps at the slow corner, against run 8's 46.6 and 324.6 ps and run 7's 40.9 and 308.5 ps. None of the three trials was routed, and the regression of run 8 on setup, skew and insertion is still open.

DRC draws
---------

``signoff run --only drc --seed N`` on run 8's final database, beside the other runs (``-j 3`` for seeds 1 and 2, ``-j 2`` for seeds 3 to 11; seeds 5 to 11 ran two or three at a time beside the clean-clone rebuild).

======== ============ ========================================= ===========
Draw     Time         Markers (stock rules)                     Verdict
======== ============ ========================================= ===========
whole    2,670 s      34,484 (17)                               pass
seed 1   3,275 s      32,392 (17)                               pass
seed 2   3,407 s      33,884 (18)                               pass
seed 3   3,829 s      33,721 (18)                               pass
seed 4   3,787 s      33,007 (18)                               pass
seed 5   2,991 s      32,926 (18)                               pass
seed 6   3,177 s      34,708 (18)                               pass
seed 7   3,219 s      33,056 (18)                               pass
seed 8   3,279 s      33,064 (18)                               pass
seed 9   3,373 s      34,732 (18)                               pass
seed 10  3,242 s      34,382 (18)                               pass
seed 11  3,229 s      35,015 (18)                               pass
======== ============ ========================================= ===========

The whole run's draw and seeds 1 and 2 took 211 distinct windows of the die's 630, and seeds 3 and 4 brought that to 248 (``runs/marker_sites.py``, windows told apart by the centres of their via shapes). Seeds 5 to 11 added 16, 18, 10, 14, 10, 7 and 5, so the twelve draws took 328 distinct windows; the draws overlap far more than uniform draws would, and the last ones added few. 302 windows were never drawn. The twelve draws put 616 of the 687 router markers at least 1 um inside a drawn window; at 553 of them the deck has no marker within 50 nm, and at the other 63 only markers of the stock rules V5.M6.AUX.2, M4.S.5 and M5.S.5. No deck marker outside the stock classes was found in any draw, so no marker needed a fix in the flow. The M6.W.2 and V7.M7.EN.1 markers of run 3a's stacks did not come back in any draw.

What we would fix next
----------------------

- The line-up of the remote feeds: keep the feed on a pin of its tree net and the repeater amid its loads, and line the two up at a height that lengthens neither, or let the driver sizing leave out the stubs that the line-up adds. Then judge setup, skew and insertion against run 7 at the tree stage.
- The trunk stage's first pass: the markers at the ctx3 SRAM feed and at a remote repeater's pins came from the 0.5 um windows; wider windows only at such pins would save the second and third passes.
- DRC beyond the twelve draws: 302 windows were never drawn, and the last draws added few new ones.
