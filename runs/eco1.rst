Functional ECO 1: the block sequence number
===========================================

Release 1.1 adds ``block_seq`` to status beat 0, bits 31:16 (Cangas-CM engine specification, section Output packets). The frozen design's RTL, bench and database scripts stay as they are, and the change is made as an ECO on run 10's final database: the RTL and bench changes are patches in ``eco/`` that ``make eco-source`` applies to a copy in ``build/eco1/src``, and the stage scripts are ``flow/eco1.py`` (netlist, places, clock leaves, scan, route), ``flow/eco1_check.py`` (rule check and repair passes) and ``flow/eco1_extract.tcl``, followed by the flow's own ECO rounds, final stage and views (``eco/eco1.mk``). This record covers the runs of this session. The ECO did not reach its final database in them, so there is no sign-off run of the ECO yet.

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

The cones of the 48 registers in the patched netlist hold 374 cells once the synthesis buffers are left out (76 NAND2x1, 49 OA21x2, 49 AO21x1, 48 INVx1 and others), and the sweep removed 208 cells of the old cones that fed nothing else (41 AO21x1, 27 NAND2x1, 22 AND2x2 and others). The new flops are SDFHx1, each on the clock leaf of its nearest flop on the same clock root, four to a leaf (``clknet_leaf_74``, ``80``, ``81`` and ``82_clk_core``), and they join chain 2 (558 to 574 flops) ahead of its flop nearest to them. Legalization with every other cell locked moved no unchanged cell.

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

Open
----

- The ECO has no final database yet, so none of its sign-off figures, its ``[frozen]`` table's exceptions and its goals on cells and nets exist. ``signoff/cangas_cm_eco1.toml`` holds the configuration without them, and the before-and-after table against run 10 waits for that database.
- The stage's route: with held signal nets it leaves new markers that its passes cannot clear in the passes allowed, and with clock nets or no nets held the router stops at a pin without access point (runs 5 to 8). Not yet tried: finding which pins the router cannot reach in a run of its own and freeing their nets until it routes, more and longer held-net passes, and new cells placed with room round them in the 50% dense stream-out region.
- Release 1.1 has not started.
- Review draw seed 10 fails the mutants check (25 of 30), for the survivors described above.
