Runs
====

One row per run that reached a stage worth recording. Setup is at the slow corner (SS with 5% OCV and the 7% aging derate) and hold at the fast corner, from the flow's own timing, with estimated parasitics up to global routing and extracted ones after it. Every figure comes from the stage reports of the run named.

======== ======================== ============= ============ ============ =========== =========== ======== ========== ====== =============
Run      Floorplan                Stage reached Setup WNS ps Setup TNS ps Hold WNS ps Hold TNS ps Overflow Router DRC Cells  Cell area um2
======== ======================== ============= ============ ============ =========== =========== ======== ========== ====== =============
trial 1  plan, history R90, 51.8% global route  +14.5        0            -6.2        -38.9       0        no access  57,602 7,406.8
run 2    history upright, 37.3%   clock trees   +32.1        0            +10.6       0                               50,818 6,953.8
run 2    history upright, 37.3%   global route  +4.2         0            +12.4       0           0        killed     50,818 6,953.8
run 3a   history upright, 37.3%   routed        +43.5        0            +6.4        0           0        0          51,037 6,970.6
run 3a   history upright, 37.3%   ECO, final    +43.5        0            +11.6       0           0        0          51,146 6,978.8
run 3    history upright, 37.3%   clock trees   +44.5        0            +14.9       0                               49,920 6,829.9
run 3    history upright, 37.3%   global route  +34.5        0            +15.0       0           0                   50,118 6,845.9
run 3    history upright, 37.3%   routed, final +78.4        0            +7.3        0           0        0          50,118 6,845.9
run 4    history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,080 6,842.8
run 4    history upright, 37.3%   global route  +34.5        0            +14.5       0           0                   50,306 6,861.0
run 4    history upright, 37.3%   routed        +62.1        0            -1.9        -3.5        0        0          50,306 6,861.0
run 4    history upright, 37.3%   ECO, final    +62.1        0            +4.5        0           0        0          50,319 6,862.4
run 6    history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,050 6,840.9
run 6    history upright, 37.3%   global route  +34.6        0            +13.6       0           0                   50,317 6,864.1
run 6    history upright, 37.3%   routed        +84.3        0            +4.4        0           0        0          50,317 6,864.1
run 6    history upright, 37.3%   ECO, final    +83.5        0            +6.3        0           0        0          50,319 6,865.3
run 7    history upright, 37.3%   trunk stage   +83.8        0            +3.5        0           0        0          50,317 6,864.1
run 7    history upright, 37.3%   ECO, final    +84.4        0            +7.4        0           0        0          50,320 6,865.9
run 8    history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,063 6,842.3
run 8    history upright, 37.3%   global route  +34.8        0            +15.0       0           0                   50,325 6,864.5
run 8    history upright, 37.3%   routed        +62.3        0            +6.9        0           0        0          50,325 6,864.5
run 8    history upright, 37.3%   trunk stage   +62.9        0            +6.8        0           0        0          50,325 6,864.5
run 8    history upright, 37.3%   ECO, final    +62.9        0            +6.8        0           0        0          50,325 6,865.5
tree a   history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,059 6,842.1
tree b   history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               49,968 6,833.0
tree c   history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,058 6,841.8
rel 1.0  history upright, 37.3%   ECO, final    +62.9        0            +6.8        0           0        0          50,325 6,865.5
tree d   history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,055 6,841.5
tree e   history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,046 6,841.1
tree f   history upright, 37.3%   clock trees   +48.1        0            +14.9       0                               50,052 6,841.2
run 9    history upright, 37.3%   clock trees   +48.1        0            +14.8       0                               50,027 6,839.2
run 9    history upright, 37.3%   global route  +34.8        0            +13.6       0           0                   50,280 6,860.8
run 9    history upright, 37.3%   routed        +79.9        0            +7.3        0           0        0          50,280 6,860.8
run 9    history upright, 37.3%   trunk stage   +80.4        0            +7.2        0           0        0          50,280 6,860.8
run 9    history upright, 37.3%   ECO, final    +80.4        0            +7.2        0           0        0          50,280 6,861.3
run 10   history upright, 37.3%   trunk stage   +80.4        0            +7.2        0           0        0          50,280 6,860.8
run 10   history upright, 37.3%   ECO, final    +80.4        0            +7.2        0           0        0          50,280 6,861.3
eco1 r1  history upright, 37.3%   ECO 1 route                                                              21         50,462
eco1 r2  history upright, 37.3%   ECO 1 route                                                              7          50,462
eco1 r4  history upright, 37.3%   ECO 1 check                                                              50 new     50,462
eco1 r5  history upright, 37.3%   ECO 1 route                                                              DRT-1231   50,462
eco1 r6  history upright, 37.3%   ECO 1 route                                                              DRT-1231   50,462
eco1 r7  history upright, 37.3%   ECO 1 route                                                              DRT-1231   50,462
eco1 r8  history upright, 37.3%   ECO 1 route                                                              DRT-1231   50,462
eco1 r9  history upright, 37.3%   ECO 1 check   +80.4        0            +4.1        0                    0 new      50,462 6,879.5
eco1 r9  history upright, 37.3%   ECO round 1   +80.4        0            +7.0        0                    6          50,486 6,883.3
eco1 r10 history upright, 37.3%   ECO 1 route                                                              0          50,462
eco1 r11 history upright, 37.3%   ECO 1 check   +80.4        0            +4.5        0                    5 one-net  50,475 6,881.4
eco1 r11 history upright, 37.3%   ECO, final    +80.4        0            +6.6        0                    0          50,489 6,883.4
eco1 r12 history upright, 37.3%   ECO 1 route                                                              0          50,462
eco1 r12 history upright, 37.3%   ECO 1 check   +80.4        0            +4.9        0                    4 one-net  50,475 6,881.3
eco1 r12 history upright, 37.3%   ECO, final    +80.4        0            +5.4        0                    0          50,489 6,883.4
eco1 bA  history upright, 37.3%   ECO 1 check   +80.4        0            +4.9        0                    4 one-net  50,475 6,881.3
eco1 bB  history upright, 37.3%   rounds' check                                                            0 new      50,489 6,883.4
eco1 bC  history upright, 37.3%   rounds' check                                                            0 new      50,489 6,883.4
======== ======================== ============= ============ ============ =========== =========== ======== ========== ====== =============

Records: ``trial1-r90.rst`` (pin access of the turned history memory), ``run2.rst`` (the upright floorplan), ``run3a.rst`` (the first full pass to GDS and sign-off, and run 3b, its supply via fix), ``run3.rst`` (the new clock trees, routed and signed off), ``run4.rst`` (trunk guides, long-net drivers, the SRAM offset by corner and the two ECO rounds), ``run6.rst`` (remote tree branches, the root buffer halfway and double-spaced trunks; run 5 was a tree-stage trial, described in ``run4.rst``), ``run7.rst`` (held nets in the ECO rounds and the trunk stage, on run 6's routed database; the bench test for the last mutant, the router's markers and a clean rebuild by ``make signoff``), ``run8.rst`` (supply via stacks drawn by the grid script, remote clock feeds lined up in the tree stage, the trunk stage in two passes, and more DRC draws; tree a, b and c are its tree-stage trials, not routed), ``release-1.0.rst`` (run 8 rebuilt by ``make signoff`` from a clean clone, byte for byte, and the release run), ``run9.rst`` (the tree stage mended: repeaters lined up at their feeds' heights and a remote feed check; tree d, e and f are its tree-stage trials, not routed; its ``signoff`` run failed routing and DRC on one M2 corner made by the trunk stage, so the hand-off stays run 8). ``run10.rst`` (run 9 from the trunk stage's later passes, with a rule check of the trunk stage's wires and its repair passes; the hand-off). ``eco1.rst`` (functional ECO 1, the block sequence number: its patches, cases, bench, proof and the stage's runs; runs 1 to 8 reached no final database, runs 11 and 12 did; run 12 is one ``make`` run of one commit with the port fix, and its whole ``signoff`` run is in ``eco1-signoff.txt``, run 11's in ``eco1-run11-signoff.txt``; bA and bB are run 12's two rule checks run again from its inputs with the bounded check, and bC the rounds' check from bA's marker report, each writing run 12's database byte for byte; the router column gives router violations, new rule markers or the error that stopped the run, and timing is the flow's own from the stage reports). The ``signoff`` figures of the last whole run are in ``signoff.csv``, and its check lines with the own checks' results in ``run10-signoff.txt`` (run 8's in ``run8-signoff.txt``, run 7's in ``run7-signoff.txt``, run 6's in ``run6-signoff.txt``, run 4's in ``run4-signoff.txt``, run 3's in ``run3-signoff.txt``).
