# Cangas-CM

Cangas-CM is one engine of an archive compression card. It codes independent blocks of up to 64 KB bit by bit with three hashed context models (orders 2, 3 and 4), a match model over an 8 KB history with SEC-DED, an eight-input mixer, an adaptive probability map and a 32-bit binary arithmetic coder. Blocks arrive on a 64-bit AXI4-Stream and leave on a 32-bit AXI4-Stream with a status packet each. A 288-bit return ring of the neighbouring engines passes through on its own clock. The block is closed flat in ASAP7 as one level, `cangas_cm`, with ten SRAM macros and about 50,000 cells, at 800 MHz at the slow corner under a ten-year aging grade.

![Routed layout of run 4, with the supply layers M8 and M9 hidden](runs/layout.png)

**The block is not signed off.** The whole `signoff` run on run 4 passes 27 checks and ended in `SIGNOFF FAIL` on `electrical` only because its pending row had gone stale: no pin is over its limit any more. With that row removed, `electrical` passes (`signoff run --only electrical,faults`), and `faults` stays open, because the own clock check fails on the clean copy: 18 clock pins are over 60 ps (runs/run4.rst). The figures below come from the runs named in the table. Open items are listed in `signoff/pending` and at the end of this page.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, byte cycles (4 KB block) | at most 82 | 81 (80.01 before rounding up) | `signoff`, run 4 |
| Bench and gate simulations, all ten runs | pass | pass on the synthesized and the final netlist, 20 of 20 | `signoff`, run 4 |
| Coverage, lines and branches | 90% | 99.1% of lines, 98.0% of branches | `signoff`, run 4 |
| Mutants | 85% of all, 70% of control | pass, 29 of 30 and 18 of 20 caught (3 survivors, below) | `signoff`, run 4 |
| Cells after synthesis (MIXER_INPUTS 8) | about 50,000, at most 150,000 | 42,094 (signoff's count), 50,319 placed after routing | run 4 |
| Outline | 2:1 | 2.000:1, core 333.72 x 166.86 um | run 4 |
| Starting utilization | 52% | 37.3% (open) | run 4 |
| Setup slack, slow corner | 0 | +62.1 ps (func, SS) | `signoff`, run 4 |
| Hold slack, every mode and corner | 0 | +4.5 ps (func and shift, FF); every mode and corner passes | `signoff`, run 4 |
| Slew, capacitance, fanout | Liberty, 120 ps | pass; no data pin over 120 ps (13 before the ECO); worst pin 110.6 ps, a clock leaf buffer's input | `signoff`, run 4 |
| Router violations, opens, shorts | 0 | 0, 0, 0 | `signoff`, run 4 |
| DRC | no class beyond a stock block's | pass, no marker beyond the stock classes | `signoff`, run 4 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff`, run 4 |
| Static IR drop | 3% | 1.59% (11.1 mV) | `signoff`, run 4 |
| Power on the workload | | 33.0 mW, of which 19.6 mW macros and 3.1 mW clock | `signoff`, run 4 |
| SLVT share | at most 25% | 6.5% | `check_vt_share.py`, run 4 |
| Clock transition at every clock pin | 60 ps | 18 clk_core pins over at SS, 15 at FF, worst 110.6 ps (open); clk_ring 37.7 ps | `check_clocks.tcl`, run 4 |
| clk_core insertion delay | 350 ps | 336.2 ps | `check_clocks.tcl`, run 4 |
| clk_core skew over the flops | 80 ps | 77.1 ps | `check_clocks.tcl`, run 4 |
| SRAM clock window | early by 80 ps (SS) and 50 ps (FF), within 20 ps | within 16.1 ps: 64.8 to 89.3 ps early at SS, 44.4 to 66.1 ps at FF | `check_clocks.tcl`, run 4 |
| Clock trunk wire on M6/M7 | 95% | 95.5% on the final database (95.7% after routing) | `check_trunk_layers.py`, run 4 |
| Scan chains | ten, every one shifts | pass, 10 chains, 5,045 flops, on the final netlist | `check_scan_shift.py`, run 4 |

The level is flat and the only level, so its timing is the flat timing. `signoff` times it at the slow, typical and fast corners in both modes (`func`, `shift`) from its own extraction. Paths that touch the SRAMs rest on their typical-only Liberty views and are estimates.

## RTL freeze

The RTL is frozen at commit a951f15, the RTL of runs 2 and 3. The first full pass called for no RTL change. A later change needs a reason from a report, a review or a failing test, and is listed in this section with that reason.

## Own checks

`signoff` judges the design. The scripts in `scripts/` cover the targets that it does not measure. Each is made to fail on a damaged input by a `[[fault]]` entry of the sign-off configuration (patches and damaging scripts in `tests/faults/`), and `make signoff` fails when one of them fails.

| Check | Target | Result on run 4 | Seen to fail |
|---|---|---|---|
| `check_floorplan.py` (CI) | outline, utilization, macro places and orientations, keep-outs, channels, pin sides and layers, routing layers, ten scan chains | pass, utilization open (37.3%) | on a table turned MY, and on cells in keep-outs before legalization |
| `flow/ci_place.tcl` (CI) | no unconstrained point, no unmatched constraint, legal macros, every supply pin connected | pass in CI | on buffers left off the supply nets (first CI trial) |
| `check_xprop.py` | no unknown control output after reset, four-state Icarus on the synthesized netlist | pass, 298 clk_core and 374 clk_ring cycles | on a netlist with the core synchronizer's set cut |
| `check_scan_shift.py` | every chain shifts, on the final netlist | pass, 10 of 10 chains | on a chain with one scan input tied low |
| `check_clocks.tcl` | 60 ps at every clock pin, 80 ps skew, 350 ps insertion, SRAM window, each mode and corner, extracted | fail: skew 77.1 ps, insertion 336.2 ps and the SRAM window (within 16.1 ps) met; 18 pins over 60 ps (worst 110.6 ps) | not yet: `signoff`'s fault entry needs the clean copy to pass first |
| `check_trunk_layers.py` | 95% of trunk wire on M6 and M7 (the clock-layer report of the hand-off) | pass, 95.5% | by `signoff`'s fault entry on run 4 (trunks moved to low layers), and by hand on a routed trial database (0.0%) |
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
| `make route`, `make eco`, `make final`, `make views`, `make image` | the back end to a routed database, the two ECO rounds on it (the second on the first's extraction), the final database and GDS, the hand-off views and the layout picture |
| `make check-own` | the project's own checks on the final layout |
| `make signoff` | everything from a clean checkout, then the whole `signoff` run and the own checks; either one failing fails it |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from the committed files.

## Open items

- Starting utilization is 37.3% against 52%. The history memory turned R90 has no pin access, and upright its length sets the height of the 2:1 core (runs/trial1-r90.rst, design review D4). It stands in `signoff/pending`.
- Clock transition: 18 clk_core pins are over 60 ps at the slow corner on run 4 (worst 110.6 ps). Each lies at the end of 84 to 108 um of M6 or M7 from a BUFx16f or BUFx24: the two far leaf buffers of `clknet_4_8_0`, the inputs of the `u_ctx2` and `u_ctx3` gate-group repeaters, and the SRAM feeds at the end of the root wire. A larger driver does not help there, and repeaters added by the ECO lifted insertion delay to 371 ps and skew to 85.8 ps (runs/run4.rst), so the tree stage has to repeat these wires before it balances the taps. `signoff`'s own clock-slew item, read at the typical corner, passes (40.9 ps), and its 120 ps slew item passes at every corner.
- The SRAM offset is stated for each corner, 80 ps at the slow corner and 50 ps at the fast corner, since it is the delay of tree levels and shrinks with the cell delays. With one figure for both corners the window could not be met (run 3: 44.4 to 92.1 ps early against 70 ps).
- Trunk wire is 95.5% on M6 and M7, a pass with half a point to spare. The trunk nets take their global-route guides from the alternative router, as the stock one left some of them on M4 and M5 (runs/run4.rst).
- The `[[fault]]` entry of `check_clocks.tcl` stays open in `signoff`, because the check fails on the clean copy, so `signoff` has not seen it fail on a bad input; it has failed only on the real misses so far. The trunk check's entry passes on run 4.
- The supply via stacks are cut to seven rows in the final stage, on the routed database. The grid script should draw them so.
- Three mutants survive. The lane-5 weight-update mutant drops the negation bit of the top Booth digit, which moves the update sum by 2^10 before the shift by 18, so it reaches a weight only through a rare carry. The bench's `saturate` case was added for it and does not catch it. Bit 6 of the uncorrectable count needs 64 uncorrectable reads in one block, and one armed mask corrupts one word, which the position table can point into only a few times before the word is rewritten. The chip enable of one table stuck high reads the held address again in idle cycles and changes only power.
- The match model's position-table index is bits 15:10 of the order-4 hash. The low half of a product depends only on the low half of its factors, so the index follows the two newest bytes and the seed's low half: the match lookup is order 2 in effect. It is exact against the model but weaker than an order-4 index.
- The bench's runs take about 26 s together on an idle machine and up to 120 s on a loaded one, against the 40 s that `signoff` advises.
