Run 9: the tree stage mended
============================

Run 9 rebuilds the block from the tree stage onward to mend run 8's regression against run 7 (setup slack, clk_core skew and insertion delay, runs/run8.rst). Synthesis, floorplan, power grid, scan and placement are run 8's (databases copied, their inputs unchanged). The tree stage is that of commit a530600; every later stage ran by ``make`` in ``build/run9`` with the Makefile's settings.

Cause
-----

Run 8's tree stage moved each remote feed along the channel on the east edge of the westmost tables (x 146.3 um) to its repeater's height. The thirteen feeds hang on two upper tree nets, so they spread from y 12.2 to 67.2 um along that column and added a spine of about 55 um to ``clknet_1_1_0_clk_core`` and ``clknet_2_2_0_clk_core``. The 697 flops under ``clkbuf_2_2_0_clk_core`` arrived 19 ps later than in run 7 (mean 312.2 against 293.0 ps), and the worst path (``p4[10]`` to ``u_mixer.dot_digit_q[61]``) launches from that branch. The line-up had to stay, since an unaligned crossing was routed 25 um round the tables in run 7.

Changes
-------

- **Line-up at the feed's height.** The feed stays where it lands on its tree net, and the repeater moves to the feed's height, as long as it stays within 15 um of its loads' height span; only the rest of the offset moves the feed. The crossing stays one straight wire, and the upper tree nets keep run 7's length.
- **Remote feed check.** The tap rounds judge a move from the drivers' arrivals, but a remote feed is placed again with its crossing when it moves, so the move can land far from the estimate. After the tap rounds, each remote feed whose registers miss their aim by more than 15 ps tries its own net, the net above and the tree nets below, each with the feed at BUFx4, BUFx6f, BUFx8, BUFx12 and BUFx16f, placed and estimated in full, and keeps the best that leaves its repeater's input under the 46 ps aim of the driver sizing.

Tree stage
----------

Trials on run 8's placement, tree stage only, each judged by ``scripts/check_clocks.tcl`` on its database with placement estimates (``CLOCK_SPEF=placement``, slow corner):

=========================================== ========== ============ =========== ===========
Tree stage                                  skew       insertion    worst clock SRAM miss
=========================================== ========== ============ =========== ===========
run 7                                       40.9 ps    308.5 ps     55.1 ps     22.1 ps
run 8 (feeds at the repeaters' heights)     46.6 ps    324.6 ps     55.1 ps     24.8 ps
repeaters at the feeds' heights, no limit   59.5 ps    309.6 ps     58.4 ps     22.0 ps
repeaters within 8 um of their loads        45.2 ps    322.2 ps     55.1 ps     23.8 ps
repeaters within 15 um of their loads       58.4 ps    308.5 ps     55.1 ps     22.1 ps
within 15 um, and the remote feed check     37.3 ps    308.1 ps     55.1 ps     22.8 ps
=========================================== ========== ============ =========== ===========

With no limit, ``clkbuf_leaf_166_clk_core_repeater`` stood 20 to 27 um from its flops and left 58.4 ps at them even at BUFx24. Within 8 um, seven feeds moved along the column again, by up to 16 um, and the flop mean came out 6.7 ps later. Within 15 um the upper nets kept run 7's length (flop mean 291.8 ps, run 7's), but the tap rounds hung ``clkbuf_leaf_2_clk_core`` one level higher, next to the driver of ``clknet_1_1_0_clk_core``, and its twelve flops arrived 40 ps before the mean. The feed check found that branch 39.3 ps from its aim and hung it on ``clknet_2_3_0_clk_core`` as BUFx16f (3.8 ps); it also took nine other feeds closer, among them the seven gate-group feeds, which with the shorter upper net came 22 to 39 ps early and now stand at BUFx6f and BUFx8 (3.1 to 17.5 ps from their aim). The last row is run 9's tree stage: skew 37.3 ps and insertion delay 308.1 ps, against run 8's 46.6 and 324.6 ps and run 7's 40.9 and 308.5 ps, with the same clock slew and SRAM window. On the same estimates the worst path has +90.5 ps (run 7 +87.0, run 8 +74.8).

The trial of the last row ran the script of commit a530600 but for its comments, and run 9 took that trial's database. The committed script was then run again on run 8's placement (``build/run9v``, 4 threads): its database is byte-identical to the one that run 9 routed. The stage took 57 min beside another tree trial, against 15 min in run 8; the feed check's trials, 20 to 30 for each of ten feeds, take most of the difference.

Routing
-------

Global routing had no overflow. Detailed routing went 11,187, 1,445, 906, 39 and 0 violations (64 min with 8 threads, 28.0 GB peak). The crossing of ``clkbuf_leaf_2_clk_core``, whose feed now stands above the ctx4 table, is one M7 leg of 18.9 um and one M6 segment of 64.4 um over the tables; those of ``clkbuf_leaf_166_clk_core`` and ``clkbuf_gates_0`` are single M6 segments of 76.5 and 74.7 um.

======================================== =============== =============== ===============
Routing stage (``6_route.figures``)      run 7           run 8           run 9
======================================== =============== =============== ===============
Setup slack, SS                          +84.3 ps        +62.3 ps        +79.9 ps
Hold slack, FF                           +4.4 ps         +6.9 ps         +7.3 ps
Worst clock pin, SS                      69.8 ps         47.7 ps         47.7 ps
======================================== =============== =============== ===============

``check_clocks.tcl`` on the routing database with its own extraction (``6_route.spef``):

======================================== =============== =============== ===============
Clock figure at routing                  run 7           run 8           run 9
======================================== =============== =============== ===============
Worst clock pin                          69.8 ps         47.7 ps         47.7 ps
clk_core skew                            56.6 ps         50.4 ps         39.3 ps
clk_core insertion delay                 303.6 ps        307.1 ps        288.0 ps
SRAM window miss                         14.3 ps         13.6 ps         13.2 ps
======================================== =============== =============== ===============

Trunk stage
-----------

The trunk stage took 97 trunk nets under 99% (95.14% of 4,846.9 um before, run 8: 94.92% of 4,844 um). The first pass went 186, 72, 48, 32, 31, 31, 19, 19 and 19 violations in nine iterations (83 min, 37 of them beside a CI trial); the 19 markers named twelve trunk nets, among them again the ctx3 SRAM feed's two nets. The second pass routed those twelve in 1 um windows and stayed at one violation (27 min); the third routed ``clknet_leaf_1_clk_core`` in 2 um windows and ended clean (2 min). The trunk share came out 95.76% of 4,865.5 um, run 8's to within 0.02 points. Of the 206.2 um off M6 and M7 on the final database, 200.2 um lie within 0.6 um of a pin of their net (M2 35.8, M3 73.8, M4 66.7, M5 23.9 um) and 6.0 um between 0.6 and 2.1 um (segments' midpoints, as for run 8): the via stacks' jogs at the pins. A point of margin (96%) needs 11.6 um less of it, more than lies outside the 0.6 um, so it would take fewer trunk pins, that is fewer and stronger last-level buffers; that was not tried. Setup +80.4 ps, fast-corner hold +7.2 ps, worst clock pin 47.7 ps on the stage's extraction.

ECO and final
-------------

The first ECO round found no clock pin over its aim (``clock slew: 0 drivers resized``), so no clock net was touched. It stepped up 25 data drivers in four rounds for the four data pins over 120 ps and 13 over 108 ps, found no hold miss, and routed 24 nets again with 51,521 nets held (no router violation). The second round found nothing to repair. The router's rule check of the rounds' wires gave 675 markers over the block, none naming a net that the rounds routed, so the rule-check stage made no repair pass. The final stage edited no supply shape. On the final database (``8_final.figures``): setup +80.4 ps, fast-corner hold +7.2 ps, 50,280 cells, 6,861.3 um2 of cells, worst clock pin 47.7 ps, no electrical violator. ``make`` ran every stage from routing to the layout picture in 12,831 s (3 h 34 min), the trunk stage's first pass and the routing stage partly beside a CI trial and the tree script's second run.

Sign-off and own checks
-----------------------

``make check-own`` on the final database (``build/checks_run9``) passed every check: worst clock pin 47.7 ps, clk_core skew 39.1 ps, insertion delay 287.5 ps, SRAM clocks within 13.5 ps, trunk wire 95.8% of 4,866 um, SLVT 6.5%, ten chains shifting, no unknown control output after reset, floorplan as planned with starting utilization 37.3%.

``signoff run signoff/cangas_cm.toml --record -j 10`` (``build/signoff/run9``, with run 9's views copied into ``views/`` before it began) passed slack (42 of 42 items), clocks, electrical, power, IR drop, LVS, bench, gate simulations, coverage, mutants and the other checks that had ended when this record was written, and failed two:

::

    FAIL  routing      4 of 5 items passed, 1688 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _20516_ and clknet_4_5_0_clk_core at 127.393 165.609 um
    FAIL  drc          3 of 4 items passed, 1990 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (127.39, 165.61) in cangas_cm; stock blocks have none

Both name one place: the end of an M2 segment of the data net ``_20516_`` (x 126.504 to 127.386 um, y 165.582 to 165.600) and the M2 access of the trunk net ``clknet_4_5_0_clk_core`` (from x 127.404, y 165.618 to 165.636), corner to corner. The trunk net's shape is the trunk stage's: it is not in the routing stage's database and is in the first trunk pass's. The trunk stage routes its nets with every other net held, and the router does not judge corner spacing between a wire that it routes and a held net's shapes (the same blind spot for which the ECO's wires get the router's rule check in stage ``7_drc``). That stage compares its markers with the trunk stage's database, so a marker that the trunk stage made counts as already there and is not repaired.

Run 9 is therefore not the hand-off. The views in ``views/``, ``runs/signoff.csv`` and the integration notes stay run 8's, and release 1.0 stays run 8. The fix belongs in the trunk stage: the router's rule check of the trunk nets' new wires against the routing stage's markers, and a repair pass for the trunk nets that a new marker names. It was not made in this session.

=================================== ====================== ====================== ======================
Figure                              run 7                  run 8                  run 9
=================================== ====================== ====================== ======================
Setup slack, SS (final stage)       +84.4 ps               +62.9 ps               +80.4 ps
Hold slack, FF (final stage)        +7.4 ps                +6.8 ps                +7.2 ps
Worst clock pin (own check)         50.5 ps                47.7 ps                47.7 ps
clk_core skew (own check)           40.1 ps                50.8 ps                39.1 ps
clk_core insertion (own check)      286.8 ps               307.3 ps               287.5 ps
SRAM window miss (own check)        13.7 ps                13.3 ps                13.5 ps
Trunk wire on M6 and M7             95.4% of 4,908 um      95.7% of 4,866 um      95.8% of 4,866 um
Router rule-check markers           628                    687                    675
Clock nets changed by the ECO       1                      0                      0
Nets routed again by the ECO        42 + 8                 36 + 0                 24 + 0
Cells after routing                 50,320                 50,325                 50,280
``signoff``                         PASS (29)              OPEN (goals)           FAIL (routing, drc)
=================================== ====================== ====================== ======================

Setup and hold are the flow's final-stage figures (``8_final.figures``) for all three runs; run 7's and run 8's ``signoff`` figures are in runs/run8.rst. Run 9 meets run 7 on skew and comes within 0.7 ps of its insertion delay and 4.0 ps of its setup slack, but until the trunk stage's marker is mended it does not pass ``signoff``.
