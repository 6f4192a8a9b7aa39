# Cangas-CM

Cangas-CM is one engine of an archive compression card. It codes independent blocks of up to 64 KB bit by bit with three hashed context models (orders 2, 3 and 4), a match model over an 8 KB history with SEC-DED, an eight-input mixer, an adaptive probability map and a 32-bit binary arithmetic coder. Blocks arrive on a 64-bit AXI4-Stream and leave on a 32-bit AXI4-Stream with a status packet each. A 288-bit return ring of the neighbouring engines passes through on its own clock. The block is closed flat in ASAP7 as one level, `cangas_cm`, with ten SRAM macros and about 50,000 cells, at 800 MHz at the slow corner under a ten-year aging grade.

![Routed layout of run 7, with the supply layers M8 and M9 hidden](runs/layout.png)

**The block is signed off on run 7.** The whole `signoff` run on run 7's final database (layout of commit a6e97c6, bench of commit c7edeed) passes all 29 applicable checks and ends in `SIGNOFF PASS cangas_cm` (runs/run7-signoff.txt), and the project's own checks pass on the same layout. One target of the requirements stays open beside it: the starting utilization is 37.3% against 52% (`signoff/pending`, design review D4). The figures below come from the runs named in the table, and the remaining weaknesses are listed at the end of this page.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, byte cycles (4 KB block) | at most 82 | 81 (80.01 before rounding up) | `signoff`, run 7 |
| Bench and gate simulations, all eleven runs | pass | pass on the RTL, 11 of 11, and on the synthesized and the final netlist, 22 of 22 | `signoff`, run 7 |
| Coverage, lines and branches | 90% | 99.1% of lines, 98.0% of branches | `signoff`, run 7 |
| Mutants | 85% of all, 70% of control | pass, 30 of 30 and 20 of 20 caught | `signoff`, run 7 |
| Cells after synthesis (MIXER_INPUTS 8) | about 50,000, at most 150,000 | 42,094 (signoff's count), 50,320 placed after routing | run 7 |
| Outline | 2:1 | 2.000:1, core 333.72 x 166.86 um | run 7 |
| Starting utilization | 52% | 37.3% (open) | run 7 |
| Setup slack, slow corner | 0 | +84.4 ps (func, SS) | `signoff`, run 7 |
| Hold slack, every mode and corner | 0 | +7.4 ps (FF); every mode and corner passes | `signoff`, run 7 |
| Slew, capacitance, fanout | Liberty, 120 ps | pass; no pin over 120 ps (nine data pins before the ECO), worst 109.5 ps at a data pin (SS) | `signoff`, run 7 |
| Router violations, opens, shorts | 0 | 0, 0, 0 | `signoff`, run 7 |
| DRC | no class beyond a stock block's | pass, no marker beyond the stock classes (run 7's first form had two corner-spacing misses, repaired by stage `7_drc`) | `signoff`, run 7 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff`, run 7 |
| Static IR drop | 3% | 1.61% (11.3 mV) | `signoff`, run 7 |
| Power on the workload | | 33.1 mW, of which 19.6 mW macros and 3.1 mW clock | `signoff`, run 7 |
| SLVT share | at most 25% | 6.5% | `check_vt_share.py`, run 7 |
| Clock transition at every clock pin | 60 ps | 50.5 ps worst at SS (clk_core) | `check_clocks.tcl`, run 7 |
| clk_core insertion delay | 350 ps | 286.8 ps | `check_clocks.tcl`, run 7 |
| clk_core skew over the flops | 80 ps | 40.1 ps | `check_clocks.tcl`, run 7 |
| SRAM clock window | early by 80 ps (SS) and 50 ps (FF), within 20 ps | within 13.7 ps | `check_clocks.tcl`, run 7 |
| Clock trunk wire on M6/M7 | 95% | 95.4% on the final database (95.0% after routing, 95.39% after the trunk stage) | `check_trunk_layers.py`, run 7 |
| Scan chains | ten, every one shifts | pass, 10 chains, 5,045 flops, on the final netlist | `check_scan_shift.py`, run 7 |

The level is flat and the only level, so its timing is the flat timing. `signoff` times it at the slow, typical and fast corners in both modes (`func`, `shift`) from its own extraction. Paths that touch the SRAMs rest on their typical-only Liberty views and are estimates.

## RTL freeze

The RTL is frozen at commit a951f15, the RTL of runs 2 and 3. The first full pass called for no RTL change. A later change needs a reason from a report, a review or a failing test, and is listed in this section with that reason.

## Own checks

`signoff` judges the design. The scripts in `scripts/` cover the targets that it does not measure. Each is made to fail on a damaged input by a `[[fault]]` entry of the sign-off configuration (patches and damaging scripts in `tests/faults/`), and `make signoff` fails when one of them fails.

| Check | Target | Result on run 7 | Seen to fail |
|---|---|---|---|
| `check_floorplan.py` (CI) | outline, utilization, macro places and orientations, keep-outs, channels, pin sides and layers, routing layers, ten scan chains | pass, utilization open (37.3%) | on a table turned MY, and on cells in keep-outs before legalization |
| `flow/ci_place.tcl` (CI) | no unconstrained point, no unmatched constraint, legal macros, every supply pin connected | pass in CI | on buffers left off the supply nets (first CI trial) |
| `check_xprop.py` | no unknown control output after reset, four-state Icarus on the synthesized netlist | pass, 298 clk_core and 374 clk_ring cycles | on a netlist with the core synchronizer's set cut |
| `check_scan_shift.py` | every chain shifts, on the final netlist | pass, 10 of 10 chains | on a chain with one scan input tied low |
| `check_clocks.tcl` | 60 ps at every clock pin, 80 ps skew, 350 ps insertion, SRAM window, each mode and corner, extracted | pass: worst slew 50.5 ps, skew 40.1 ps, insertion 286.8 ps, SRAM clocks within 13.7 ps | by `signoff`'s fault entry on run 7 (a weak leaf buffer), and on the real misses of runs 3, 4 and 6 |
| `check_trunk_layers.py` | 95% of trunk wire on M6 and M7 (the clock-layer report of the hand-off) | pass, 95.4% of 4,908 um | by `signoff`'s fault entry on run 7 (trunks moved to low layers), by hand on a routed trial database (0.0%), and on run 6's real miss (90.9%) |
| `check_vt_share.py` | SLVT at most 25% of cells | pass, 6.5% | on a netlist turned to SLVT (100%) |

## Hand-off views

`make views` writes them to `build/flow/views/`, and `make final` the rest to `build/flow/final/`.

| View | File |
|---|---|
| GDS | `final/cangas_cm.gds` |
| Final netlist | `final/cangas_cm.v` |
| SPEF, slow and fast (one set of extraction rules) | `final/cangas_cm_slow.spef`, `final/cangas_cm_fast.spef` |
| LEF abstract | `views/cangas_cm.lef` |
| Liberty timing models, one session a corner, written without input drivers | `views/cangas_cm_slow.lib`, `views/cangas_cm_fast.lib` |
| SDC | `views/cangas_cm.sdc` |
| Pin order, by edge | `views/cangas_cm_pins.csv` |
| Clock-layer report | `views/cangas_cm_clock_layers.rpt` |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface notes, reference model notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and decoder, and the generator of `tests/cases/` |
| `tb/` | self-checking top-level bench and simulation models of the SRAM macros and the clock-gate cell |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's own SDC |
| `flow/` | grade script, synthesis, floorplan, power grid, scan, placement, clock trees, routing, ECO and hand-off stages |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | `signoff` configuration, the locked limits and the open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs OpenROAD with its flow scripts in `$FLOW_HOME` (the ASAP7 platform), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which judges every result. Nothing is copied from the kit into the repository.

## Commands

| Command | What it does |
|---|---|
| `make test` | `signoff run signoff/cangas_cm.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | the test command of CI: `make test`, then the flow through global placement, `signoff --early` on the placed database and the floorplan and scan check |
| `make route`, `make trunk`, `make eco`, `make final`, `make views`, `make image` | the back end to a routed database, the trunk stage (trunk nets under 99% on M6/M7 routed again behind pin windows), the two ECO rounds (the second on the first's extraction, untouched nets held) and the router's rule check of their wires with its repair passes, the final database and GDS, the hand-off views and the layout picture |
| `make check-own` | the project's own checks on the final layout |
| `make signoff` | everything from a clean checkout, then the whole `signoff` run and the own checks; either one failing fails it |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from the committed files. `make signoff` in a clean clone of commit c7edeed, with an empty build folder, took 3 h 58 min with the Makefile's thread counts, wrote databases byte-identical to run 7's and ended in `SIGNOFF PASS` with every own check passing (runs/run7.rst).

## Open items

- Starting utilization is 37.3% against 52%. The history memory turned R90 has no pin access, and upright its length sets the height of the 2:1 core (runs/trial1-r90.rst, design review D4). It stands in `signoff/pending`.
- Trunk wire, closed on run 7 with 0.4 points to spare: 95.4% on M6 and M7. The ECO rounds hold every net that they do not change, and the trunk stage routes the trunk nets under 99% again behind pin windows (runs/run7.rst). What stays off M6 and M7 is mostly the via stacks' jogs at the 521 pins of the trunk nets, about 0.4 um a pin; more margin needs fewer trunk pins or another tree topology. The double spacing of the trunk nets on every layer was kept.
- The router does not judge corner spacing between a wire that it routes and a held net's shapes, so the ECO's wires get the router's rule check and up to four repair passes (stage `7_drc`). That check reports 628 markers over the whole final layout (445 end-of-line keep-out, 114 metal spacing, 35 end-of-line spacing, 30 corner spacing, 4 minimum width, nearly all on M2 and M3) on nets that no ECO touched, and the stage acts only on markers that name a net that the ECO routed. The same check on the routing stage's database (`6_route.odb`, before the trunk stage and the ECO), where the router had counted no violation at the end of its last pass, gives the same 628 markers, shape for shape (runs/run7.rst): they come with the stock detailed routing, not with the held-net stages. In four draws of `signoff`'s DRC windows, 494 of the markers lie at least 1 um inside a drawn window, and the deck has no marker within 50 nm of 467 of them and only stock-rule markers at the other 27 (`runs/marker_sites.py`). 59 lie in windows that no draw took.
- Clock transition, closed on run 6: the leaf buffers and gate groups across the context tables from their drivers are taps with a repeater at the channel's edge, the clk_core root buffer stands halfway down the root wire, and the trunk nets are double-spaced. The worst clock pin is 50.5 ps at the slow corner. One crossing routed round the tables read 69.8 ps after routing, and the ECO's driver step sent it straight; the tree stage should line such feeds up with their repeaters itself.
- The SRAM offset is stated for each corner, 80 ps at the slow corner and 50 ps at the fast corner, since it is the delay of tree levels and shrinks with the cell delays. With one figure for both corners the window could not be met (run 3: 44.4 to 92.1 ps early against 70 ps).
- The supply via stacks are cut to seven rows in the final stage, on the routed database. The grid script should draw them so.
- The mutant that survived run 7's first whole run, bit 6 of the uncorrectable-error count stuck at 0, needs 64 uncorrectable reads in one block, and the documented injection gives at most three. The bench's test `history_fault` now runs the history macro's model as a faulty macro that reads every word with data bits 0 and 1 flipped (the reference model does the same), so that its two blocks count 519 and 242 uncorrectable reads; the mutant is caught there. The bench's `frozen` case (mixer rate 0) catches the lane-5 Booth-digit mutant, and the context-table model's check of read and write-back pairs catches a table chip enable stuck high.
- The match model's position-table index is bits 15:10 of the order-4 hash. The low half of a product depends only on the low half of its factors, so the index follows the two newest bytes and the seed's low half: the match lookup is order 2 in effect. It is exact against the model but weaker than an order-4 index.
- The bench's eleven runs took 29.0 s together in run 7's last whole `signoff` run (beside a flow run of four threads) and up to 120 s on a loaded machine, against the 40 s that `signoff` advises.
- `signoff`'s DRC judges a sample of the die's windows (126 of 630 on run 7). Three more draws (`--seed` 1 to 3) passed as well; the four draws took 232 distinct windows, and the other 398 were not checked by it (runs/run7.rst).
