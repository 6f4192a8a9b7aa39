# Cangas-CM

Cangas-CM is one engine of an archive compression card. It codes independent blocks of up to 64 KB bit by bit with three hashed context models (orders 2, 3 and 4), a match model over an 8 KB history with SEC-DED, an eight-input mixer, an adaptive probability map and a 32-bit binary arithmetic coder. Blocks arrive on a 64-bit AXI4-Stream and leave on a 32-bit AXI4-Stream with a status packet each. A 288-bit return ring of the neighbouring engines passes through on its own clock. The block is closed flat in ASAP7 as one level, `cangas_cm`, with ten SRAM macros and about 50,000 cells, at 800 MHz at the slow corner under a ten-year aging grade.

![Routed layout of run 10: macros outlined and named, placed cells in grey, M6 signal wiring (mostly the ring) in blue, clock trunks in yellow; supply hidden](runs/layout.png)

**The block is not signed off: two outline targets of the specification are open.** The routed block of the hand-off is run 10 (runs/run10.rst). Its whole `signoff` run (`build/signoff/run10`, runs/run10-signoff.txt) ends in `SIGNOFF OPEN cangas_cm: 29 passed; open: goals`: every check that it makes passes except the outline goal, and the open rows of `signoff/pending` are the die area (58,605 um2 against at most 42,500 um2) and the starting utilization (37.3% against 52%). Both have one cause. The history memory has no pin access when turned R90 (runs/trial1-r90.rst), and a memory is not turned in a real process, so it stands upright and its 166.6 um length sets the height of the 2:1 core. The floorplan section of the specification derives the bound: no 2:1 core that holds the memory upright is smaller than 333.72 x 166.86 um, and in it no floorplan exceeds 37.3%. The project's own checks pass on the same layout. Run 10 is run 9 (commit a530600's tree stage, which mended run 8's regression against run 7) with a rule check of the trunk stage's wires that repaired the one M2 marker on which run 9 failed `signoff` (runs/run9.rst). Against run 8 it gives setup slack +80.4 ps instead of +62.9 ps, clk_core skew 39.1 ps instead of 50.8 ps and insertion delay 287.5 ps instead of 307.3 ps. Release 1.0 is still run 8, rebuilt by `make signoff` from a clean clone (runs/release-1.0.rst); run 10 has not been rebuilt from a clean clone.

## Release 1.0

- Commit: the figures come from commit 52991fb, rebuilt by `make signoff` in a clean clone with an empty build folder (4 h 17 min, exit 0). Every database from synthesis to the final one is byte-identical to run 8's, and the GDS has the same geometry. Commit a530600 changes the tree stage and the commit of run 10's record adds the trunk stage's rule check, so `make` from later commits builds run 10's flow, not the release. The views in `views/` are run 10's since that commit; the release's are those of commit 52991fb.
- `signoff` on that build: `SIGNOFF OPEN cangas_cm (not signed off): 29 passed; open: goals; not applicable: lock, frozen, antenna, levels`. The release run, `signoff run signoff/cangas_cm.toml --release`, ended `SIGNOFF FAIL cangas_cm (not signed off): 29 passed; failed: goals` (41 min), since the release bars leave nothing open. Every figure of both runs equals run 8's except the bench's simulation time (runs/release-1.0.rst).
- Closed: function, bench, coverage and mutants; timing in both modes at every corner; electrical rules; routing; DRC in the drawn windows (twelve draws on run 8, 328 of 630 windows, nothing beyond the stock classes); LVS as metal traced to pins; power and IR drop; the hand-off views, held to the rebuilt ones; every own check (clock slew, skew, insertion, SRAM window, trunk layers, SLVT share, scan shift, unknowns after reset, floorplan).
- Open, in `signoff/pending`: the die area, 58,605 um2 against at most 42,500 um2, and the starting utilization, 37.3% against 52%. Both come from the history memory, which has no pin access when turned R90 and upright sets the height of the 2:1 core with its 166.6 um length.
- Signed off: no. With those rows open, the block is not signed off at the outline target, and `--release` fails.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, byte cycles (4 KB block) | at most 82 | 81 | `signoff`, run 10 |
| Bench and gate simulations, all eleven runs | pass | pass on the RTL, 11 of 11, and on the synthesized and the final netlist, 22 of 22 | `signoff`, run 10 |
| Coverage, lines and branches | 90% | 99.1% of lines, 98.0% of branches | `signoff`, run 10 |
| Mutants | 85% of all, 70% of control | pass, 30 of 30 and 20 of 20 caught | `signoff`, run 10 |
| Cells after synthesis (MIXER_INPUTS 8) | about 50,000, at most 150,000 | 42,094 (signoff's count), 50,280 placed after routing | run 10 |
| Outline | 2:1 | 2.000:1, core 333.72 x 166.86 um | run 10 |
| Die area | at most 42,500 um2 | 58,605 um2 (open) | `signoff`, run 10 |
| Starting utilization | 52% | 37.3% (open) | run 10 |
| Setup slack, slow corner | 0 | +80.4 ps (func, SS) | `signoff`, run 10 |
| Hold slack, every mode and corner | 0 | +7.2 ps (FF); every mode and corner passes | `signoff`, run 10 |
| Slew, capacitance, fanout | Liberty, 120 ps | pass; no pin over 120 ps, worst 106.5 ps at a data pin (SS) | `signoff`, run 10 |
| Router violations, opens, shorts | 0 | 0, 0, 0 | `signoff`, run 10 |
| DRC | no class beyond a stock block's | pass, no marker beyond the stock classes in the whole run's draw and eight more (seeds 1 to 8), 304 distinct windows of 630 (runs/run10.rst); on run 8 twelve draws took 328 (runs/run8.rst) | `signoff`, run 10 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff`, run 10 |
| Static IR drop | 3% | 1.63% (11.4 mV) | `signoff`, run 10 |
| Power on the workload | | 33.0 mW, of which 19.6 mW macros and 3.1 mW clock | `signoff`, run 10 |
| SLVT share | at most 25% | 6.5% | `check_vt_share.py`, run 10 |
| Clock transition at every clock pin | 60 ps | 47.7 ps worst at SS (clk_core) | `check_clocks.tcl`, run 10 |
| clk_core insertion delay | 350 ps | 287.5 ps | `check_clocks.tcl`, run 10 |
| clk_core skew over the flops | 80 ps | 39.1 ps | `check_clocks.tcl`, run 10 |
| SRAM clock window | early by 80 ps (SS) and 50 ps (FF), within 20 ps | within 13.5 ps | `check_clocks.tcl`, run 10 |
| Clock trunk wire on M6/M7 | 95% | 95.7% of 4,865 um on the final database | `check_trunk_layers.py`, run 10 |
| Scan chains | ten, every one shifts | pass, 10 chains, 5,045 flops, on the final netlist | `check_scan_shift.py`, run 10 |

The level is flat and the only level, so its timing is the flat timing. `signoff` times it at the slow, typical and fast corners in both modes (`func`, `shift`) from its own extraction. Paths that touch the SRAMs rest on their typical-only Liberty views and are estimates.

## RTL freeze

The RTL is frozen at commit a951f15, the RTL of runs 2 and 3. The first full pass called for no RTL change. A later change needs a reason from a report, a review or a failing test, and is listed in this section with that reason.

## Own checks

`signoff` judges the design. The scripts in `scripts/` cover the targets that it does not measure. Each is made to fail on a damaged input by a `[[fault]]` entry of the sign-off configuration (patches and damaging scripts in `tests/faults/`), and `make signoff` fails when one of them fails.

| Check | Target | Result on run 10 | Seen to fail |
|---|---|---|---|
| `check_floorplan.py` (CI) | outline, utilization, macro places and orientations, keep-outs, channels, pin sides and layers, routing layers, ten scan chains | pass, utilization open (37.3%) | on a table turned MY, and on cells in keep-outs before legalization |
| `flow/ci_place.tcl` (CI) | no unconstrained point, no unmatched constraint, legal macros, every supply pin connected | pass in CI | on buffers left off the supply nets (first CI trial) |
| `check_xprop.py` | no unknown control output after reset, four-state Icarus on the synthesized netlist | pass, 298 clk_core and 374 clk_ring cycles | on a netlist with the core synchronizer's set cut |
| `check_scan_shift.py` | every chain shifts, on the final netlist | pass, 10 of 10 chains | on a chain with one scan input tied low |
| `check_clocks.tcl` | 60 ps at every clock pin, 80 ps skew, 350 ps insertion, SRAM window, each mode and corner, extracted | pass: worst slew 47.7 ps, skew 39.1 ps, insertion 287.5 ps, SRAM clocks within 13.5 ps | by `signoff`'s fault entry on run 8 (a weak leaf buffer), and on the real misses of runs 3, 4 and 6 |
| `check_trunk_layers.py` | 95% of trunk wire on M6 and M7 (the clock-layer report of the hand-off) | pass, 95.7% of 4,865 um | by `signoff`'s fault entry on run 8 (trunks moved to low layers), by hand on a routed trial database (0.0%), and on run 6's real miss (90.9%) |
| `check_vt_share.py` | SLVT at most 25% of cells | pass, 6.5% | on a netlist turned to SLVT (100%) |

## Hand-off views

The card takes the text views from `views/` as they are: the LEF abstract, the Liberty timing models at the slow and fast corners, the pin order and the clock-layer report, all of run 10. `make views` writes them to `build/flow/views/` from the final database, `make copy-views` copies them into `views/`, and `signoff`'s `rebuilt` check holds the committed files to the rebuilt ones. The GDS, netlist, SPEF and SDC are build products of `make final` and `make views`. The integration notes (doc/integration.rst) give each file's conditions, the pins, clocks, resets, scan chains, supply straps and the checks that bound the hand-off.

| View | File |
|---|---|
| LEF abstract (committed) | `views/cangas_cm.lef` |
| Liberty timing models, one session a corner, written without input drivers (committed) | `views/cangas_cm_slow.lib`, `views/cangas_cm_fast.lib` |
| Pin order, by edge (committed) | `views/cangas_cm_pins.csv` |
| Clock-layer report (committed) | `views/cangas_cm_clock_layers.rpt` |
| GDS | `build/flow/final/cangas_cm.gds` |
| Final netlist | `build/flow/final/cangas_cm.v` |
| SPEF, slow and fast (one set of extraction rules) | `build/flow/final/cangas_cm_slow.spef`, `build/flow/final/cangas_cm_fast.spef` |
| SDC | `build/flow/views/cangas_cm.sdc` |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface notes, integration notes, reference model notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and decoder, and the generator of `tests/cases/` |
| `tb/` | self-checking top-level bench and simulation models of the SRAM macros and the clock-gate cell |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's own SDC |
| `flow/` | grade script, synthesis, floorplan, power grid, scan, placement, clock trees, routing, ECO and hand-off stages |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | `signoff` configuration, the locked limits and the open items |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | the hand-off views that the card takes as they are, written by `make views` |

## Tools

The project needs OpenROAD with its flow scripts in `$FLOW_HOME` (the ASAP7 platform), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which judges every result. Nothing is copied from the kit into the repository.

## Commands

| Command | What it does |
|---|---|
| `make test` | `signoff run signoff/cangas_cm.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | the test command of CI: `make test`, then the flow through global placement, `signoff --early` on the placed database and the floorplan and scan check |
| `make route`, `make trunk`, `make eco`, `make final`, `make views`, `make image` | the back end to a routed database, the trunk stage (trunk nets under 99% on M6/M7 routed again behind pin windows of 0.5 um, the nets that the router still names in wider ones, and the router's rule check of the stage's wires with its repair passes), the two ECO rounds (the second on the first's extraction, untouched nets held) and the router's rule check of their wires with its repair passes, the final database and GDS, the hand-off views and the layout picture |
| `make check-own` | the project's own checks on the final layout |
| `make copy-views` | copies the text views of `build/flow/views/` into `views/` |
| `make signoff` | everything from a clean checkout, then the whole `signoff` run and the own checks; either one failing fails it |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from the committed files. `make signoff` in a clean clone of commit 52991fb, with an empty build folder, took 4 h 17 min with the Makefile's thread counts, wrote databases byte-identical to run 8's, and ended with exit 0: `SIGNOFF OPEN` with only the outline goal open, and every own check passing (runs/release-1.0.rst). The same rebuild of commit c7edeed reproduced run 7 (runs/run7.rst). From commit a530600 on, `make` builds run 9's tree stage; run 9's stages from routing on ran by `make` in `build/run9`, and its tree-stage database, made again by the committed script, came out byte-identical (runs/run9.rst). Run 10 took run 9's databases up to the trunk stage's first pass, and `make` ran every later stage (runs/run10.rst); the trunk stage's second and third passes wrote run 9's databases byte for byte. So every stage of run 10 was made by `make` from the committed scripts, but no clean clone has rebuilt it in one go.

## Open items

- The outline: die area 58,605 um2 against at most 42,500 um2, and starting utilization 37.3% against 52% (`signoff/pending`). The history memory turned R90 has no pin access, and upright its length sets the height of the 2:1 core; the floorplan section of the specification derives the bound (design review D4, runs/trial1-r90.rst). With these rows `signoff` ends in `SIGNOFF OPEN`, and the block is not signed off.
- Run 8 against run 7, and runs 9 and 10: run 8's tree stage lined each remote clock feed up with its repeater by moving the feed, which spread thirteen feeds 55 um along one column and lengthened two upper tree nets; the 697 flops of one branch arrived 19 ps later, and setup fell from +84.4 to +62.9 ps, skew rose from 40.1 to 50.8 ps and insertion delay from 286.8 to 307.3 ps (runs/run8.rst). Run 9's tree stage (commit a530600) moves the repeater to the feed's height instead, within 15 um of its loads, and then tries each remote feed that misses its aim by more than 15 ps on its net and the nets above and below at five sizes (runs/run9.rst). Run 10, which has that tree, gives setup +80.4 ps, skew 39.1 ps, insertion delay 287.5 ps, worst clock pin 47.7 ps and the SRAM clocks within 13.5 ps, and its ECO touched no clock net (runs/run10.rst); setup stays 4.0 ps under run 7's and insertion 0.7 ps over it (flow's final figures for run 7), and the tree stage takes about 57 min against 15.
- Run 9 failed `signoff`'s routing and DRC checks on one M2 corner-to-corner spacing at (127.39, 165.61) um between the data net `_20516_` and the access of the trunk net `clknet_4_5_0_clk_core`, which the trunk stage routed with the other nets held; the router does not judge corner spacing against held shapes (runs/run9.rst). Since run 10 the trunk stage ends with the router's rule check of its wires (the step that the ECO rounds already had): markers that name a net routed since the routing stage get both nets routed again, up to four passes. On run 10 it repaired that marker in two passes (the first repair put a new M3 corner beside `_20560_`), and `signoff`'s routing and DRC checks pass. The rerouted trunk net lost its pin windows, so the trunk share fell from 95.76% to 95.74%.
- Trunk wire: 95.7% on M6 and M7 against 95% (0.7 points of margin, runs 8 to 10). The trunk stage routes the trunk nets under 99% again behind pin windows of 0.5 um for nine router iterations, and the nets that the router still names in windows of 1 um and then 2 um. What stays off M6 and M7 is mostly the via stacks' jogs at the pins of the trunk nets; the 0.5 um windows alone left violations that no further iteration cleared. Run 9 gives 95.76% of 4,865.5 um: of the 206 um off M6 and M7, 200 um lie within 0.6 um of a pin. Run 10 gives 95.74% of 4,865.2 um. The point of margin aimed at needs 11.6 um less, which only fewer trunk pins (fewer, stronger last-level buffers) could give; that was not tried.
- The router does not judge corner spacing between a wire that it routes and a held net's shapes, so the trunk stage's wires and the ECO's wires get the router's rule check and up to four repair passes (end of the trunk stage, and stage `7_drc`). On run 10 that check reports 674 markers over the whole final layout, none on a net that the trunk stage or the ECO routed (run 8: 687, run 7: 628, which came with the stock detailed routing). `signoff`'s DRC judges a sample of the die's windows, 126 of 630 a draw; the draws on run 10 are listed in runs/run10.rst and those on run 8 in runs/run8.rst.
- The SRAM offset is stated for each corner, 80 ps at the slow corner and 50 ps at the fast corner, since it is the delay of tree levels and shrinks with the cell delays. With one figure for both corners the window could not be met (run 3: 44.4 to 92.1 ps early against 70 ps).
- The mutant that survived run 7's first whole run, bit 6 of the uncorrectable-error count stuck at 0, needs 64 uncorrectable reads in one block, and the documented injection gives at most three. The bench's test `history_fault` runs the history macro's model as a faulty macro that reads every word with data bits 0 and 1 flipped (the reference model does the same), so that its two blocks count 519 and 242 uncorrectable reads; the mutant is caught there. The bench's `frozen` case (mixer rate 0) catches the lane-5 Booth-digit mutant, and the context-table model's check of read and write-back pairs catches a table chip enable stuck high.
- The match model's position-table index is bits 15:10 of the order-4 hash. The low half of a product depends only on the low half of its factors, so the index follows the two newest bytes and the seed's low half: the match lookup is order 2 in effect. It is exact against the model but weaker than an order-4 index.
- The bench's eleven runs took 31.5 s together in run 10's whole `signoff` run, 27.6 s in run 8's last one, 40.2 s in the one before it (beside two DRC draws and the own checks), 31.4 s and 32.4 s in the release build's two runs (side by side) and up to 120 s on a loaded machine, against the 40 s that `signoff` advises.
