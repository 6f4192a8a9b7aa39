Run 7: held nets in the ECO rounds and a trunk stage
====================================================

Run 7 takes the trunk-layer miss of run 6. Synthesis, floorplan, power grid, scan, placement, the tree stage and routing are run 6's (``build/run6`` copied to ``build/run7`` up to ``6_route.odb``). The new trunk stage, the ECO rounds and the final stage follow commits 91f2184 and 7bcfc2b (held nets keep their guides).

What run 6 left, and why
------------------------

Routing left 95.0% of the trunk wire on M6 and M7, and the first ECO round 90.9%. Trunk nets that the round had not touched came out with more M4 and M5, although their guides were the routing stage's. The round's log showed track assignment over the whole design: ``detailed_route`` on a routed database routes every regular net again, not only the nets whose wires the round removed.

Two further causes showed in the wires of run 6's routed database (``6_route.odb``):

- the router runs the legs between a trunk wire on M6 and the pins below it on M3 to M5, outside the guides, since that saves two vias. ``clknet_gates_8`` has a 2.5 um leg on M5 where its guides give M7, ``clknet_4_5_0_clk_core`` one of 2.6 um;
- each pin of a trunk net is reached by a via stack whose landings jog on M2 to M4 by 0.1 to 0.5 um to meet the tracks above. The 97 trunk nets under 99% have 521 pins.

Changes
-------

- **Held nets.** While ``detailed_route`` runs in an ECO round, every net that the round did not change is held: its wire is detached, each of its shapes (path segments, vias and the router's patches) stands as a special-wire shape of the net, and the net is marked special, so the router keeps clear of it and routes only the changed nets. Afterwards the shapes go, the net is a regular net again and its own wire and guides come back (``flow/hold.tcl``). Every patch in run 6's database follows a path's first point; any other encoding stops the stage.
- **Access points.** With nets held, the router's write-back crashed in ``dbITerm::setAccessPoint`` on the routing stage's access-point catalog (first trial below). The catalog is cleared before the router runs, and the router makes access points again for the pins that it routes to.
- **ECO trunk guides in a session of their own.** The alternative global router needs the detailed router's ``pin_access`` for new cells (run 4, GRT-0076). Run in the round's session, ``pin_access`` left the detailed router's whole design there, and ``detailed_route`` then routed every net again (26 GB and 250 violations halfway through its first pass, stopped). Without it the alternative router failed, and the leaf net of run 6's 69.8 ps pin took the stock guides round the north of the tables again (68.0 ps). The round now writes its database, and ``flow/eco_guides.tcl`` makes the access points and guides in a session of its own.
- **Trunk stage.** ``flow/trunk.tcl`` (``make trunk``, ``6_trunk.odb``) routes every trunk net under 99% on M6 and M7 again alone, all other nets held, with M3 to M5 blocked over the core except in windows of 1 um round the pins of those nets. The blockages go once the router is done.
- The ECO rounds set the routing stage's layer ranges and derating before their incremental global routing; they had used the router's defaults.

Trials on run 6's routed database
---------------------------------

Each trial ran in ``build/exp`` on a copy of run 6's ``6_route.odb``.

============================================== ========== ========= ======================== =======================
Trial                                          Time       Router    Trunk wire on M6/M7      Note
============================================== ========== ========= ======================== =======================
38 trunk nets under 92% routed again, held     10 min     0         95.01% to 95.08%         first try crashed in the write-back
97 trunk nets under 99%, M3-M5 windows of 1 um 50 min     0         95.01% to 95.39%         the trunk stage's form
ECO round, held, no ``pin_access``             9 min      0         95.1%                    CUGR failed: 68.0 ps clock pin left
============================================== ========== ========= ======================== =======================

The guide session alone (``flow/eco_guides.tcl`` on run 6's routed database) took 6 min and wrote every net's guides. A window of 0.6 um was started beside the 1 um one and stopped after its first pass (273 violations, against 269) to free the cores; its share is not known. Without blockages the re-routed nets kept their legs on M3 to M5: the guides alone do not keep the router on the trunk layers.

Trunk stage
-----------

The stage routed the 97 trunk nets under 99% again. Detailed routing went 269, 66, 18, 7, 6, 6 and 0 violations in seven passes, 43.7 min with 8 threads for the router. The trunk share rose from 95.01% to 95.39% (4,959 um). What stays off M6 and M7 is the via stacks' jogs inside the windows: 34 um on M2, 82 um on M3, 79 um on M4 and 28 um on M5, about 0.4 um a pin. On the extraction (``6_trunk.figures``): setup +83.8 ps, fast-corner hold +3.5 ps, the one clock pin of run 6 still at 69.8 ps (its net was at 99.3% and not routed again).

The stage as first run cleared the guides of held nets in the database it wrote, and the first ECO round then stopped: a trunk net whose driver it resized had no guides (``clknet_leaf_2_clk_core``), since the incremental global router routes again only nets whose pins moved to another cell of its grid. ``hold_nets`` now keeps each held net's guides and ``release_nets`` restores them. The stage's database was given back the routing stage's guides for the nets that had none (``build/exp/copy_guides.py``, 51,485 nets, 458,794 guides): the held nets' guides are the routing stage's, and the re-routed nets kept theirs. The stage was then run again from run 6's ``6_route.odb`` with the fixed procedures (commit 7bcfc2b, ``build/exp/trunkcheck``, 40 min beside the ECO rounds and ``signoff``). It wrote a database byte-identical to the patched one, so ``make`` rebuilds run 7's from the committed files.

ECO and final
-------------

=========================== =========================== ===========================
                            Round 1                     Round 2
=========================== =========================== ===========================
Before                      setup +83.8 ps, hold +3.5   setup +84.4 ps, hold +7.4
                            ps, 9 data pins over 120    ps, 2 data pins over 120
                            ps, one clock pin 69.8 ps   ps
Edits                       ``clkbuf_leaf_2_clk_core``  12 driver steps in six
                            BUFx10 to BUFx12, 59        rounds (4 pins over 108 ps
                            driver steps in six rounds  at the start); repair_design
                            (19 pins over 108 ps at     then found one slew miss and
                            the start), 3 hold buffers  changed no cell
Nets routed again           42 (router: 3, 4, 0)        8 (router: 0)
Nets held                   51,543                      51,577
Time                        12.9 min                    4.4 min
After (extracted)           setup +84.4 ps, hold +7.4   setup +84.4 ps, hold +7.4
                            ps, worst clock pin 50.5 ps ps, no pin over its limit
=========================== =========================== ===========================

Round 1's trunk guides came from the side session (two trunk nets routed again). The leaf net took the straight way over the tables again. Run 6's first round took about 53 min, its second 2 min.

The final stage took 1.9 min. On the final database (``8_final.figures``): setup +84.4 ps, fast-corner hold +7.4 ps, 50,320 cells, 6,865.9 um2 of cells, worst clock pin 50.5 ps, no electrical violator. ``check_trunk_layers.py`` gives 95.4% of 4,908 um on M6 and M7.

First sign-off and the rule check of the ECO wires
--------------------------------------------------

``signoff run`` on that final database (``build/signoff/run7``, 28 min with 8 cores) ended ``SIGNOFF FAIL``: ``routing`` and ``drc`` each found two corner-spacing misses, on M2 between ``net11038`` and ``net19483`` at (65.26, 67.56) um and on M3 between ``_04123_`` and ``net10930`` at (62.81, 66.79) um (M2.S.6 and M3.S.6 in the deck). ``faults`` failed only because the trunk fault's pending row was no longer needed: the trunk check now passes on the clean copy and fails on the damaged one. Every other check passed, setup +84.4 ps and hold +7.4 ps among them.

``net19483`` is a hold buffer's net of round 1 and ``_04123_`` a net that the round routed again; the other two were held. The router counted no violation there: it does not judge corner spacing between a wire that it routes and a held net's shapes. The router's own rule check (``drt::check_drc``) on the rounds' database, in a session of its own, gave 630 markers over the block (445 end-of-line keep-out, 114 metal spacing, 35 end-of-line spacing, 32 corner spacing, 4 minimum width; 4.2 min), of which exactly these two name a net that the rounds routed.

A first remedy routed again every net within 1 um of a changed net's guides (2,155 nets, trunk nets held). Its router went 1,652, 502, 343, 33, 20, 17, 17 and then stayed between 7 and 10 violations on M2 (metal spacing, end-of-line keep-out) against held shapes that it cannot move; it was stopped after 14 passes, and its log was overwritten. The stage ``flow/eco_drc.tcl`` (``7_drc.odb``) takes the other way: it runs the rule check in a side session, takes the markers that name a net whose wire differs from the trunk stage's, and routes the nets of those markers again with every other net held, each pass in a session of its own (``flow/drc_repair.tcl``), until no marker names such a net, for at most four passes; it fails otherwise.

The stage took 18.4 min on run 7's rounds (each rule check about 4 min):

======= ========================== ====================================================
Check   Markers (naming ECO nets)  Pass after it
======= ========================== ====================================================
1       630 (2)                    ``_04123_``, ``net10930``, ``net11038``, ``net19483``
                                   routed again, no router violation
2       629 (1)                    a new corner-spacing miss between the re-routed
                                   ``net10930`` and the held ``net15188``: both routed
                                   again, no router violation
3       628 (0)                    none
======= ========================== ====================================================

Its extraction (``7_drc.figures``) equals round 2's: setup +84.4 ps, fast-corner hold +7.4 ps, 50,320 cells, worst clock pin 50.5 ps. The final stage reads its database.

Final, own checks and sign-off
------------------------------

The final stage, the GDS and the views were made again from ``7_drc.odb``. ``make check-own`` on the final database passed every check:

============================ ============== ============== ==========
Figure                       run 6          run 7          Target
============================ ============== ============== ==========
Clock pins over 60 ps, SS    0 (50.5 ps)    0 (50.5 ps)    0
clk_core skew                39.8 ps        40.1 ps        80 ps
Insertion delay              287.9 ps       286.8 ps       350 ps
SRAM window miss             13.4 ps        13.7 ps        20 ps
Trunk wire on M6 and M7      90.9%          95.4%          95%
SLVT share                   6.5%           6.5%           25%
Scan chains shifting         10 of 10       10 of 10       10
============================ ============== ============== ==========

``signoff run signoff/cangas_cm.toml --record -j 10`` on it (``build/signoff/run7b``) took 26 min and ended::

    PASS  routing      5 of 5 items passed, 858 s
    PASS  drc          3 of 3 items passed, 1252 s
    PASS  faults       6 of 6 items passed, 330 s
    SIGNOFF PASS cangas_cm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The trunk check's fault entry now passes: the check passes on the clean copy and fails on the copy with trunks moved to low layers. ``signoff.csv`` holds the figures of this run, and ``run7-signoff.txt`` its check lines with the own checks' results.

================================ ============================== ==============================
Figure                           run 6                          run 7
================================ ============================== ==============================
Setup slack, func SS             +83.5 ps                       +84.4 ps
Hold slack, worst (FF)           +6.4 ps                        +7.4 ps
Clock skew (signoff's)           43.5 ps                        43.7 ps
Clock latency (signoff's)        270.2 ps                       269.5 ps
Port skew (signoff's)            20.8 ps                        21.3 ps
Worst slew at SS (any pin)       115.0 ps (a data pin)          109.5 ps (a data pin)
DRC, router violations           0, 0                           0, 0
IR drop                          1.61% (11.3 mV)                1.61% (11.3 mV)
Power                            33.1 mW                        33.1 mW
Cell area                        6,649 um2                      6,649 um2
================================ ============================== ==============================

What we would fix next
----------------------

- Trunk margin: 0.4 points. What stays off M6 and M7 is the via stacks' jogs at the 521 trunk pins; a tree with fewer, longer trunk nets, or pin windows on M2 as well, would give more.
- The ECO's neighbours: the rule-check stage mends what the router does not judge against held shapes, pass by pass. Holding nets as fixed shapes that the router judges in full would make it unnecessary.
- The remote-branch feeds should still line up with their repeaters before they cross the tables; the ECO's driver step mends the one crossing that routing sends round the north.

After the record: the surviving mutant, the router's markers and more DRC windows
----------------------------------------------------------------------------------

**The surviving mutant.** Mutant 91 (``u_match.uncorrectable_count[6]`` stuck at 0) needs 64 uncorrectable reads in one block, which the documented injection cannot give. The bench's test ``history_fault`` (commit c7edeed) runs the model of the history macro as a faulty macro: in that test alone it reads every word with data bits 0 and 1 flipped (syndrome 0x0C), and the reference model takes the same read fault. Its case codes a 600-byte and a 300-byte block, whose statuses count 519 and 242 uncorrectable reads. ``signoff --only lock,design,bench,coverage,mutants`` (``build/s6/test``) then caught 30 of 30 mutants and 20 of 20 control mutants, mutant 91 by ``test=history_fault``.

**The whole run again.** ``signoff run signoff/cangas_cm.toml --record -j 8`` on run 7's final database with that bench (``build/signoff/run7c``, 33 min beside a flow run) ended ``SIGNOFF PASS cangas_cm: 29 passed``. The bench ran eleven runs, the gate simulations 22, coverage 99.1% of lines and 98.0% of branches; every figure in ``signoff.csv`` came out as before. ``make check-own`` on the same database passed with the figures of the table above. ``run7-signoff.txt`` now holds this run's lines.

**The router's markers.** ``drt::check_drc`` on the routing stage's database (``6_route.odb``, before the trunk stage and the ECO rounds; ``build/s6/6_route.drc``, 6 min with 4 threads) gives the same 628 markers as on the final database, shape for shape (445 end-of-line keep-out, 114 metal spacing, 35 end-of-line spacing, 30 corner spacing, 4 minimum width; 344 on M2, 232 on M3). The router had counted no violation at the end of that stage's last pass, so these come with the stock detailed routing and its database, not with the held-net stages.

**More DRC windows.** ``signoff run --only drc --seed N`` drew other windows: seeds 1, 2 and 3 (``build/s6/drc_seed1`` to ``drc_seed3``, 14 to 24 min each), 126 windows each, each passing with only the stock classes (32,531, 33,850 and 33,841 markers in 17, 18 and 18 stock rules). The four draws overlap: they took 232 distinct windows of the die's 630. ``runs/marker_sites.py`` places the router's 628 markers against the windows of the four draws (its output is ``build/s6/marker_sites.txt``): 569 lie inside a drawn window, 494 at least 1 um inside one. At 467 of those 494 the deck has no marker within 50 nm, and at the other 27 only markers of the stock rules V5.M6.AUX.2 and M4.S.5. The deck finds nothing at the sites that it has seen; 59 sites lie in windows that no draw took, and 398 of the die's windows were not checked by any draw.

Run 7 rebuilt from a clean clone
--------------------------------

``make signoff`` ran in a fresh clone of commit c7edeed with an empty build folder (``/var/cache/cangas_rebuild``), with the Makefile's settings (4 threads a stage, 8 for the router), beside the ``signoff`` runs above. It ended with exit 0 after 14,288 s (3 h 58 min): synthesis to scan 7 min, placement 19 min, clock trees 15 min, routing 80 min, the trunk stage 43 min, the ECO rounds 18 min, the rule-check stage 20 min, final, GDS, views and picture 5 min, then the whole ``signoff`` run and the own checks 30 min.

Every database that it wrote, from the synthesized netlist to the final database (``1_synth.v``, ``3_scan.odb``, ``4_place.odb``, ``5_cts.odb``, ``6_route.odb``, ``6_trunk.odb``, ``7_eco.odb``, ``7_eco2.odb``, ``7_drc.odb``, ``final/cangas_cm.odb``), is byte-identical to run 7's, and so are the final netlist, the LEF, both Liberty views, the pin order and the clock-layer report. The GDS differs only in its time stamps (KLayout's layout comparison finds the same geometry), the SPEF only in its date line, and the written SDC only in the order of two derate lines. Its ``signoff`` run ended ``SIGNOFF PASS cangas_cm: 29 passed`` with the figures of ``signoff.csv`` (``lock`` was not applicable there, as the clone has no locked limits beside it), and every own check passed with run 7's figures.
