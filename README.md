# Cangas-CM

Cangas-CM is one engine of an archive compression card. It codes independent blocks of up to 64 KB bit by bit with three hashed context models (orders 2, 3 and 4), a match model over an 8 KB history with SEC-DED, an eight-input mixer, an adaptive probability map and a 32-bit binary arithmetic coder. Blocks arrive on a 64-bit AXI4-Stream and leave on a 32-bit AXI4-Stream with a status packet each. A 288-bit return ring of the neighbouring engines passes through on its own clock. The block is closed flat in ASAP7 as one level, `cangas_cm`, with ten SRAM macros and about 50,000 cells, at 800 MHz at the slow corner under a ten-year aging grade.

![Routed layout of run 3, with the supply layers M8 and M9 hidden](runs/layout.png)

**The block is not signed off.** The whole `signoff` run on run 3 ends in `SIGNOFF FAIL`: 27 checks pass, and only `electrical` (five data pins over 120 ps, worst 136.9 ps) and `faults` (the two own clock checks fail on the clean copy) fail. The figures below come from the runs named in the table. Open items are listed in `signoff/pending` and at the end of this page.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, byte cycles (4 KB block) | at most 82 | 81 (80.01 before rounding up) | `signoff`, run 3 |
| Bench and gate simulations, all ten runs | pass | pass on the synthesized and the final netlist, 20 of 20 | `signoff`, run 3 |
| Coverage, lines and branches | 90% | 99.1% of lines, 98.0% of branches | `signoff`, run 3 |
| Mutants | 26 of 30, 14 of 20 | pass, 3 survivors (below) | `signoff`, run 3 |
| Cells after synthesis (MIXER_INPUTS 8) | about 50,000, at most 150,000 | 42,094 (signoff's count), 50,118 placed after routing | run 3 |
| Outline | 2:1 | 2.000:1, core 333.72 x 166.86 um | run 3 |
| Starting utilization | 52% | 37.3% (open) | run 3 |
| Setup slack, slow corner | 0 | +78.4 ps (func, SS) | `signoff`, run 3 |
| Hold slack, every mode and corner | 0 | +7.3 ps (func and shift, FF); every mode and corner passes | `signoff`, run 3 |
| Slew, capacitance, fanout | Liberty, 120 ps data | 5 data pins over at SS, worst 136.9 ps (open) | `signoff`, run 3 |
| Router violations, opens, shorts | 0 | 0, 0, 0 | `signoff`, run 3 |
| DRC | no class beyond a stock block's | pass, no marker beyond the stock classes (126 of 630 windows sampled) | `signoff`, run 3 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff`, run 3 |
| Static IR drop | 3% | 1.56% (10.9 mV) | `signoff`, run 3 |
| Power on the workload | | 32.9 mW, of which 19.6 mW macros and 3.1 mW clock | `signoff`, run 3 |
| SLVT share | at most 25% | 6.5% | `check_vt_share.py`, run 3 |
| Clock transition at every clock pin | 60 ps | 30 clk_core pins over at SS, 16 at FF, worst 86.7 ps (open); clk_ring 37.9 ps | `check_clocks.tcl`, run 3 |
| clk_core insertion delay | 350 ps | 318.0 ps | `check_clocks.tcl`, run 3 |
| clk_core skew over the flops | 80 ps | 56.8 ps | `check_clocks.tcl`, run 3 |
| SRAM clock window | 70 ps early, within 20 ps | missed by 25.6 ps (open): 44.4 to 92.1 ps early | `check_clocks.tcl`, run 3 |
| Clock trunk wire on M6/M7 | 95% | 91.9% (open) | `check_trunk_layers.py`, run 3 |
| Scan chains | ten, every one shifts | pass, 10 chains, 5,045 flops, on the final netlist | `check_scan_shift.py`, run 3 |

The level is flat and the only level, so its timing is the flat timing. `signoff` times it at the slow, typical and fast corners in both modes (`func`, `shift`) from its own extraction. Paths that touch the SRAMs rest on their typical-only Liberty views and are estimates.

## RTL freeze

The RTL is frozen at commit a951f15, the RTL of runs 2 and 3. The first full pass called for no RTL change. A later change needs a reason from a report, a review or a failing test, and is listed in this section with that reason.

## Own checks

`signoff` judges the design. The scripts in `scripts/` cover the targets that it does not measure. Each is made to fail on a damaged input by a `[[fault]]` entry of the sign-off configuration (patches and damaging scripts in `tests/faults/`), and `make signoff` fails when one of them fails.

| Check | Target | Result on run 3 | Seen to fail |
|---|---|---|---|
| `check_floorplan.py` (CI) | outline, utilization, macro places and orientations, keep-outs, channels, pin sides and layers, routing layers, ten scan chains | pass, utilization open (37.3%) | on a table turned MY, and on cells in keep-outs before legalization |
| `flow/ci_place.tcl` (CI) | no unconstrained point, no unmatched constraint, legal macros, every supply pin connected | pass in CI | on buffers left off the supply nets (first CI trial) |
| `check_xprop.py` | no unknown control output after reset, four-state Icarus on the synthesized netlist | pass, 298 clk_core and 374 clk_ring cycles | on a netlist with the core synchronizer's set cut |
| `check_scan_shift.py` | every chain shifts, on the final netlist | pass, 10 of 10 chains | on a chain with one scan input tied low |
| `check_clocks.tcl` | 60 ps at every clock pin, 80 ps skew, 350 ps insertion, SRAM window, each mode and corner, extracted | fail: skew 56.8 ps and insertion 318.0 ps met; 30 pins over 60 ps (worst 86.7 ps); SRAM window missed by 25.6 ps | not yet: `signoff`'s fault entry needs the clean copy to pass first |
| `check_trunk_layers.py` | 95% of trunk wire on M6 and M7 (the clock-layer report of the hand-off) | fail, 91.9% | on a routed database with the trunks moved to low layers (0.0%); `signoff`'s fault entry needs the clean copy to pass first |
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
| `make route`, `make eco`, `make final`, `make views`, `make image` | the back end to a routed database, the ECO round on it, the final database and GDS, the hand-off views and the layout picture |
| `make check-own` | the project's own checks on the final layout |
| `make signoff` | everything from a clean checkout, then the whole `signoff` run and the own checks; either one failing fails it |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from the committed files.

## Open items

- Starting utilization is 37.3% against 52%. The history memory turned R90 has no pin access, and upright its length sets the height of the 2:1 core (runs/trial1-r90.rst, design review D4). It stands in `signoff/pending`.
- Five data pins are over 120 ps of slew after extraction on run 3 (worst 136.9 ps, chains of long-wire repeaters). The ECO stage mended such pins in run 3a. On run 3 it ran afterwards for an hour and left three (worst 140.3 ps), so these chains need shorter wire segments in the placement and routing repairs.
- The clock tree meets skew (56.8 ps) and insertion delay (318.0 ps) but not transition: 30 clk_core pins are over 60 ps at the slow corner (the `u_ctx2` slot gates and the SRAM feed buffers, worst 86.7 ps). `signoff`'s own clock-slew item, read at the typical corner, passes (41.1 ps).
- The SRAM clocks are 44.4 to 92.1 ps early against 70 ps within 20. The early margin at the fast corner is about 0.6 of the slow one, so 70 ps cannot be met at both corners at once. An offset of about 85 ps would fit (runs/run3.rst); the plan leaves the value to the design.
- Trunk wire is 91.9% on M6 and M7 against 95%.
- The two `[[fault]]` entries of the clock checks fail in `signoff` because their checks fail on the clean copy, so `signoff` has not seen them fail on a bad input. `check_trunk_layers.py` failed by hand on a routed trial database with its trunks moved to low layers (0.0%). `check_clocks.tcl` has failed only on the real misses so far.
- The supply via stacks are cut to seven rows in the final stage, on the routed database. The grid script should draw them so.
- Three mutants survive. The lane-5 weight-update mutant drops the negation bit of the top Booth digit, which moves the update sum by 2^10 before the shift by 18, so it reaches a weight only through a rare carry. The bench's `saturate` case was added for it and does not catch it. Bit 6 of the uncorrectable count needs 64 uncorrectable reads in one block, and one armed mask corrupts one word, which the position table can point into only a few times before the word is rewritten. The chip enable of one table stuck high reads the held address again in idle cycles and changes only power.
- The match model's position-table index is bits 15:10 of the order-4 hash. The low half of a product depends only on the low half of its factors, so the index follows the two newest bytes and the seed's low half: the match lookup is order 2 in effect. It is exact against the model but weaker than an order-4 index.
- The bench's runs take about 26 s together on an idle machine and up to 120 s on a loaded one, against the 40 s that `signoff` advises.
