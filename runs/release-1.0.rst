Release 1.0
===========

Release 1.0 is the block of run 8, rebuilt from the committed files of commit 52991fb. The flow, constraints, RTL, bench and views are those of run 8 (flow of commit 43d1fff); the commits between them changed records and notes only.

Rebuild from a clean clone
--------------------------

``make signoff`` ran in a fresh clone of commit 52991fb with an empty build folder (``/var/cache/release1``), with the Makefile's settings (4 threads a stage, 8 for the router). Two to three ``signoff --only drc`` draws on run 8 and tree-stage trials ran beside it. It ended with exit 0 after 15,395 s (4 h 17 min):

=========================================== ==========
Stage                                       Time
=========================================== ==========
Synthesis, floorplan, power grid, scan      7 min
Placement                                   16 min
Clock trees                                 13 min
Routing                                     79 min
Trunk stage, first pass                     47 min
Trunk stage, repair passes                  28 min
ECO rounds                                  8 min
Rule-check stage                            7 min
Final database, GDS, views, picture         5 min
Whole ``signoff`` run                       41 min
Own checks                                  5 min
=========================================== ==========

Every database that it wrote, from the synthesized netlist to the final database (``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``3_scan.odb``, ``4_place.odb``, ``5_cts.odb``, ``6_route.odb``, ``6_trunk.odb``, ``7_eco.odb``, ``7_eco2.odb``, ``7_drc.odb``, ``final/cangas_cm.odb``), is byte-identical to run 8's, and so are the final netlist, the written SDC and the layout picture. The committed views equal the rebuilt ones (``rebuilt`` passed). The SPEF differs from run 8's only in its date line, and the GDS only in its time stamps (KLayout's layout comparison finds the same geometry).

Its whole ``signoff`` run (``build/signoff/cangas_cm`` of the clone) ended::

    SIGNOFF OPEN cangas_cm (not signed off): 29 passed; open: goals; not applicable: lock, frozen, antenna, levels

``lock`` is not applicable in the clone, which has no locked limits beside it to compare with; the limits that the run judged are the committed copy in ``signoff/``. The own checks all passed: clock slew 47.7 ps, skew 50.8 ps, insertion 307.3 ps, SRAM clocks within 13.3 ps, trunk wire 95.7% of 4,866 um on M6 and M7, SLVT 6.5%, 10 of 10 scan chains, starting utilization 37.3% (listed open).

Release run
-----------

``signoff run signoff/cangas_cm.toml --release --out build/signoff/release`` ran once on the clone's build, beside the ``make signoff`` run's own ``signoff`` run, and took 2,467 s. It ended with exit 1::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 58605 (at most 42500) [open: 58,605 um2 against 42,500 (runs 7 and 8): ...]
    PASS  faults       6 of 6 items passed, 368 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL cangas_cm (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, antenna, levels

The release bars leave nothing open, so the listed outline row fails there. Every other check passed, with the same 29 checks as the ordinary run. The block is not signed off.

Comparison with run 8
---------------------

The figures of both ``signoff`` runs on the clone's build (``report.json``) equal those of run 8's recorded run (``build/signoff/run8b``) in every figure but one, the bench's simulation time:

======================= ================= ================= =================
Figure                  run 8 (run8b)     release build     release run
======================= ================= ================= =================
Setup slack, func SS    +62.9 ps          +62.9 ps          +62.9 ps
Hold slack, FF          +6.8 ps           +6.8 ps           +6.8 ps
Die area                58,605 um2        58,605 um2        58,605 um2
Cells placed, cell area 50,327, 6,649 um2 50,327, 6,649 um2 50,327, 6,649 um2
Wire length             396,650 um        396,650 um        396,650 um
Power on the workload   32.98 mW          32.98 mW          32.98 mW
IR drop                 1.62% (11.3 mV)   1.62% (11.3 mV)   1.62% (11.3 mV)
DRC stock markers       34,484            34,484            34,484
Bench byte cycles       81                81                81
Bench simulation time   27.6 s            31.4 s            32.4 s
======================= ================= ================= =================

The bench time follows the machine's load; both runs on the clone ran side by side.
