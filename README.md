# Cangas-CM

Cangas-CM is one engine of an archive compression card. It codes independent blocks of up to 64 KB bit by bit with three hashed context models (orders 2, 3 and 4), a match model over an 8 KB history with SEC-DED, an eight-input mixer, an adaptive probability map and a 32-bit binary arithmetic coder. Blocks arrive on a 64-bit AXI4-Stream and leave on a 32-bit AXI4-Stream with a status packet each. A 288-bit return ring of the neighbouring engines passes through on its own clock. The block is closed flat in ASAP7 as one level, `cangas_cm`, with ten SRAM macros and about 50,000 cells, at 800 MHz at the slow corner under a ten-year aging grade.

![Layout](runs/layout.png)

**The block is not signed off.** The figures below come from the runs named in the table. Open items are listed in `signoff/pending` and at the end of this page.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, byte cycles (4 KB block) | at most 82 | 81 (80.01 before rounding up) | `signoff --only bench`, commit d971622 |
| Bench, all ten runs on RTL | pass | pass | `signoff --only bench`, commit d971622 |
| Coverage, lines and branches | 90% | pass | `signoff --only coverage`, commit d971622 |
| Mutants | 26 of 30, 14 of 20 | pass, 47 caught, 2 proved equivalent, 3 survivors | `signoff --only mutants`, commit d971622 |
| Cells after synthesis (MIXER_INPUTS 8) | about 50,000, at most 150,000 | 42,433 | trial 1 |
| Outline | 2:1 | 2.000:1, core 333.72 x 166.86 um | run 2 |
| Starting utilization | 52% | 37.3% (open) | run 2 |
| Setup WNS, slow corner, after global routing (flow estimate) | 0 | +4.2 ps | run 2 |
| Hold WNS, fast corner, after global routing (flow estimate) | 0 | +12.4 ps | run 2 |
| SLVT share | at most 25% | 6.5% | run 2 |
| Global-route overflow | 0 | 0 | run 2 |
| Router violations | 0 | not measured: detailed routing was stopped by lack of memory in its second iteration | run 2 |
| Clock transition at clock pins (flow estimate) | 60 ps | 8 pins over, worst 130.5 ps (open) | run 2 |
| clk_core insertion delay | 350 ps | 509.9 ps slow, 297.6 ps fast (open; `check_clocks.tcl` on the tree database with placement estimates) | run 2 |
| clk_core skew over the flops | 80 ps | 207.3 ps slow, 122.3 ps fast (open; same estimate) | run 2 |
| Clock trunk wire on M6/M7 | 95% | not measured: needs the routed database | |
| Static IR drop | 3% per rail | not run yet | |
| `signoff` timing, layout, decks in both modes and corners | SIGNOFF PASS | not run yet on a routed block | |

The level is flat and the only level, so its timing is the flat timing.

## Own checks

`signoff` judges the design. The scripts in `scripts/` cover the targets that it does not measure, and each is made to fail on a damaged input by a `[[fault]]` entry of the sign-off configuration (patches and damaging scripts in `tests/faults/`).

| Check | Target | Result | Seen to fail |
|---|---|---|---|
| `check_floorplan.py` (CI) | outline, utilization, macro places and orientations, keep-outs, channels, pin sides and layers, routing layers, ten scan chains | pass on run 2's placed database, utilization open | on a table turned MY, and on cells in keep-outs before legalization |
| `flow/ci_place.tcl` (CI) | no unconstrained point, no unmatched constraint, legal macros, every supply pin connected | pass on run 2's netlist | on buffers left off the supply nets (first CI trial) |
| `check_xprop.py` | no unknown control output after reset, four-state Icarus on the synthesized netlist | pass, 298 clk_core and 374 clk_ring cycles (run 2 netlist) | on a netlist with the core synchronizer's set cut |
| `check_scan_shift.py` | every chain shifts | pass, 10 of 10 chains, on a netlist written from trial 1's scan database; not run on a final netlist | on a chain with one scan input tied low |
| `check_clocks.tcl` | 60 ps at every clock pin, 80 ps skew, 350 ps insertion, SRAM window | fail on run 2's tree database with placement estimates (22 clk_core pins over 60 ps, skew 207.3 ps, insertion 509.9 ps, SRAM window missed by 151.7 ps); not run with extracted parasitics | not yet: it must first pass on a clean copy |
| `check_trunk_layers.py` | 95% of trunk wire on M6 and M7 (the clock-layer report) | not run: needs the routed database | on a routed trial database with the trunks moved to low layers (0.0%) |
| `check_vt_share.py` | SLVT at most 25% of cells | pass, 6.5% on run 2's tree database; not run on a final netlist | on a netlist turned to SLVT (100%) |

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
| `make route`, `make final`, `make views` | the back end to a routed database, GDS and the hand-off views |
| `make check-own` | the project's own checks on the final layout |
| `make signoff` | everything from a clean checkout, then the whole `signoff` run |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and is rebuilt from the committed files.

## Open items

- Starting utilization is 37.3% against 52%. The history memory turned R90 has no pin access, and upright its length sets the height of the 2:1 core (runs/trial1-r90.rst, design review D4). It stands in `signoff/pending`.
- Detailed routing of run 2 was stopped by lack of memory in its second iteration (runs/run2.rst), so there is no routed database, GDS, hand-off view or whole `signoff` run yet. The own checks of clock slew, skew, insertion, trunk layers and scan shift need that database and have not run on it.
- The clock tree misses its targets on run 2's tree database: insertion 509.9 ps against 350, skew 207.3 ps against 80, 22 clk_core pins over 60 ps (the SRAM clock gates are worst), and the SRAM clock window is missed by 151.7 ps. These are placement estimates from `check_clocks.tcl`.
- Three mutants survive. The lane-5 weight-update mutant drops the negation bit of the top Booth digit, which moves the update sum by 2^10 before the shift by 18, so it reaches a weight only through a rare carry. The bench's `saturate` case was added for it and does not catch it. Bit 6 of the uncorrectable count needs 64 uncorrectable reads in one block, and one armed mask corrupts one word, which the position table can point into only a few times before the word is rewritten. The chip enable of one table stuck high reads the held address again in idle cycles and changes only power.
- The match model's position-table index is bits 15:10 of the order-4 hash. The low half of a product depends only on the low half of its factors, so the index follows the two newest bytes and the seed's low half: the match lookup is order 2 in effect. It is exact against the model but weaker than an order-4 index.
- The bench's runs take about 26 s together on an idle machine and up to 120 s on a loaded one, against the 40 s that `signoff` advises.
