Run 3a: first full pass to GDS
==============================

Run 3a routes the tree database of run 2 (RTL of commit a951f15, floorplan of commit d4dc2ff, the clock-tree script of that run) with the routing script of commit 8d991b8, alone on the machine, and takes it through the ECO stage, the final database, GDS and the hand-off views. The whole ``signoff`` run was then made on it. Its database folder was ``build/run3a``. Synthesis, floorplan, scan and placement rebuilt from the committed files (``make place`` into ``build/run3``) are byte for byte equal to run 2's, so the run stands on the committed flow up to the tree.

Routing
-------

Global routing ended with no overflow and 10% of the resources in use (M2 23%, M3 17%, M6 10%, M7 1.6%). Detailed routing converged in five iterations on 8 threads, in 1 h 23 min with 30.2 GB at its peak::

    [INFO DRT-0199]   Number of violations = 10891.
    [INFO DRT-0199]   Number of violations = 1342.
    [INFO DRT-0199]   Number of violations = 828.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 0.

Extraction gave 23 slew misses on long repeated nets (worst 152 ps on ``place11448/A`` against 120 ps), which the global-route estimate had kept under the limit, and 89 endpoints inside the 15 ps hold margin. The ECO stage repaired them (109 cells, 217 nets routed again). Its detailed route took 1 h 01 min at 30.3 GB, mostly in pin access and the first iterations over the whole die, and ended with no violation. The routing stage now repairs slew with a 20% margin, so that the next run needs no ECO for this.

Figures by stage
----------------

============ ====== ======== ===== ===== ========= ========= ======== ======== ==========
Stage        Cells  Area um2 Util% SLVT% Setup WNS Setup TNS Hold WNS Hold TNS Slew
                                         slow ps   slow ps   fast ps  fast ps  misses
============ ====== ======== ===== ===== ========= ========= ======== ======== ==========
global route 50,818 6,953.8  39.3  6.5   +4.2      0         +12.4    0        0
routed       51,037 6,970.6  39.3  6.4   +43.5     0         +6.4     0        23
ECO          51,146 6,978.8  39.3  6.4   +43.5     0         +11.6    0        0
============ ====== ======== ===== ===== ========= ========= ======== ======== ==========

The routed and ECO rows are extracted. Setup came out 39 ps better than at global routing.

Sign-off
--------

``signoff run signoff/cangas_cm.toml --record`` took 26 min and ended::

    SIGNOFF FAIL cangas_cm (not signed off): 26 passed; failed: drc, slack, faults; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: bench, gate simulations on both netlists, equivalence, crossings, structure, coverage (99.1% lines, 98.0% branches), mutants, placement, macros, grid, routing (no router violation, open or short), power (33.3 mW), IR (1.42%, 9.9 mV), clocks, electrical, SDC, constraints, exceptions and LVS. The classes of misses are:

=================== ===== ============================================================== =====================================
Class               Count Worst                                                          Cause
=================== ===== ============================================================== =====================================
hold, shift, SS     32    -15.9 ps, ``scan_en`` to ``u_sm2.entry_q[8]`` SE                ``scan_en`` timed from the clk_ring
                                                                                          mean arrival into late clk_core flops
hold, shift, FF     27    -16.3 ps, ``scan_en`` to ``cfg_apm_rate[3]`` SE                  as above
hold, shift, TT     1     -1.1 ps                                                        as above
DRC M6.W.2          203   maximum M6 width 640 nm, at (64.02, 50.76)                      M6 pads of the M5-to-M8 supply via
                                                                                          stacks, 1.54 um tall
DRC V7.M7.EN.1      62    V7 enclosure by M7, at (123.61, 105.54)                         the same stacks
faults              2     check_clocks and check_trunk fail on the clean copy            the clock targets are missed
=================== ===== ============================================================== =====================================

The DRC counts cover the 126 of 630 windows that the deck sampled. The worst setup path at the slow corner runs from ``p3[8]`` into the mixer's partial products (``u_mixer.dot_digit_q[61]``, +43.5 ps), and the worst functional hold at the fast corner is inside ``u_ctx2`` (+11.6 ps).

The shift-mode hold misses come from the clk_ring input delay of ``scan_en``. The flow's own SDC makes the cross pairs false, because it times at the functional periods, while the ``shift`` mode times them at 10 ns. With 190 ps of clk_core skew the latest clk_core flops see ``scan_en`` too early from the earlier clk_ring mean. The run-3 tree brings the skew to 50 ps, and its tree database has every shift-mode hold path at least 14.9 ps positive with placement estimates, so we left the exception as it is.

Own checks
----------

``make check-own`` on this database: four-state run, scan shift (10 of 10 chains, 5,045 flops, on the final netlist), SLVT share (6.4%) and the floorplan check passed. ``check_clocks.tcl`` failed with extracted parasitics: skew 190.1 ps slow and 116.1 ps fast, insertion 477.1 ps, 19 clk_core pins over 60 ps (worst 95.5 ps), SRAM window missed by 135.9 ps (``u_ctx4`` 205.9 ps early). ``check_trunk_layers.py`` failed with 83.4% of trunk wire on M6 and M7; short trunk nets near the sinks, such as leaf nets that feed clock gates (``clknet_leaf_8_clk_core``, 4.6 um, none on M6 or M7), run on M2 and M3.

What we would fix first
-----------------------

- The supply via stacks. The M6.W.2 markers are the M6 pads that pdngen draws for each M5-to-M8 stack, 0.054 x 1.536 um. The final stage now cuts every stack to seven rows of cuts and each M6 pad to 0.522 um, inside the old shapes. Run 3b took run 3a's ECO database through that final stage alone, and ``signoff run --only drc`` then passed (990 s, the same 126 windows): both rules are clear. The grid script takes the same limit at the next full run.
- The clock tree: the run-3 tree script (one tree for flops and gates, gate groups, SRAM feeds, the ring trunk by hand).
- Trunk share: short trunk nets near the sinks stay on M2 and M3, and the long trunk nets carry 87 to 99.9% on M6 and M7.
