Functional ECO 1: the block sequence number
===========================================

Release 1.1 adds ``block_seq`` to status beat 0, bits 31:16 (Cangas-CM engine specification, section Output packets). The frozen design's RTL, bench and database scripts stay as they are, and the change is made as an ECO on run 10's final database: the RTL and bench changes are patches in ``eco/`` that ``make eco-source`` applies to a copy in ``build/eco1/src``, and the stage scripts are ``flow/eco1.py`` (netlist, places, clock leaves, scan, route), ``flow/eco1_check.py`` (rule check and repair passes) and ``flow/eco1_extract.tcl``, followed by the flow's own ECO rounds, final stage and views (``eco/eco1.mk``). ECO runs 1 to 8 did not reach a final database. ECO run 11, by ``make`` from commit 9154f3b with the rule check's last passes from the script of the next commit (see Routing), is the first that did; its ``signoff`` run failed one electrical item on an input port. ECO run 12, one ``make`` run of commit 50b8a4d from the stage onwards with that port mended, is the ECO's result and is to be the hand-off of release 1.1 (section ECO run 12).

Change and verification
-----------------------

The RTL patch adds a 16-bit register ``block_seq_q`` to ``cm_stream_out``, cleared by the core reset and stepped in the cycle after a status packet's fourth beat is taken (``block_done_q``), and puts it in bits 31:16 of status word 0. The next block's header waits for that beat in the input stage, so beat 0 of the next status packet always carries the stepped count.

- Cases: ``model/gen_cases.py --block-seq`` writes ``tests/cases/eco1/`` from the reference model, the frozen cases unchanged, and a new case ``sequence`` of 300 blocks (180 of zero bytes) with configuration and unknown packets between them, so that the count runs from 0 to 299 and passes 255 to 256 in one case. ``make model-test`` checks both sets.
- Bench: ``eco/eco1_tb.patch`` checks bits 31:16 of every status packet of every run against the bench's own count of fourth beats taken since ``rst_core_n`` rose, and bits 15:2 against zero. The new run ``test=sequence`` resets the core during each of the four status beats (beat 3 held four cycles by back-pressure when the reset comes), in the cycle after beat 3 is taken and at a random point, and then plays the whole case with beats 0 and 3 held. ``signoff run signoff/cangas_cm_eco1.toml --only lock,design,bench``: lock 2/2, design 14/14, bench 16/16, 36.0 s for the twelve runs. The patched bench fails on the frozen RTL (``sequence`` 40 errors, ``lengths`` 24, ``reset_core`` 4).
- Wrap: ``make eco-proof`` proves by k-induction (SBY, smtbmc z3) on the patched ``cm_stream_out`` that every beat 0 offered carries the count of fourth beats taken since reset, modulo 65,536, with bits 15:2 zero; a cover trace from 65,535 reaches beat 0 carrying 0. ``make eco-proof-fault`` runs the same properties on a copy whose count steps by two and must fail (it does, at step 12).
- Coverage and mutants (default draw, ``build/signoff/eco1_mutfix_default``): 99.8% of lines, 99.4% of branches, 30 of 30 and 20 of 20 mutants caught, bench 27.1 s. Review draws with ``--seed 1`` to ``16`` put three mutants into the new logic or the register it reads (seed 6: a bit of the count's reset value; seeds 4 and 10: ``block_done_q``), all caught. Seeds 3, 10 and 11 first failed with 25 of 30 caught, on survivors in the frozen logic that the ECO's bench inherits. The bench patch now injects a single error into every bit of history word 0 (case ``single_errors``), stalls the source inside packets, checks that beats past the configured length and unknown packets are taken at full rate, and sets each bit of the length alone (case ``length_bits``). Seeds 3, 11 and 16 then passed (26 of 30 or better). Seed 10 still fails with 25 of 30: four of its survivors change no output (a stretch product's low bits that are shifted out, a check byte read two cycles after it loads, a sign bit equal to its neighbour for every input, extra lookups on an unchanged index), and the fifth, bit 15 of the length at reset, shows only after byte 32,768 of a block, about 60 s of simulation against the bench's 40 s. The other survivors of passing seeds were not all analysed.

The netlist change
------------------

Synthesis of the patched RTL (``build/eco1/1_synth.v``) gave 42,368 cells against the frozen 42,104. The two netlists cannot be compared cone by cone: ABC maps the whole flat netlist again, and a structural comparison of every register's cone (buffers taken as wires) found 4,208 of 12,014 endpoints different although only the status path changed. The changed registers are therefore listed in ``eco/eco1_registers.txt`` from the patch (``m_axis_tdata[31:16]``, which is the output register's upper half, ``u_stream_out.skid_data_q[31:16]`` and the new ``u_stream_out.block_seq_q[15:0]``), and the stage stops if a register of the patched netlist is missing from the database and the list, or the reverse. Equivalence of the final netlist with the patched synthesis is left to ``signoff``'s ``equiv`` check.

``flow/eco1.py`` on run 10's final database (``build/eco1/0_start.odb``):

::

    eco: 48 changed registers, 16 of them new
    eco: 374 cone cells and 0 ties added, 16 flops added, 208 cells removed
    eco: 16 flops stitched into chain 2 ahead of cfg_length_m1[11]$_SDFFE_PP1P_
    eco: legalization moved the new cells 0.9 um on average, 2.8 um at most
    eco: 585 nets routed again, 208 nets removed

(runs 1 to 9). From run 11 the stage also buffers the nets that the new cells drive and routes the nets whose wires cross the new cells (section Routing):

::

    eco: repair_design added 13 buffers on the new cells' nets
    eco: legalization moved the new cells 0.9 um on average, 2.8 um at most
    eco: 30 nets whose wires crossed a new cell's pins or blockages routed again
    eco: 628 nets routed again, 208 nets removed

The cones of the 48 registers in the patched netlist hold 374 cells once the synthesis buffers are left out (76 NAND2x1, 49 OA21x2, 49 AO21x1, 48 INVx1 and others), and the sweep removed 208 cells of the old cones that fed nothing else (41 AO21x1, 27 NAND2x1, 22 AND2x2 and others). The new flops are SDFHx1, each on the clock leaf of its nearest flop on the same clock root, four to a leaf (``clknet_leaf_74``, ``80``, ``81`` and ``82_clk_core``), and they join chain 2 (558 to 574 flops) ahead of its flop nearest to them. Legalization with every other cell locked moved no unchanged cell. The cones come without the synthesis buffers, since the frozen flow's floorplan removes those and its placement buffers the nets again; run 9's first ECO round then found 356 slew misses, a new NAND2x1 driving 33 loads at 332 ps. From run 11, ``repair_design`` runs in the stage on the nets that new cells drive, with every other net untouchable, and added 13 buffers and resized 9 new cells. Nets that an unchanged cell drives, such as the core reset synchronizer's output, which now feeds new cells directly, are left to the ECO rounds (run 11's first round: 189 slew misses on data pins before it, 13 buffers in 7 nets).

Routing
-------

The cells sit in the stream-out region, where the placed cells fill 47% to 59% of each 10 um square (the median over the core is 12%). Every run routed the changed nets in a session with the other nets held (``flow/hold.tcl``), and every run found the same weakness: the router does not judge corner spacing or end-of-line keep-outs between a wire that it routes and a held net's shapes, which the trunk stage met once in run 9 and here met a hundred times.

========= ================================================ ============================= =================================================
ECO run   Route                                            Rule check (start: 674)       Repair
========= ================================================ ============================= =================================================
1         585 nets, others held, stopped at 8 iterations,  819 markers, 112 naming a     152 nets routed again with the flow's repair
          21 router violations, 19 min                     routed net (77 corner spacing session, 64 iterations over its last violation
                                                           routed against held)          (18 min); check 2: 60 naming a routed net
2         585 nets and 1,281 signal nets with wire on M1   773 markers, 113 new          the new markers' nets and 1,970 signal nets
          to M4 within 1 um of a new cell, 8 iterations,   (81 corner spacing, 77 of     within 1 um of them, 8 iterations, 6 router
          7 router violations, 10.5 min                    them routed against held)     violations; check 2: 813 markers, 179 new
3         585 nets, only the clock nets held               not reached                   stopped by hand for its memory (22 GB a fifth
                                                                                         of the way into its first pass)
4         run 1's route; repair of each new marker's nets  819 markers, 145 new          163 nets, 1 router violation; check 2: 62 new;
          alone, others held, 8 iterations a pass, up to   (start's own markers taken    91 nets, 9; check 3: 50 new; 73 nets, 8;
          eight passes                                     out by rule, layer and box)   stopped (about 12 min a pass)
========= ================================================ ============================= =================================================

Freeing the wires round the markers (run 2) only moved the boundary between routed and held wires, and made more markers there than it removed. In run 4 each pass left about four fifths of the markers before it, and 42 of check 3's 50 were corner spacing between a net that the pass had routed and a held one, so the held-net passes cannot end the markers in the eight passes that the script allows. Run 3 was stopped early in its first pass for its memory, which peaked at 26 GB in run 5, below the 28 GB of the routing stage. Run 5 holds only the clock nets, in the route and in the repair passes. Its first router pass found no violation in its first fifth (363 near the new cells by 30%), and stopped four minutes in:

::

    [ERROR DRT-1231] Pin u_match.g_entry\[0\].position_q\[2\]$_DFF_P_/SE does not have access point
    [ERROR DRT-0002] Detailed routing has not been run yet.

The pin is a scan enable far from the change, on a net that the ECO did not touch. The stage script went on after the error, since a Tcl error in the Python session is only logged, and wrote a database with the changed nets unrouted. Every tool command of ``flow/eco1.py`` and ``flow/eco1_check.py`` now runs under ``catch`` and a failure stops the stage. ``signoff help closing`` (ECOs) gives the remedy seen on another block: destroy the named nets' wires as well and route again. Run 6 held no net at all and met the same error at the same pin, six minutes in, and run 7, which also kept the routing stage's access points instead of clearing them, met it again. The pin's net is ``net14964``, a scan-enable branch of 37 pins at (206.3, 157.4) um, 60 um east of the new cells. Run 8 routed with no net held and that net's wire destroyed as well (``ECO_FREE_NETS``), as ``signoff help closing`` (ECOs) advises for DRT-1231, and stopped with DRT-1231 again, four minutes into its first pass. Its log lost the pin's name: the previous run's session was still ending and wrote into the same file. Each of these runs took 10 to 12 minutes to reach the error.

Routing in a zone (ECO runs 9 to 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 5 to 8 took as long as the routing stage's first pass to reach their error: with nets unheld, the router routes every regular net of the block again, and it then needs an access point for every pin. Run 9 therefore routes the changed nets together with the nets that lie wholly inside a zone of four routing cells (2.3 um) round the changed nets' guides (``flow/eco1_zone.py``), and holds every other net, every clock net that the edit did not change and every net named by a marker of the start database (231). The router can then move the neighbours in the dense region and judges every rule between them. The start's own router check is a make step of its own (``build/eco1/reports/0_start.drc``, 674 markers). The repair passes of ``flow/eco1_check.py`` route, in a session of their own, the nets wholly inside four routing cells round each new marker, with their wires kept, and put a blockage over each marker that names a held net while the pass runs; a net that a new marker names again after a pass loses its wire in the next.

- ECO run 9: the stage routed the 585 changed nets and 4,065 zone nets with 47,077 held; router violations 923, 278, 245, 28 and 0 over four iterations (3.5 min; stage 8 min). The rule check found 45, 41, 10, 8, 1 and 0 new markers over five passes (44 min); check 1's four shorts were held M2 wires over the new flops' M2 pins. Its first ECO round then found 356 slew misses on the unbuffered cones, and the run was not carried on.
- ECO run 10: as run 9, with the 30 nets whose wires cross a new cell's pins or blockages routed again; router violations 0. A trial of that step at 6 threads, not checked.
- ECO run 11, by ``make``: the 13 buffers of ``repair_design`` placed with the cones, 628 changed nets, 30 crossing nets and 4,365 zone nets routed, 46,747 held; router violations 918, 214, 223, 9 and 0 (stage 10 min). New markers 46, 38, 24, 12, 13, 8, 7, 9 and 7 over eight passes round the markers, by commit 9154f3b's script, which then stopped on two markers between nets. Passes 9 and 10 ran by the next commit's script (``ECO_CHECK_RESUME=8``, from pass 8's database and check 9's report), with a zone of eight cells and every marker net routed: 5 new markers, all within one net.
- ECO run 12, by ``make`` of commit 50b8a4d: as run 11, with the new loads of ``m_axis_tready`` joined to its buffer's output; 628 changed nets, 30 crossing nets and 4,399 zone nets routed, 46,713 held, router violations 0 (stage 8 min; ``2_eco.odb`` byte-identical to that of the stage's trial ``build/eco1_portfix``). New markers 36, 33, 22, 9, 8, 6, 7 and 6 over the eight passes round the markers, 6 after wide pass 9, and 4 after wide pass 10, all four on ``eco1_n311`` (end-of-line keep-outs on M4 at (149.573, 151.584) um, a gap within one net), which stand; 91 min.

Run 9's check found shorts between held M2 wires and the new scan flops: SDFHx1 has its D, SI and SE pins on M2, and the held wires crossed the places where legalization put the new cells. From run 10 the nets whose wires (with the layer's minimum spacing) cross a new cell's pin or blockage shapes lose their wires and are routed with the change (30 nets).

In run 11 the passes cleared the markers between nets down to two that moved or stood through the last passes: a corner spacing on M2 between the long net ``net19447`` and the clock leaf ``clknet_leaf_16_clk_core``, both held save in the passes that took the long net's wire away, and one on M3 between ``_02367_`` and ``_20853_``. Commit 9154f3b's script stopped there (7 new markers after eight passes). The passes after the eighth now use a zone of eight routing cells and route every net that a marker names, clock nets and long nets too, with the nets wholly inside its extent; pass 9 routed 815 nets and left five markers, all in one net. Those are a gap of 8 nm on M2 between two shapes of ``eco1_n322`` at (155.291, 147.600) um, where its wire meets its pin, and stood in every check of the run, with the net's wire taken away in two passes: the router puts the same access via at the same pin each time. The start database holds 598 such one-net markers of the same rules (470 end-of-line keep-outs and 128 metal spacings), which the routing stage left, so a new marker that names one net and nothing else, of a rule that the start's own such markers have, stands after the passes and is listed in the log; any other new marker stops the stage. The committed script, run from the stage's start, takes the same decisions as commit 9154f3b's in passes 1 to 8 and then goes on as the resumed run did; that the router repeats its passes exactly at the same thread count was not checked on this stage, and the release run from a clean clone will show it.

Run 11's rule check took 81 minutes (74 for eight passes and 7 for the resumed one), the stage 10 minutes.

ECO run 11
----------

Run 11 is the first that reached a final database, GDS and views (``build/eco1``), with every stage made by ``make`` and a ``-o`` for each stage already built: the stage by commit 9154f3b, its rule check's passes 1 to 8 by that commit and 9 to 10 by commit 280b8da (resumed), the ECO rounds by the flow's ``eco.tcl``, and the rounds' rule check by commit 6eea5c6, which replaced the flow's check for the ECO (below). Run times: stage 10 min, its rule check 81 min, extraction 2 min, round 1 26 min, round 2 1 min, the rounds' rule check 26 min, final database 3 min, GDS 1 min, views and picture 6 min; about 2 h 35 min in all, against about 2 h 47 min for the whole frozen design from a clean clone.

ECO rounds. Round 1 read 3_eco's extraction: setup +80.4 ps, hold +4.5 ps, 189 slew misses on data pins and one capacitance miss, all on nets that unchanged cells drive and that now feed new cells (the core reset synchronizer's output, ``u_stream_out.next_user`` and others). It resized 6 drivers, inserted 13 buffers in 7 nets and 1 hold buffer, routed 44 nets with every other net held and ended with 6 router violations (3 shorts and 3 end-of-line keep-outs on M2) after 49 iterations. Round 2 found nothing to repair (hold +6.6 ps, no slew miss). The flow's rule check of the rounds' wires (``eco_drc.tcl``) found 19 markers naming a routed net, then 1, 2 and 4 after its first three passes; it was stopped by hand in its fifth check, since after its fourth pass any marker left stops the stage. The ECO's ``7_drc`` step is now the stage's own check against the markers of ``3_eco.odb`` (``ECO_CHECK_PREFIX=7_eco``): new markers 20, 6, 1, 0 over three passes.

Final database (``build/eco1/final``, stage report ``8_final``): 50,489 cells, 6,883.4 um2 of cells, setup +80.4 ps (SS), hold +28.9 ps (SS) and +6.6 ps (FF), worst clock slew 47.7 ps; trunk wire 95.74% on M6/M7.

The frozen check against run 10's final database (``signoff run signoff/cangas_cm_eco1.toml --only frozen``, ``build/signoff/eco1_frozen``) first failed on placement (212 changes) and clock tree (16 added flops). The 212 are the 208 swept cells and four unchanged cells that round 1 resized and legalization moved (``u_stream_out.next_user``, ``status_index_q[0]`` and ``[1]`` and the buffer ``place15131``, by 0.1 to 1.8 um); they and the new flops are the ``except`` list of ``[frozen]``, with its reason. With them, ``--only frozen,goals`` (``build/signoff/eco1_frozen2``): frozen 7 of 7, ports, pins, pin order and outline with no change; cells_added 417, cells_removed 208, cells_resized 8, cells_moved 4, nets_rerouted 1,001, each within its goal.

Own checks on the ECO layout (``make eco-check-own``, ``build/checks_eco1.log``): all pass. x-propagation 298 clk_core and 374 clk_ring cycles with no unknown control output, 10 chains of 5,061 flops shift, SLVT 6.5% of 50,491 cells, starting utilization 37.3% (the frozen scan database's), clock slew 47.7 ps, clk_core skew 39.1 ps and insertion 287.5 ps, SRAM window within 13.5 ps, trunk 95.7% of 4,865 um on M6/M7.

Port timing (``build/eco1/views/cangas_cm_port_timing.rpt`` against the same report on run 10's final database, ``build/flow/views/``): the stream inputs' worst hold at FF fell from +7.8 ps (``s_axis_tdata[49]``) to +4.3 ps (``m_axis_tready`` to ``m_axis_tdata[31]``), and their worst setup at SS rose from +161.9 to +186.8 ps; the stream outputs' setup at SS fell from +416.1 to +385.6 ps; ring ports, clock insertion and SRAM clock arrivals are unchanged within 0.1 ps.

Sign-off. ``signoff run signoff/cangas_cm_eco1.toml --record --out build/signoff/cangas_cm_eco1`` (21 min; its check lines in ``runs/eco1-run11-signoff.txt``) ended::

    SIGNOFF FAIL cangas_cm_eco1 (not signed off): 29 passed; failed: electrical; open: goals; not applicable: antenna, levels, record

``equiv`` (the final netlist against the patched synthesis), ``rtl`` (against the patched RTL), ``gatesim``, ``frozen``, ``drc``, ``lvs``, ``routing``, ``slack``, ``faults`` (on the ECO's layout and files) and every other check passed. ``electrical`` failed one item, ``port_buffers``: the input port ``m_axis_tready`` meets two new cells of the status cones with no buffer between. In run 10 its only load is the hold buffer ``hold16584``; the stage joined the cones' inputs to the port's own net. ``flow/eco1.py`` now joins new loads of a port whose every load is a buffer to that buffer's output, and stops if after the edit an input port's net feeds a buffer and another cell. On run 10's database with the patched netlist, that check stopped the stage with ``port m_axis_tready meets logic beside its buffer`` when the join was taken out (a copy of the script, ``build/eco1_portbad``), and passed with it (``build/eco1_portfix``, a trial of the stage alone at 4 threads: 628 changed nets, 4,399 zone nets). ECO run 12 ran the fixed stage through to sign-off (below). ``goals`` is open only on the die area, the pending row. ``record`` wrote the ECO's 14 figures to ``runs/signoff.csv``.

Against run 10, run 11's whole ``signoff`` run gave hold at FF +4.3 ps (run 10 +7.2 ps) on the port path above, and at TT +21.0 ps (+21.8); setup, the clock figures, IR drop and power were as in ECO run 12's table below.

ECO run 12
----------

Run 12 is one ``make`` run of commit 50b8a4d in ``build/eco1`` (``make eco-final eco-views eco-image`` with ``-o`` for run 10's final database and chain list, the patched synthesis, the stage's start database and its router check, which are the same files as in run 11), from the stage to the views and picture, at 4 threads a step and 8 for the router. The only change of the stage against run 11 is the join of a port's new loads to its buffer. It took 3 h 18 min (01:45 to 05:03, the first 55 minutes beside the first stages of a clean-clone ``make signoff`` that was stopped): stage 8 min, its rule check 91 min (ten passes), extraction 1.5 min, round 1 23 min, round 2 1.5 min, the rounds' rule check 67 min (nine passes), extraction, final database, GDS, views, port timing and picture 7 min. The frozen design from a clean clone took 2 h 47 min.

Stage (``build/eco1/logs/2_eco.log``)::

    eco: 48 changed registers, 16 of them new
    eco: 374 cone cells and 0 ties added, 16 flops added, 208 cells removed
    eco: 16 flops stitched into chain 2 ahead of cfg_length_m1[11]$_SDFFE_PP1P_
    eco: repair_design added 13 buffers on the new cells' nets
    eco: legalization moved the new cells 0.9 um on average, 2.8 um at most
    eco: 30 nets whose wires crossed a new cell's pins or blockages routed again
    eco: 628 nets routed again, 208 nets removed
    eco: zone of 5394 routing cells (4 round the changed nets' guides), 4399 nets in it routed with the changed ones, 231 nets of the start's markers held
    router violations 0

The new loads of ``m_axis_tready`` now hang on the output of its hold buffer ``hold16584``, and the port's net has that buffer as its only load, as in run 10. The stage's rule check is in the list of section Routing (4 new markers within one net after ten passes).

ECO rounds. Round 1 read 3_eco's extraction: setup +80.4 ps, hold +4.9 ps at FF, 189 slew misses on data pins and one capacitance miss, on the same nets as in run 11. It resized 6 drivers, inserted 13 buffers in 7 nets and 1 hold buffer (hold +4.9 to +5.5 ps, the worst endpoint a scan input of chain 2's ``cfg_length_m1`` flops after the new ones), routed 44 nets with every other net held and ended with 6 router violations after 57 iterations. Round 2 found nothing to repair (hold +5.5 ps, no slew miss). The rounds' rule check against the markers of ``3_eco.odb`` (678) found 13, 10, 4, 2, 2, 1, 1, 1 and 1 new markers over eight passes round the markers and none after wide pass 9; the last one was a short on M2 at (147.847, 151.8) um between ``net19471`` and, in turn, ``_00455_`` and ``net11209``, which the wide pass, routing every marker net in a zone of eight cells, cleared.

Added, removed and moved cells are those of run 11: the same 417 cells added (374 cone cells, 16 flops, 13 stage buffers, 13 round buffers and 1 hold buffer), the same 208 removed, and the same 8 cells resized and 4 moved by round 1 (``u_stream_out.next_user``, ``status_index_q[0]`` and ``[1]``, ``place15131``), so the ``except`` list of ``[frozen]`` stands as written for run 11 (compared cell by cell, name, place and master, on ``7_eco2.odb`` of both runs).

Final database (``build/eco1/final``, stage report ``8_final``): 50,489 cells, 6,883.4 um2 of cells, setup +80.4 ps (SS), hold +28.9 ps (SS) and +5.4 ps (FF), worst clock slew 47.7 ps.

Own checks on the ECO layout (``make eco-check-own``, ``build/checks_eco1.log``): all pass. x-propagation 298 clk_core and 374 clk_ring cycles with no unknown control output, 10 chains of 5,061 flops shift, SLVT 6.5% of 50,491 cells, starting utilization 37.3% (the frozen scan database's, listed open), clock slew 47.7 ps, clk_core skew 39.1 ps and insertion 287.5 ps, SRAM window within 13.5 ps, trunk 95.7% of 4,865 um on M6/M7.

Port timing (``build/eco1/views/cangas_cm_port_timing.rpt`` against run 10's, ``build/flow/views/``): the stream inputs' worst hold at FF is +7.3 ps (``s_axis_tdata[49]``, run 10 +7.8 ps on the same port), and their worst setup at SS +173.5 ps (``m_axis_tready`` to ``u_stream_out.skid_data_q[10]``, the same path as run 10's +161.9 ps); ``m_axis_tready``'s path to ``m_axis_tdata[31]``, run 11's worst hold, is no longer the worst. The stream outputs' worst setup at SS is +388.1 ps (run 10 +416.1 ps); ring ports, clock insertion and SRAM clock arrivals are unchanged within 0.1 ps.

Sign-off. ``signoff run signoff/cangas_cm_eco1.toml --record --out build/signoff/cangas_cm_eco1`` (20 min, beside the own checks; its check lines in ``runs/eco1-signoff.txt``) ended::

    SIGNOFF OPEN cangas_cm_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

Every check passed but ``goals``, which is open only on the die area, the pending row of the outline; the starting utilization, the other outline row, is an own check's figure and is listed open there. ``rebuilt`` compared ``views/`` after ``make eco-copy-views`` had copied run 12's views there (the LEF, pin order and clock-layer report are byte-identical to run 11's; the two Liberty files differ in the area, a few pin capacitances and the arcs of ``clk_core``, ``m_axis_tready`` and some changed ``m_axis_tdata`` bits). ``electrical`` passed ``port_buffers`` (0 ports meet logic with no buffer or pad between). ``equiv`` compared the final netlist with the patched synthesis, ``rtl`` the patched RTL, ``frozen`` passed 7 of 7 against run 10's final database with 212 placement and 16 clock-tree changes excepted, and ``goals`` gave cells_added 417, cells_removed 208, cells_resized 8, cells_moved 4 and nets_rerouted 999, each within its bound. Bench and coverage: 99.8% of lines, 99.4% of branches, 30 of 30 and 20 of 20 mutants caught (default draw). ``record`` wrote the ECO's 14 figures to ``runs/signoff.csv``.

The worst hold at FF, +5.4 ps, is the new scan hop from ``u_stream_out.block_seq_q[9]`` to the scan input of ``cfg_length_m1[11]``, which the stitch made and round 1 repaired to the ECO's hold margin of 5 ps; it is timed in both modes.

Before and after. Written by ``runs/eco1_compare.py`` from run 10's whole ``signoff`` run (``build/signoff/run10``) and ECO run 12's (``build/signoff/cangas_cm_eco1``), and from the own checks' logs of both (``build/checks_run10.log``, ``build/checks_eco1.log``); the worst data slews are the ``electrical`` check's items:

======================================== ====== ==========
Figure                                   Run 10 ECO run 12
======================================== ====== ==========
setup slack, func, SS (ps)               +80.4  +80.4
hold slack, func, SS (ps)                +28.9  +28.9
setup slack, func, TT (ps)               +208.9 +208.9
hold slack, func, TT (ps)                +21.8  +19.5
setup slack, func, FF (ps)               +253.3 +253.9
hold slack, func, FF (ps)                +7.2   +5.4
setup slack, shift, SS (ps)              +933.2 +933.2
hold slack, shift, SS (ps)               +28.9  +28.9
setup slack, shift, TT (ps)              +954.6 +954.6
hold slack, shift, TT (ps)               +21.8  +19.5
setup slack, shift, FF (ps)              +965.4 +965.4
hold slack, shift, FF (ps)               +7.2   +5.4
clock slew at registers, TT (ps)         42.5   42.5
clock skew (ps)                          43.6   43.6
clock latency (ps)                       271.6  271.6
router violations                        0      0
DRC violations                           0      0
static IR drop (%)                       1.63   1.63
power on the workload (mW)               32.96  32.98
placed cells                             50282  50491
cell area (um2)                          6644.9 6666.9
wire length (um)                         396402 398448
data slew, worst at SS (ps)              106.5  106.5
data slew, worst at FF (ps)              95.7   95.7
clock slew, worst at SS (ps), own check  47.7   47.7
clk_core skew (ps), own check            39.1   39.1
clk_core insertion delay (ps), own check 287.5  287.5
SRAM clock window miss (ps), own check   13.5   13.5
trunk wire on M6/M7 (%), own check       95.7   95.7
SLVT share (%), own check                6.5    6.5
======================================== ====== ==========

Hold at FF fell by 1.8 ps, to +5.4 ps, on the new scan hop, and at TT by 2.3 ps. Setup, both clocks' slew, skew and latency, the SRAM window and the trunk share did not move, the new flops sitting on existing leaves four to a leaf. Signoff's count of placed cells rose by 209 (417 added, 208 removed), the cell area by 22.0 um2 (0.3%) and the wire by 2,046 um (0.5%). The ECO stages took 3 h 18 min here against 2 h 47 min for a full rebuild of the frozen design from a clean clone, since its two rule checks with repair passes (158 min) each check the whole block for about four minutes a pass (section Bounded rule check).

Bounded rule check
------------------

Run 12's two rule checks took 158 of its 198 minutes, and about half of that was the router's check of the whole block, four to four and a half minutes and 33 GB each time, 21 times. The ECO changes wires in one corner of the stream-out region only. ``flow/eco1_check.py`` therefore takes ``ECO_CHECK_BOX_MARGIN`` (um): above 0, each check compares the database with the one that the start's markers belong to (``ECO_CHECK_REF``: ``0_start.odb`` for the stage's check, ``3_eco.odb`` for the rounds'), takes the box round every wire shape and cell that differs, grows it by the margin, and runs the router's check over that box only (``flow/eco1_markers.tcl``, ``check_drc -box``). Markers within 1 um of the box's edge and outside it are taken from the start's report, since nothing changed there, and the markers are listed in the start's order of rules (the box alone lists them in another order of rules, and in the same order within a rule). 0 checks the whole block, as run 12 did.

Tried on four of run 12's databases with a margin of 10 um, against the whole check's reports of run 12 (``build/eco1_boxtest``):

========================== ============================== ==================== ================ ==================
Database (start)           Differing nets, cells; box um  Markers, box / whole New, same order  Time, memory
========================== ============================== ==================== ================ ==================
``2_eco.odb`` (0_start)    920, 2,062; 87.8 x 55.1        710 / 710            36, yes          70 s, 15 GB
``3_eco.odb`` (0_start)    953, 2,062; 87.8 x 55.1        678 / 678            4, yes           about 70 s
``7_eco2.odb`` (3_eco)     44, 104; 73.9 x 50.9           691 / 691            13, yes          about 70 s
``7_drc.odb`` (3_eco)      74, 104; 75.6 x 50.9           678 / 678            0, yes           about 70 s
========================== ============================== ==================== ================ ==================

The sets of markers (rule, layer, box and nets) are equal in all four, and so are the new markers and their order, which sets the order of the repair passes' blockages. The bounded check stops the stage when ``ECO_CHECK_REF`` is not given and when the database does not differ from it (seen on ``0_start.odb`` against itself: ``0_start.odb does not differ from 0_start.odb``).

Both check stages then ran with the margin of 10 um from run 12's own inputs, by ``make`` with ``ECO_DIR`` set to a folder of their own and a ``-o`` for each input copied there: the stage's check from run 12's ``2_eco.odb`` (``build/eco1_bA``) and the rounds' check from its ``7_eco2.odb`` and ``3_eco.odb`` with run 12's ``3_eco.drc`` (``build/eco1_bB``). Each made the same passes with the same new markers and repair tasks (the pass files ``*_repairN.json`` are byte-identical to run 12's), and each wrote a database byte-identical to run 12's: ``3_eco.odb`` in 53 min against 91, ``7_drc.odb`` in 38 min against 67; their extractions differ from run 12's only in the SPEF's date line. The bounded check's own ``3_eco.drc`` holds run 12's 678 markers in another order within a rule; the rounds' check from that report as its start (``build/eco1_bC``, 35 min) wrote run 12's ``7_drc.odb`` byte for byte too. ``eco/eco1.mk`` now sets the margin to 10, so that the ECO stages take about 2 h 15 min; ``ECO_CHECK_BOX_MARGIN=0`` gives run 12's whole-block checks.

Open
----

- Release 1.1 has not run: a ``make signoff`` from a clean clone of the release candidate needs the frozen design (about 2 h to its views from a clean clone), the ECO stages (3 h 18 min in run 12 with whole-block checks, about 2 h 15 min with the bounded check) and both sign-off runs side by side with the own checks (about 50 min), about 5 h in all on an idle machine. Until it has run, the hand-off stays run 10 (``views/frozen/``), and ``views/`` holds ECO run 12's views.
- That the ECO stages repeat exactly from a clean clone is shown in parts: run 12's ``2_eco.odb`` is byte-identical to that of an earlier trial of the stage, and both rule checks, run again with the bounded check from run 12's inputs, wrote run 12's databases byte for byte; the rounds (``eco.tcl``) and the final stage were not repeated, and no clean clone has run the ECO.
- ECO run 11's rule check ran its first eight passes by an earlier version of the script and its last two resumed by the committed one, and the rounds' check was changed after the flow's had run four passes; run 11 is therefore not one ``make`` run of one commit. Run 12 is.
- The flow's ECO round (``eco.tcl``, a frozen-design script) routes its new buffers with every other net held and left 6 router violations after 49 (run 11) and 57 (run 12) iterations; it does not route the nets whose wires cross its new cells, as the ECO's stage does. The rounds' rule check cleared them.
- Review draw seed 10 fails the mutants check (25 of 30), for the survivors described above.
