Runs
====

One row per run that reached a stage worth recording. Setup is at the slow corner (SS with 5% OCV and the 7% aging derate) and hold at the fast corner, both from the flow's own timing with estimated parasitics. Every figure comes from the stage reports of the run named.

======= ======================== ============= ============ ============ =========== =========== ======== ========== ====== =============
Run     Floorplan                Stage reached Setup WNS ps Setup TNS ps Hold WNS ps Hold TNS ps Overflow Router DRC Cells  Cell area um2
======= ======================== ============= ============ ============ =========== =========== ======== ========== ====== =============
trial 1 plan, history R90, 51.8% global route  +14.5        0            -6.2        -38.9       0        no access  57,602 7,406.8
run 2   history upright, 37.3%   clock trees   +32.1        0            +10.6       0                               50,818 6,953.8
run 2   history upright, 37.3%   global route  +4.2         0            +12.4       0           0        killed    50,818 6,953.8
======= ======================== ============= ============ ============ =========== =========== ======== ========== ====== =============

Records: ``trial1-r90.rst`` (pin access of the turned history memory), ``run2.rst`` (the upright floorplan).
