Run 4: trunk guides, long-net drivers and the SRAM offset by corner
====================================================================

Run 4 takes run 3's misses one by one. Synthesis, floorplan, power grid, scan and placement are run 3's (``build/run3`` copied to ``build/run4``; ``make place`` reproduces them byte for byte). The tree stage, routing and the ECO stage follow commit 1f2a0a4 and the ECO changes committed with this record. The result is not signed off.

What run 3 left, and why
------------------------

- **Data slew** (5 pins, worst 136.9 ps). The pins are the inputs of BUFx2 and BUFx3 repeaters at the far end of 80 to 95 um of wire over the south macro row. The routing stage's repair had put buffers on these nets where its estimate wanted them, over the macros, and legalization then moved them up to 36.5 um into the channels. The global-route estimate after that legalization already read 121 to 133 ps; ``repair_design`` had reported 0 remaining before it. The ECO of run 3 inserted more buffers of the same kind and left three misses elsewhere.
- **Trunk layers** (91.9%). Three clk_core trunk nets (``clknet_4_1_0``, ``clknet_4_6_0``, ``clknet_4_13_0``) and a gate net (``clknet_gates_12``) were routed wholly on M4 and M5 (0 to 4% on M6 and M7), about 175 um together. Their global-route guides already lay there, also when the whole design was routed globally again from the tree database, and with the clock dummy loads disconnected. The stock global router carried the clock layer range on the other 96 trunk nets. On the same database its alternative router (``global_route -use_cugr``) put every trunk net on M6 and M7 (for example ``clknet_4_6_0``: 29 and 12 guide boxes on M6 and M7, none on M4 and M5 beyond pin access).
- **Clock slew** (30 pins, worst 86.7 ps). The gate groups of ``u_ctx2`` and ``u_ctx3`` hang from the tree's middle through a BUFx24 repeater that stood halfway, 84 um from its gates, over the macros; legalization put it in the channel at x 146 um. The root net's BUFx12 drove 100 um to ten SRAM feeds at 62 ps, and ``clknet_4_8_0``'s BUFx12 drove two leaf buffers 84 um away at 65 ps.
- **SRAM window** (44.4 to 92.1 ps early against 70 within 20). The offset is the delay of the tree levels that the macros skip, so at the fast corner it is about 0.6 of the slow corner's. One figure for both corners leaves a window only a few ps wide at the slow corner, narrower than the spread among the ten macros.

Changes
-------

- Tree stage: a gate group's repeater is a BUFx12 amid its gates, so that the long wire ends on one input. Clock buffers whose loads see more than 46 ps at the tree's estimate step up a size, to a BUFx24 at most.
- SRAM offset: stated for each corner, 80 ps at the slow corner and 50 ps at the fast corner, each within 20 ps (``SRAM_CLOCK_OFFSET_SLOW`` and ``_FAST``, read by the tree stage and by ``check_clocks.tcl``). On run 3's final database this alone brings the window miss from 25.6 to 18.9 ps, inside the 20 ps.
- Routing: after the repair and its legalization, drivers of data pins over 102 ps at the global-route estimate step up their size (``upsize_slew_drivers``). Before detailed routing, the trunk nets (clock nets feeding no flop or macro clock pin, 100 nets) take their guides from the alternative router and all other nets keep the stock router's, which repair was judged on (``merge_trunk_guides``).
- ECO: the first step moves an SRAM feed one size toward its window where a macro lies within 4 ps of its edge; a size moves no wire, so the extracted parasitics stay valid. Clock drivers over 57 ps step up to a BUFx12 at most. Long data nets get larger drivers before any buffering (to 108 ps), and hold is repaired with a 5 ps margin on the extracted parasitics. Trunk nets that a round routes again take the alternative router's guides. Two rounds run, the second on the first's extraction; a round with nothing to mend writes its input through.

Tree stage
----------

The stage took 11 min. Its estimate (``5_cts.figures``) gave setup +48.1 ps, fast-corner hold +14.9 ps, 50,080 cells and a worst clock slew of 55.1 ps, and the SRAM clocks within 18 ps of their targets at both corners. ``check_clocks.tcl`` on the same database with placement estimates gave skew 48.1 ps, insertion 317.9 ps and an SRAM window miss of 17.6 ps, but ten pins over 60 ps (70.9 ps): the SRAM feeds had moved onto the root net after the stage's own sizing pass had seen it, and the stage's clock-slew figure counted only the pins that the timer flags as clock pins, which leaves out the feeds' inputs. The figure now counts every pin of a net marked as a clock net.

Routing
-------

Global routing ended with no overflow (9.8% in use). The driver sizing took six rounds (5, 4, 4, 2, 1, 1 pins over 102 ps). Detailed routing converged in five iterations (6,972, 1,087, 715, 10, 0 violations) in 43 min at 28.0 GB on 8 threads; the whole stage took 51 min against 1 h 25 min for run 3.

On the extracted routed database (``6_route.figures``): setup +62.1 ps, hold -1.9 ps at the fast corner (TNS -3.5 ps), 50,306 cells, 13 data pins over 120 ps (worst 150.1 ps at ``wire19314/A``, again BUFx2 and BUFx3 repeaters over the south row, whose wire extraction reads at 0.26 fF/um). ``check_trunk_layers.py``: 95.7% of 4,695 um on M6 and M7, a pass. ``check_clocks.tcl`` (extracted): skew 76.8 ps, insertion 336.1 ps, SRAM window miss 21.0 ps (``u_match.u_history`` 71.0 ps early at the fast corner), and 18 clock pins over 60 ps at the slow corner, worst 110.6 ps at ``clkbuf_leaf_0_clk_core/A`` and ``clkbuf_leaf_166_clk_core/A``, the two far leaves of ``clknet_4_8_0``, which its BUFx24 reaches over 84 um of M6 (2.4 kOhm and 30.5 fF for the net in the SPEF).

Trials that were dropped
------------------------

- **Repeaters on routed clock nets.** An ECO round that put a BUFx12 halfway along each wire-limited clock net (the root wire, ``clknet_4_8_0``, ``clknet_4_9_0`` and five gate nets, eight in all) brought clock slew down to one pin at 67.4 ps, but lifted clk_core insertion delay to 371.0 ps and skew to 85.8 ps, over 350 and 80 ps, and fast-corner hold to -7.2 ps. The alternative router also found no guides for a new repeater's net until ``pin_access`` had given the new cells access points (GRT-0076). The ECO now only resizes clock drivers and lists the rest.
- **A second root buffer in the tree stage** (run 5, tree stage only). A BUFx16f at the end of the root wire, with the taps kept below it, cut the root wire's load to one input, but the history memory's feed then came 55 ps late of its window at the slow corner (37 ps at the fast one), since it could no longer tap the root wire, and an earlier form of the stage's splitting of wire-limited nets chained repeaters onto single-load nets and lifted the flop mean from 290 to 327 ps. It was not routed.

ECO and final
-------------

The first round (``7_eco.log``) read the routed database with its SPEF: setup +62.1 ps, hold -1.9 ps, 13 data pins over 120 ps. It moved the history memory's feed from a BUFx5 to a BUFx2 in three steps (the window read 92.1 and 71.0 ps early at the slow and fast corners before, 77.4 and 66.0 ps after, against 80 and 50 within 20), found no clock driver under a BUFx12 to step up and listed eight wire-limited clock nets, gave 34 data drivers a larger size in five rounds (29 pins over 108 ps at the start, five left between 108 and 120 ps, three of them on logic gates without a larger size), and inserted 13 hold buffers. 62 nets were routed again, and detailed routing ended with no violation. Its extraction gave setup +62.1 ps, hold +4.5 ps, no data pin over 120 ps and 50,319 cells. The second round found nothing to mend and wrote the database through.

The first round's own session ended in an error after it had written its database and SPEF: the script had been edited while it ran, and OpenROAD reads a script as it goes, so the last lines it read were shifted (``invalid command name "l_cells"``). Its outputs were complete and are the ones used; the committed script is the edited one, whose first-round behaviour is the same.

The final stage, GDS, views and picture then took about 7 min. ``make check-own`` on the final database:

============================ ============== ============== ==========
Figure                       run 3          run 4          Target
============================ ============== ============== ==========
Clock pins over 60 ps, SS    30 (86.7 ps)   18 (110.6 ps)  0
clk_core skew                56.8 ps        77.1 ps        80 ps
Insertion delay              318.0 ps       336.2 ps       350 ps
SRAM window miss             25.6 ps        16.1 ps        20 ps
Trunk wire on M6 and M7      91.9%          95.5%          95%
SLVT share                   6.5%           6.5%           25%
Scan chains shifting         10 of 10       10 of 10       10
============================ ============== ============== ==========

The SRAM window figure of run 3 is against 70 ps at both corners, run 4's against 80 and 50 ps. The four-state run and the floorplan check passed as before. Skew and insertion grew by the second level of gate groups, whose repeaters now stand amid the gates, and by the larger clock buffers; the latest flop is ``u_ctx2.node_update_q[2]``, behind one of the two far leaves of ``clknet_4_8_0``.

Sign-off
--------

``signoff run signoff/cangas_cm.toml --record`` on the final database took 24 min beside the CI trial and ended::

    FAIL  electrical   13 of 14 items passed, 198 s
            fail pending/*: nothing fails under the pending row cangas_cm:electrical: remove the row
    PASS  slack        42 of 42 items passed, 202 s
    PASS  drc          3 of 3 items passed, 1320 s
    OPEN  faults       5 of 6 items passed, 243 s
            error clock_leaf_weak_buffer: the command fails without the fault: make: *** [scripts/checks.mk:29: check-clocks] Error 1
    SIGNOFF FAIL cangas_cm (not signed off): 27 passed; failed: electrical; open: faults; not applicable: frozen, antenna, rebuilt, levels, record

No data pin is over its limit any more, so the pending rows of ``electrical`` and of the trunk check's fault were removed; ``signoff run --only electrical,faults`` then gave::

    PASS  electrical   13 of 13 items passed, 170 s
    OPEN  faults       5 of 6 items passed, 220 s
            error clock_leaf_weak_buffer: the command fails without the fault
    SIGNOFF PARTIAL cangas_cm (not signed off): 1 passed; open: faults; not run: ...

The one open item is the clock check's fault entry: ``check_clocks.tcl`` fails on the clean copy on the 18 clock pins over 60 ps, so ``signoff`` cannot judge whether it fails on the damaged one. ``signoff.csv`` holds the figures of the whole run, and ``run4-signoff.txt`` its check lines with the own checks' results.

================================ ============================== ==============================
Figure                           run 3                          run 4
================================ ============================== ==============================
Setup slack, func SS             +78.4 ps                       +62.1 ps
Hold slack, worst (FF)           +7.3 ps                        +4.5 ps
Clock skew (signoff's)           51.2 ps                        70.4 ps
Clock latency (signoff's)        273.5 ps                       271.9 ps
Data slew misses                 5 (no ECO)                     0
Worst slew at SS (any pin)       136.9 ps                       110.6 ps (a clock pin)
DRC                              0                              0
Router violations                0                              0
IR drop                          1.56% (10.9 mV)                1.59% (11.1 mV)
Power                            32.9 mW                        33.0 mW
Cell area                        6,629 um2                      6,646 um2
================================ ============================== ==============================

What we would fix next
----------------------

- Clock slew: the tree stage has to repeat its long wires itself, before the taps are balanced, so that the balance counts the repeaters. The nets are known: the root wire (108 um to eleven loads), ``clknet_4_8_0`` and ``clknet_4_9_0`` (far leaves 84 um away in the ``u_ctx2`` and ``u_ctx3`` channels) and the gate groups of those two tables (85 to 105 um). A sub-tree of its own for the ``u_ctx2`` and ``u_ctx3`` channel, fed from one repeater, would take the leaves and the gate groups off the long wires at once.
- The estimate of clock wires before routing reads about a third low against extraction on these nets; the tree stage's aim of 46 ps is not enough margin for wires over about 60 um.
- Data slew: the routing stage's repair should not put buffers over the macros at all (placement blockages over the south row during repair), rather than mending their drivers afterwards.
