Cangas-CM integration notes
===========================

Cangas-CM is one engine of the compression card, a flat ASAP7 block (``cangas_cm``) with ten SRAM macros. The card carries 24 engines in a row on the return ring. Each engine abuts its neighbours, so the ring passes from one engine to the next with no card wiring, while the streams, clocks, resets and scan are wired by the card from the north edge. Port behaviour is given in the Cangas-CM interface notes and the coding arithmetic in the Cangas-CM engine specification.

Every figure below names the run that gave it. Most are from run 10, the block as it now stands, and come from its final database, its whole ``signoff`` run (``build/signoff/run10``) and the run table in ``runs/``. A statement about run 7 or run 8 names that run. Release 1.0 is run 8 rebuilt by ``make signoff`` from a clean clone of commit 52991fb (runs/release-1.0.rst); run 10 has the same synthesis, floorplan, power grid, scan and placement, and its tree stage and later stages differ (runs/run9.rst, runs/run10.rst). Run 10 has not been rebuilt from a clean clone. It is not signed off, for the reasons given in What the checks cover and Open items. Figures that rest on the typical-only SRAM views or on the stated macro powers are marked as estimates. Functional ECO 1, which brings ``block_seq`` for release 1.1 and is not yet signed off, keeps run 10's ports, pins, pin order and outline (``signoff``'s frozen check on ECO run 12). Its port timing and scan chain 2 differ from run 10's; the chain is given under Scan. The stream inputs' worst hold at FF is +7.3 ps (``s_axis_tdata[49]``) against run 10's +7.8 ps, their worst setup at SS +173.5 ps against +161.9 ps, and the stream outputs' worst setup at SS +388.1 ps against +416.1 ps, in ECO run 12 (runs/eco1.rst).

Outline
-------

The die origin is its lower-left corner, and every coordinate below is in um from it. The block stands in R0.

================ ================================================== ==========================
Item             Value                                              Source
================ ================================================== ==========================
Die              342.36 x 171.18 um (58,605 um2), 2:1                run 10, final database
Core             333.72 x 166.86 um, from (4.32, 2.16) to            run 10, final database
                 (338.04, 169.02)
Macros           ten, all R0 or MY, in a south row and an            run 10, floorplan check
                 upright history memory at the east end
Placed cells     50,282 (6,645 um2 of cells, 14,926 um2 of macros)  run 10, ``signoff``
================ ================================================== ==========================

Pins
----

Every signal pin touches the die edge and reaches 0.192 um into the block. There are no pins on the south edge.

=========== ===================================== ============================ ======================================
Edge        Pins                                  Layers                       Place
=========== ===================================== ============================ ======================================
west        ``ring_in[0]`` to ``ring_in[287]``    M4 on even bits, M6 on odd   y 2.268 to 85.968, bit 0 southmost
east        ``ring_out[0]`` to ``ring_out[287]``  M4 on even bits, M6 on odd   the same y as ``ring_in``
north       streams, clocks, resets, scan (140)   M5 and M7, clocks on M7      x 20.892 to 224.172
area        VDD (15 straps), VSS (16 straps)      M9                           over the whole block
=========== ===================================== ============================ ======================================

From west to east the north edge carries the input stream (x 20.9 to 110.3), the output stream (111.4 to 158.6), ``rst_core_n``, ``clk_core``, ``clk_ring`` and ``rst_ring_n`` (165.2 to 177.2), and then ``scan_en``, ``scan_in`` and ``scan_out`` (184.1 to 224.2). The pin shapes are 0.192 x 0.024 um on M4, 0.192 x 0.032 um on M6, 0.024 x 0.192 um on M5 and 0.032 x 0.192 um on M7 (run 10, final database).

Pin order file
~~~~~~~~~~~~~~

``views/cangas_cm_pins.csv`` lists every pin shape under a header row. It is written by ``make views`` from the final database.

=========== ================================================================================
Column      Contents
=========== ================================================================================
edge        ``west``, ``south``, ``east``, ``north``, or ``area`` for the supply straps
order       position along the edge from 1: west and east from south to north, north and south from west to east, area from west to east
pin         bit name, for example ``ring_in[17]``
layer       metal layer of the pin shape
direction   ``input``, ``output`` or ``inout``
x_um, y_um  centre of the pin shape
=========== ================================================================================

Run 10's file has 747 rows: 716 signal pins and 31 supply straps.

Return ring
-----------

In run 10's pin order file each ``ring_out[i]`` lies at the same y and on the same layer as ``ring_in[i]``, for all 288 bits, with ``ring_in`` on the west edge and ``ring_out`` on the east edge. Engines placed in R0 at the same y, each against the east edge of its western neighbour, therefore join every ring bit by abutment, since the two pin shapes of a bit touch on the shared edge. A mirrored engine would turn its ring edges round, so every engine of the row must stand in R0. The first engine's ``ring_in`` and the last engine's ``ring_out`` are wired by the card.

``ring_out`` equals ``ring_in`` two ``clk_ring`` cycles earlier. The latency is fixed and the engine never stalls the ring, so a row of 24 engines delays a word by 48 cycles. During a ring reset ``ring_out`` is zero for the edges that the Cangas-CM interface notes give (section Resets), and the engines east of it pass those zero words on. A word in flight is dropped whole, every change of ``ring_out`` follows a ``clk_ring`` edge, and a core reset does not disturb the ring (Cangas-CM interface, sections Ring and Resets).

The ring ports are timed at 1.0 GHz against the budgets below. Delays count from the mean ``clk_ring`` arrival at the block's ring registers, and the minimum delay is 0. The card's clock distribution to neighbouring engines must stay within them.

================ ========== ======================== ======================= ==========================
Port             Budget     Setup slack (SS)         Hold slack (FF)         Source
================ ========== ======================== ======================= ==========================
``ring_in``      550 ps     +181.4 ps                +17.3 ps                run 10, port timing report
``ring_out``     500 ps     +176.4 ps                +49.1 ps                run 10, port timing report
================ ========== ======================== ======================= ==========================

These slacks, those of the streams and the insertion delays under Clocks come from the port timing report (``cangas_cm_port_timing.rpt``), which ``make views`` writes with ``scripts/port_timing.tcl`` from the final database, here run 10's. Each corner is timed in a session of its own with the extracted parasitics and the functional SDC (uncertainty, derates, a BUFx4 driver and a 10 fF load at the ports). Between abutted engines the wire has no length, so these slacks bound the skew of ``clk_ring`` between neighbours. The hold side binds, and ``clk_ring`` may reach an engine at most about 74 ps after its western neighbour (17.3 + 49.1 ps plus the 8 ps hold uncertainty counted on the sending side, fast corner). The setup side allows about 438 ps the other way at the slow corner.

Streams
-------

The streams are timed at 800 MHz against the budgets below, from the mean ``clk_core`` arrival at the port registers, with a minimum delay of 0. Handshakes, back-pressure and the behaviour around a core reset are given in the Cangas-CM interface notes (sections Input stream, Output stream, Resets and Where requests meet).

================ ========== ======================== ======================= ==========================
Ports            Budget     Setup slack (SS)         Hold slack (FF)         Source
================ ========== ======================== ======================= ==========================
stream inputs    560 ps     +161.9 ps                +7.8 ps                 run 10, port timing report
stream outputs   500 ps     +416.1 ps                +45.6 ps                run 10, port timing report
================ ========== ======================== ======================= ==========================

Clocks
------

Both roots are M7 pins on the north edge, ``clk_core`` at x 169.168 and ``clk_ring`` at x 173.136. The two clocks are asynchronous, and no path joins them inside the block. ``signoff`` found three crossings in run 10, all from the raw resets into their own synchronizers. The only synchronizers are the two reset synchronizers of the engine specification (section Clocks, resets and modes), and each stays on its own clock.

Insertion delay is the late clock arrival at the flip-flop clock pins, with the block's derates and the per-corner parasitics (run 10's port timing report). The SRAM clock pins are left out, since they are scheduled early.

============ ======== ========== ========== ========== ==========================
Clock        Corner   Earliest   Mean       Latest     Source
============ ======== ========== ========== ========== ==========================
clk_core     SS       248.4 ps   270.4 ps   287.5 ps   run 10, port timing report
clk_core     FF       154.7 ps   170.3 ps   184.4 ps   run 10, port timing report
clk_ring     SS       293.8 ps   297.6 ps   341.3 ps   run 10, port timing report
clk_ring     FF       179.7 ps   182.8 ps   213.3 ps   run 10, port timing report
============ ======== ========== ========== ========== ==========================

The latest ``clk_ring`` figure is the ring reset synchronizer's flop. The 576 ring registers lie between 293.8 and 305.5 ps at SS and between 179.7 and 188.2 ps at FF. ``signoff`` gives the mean arrival at the port registers from its own sessions: 243.0 ps (SS) and 153.8 ps (FF) on ``clk_core``, 271.6 ps (SS) and 167.4 ps (FF) on ``clk_ring`` (run 10). The SRAM clock pins hang early of the ``clk_core`` flop mean by the offset of the engine specification (section Floorplan and clocking).

The block assumes the following inside it. The card's own margins come on top.

============================ ====================================================================
Item                         Value
============================ ====================================================================
Setup uncertainty            38 ps on ``clk_core``, 30 ps on ``clk_ring``
Hold uncertainty             8 ps on both
OCV                          5% early and late on cells and nets, at every corner
Aging with OCV                late cell delays x 1.1235 at SS, late clock cell delays x 1.1235 at FF
SRAM cells                   early x 0.90, late x 1.177 at SS and x 1.10 at FF (typical-only views)
Transition limits            60 ps on clock pins, 120 ps on data pins
============================ ====================================================================

Resets
------

Both resets are active low, asynchronous and enter through their own synchronizers. Inside the block each raw reset wire is bounded to 1 ns from its pin.

============== ====================== ==============================================================
Reset          Minimum length         After release
============== ====================== ==============================================================
``rst_core_n`` 4 ``clk_core`` cycles  the engine leaves reset on the second ``clk_core`` edge, and the first input beat is taken at the edge that the interface notes give
``rst_ring_n`` 4 ``clk_ring`` cycles  ``ring_out`` stays zero until the edge that the interface notes give
============== ====================== ==============================================================

Together, each reset needs only its own minimum length. The specification sets no release order, since the two domains share no signal. The bench's ``reset_both`` run asserts both at once and releases each after its own minimum, the ring first (Cangas-CM engine specification, section Clocks, resets and modes, and Cangas-CM interface, section Resets).

Scan
----

Ten chains of inverting scan flops (SDFH) are stitched by placement. A bit appears at ``scan_out`` after as many shift cycles as the chain is long, inverted where the length is odd.

====== ========== ============ ============== ============== =============== ==========
Chain  Clock      Flops,       Flops,         Scan in        Scan out        Inverted
                  run 10       ECO run 12
====== ========== ============ ============== ============== =============== ==========
0      clk_core   558          558            ``scan_in[0]`` ``scan_out[0]`` no
1      clk_core   559          559            ``scan_in[1]`` ``scan_out[1]`` yes
2      clk_core   558          574            ``scan_in[2]`` ``scan_out[2]`` no
3      clk_core   559          559            ``scan_in[3]`` ``scan_out[3]`` yes
4      clk_core   559          559            ``scan_in[4]`` ``scan_out[4]`` yes
5      clk_core   558          558            ``scan_in[5]`` ``scan_out[5]`` no
6      clk_core   559          559            ``scan_in[6]`` ``scan_out[6]`` yes
7      clk_core   559          559            ``scan_in[7]`` ``scan_out[7]`` yes
8      clk_ring   288          288            ``scan_in[8]`` ``scan_out[8]`` no
9      clk_ring   288          288            ``scan_in[9]`` ``scan_out[9]`` no
All               5,045        5,061
====== ========== ============ ============== ============== =============== ==========

Run 10's chains are the same as run 7's and run 8's, and the scan shift simulation passed on all ten on run 10's final netlist. Functional ECO 1, which release 1.1 is to hand off, stitches its 16 new ``u_stream_out.block_seq_q`` flops into chain 2 ahead of the flop ``cfg_length_m1[11]`` (ECO run 12), so a bit shifted in on ``scan_in[2]`` reaches ``scan_out[2]`` 16 cycles later than in run 10. The other chains, and chain 2 before and after the new flops, keep run 10's order, and all ten chains shifted in the own scan check on ECO run 12's layout (runs/eco1.rst). The reset synchronizers are not on a chain.

Shifting runs both clocks at 10 ns (100 MHz). In the shift mode every port has 4.0 ns of input or output delay against its own clock, and ``scan_en`` has 4.0 ns maximum and 0 minimum input delay against the mean arrival of each clock, since it serves the chains of both. ``signoff`` passed the shift mode at SS, TT and FF in run 10 (setup +933.2 ps at SS, hold +7.2 ps at FF) and in ECO run 12 (setup +933.2 ps at SS, hold +5.4 ps at FF, on the new hop from ``u_stream_out.block_seq_q[9]`` to the scan input of ``cfg_length_m1[11]``). In functional mode the block is timed with ``scan_en`` at 0, so the card must hold it low there. The SRAM enables are forced low while ``scan_en`` is high, so shifting never writes a memory.

Power
-----

The supply grid ends in M8 and M9 straps over the whole block, 1.6 um wide at a pitch of 21.6 um for each net. The grid script places the centre of the first strap 5.4 um from the core's lower-left corner, which gives the positions below in die coordinates (run 10, final database).

====== ===== ============ ======= ==================================== =====================
Layer  Net   Direction    Straps  First strap                          Extent
====== ===== ============ ======= ==================================== =====================
M9     VSS   north-south  16      x 8.92 to 10.52                      y 2.151 to 169.029
M9     VDD   north-south  15      x 19.72 to 21.32                     y 2.151 to 169.029
M8     VSS   east-west    8       y 6.76 to 8.36                       x 4.56 to 334.52
M8     VDD   east-west    7       y 17.56 to 19.16                     x 4.752 to 334.272
====== ===== ============ ======= ==================================== =====================

Each further strap of a net lies 21.6 um past the one before. The M9 straps are the block's supply pins (VDD 15 shapes, VSS 16 shapes). The M8 straps end 4.56 um or more inside the die edge and do not reach a neighbour's.

``signoff`` analyses the static drop at the workload's power, at the typical corner (0.70 V), with an ideal supply at every M9 strap. The card must therefore feed every strap. The limit is 3% on each rail for the block and the card together, since their drops add. The card's share below is what run 10 leaves, rounded down.

====== ====================== ========================== ==========================
Rail   Block's drop           Left for the card's grid   Source
====== ====================== ========================== ==========================
VDD    1.63% (11.4 mV)        1.37% (9.6 mV)             run 10, ``signoff``
VSS    1.27% (8.9 mV)         1.72% (12.0 mV)            run 10, ``signoff``
====== ====================== ========================== ==========================

The power at the workload is an estimate, since the SRAM part rests on the stated macro figures (2.5 mW for each 256x256 table, 2 mW for the history, 1 mW for each other macro) added to the fakeram Liberty power. The drop figures rest on it as well. The workload is the bench's sustained run, in functional mode at the typical corner, and glitch power is left out.

========================= ============ ==========================
Part                      Power        Source
========================= ============ ==========================
Whole block               32.96 mW     run 10, ``signoff``
Macros (estimate)         19.59 mW     run 10, ``signoff``
Combinational logic       5.45 mW      run 10, ``signoff``
Sequential cells          4.86 mW      run 10, ``signoff``
Clock tree                3.06 mW      run 10, ``signoff``
Leakage, within the above 1.38 mW      run 10, ``signoff``
========================= ============ ==========================

Routing over the block
----------------------

The card may route nothing over the block. M1 to M7 carry the block's signals and clock trunks, and M8 and M9 its supply grid. The abstract obstructs M1 to M9 and the four threshold implant layers (LVTN, LVTP, SLVTN, SLVTP) over the block's bounding box, since ``write_abstract_lef -bloat_occupied_layers`` gives every occupied layer one rectangle of that box. The pins put the box at the die edge on the west, east and north sides. The south edge has no pins, so the box starts there at the lowest shape of the block, 0.256 um above the die edge in run 10 (0.301 um in run 8). The card connects only to the pins listed above.

That lowest shape is a signal wire. The rows start at the core edge, 2.16 um above the die edge, and the supply grid at 2.137 um, but the detailed router also uses the margin below the core. In run 10 it routes parts of 132 signal nets there, on M2 to M5. The lowest is the M3 enclosure of a VIA23 on ``net19327`` at (142.533, 0.270) um, 0.014 um below the via centre. In run 8 the lowest VIA23 lies at y 0.315 um (``net12358``). The GDS has the same shapes, M3 from 0.256 um and M2 from 0.261 um. The obstruction therefore covers every shape of the block. The empty strip below it still lies inside the outline, which the card keeps clear.

Views
-----

``make views`` writes the views to ``build/flow/views/`` from the final database, and ``make final`` writes the rest to ``build/flow/final/``. The card takes the text views of the hand-off as they are: run 10's are in ``views/frozen/``, where ``make copy-views`` copies them from a build. ``views/`` itself holds the views of functional ECO 1 (``make eco-views`` writes them to ``build/eco1/views/``, ``make eco-copy-views`` copies them), which release 1.1 is to hand off once the ECO is signed off; until then they are ECO run 12's and not the hand-off (runs/eco1.rst). Each sign-off configuration compares its own committed views with the files that its ``make`` target has just written. The Liberty figures must agree within 1% or 0.5 ps, and the other files word for word.

======================================== ================ ======================================================================
File                                     Make target      Written under
======================================== ================ ======================================================================
``views/cangas_cm.lef``                  ``make views``   abstract of the final database, occupied layers obstructed
``views/cangas_cm_slow.lib``             ``make views``   SS, 0.63 V, 100 C, with the slow derates of the table in Clocks
``views/cangas_cm_fast.lib``             ``make views``   FF, 0.77 V, 0 C, with the fast derates of the table in Clocks
``views/cangas_cm_pins.csv``             ``make views``   final database
``views/cangas_cm_clock_layers.rpt``     ``make views``   final database, the trunk check's table
``final/cangas_cm.gds``                  ``make final``   final database streamed by KLayout with the platform's layer map
``final/cangas_cm.v``                    ``make final``   final netlist
``final/cangas_cm_slow.spef``            ``make final``   extraction of the final database
``final/cangas_cm_fast.spef``            ``make final``   a copy of the slow SPEF, since the kit has one set of rules
``views/cangas_cm.sdc``                  ``make views``   functional mode, with the input drivers
``views/cangas_cm_port_timing.rpt``      ``make views``   final database and extraction, functional mode, one session a corner
======================================== ================ ======================================================================

The LEF and Liberty files begin with a comment that names ``make views``. The pin order file and the clock-layer report have no comment syntax and carry no such line. The GDS, netlist, SPEF, SDC and port timing report are build products and are not committed. Two runs of the view commands on run 7's final database gave byte-identical files, and neither Liberty file carries a date. The files in ``views/frozen/`` are run 10's, byte for byte those that ``make views`` wrote from its final database, and the files in ``views/`` are ECO run 12's, those that ``make eco-views`` wrote. The table's paths under ``views/`` stand for either folder.

Each timing model is written in a session of its own corner, in functional mode, with propagated clocks, source latency 0 and the extracted parasitics. The models leave out the following:

- input drivers, so the card's own drivers set the input transitions
- the shift mode, so ``scan_en`` has no arc
- power, and any limit on output load or transition

Every arc runs between a port and a register, and no path from an input or to an output reaches or passes an SRAM pin (run 10's port timing report, both corners), so the models do not rest on the typical-only SRAM views. The block's internal paths through the SRAMs do, and their slacks are estimates. Each model carries minimum and maximum clock-tree arcs on ``clk_core`` and ``clk_ring``, and the reset pins carry a setup arc only. VDD and VSS appear in the models as plain inputs of no capacitance, while the abstract gives them as power and ground pins. The abstract marks the clock pins as signal pins, and the models mark them as clocks.

The clock-layer report lists every trunk net of both clocks, from the roots to the inputs of the last buffer level, with its wire on each layer. Run 10 has 95.7% of 4,865 um of trunk wire on M6 and M7, against 95%.

What the checks cover
---------------------

Run 10's whole ``signoff`` run (``build/signoff/run10``) ended ``SIGNOFF OPEN``: it passed 29 checks, left the outline goal open and found four checks not applicable. Its rebuilt check found the committed views equal to the ones that ``make views`` wrote from the final database. The block is not signed off while the outline rows below are open.

The run's own notes, and the run record, bound what it judged:

- DRC runs the flow's KLayout deck on 126 of the die's 630 windows of 10 um in each run. On run 10 the whole run's draw and eight more (seeds 1 to 8) took 304 distinct windows and found nothing beyond the stock rules, and 326 windows were not checked. On run 8 the whole run's draw and eleven more (seeds 1 to 11) took 328 distinct windows and found nothing beyond the stock rules, and 302 windows were not checked; on run 7 four draws took 232 distinct windows. Markers of the 17 rules that stock blocks break too (34,597 in run 10's draw) are not judged. The SRAMs are black boxes taken as their LEF pins.
- The kit has no antenna rules, so no antenna check was made.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no device was extracted.
- The router's own rule check reports markers on the detailed routing that ``signoff`` does not count. On run 7 it gave 628, and 494 of them lie at least 1 um inside a drawn window, where the deck found nothing beyond the stock rules (run 7 record). On run 8 it gave 687, the same on the routing stage's database as on the final one, and none of them names a net that the ECO rounds routed. 616 lie at least 1 um inside a window drawn on run 8, and at 553 of those the deck has no marker within 50 nm (run 8 record). On run 9 one marker named a trunk net, and ``signoff``'s routing and DRC checks failed on it (runs/run9.rst); since run 10 the trunk stage repairs such markers too. Run 10 gives 674 markers on the final database, none naming a net that the trunk stage or the ECO rounds routed.
- Timing ran at SS, TT and FF in both modes with ``signoff``'s own extraction. Paths through the SRAMs are estimates.
- Equivalence was proved with ``scan_en`` at 0 only, and the crossing check judges structure only.
- Power and IR drop are estimates, as stated in Power.

Open items
----------

``signoff/pending`` lists two misses, both with one cause. In run 10's ``signoff`` run the die area is the open goal, and the floorplan check reports the starting utilization as pending. The history memory has no pin access when turned R90, and upright its 166.6 um length sets the height of the 2:1 core (Cangas-CM engine specification, section Floorplan and clocking).

================================ ====================== ========== ==========================
Row                              Figure                 Target     Source
================================ ====================== ========== ==========================
starting utilization             37.3%                  52%        run 10, floorplan check
die area                         58,605 um2             42,500 um2 run 10, ``signoff``
================================ ====================== ========== ==========================

With these rows open, ``signoff`` ends in ``SIGNOFF OPEN``, and the release run of release 1.0 (run 8) ended in ``SIGNOFF FAIL`` on the die area goal alone (runs/release-1.0.rst).
