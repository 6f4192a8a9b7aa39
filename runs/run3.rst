Run 3: new clock trees, routed and signed off however dirty
============================================================

Run 3 is the first full pass from the committed flow with the new clock-tree stage. Synthesis, floorplan, power grid, scan and placement (``make place`` into ``build/run3``) are byte for byte equal to run 2's. The tree stage and routing follow commit 92fde43. The routed database went through the final stage, GDS, views and the whole ``signoff`` run without the ECO stage (folder ``build/run3n``), because the ECO's detailed route takes an hour on this block. The ECO stage ran afterwards on the same routed database (below), but its result was not signed off.

Clock trees
-----------

Run 2's tree had 207 ps of skew and 510 ps of insertion delay. Reading its paths gave four causes:

- ``repair_clock_nets`` after the tree put 26 unbalanced SLVT buffers on 14 long nets, two of them on the root net.
- The builder took the 112 register clock gates as macro sinks on a tree of their own and balanced them only coarsely against the flops.
- The SRAM gates were tapped onto shared upper nets, whose long stubs gave 80 to 121 ps of slew and slowed the flop branches below.
- Paths were 9 to 14 cells deep.

The new stage builds one tree for flops and gates with ``-no_insertion_delay``, and gives the gated nets no buffers. The gates of each leaf net go, six at most, to a BUFx12 of their own, which hangs at the tree level that puts its registers on the mean of the ungated flops at both corners. Each SRAM gate drives its macro through a BUFx12 and is fed from the tree by a buffer and a repeater, at the level and size that put the macro clock 70 ps ahead of the flop mean. A buffer beside each clock pin drives the wire to the root, and the clk_ring trunk is built by hand (a split above the south row, two equal arms, one buffer a column).

With placement estimates, ``check_clocks.tcl`` gave on the tree database:

======================== ============ ============ ==========
Figure                   run 2        run 3        Target
======================== ============ ============ ==========
clk_core skew, slow      207.3 ps     49.6 ps      80 ps
clk_core skew, fast      122.3 ps     32.4 ps      80 ps
Insertion delay, slow    509.9 ps     327.0 ps     350 ps
Clock pins over 60 ps    22           29 (69.4 ps) 0
SRAM window miss         151.7 ps     31.7 ps      20 ps
======================== ============ ============ ==========

The remaining slew misses are the feed buffers of the SRAM gates and the clock pins of the ``u_ctx2`` and ``u_ctx3`` slot gates, whose group repeaters drive about 84 um. The stage takes 19 min alone and 34 min beside other runs.

Figures by stage
----------------

============ ====== ======== ===== ===== ========= ========= ======== ======== ==========
Stage        Cells  Area um2 Util% SLVT% Setup WNS Setup TNS Hold WNS Hold TNS Slew
                                         slow ps   slow ps   fast ps  fast ps  misses
============ ====== ======== ===== ===== ========= ========= ======== ======== ==========
placement    46,101 6,496.8  38.5  7.1   +86.3     0         -14.3    -653.2
clock trees  49,920 6,829.9  39.1  6.6   +44.5     0         +14.9    0
global route 50,118 6,845.9  39.1  6.5   +34.5     0         +15.0    0
routed       50,118 6,845.9  39.1  6.5   +78.4     0         +7.3     0        5
============ ====== ======== ===== ===== ========= ========= ======== ======== ==========

The routed row is extracted. The tree has 898 fewer cells than run 2's. Global routing ended with no overflow (9.8% in use). Detailed routing converged in five iterations (10,759, 1,344, 747, 27, 0 violations) in 1 h 13 min with 28.3 GB at its peak on 8 threads. Extraction still found five slew misses on chains of long-wire buffers (worst 136.9 ps at ``wire15592/A``, a BUFx3 driving the next repeater), though the routing stage repairs slew with a 20% margin.

The ECO stage then took 1 h 03 min at 28.4 GB and ended with no router violation (449 nets routed again, 226 cells added). It did not mend the slew misses. Extraction after it still found three (worst 140.3 ps at ``place12494/A``, which was not among the five before), with setup +78.3 ps and hold +14.8 ps. The misses moved rather than vanished. We have not yet read why; a likely cause is that ``repair_design`` resizes and moves these repeaters without shortening the wires that they drive, and that the rerouted nets come out longer than their estimate.

Sign-off
--------

``signoff run signoff/cangas_cm.toml --record`` took 36 min beside the ECO run and ended::

    FAIL  electrical   9 of 13 items passed, 325 s
            fail slew/func/SS: 5 pins over; worst wire15592/A 0.1369 ns (at most 0.12), place12175/A 0.1316 ns (at most 0.12)
    PASS  slack        42 of 42 items passed, 328 s
    PASS  drc          3 of 3 items passed, 2122 s
    ERROR faults       4 of 6 items passed, 330 s
    SIGNOFF FAIL cangas_cm (not signed off): 27 passed; failed: electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record

================================ ============================== ==============================
Figure                           run 3a                         run 3
================================ ============================== ==============================
Setup slack, func SS             +43.5 ps                       +78.4 ps
Hold slack, worst (func FF)      -16.3 ps (shift FF)            +7.3 ps
Clock skew (signoff's)           175.5 ps                       51.2 ps
Clock latency (signoff's)        302.7 ps                       273.5 ps
Port skew                        132.1 ps                       36.3 ps
Data slew misses                 0 (after the ECO)              5 (no ECO)
DRC                              265 markers, 2 rules           0
Router violations                0                              0
IR drop                          1.42%                          1.56% (10.9 mV)
Power                            33.3 mW                        32.9 mW
Cell area                        6,762 um2                      6,629 um2
================================ ============================== ==============================

Every shift-mode hold path now passes, because the tree's skew fell from 190 to 57 ps. The supply via fix of the final stage cleared both DRC rules in a whole run. The two failing fault entries are the own clock checks, which fail on the clean copy (below). ``signoff.csv`` holds this run's figures.

Own checks
----------

``make check-own`` on the final database: the four-state run, scan shift (10 of 10 chains, 5,045 flops), SLVT share (6.5%) and the floorplan check passed. ``check_clocks.tcl`` with the extracted parasitics met skew (56.8 ps) and insertion delay (318.0 ps) and failed on slew and the SRAM window::

    FIGURE clock_slew_max_ps 86.7
    FIGURE clk_core_skew_ps 56.8
    FIGURE clk_core_insertion_ps 318.0
    FIGURE sram_clock_window_miss_ps 25.6
      FAIL func slow: 30 pins of the clk_core tree over 60.0 ps, worst 85.7 ps
      FAIL func slow: u_mixer.u_weights.u_macro/clk is 92.1 ps early, outside 70 +- 20 ps
      FAIL func fast: u_ctx4.u_table.u_macro/clk is 44.4 ps early, outside 70 +- 20 ps

``check_trunk_layers.py`` gave 91.9% of trunk wire on M6 and M7 against 95% (83.4% in run 3a).

What we would fix next
----------------------

- Clock slew: a sub-root buffer in the channel beside ``u_ctx2`` and ``u_ctx3``, so that their gate groups hang locally rather than 84 um away, and larger SRAM feed buffers.
- SRAM window: the early margin at the fast corner is about 0.6 of the slow one, so only a slow-corner offset of 83 to 90 ps lands in the window at both corners. We propose an offset of about 85 ps in place of 70. The plan leaves the value to the design, so it is stated here and in the flow's settings.
- Data slew: the long-wire repeater chains need shorter segments (a maximum wire length in the placement and routing repairs) rather than another ECO round, which on run 3 moved the misses instead of removing them.
- The supply via limit moves from the final stage into the grid script.
