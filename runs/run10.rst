Run 10: the trunk stage's wires checked
========================================

Run 10 mends the one marker that kept run 9 from ``signoff`` (runs/run9.rst): an M2 corner-to-corner spacing between the data net ``_20516_`` and the access of the trunk net ``clknet_4_5_0_clk_core`` at (127.39, 165.61) um, made by the trunk stage's first pass. Synthesis to the trunk stage's first pass are run 9's (``build/run9``; databases copied into ``build/run10r``, their inputs unchanged). The trunk stage's later passes, its new rule check and every later stage ran by ``make`` in ``build/run10r`` with the Makefile's settings (92 min, 04:16 to 05:48 on 2026-12-27).

Change
------

The trunk stage routes its nets with every other net held, and the router does not judge corner spacing between a wire that it routes and a held net's shapes. The rule-check step that the ECO rounds already had (``flow/eco_drc.tcl``) now also closes the trunk stage: it runs the router's rule check on the trunk passes' database (``6_trunk_routed.odb``) in a session of its own, takes the markers that name a net whose wire differs from the routing stage's, routes both nets of each such marker again with every other net held, and checks again, up to four passes; a marker left after them stops the stage. The stage's first pass is now a make target of its own (``6_trunk_pass1.odb``), so that a change in the later passes restarts from it. The step's repair files are named ``_rule`` apart from the trunk passes' ``_pass`` files.

In this run the step still wrote its repair files under the trunk passes' names: it overwrote ``6_trunk_pass1.odb`` and the second trunk pass's list and log, and deleted the first. The names were changed in the script after the run; the renaming changes no database. The step's files were renamed by hand to the new names, and the trunk passes' files were copied back from ``build/run9``, whose same passes wrote byte-identical databases (``build/run10r/README.run10``).

Trunk stage
-----------

The second and third trunk passes gave run 9's results byte for byte (``6_trunk_routed.odb`` equals run 9's ``6_trunk.odb``): 19 markers after the first pass naming twelve trunk nets, one after the second pass (1 um windows), none after the third (2 um). The rule check then went:

========== ============= ======================================================== =======================
Check      markers       naming a net routed since the routing stage              repair
========== ============= ======================================================== =======================
1          675           Corner Spacing M2: ``_20516_``, ``clknet_4_5_0_clk_core`` both routed again, 0 router violations
2          675           Corner Spacing M3: ``_20516_``, ``_20560_`` at (127.03, 165.92) um both routed again, 0 router violations
3          674           none                                                     \-
========== ============= ======================================================== =======================

Between the first and the third check only the trunk stage's marker went away and no marker came in. The rule check took 26 min with 8 threads (three checks of about 8 min each). The trunk share came out 95.74% of 4,865.2 um on M6 and M7 (run 9: 95.76% of 4,865.5 um), since ``clknet_4_5_0_clk_core`` was routed again without the pin windows. Setup +80.4 ps and fast-corner hold +7.2 ps on the stage's extraction, run 9's figures.

ECO and final
-------------

The first ECO round found no clock pin over its aim (``clock slew: 0 drivers resized``), stepped up 25 data drivers in four rounds (13, 7, 4 and 2 pins over 108 ps), found no hold miss and routed 24 nets again with 51,521 nets held (no router violation); the second round found nothing to repair. The rule check of the rounds' wires gave 674 markers, none naming a net that the rounds routed. The final stage edited no supply shape. On the final database (``8_final.figures``): setup +80.4 ps, fast-corner hold +7.2 ps, 50,280 cells, 6,861.3 um2 of cells, SLVT 6.5%, worst clock pin 47.7 ps, no clock pin over 60 ps.

Sign-off and own checks
-----------------------

``make check-own`` on the final database (``build/checks_run10``) passed every check: worst clock pin 47.7 ps, clk_core skew 39.1 ps, insertion delay 287.5 ps, SRAM clocks within 13.5 ps, trunk wire 95.7% of 4,865 um, SLVT 6.5%, ten chains shifting, no unknown control output after reset, floorplan as planned with starting utilization 37.3%. Every clock figure equals run 9's.

``signoff run signoff/cangas_cm.toml --record -j 10`` (``build/signoff/run10``, with run 10's views copied into ``views/`` before it began, 40 min) ended:

::

    PASS  routing      5 of 5 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1854 s
            note: 34597 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 58605 (at most 42500) [open: ...]
    PASS  faults       6 of 6 items passed, 536 s
    SIGNOFF OPEN cangas_cm (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Every check passed but the outline goal, which stays open for the cause in ``signoff/pending``. The whole output and the own checks' lines are in ``runs/run10-signoff.txt``. Its figures: setup +80.4 ps (func, SS), hold +7.2 ps (FF), shift mode setup +933.2 ps (SS) and hold +7.2 ps (FF), worst data pin 106.5 ps (SS), 32.96 mW on the workload (19.59 mW macros, estimate), static drop 1.63% (11.4 mV) on VDD and 1.27% on VSS, 6,644.9 um2 of cells, 396,402 um of wire. Run 10 is the hand-off: its views are in ``views/``, and ``runs/signoff.csv``, the README and the integration notes carry its figures.

``signoff``'s DRC judged the whole run's draw of 126 windows, and its routing check found no violation; both had failed on run 9 at the one marker that the trunk stage's check now repairs.

DRC draws
---------

``signoff run signoff/cangas_cm.toml --only drc --seed N -j 4`` (``-j 3`` for seeds 3 and 6 to 8) on run 10's final database, each with its own ``--out`` (``build/signoff/run10_drcN``), seeds 1 to 3 beside a CI trial, seeds 4 and 5 side by side, and seeds 6 to 8 side by side beside another CI trial:

======== ============ ========================================= ===========
Draw     Time         Markers (stock rules)                     Verdict
======== ============ ========================================= ===========
whole    1,854 s      34,597 (17)                               pass
seed 1   2,364 s      32,491 (17)                               pass
seed 2   2,524 s      34,141 (18)                               pass
seed 3   3,078 s      33,810 (18)                               pass
seed 4   2,456 s      33,140 (18)                               pass
seed 5   2,395 s      33,148 (18)                               pass
seed 6   3,294 s      34,699 (18)                               pass
seed 7   3,167 s      33,165 (18)                               pass
seed 8   3,175 s      33,135 (18)                               pass
======== ============ ========================================= ===========

The nine draws took 304 distinct windows of the die's 630 (``runs/marker_sites.py``; the whole run's draw and seeds 1 and 2 took 210, seed 3 brought that to 231, seeds 4 and 5 to 262, and seeds 6 to 8 added 42) and found no marker beyond the stock rules; 326 windows were not drawn on run 10. Of the router's 674 markers on the final database, 568 lie at least 1 um inside a drawn window, and at 535 of those the deck has no marker within 50 nm; at the other 33 it has only markers of stock rules (V5.M6.AUX.2 at 25, M1.S.2 at 4, M4.S.5 at 4). Run 8's twelve draws (328 windows) are in runs/run8.rst; seeds 9 to 11 were not drawn on run 10.

=================================== ====================== ====================== ======================
Figure                              run 8                  run 9                  run 10
=================================== ====================== ====================== ======================
Setup slack, SS (final stage)       +62.9 ps               +80.4 ps               +80.4 ps
Hold slack, FF (final stage)        +6.8 ps                +7.2 ps                +7.2 ps
Worst clock pin (own check)         47.7 ps                47.7 ps                47.7 ps
clk_core skew (own check)           50.8 ps                39.1 ps                39.1 ps
clk_core insertion (own check)      307.3 ps               287.5 ps               287.5 ps
SRAM window miss (own check)        13.3 ps                13.5 ps                13.5 ps
Trunk wire on M6 and M7             95.7% of 4,866 um      95.8% of 4,866 um      95.7% of 4,865 um
Router rule-check markers           687                    675                    674
Nets repaired by the trunk check    \-                     \-                     3 (2 passes)
Nets routed again by the ECO        36 + 0                 24 + 0                 24 + 0
Cells after routing                 50,325                 50,280                 50,280
Setup slack, SS (``signoff``)       +62.9 ps               +80.4 ps               +80.4 ps
Hold slack, FF (``signoff``)        +6.8 ps                +7.2 ps                +7.2 ps
Static drop, VDD (``signoff``)      1.62%                  1.63%                  1.63%
``signoff``                         OPEN (goals)           FAIL (routing, drc)    OPEN (goals)
=================================== ====================== ====================== ======================

The ``signoff`` figures are from ``build/signoff/run8b``, ``build/signoff/run9`` (its slack and IR checks had ended before that run was stopped) and ``build/signoff/run10``; setup and hold at the top are the flow's final-stage figures. Run 10 keeps run 9's gains over run 8 and passes every check of ``signoff`` but the outline goal.
