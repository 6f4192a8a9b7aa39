# Cangas-CM

Cangas-CM is one engine of an archive compression card. It codes independent blocks of up to 64 KB bit by bit with three hashed context models (orders 2, 3 and 4), a match model over an 8 KB history with SEC-DED, an eight-input mixer, an adaptive probability map and a 32-bit binary arithmetic coder. Blocks arrive on a 64-bit AXI4-Stream and leave on a 32-bit AXI4-Stream with a status packet each. A 288-bit return ring of the neighbouring engines passes through on its own clock. The block is closed flat in ASAP7 as one level, `cangas_cm`, with ten SRAM macros and about 50,000 cells, at 800 MHz at the slow corner under a ten-year aging grade.

![Routed layout of run 10: macros outlined and named, placed cells in grey, M6 signal wiring (mostly the ring) in blue, clock trunks in yellow; supply hidden](runs/layout.png)

## State

**The block is not signed off: two outline targets of the specification are open.** `signoff` is the project's sign-off tool and judges every result. The hand-off is run 10, built by the flow of commit 4e338c3, and every figure below is run 10's unless it names another run. Its whole `signoff` run ended `SIGNOFF OPEN cangas_cm (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record`, so every check passed but the outline goal (runs/run10-signoff.txt). The project's own checks in `scripts/` passed on the same layout, and each is seen to fail on a damaged input through a `[[fault]]` entry of the sign-off configuration. Every stage of run 10 was made by `make` from the committed scripts, but no clean clone has rebuilt it in one go (runs/run10.rst). The RTL is frozen at commit a951f15, the RTL of runs 2 and 3. Functional ECO 1, which adds the block sequence number `block_seq` to the status packet for release 1.1, is made by patches in `eco/` and a stage on run 10's final database (runs/eco1.rst). Its RTL, bench, cases and proof pass. ECO run 12, one `make` run of commit 50b8a4d from the ECO stage to its views on run 10's final database, is the ECO's result: its whole `signoff` run ended `SIGNOFF OPEN cangas_cm_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record` (runs/eco1-signoff.txt), so every check passed but the outline goal. `frozen` passes against run 10's final database (ports, pins, pin order, outline unchanged; 417 cells added, 208 removed, 8 resized, 4 moved, 999 nets routed again, each within its goal), and the own checks pass on its layout. Against run 10, hold at FF fell from +7.2 to +5.4 ps (the new scan hop into chain 2) and setup at SS stayed +80.4 ps (runs/eco1.rst). Release 1.1 has not run from a clean clone yet: its `make signoff` needs about 5 hours now that the ECO's rule checks check only a box round the change, which wrote run 12's databases byte for byte (runs/eco1.rst, Bounded rule check). Until it has, the hand-off is still run 10, whose views are in `views/frozen/`; `views/` holds ECO run 12's.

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
| Port budgets: streams 560 ps in and 500 ps out, ring 550 ps in and 500 ps out | 0 | worst setup +161.9 ps (stream inputs, SS), worst hold +7.8 ps (stream inputs, FF) | port timing report, run 10 |
| Slew, capacitance, fanout | Liberty, 120 ps | pass; no pin over 120 ps, worst 106.5 ps at a data pin (SS) | `signoff`, run 10 |
| Router violations, opens, shorts | 0 | 0, 0, 0 | `signoff`, run 10 |
| DRC | no class beyond a stock block's | pass, no marker beyond the stock classes in nine draws over 304 distinct windows of 630 | `signoff`, run 10 |
| LVS | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff`, run 10 |
| Static IR drop | 3% | 1.63% (11.4 mV), estimate | `signoff`, run 10 |
| Power on the workload | | 33.0 mW, of which 19.6 mW macros and 3.1 mW clock, estimate | `signoff`, run 10 |
| SLVT share | at most 25% | 6.5% | `check_vt_share.py`, run 10 |
| Clock transition at every clock pin | 60 ps | 47.7 ps worst at SS (clk_core) | `check_clocks.tcl`, run 10 |
| clk_core insertion delay | 350 ps | 287.5 ps | `check_clocks.tcl`, run 10 |
| clk_core skew over the flops | 80 ps | 39.1 ps | `check_clocks.tcl`, run 10 |
| SRAM clock window | early by 80 ps (SS) and 50 ps (FF), within 20 ps | within 13.5 ps | `check_clocks.tcl`, run 10 |
| Clock trunk wire on M6/M7 | 95% | 95.7% of 4,865 um on the final database | `check_trunk_layers.py`, run 10 |
| Scan chains | ten, every one shifts | pass, 10 chains, 5,045 flops, on the final netlist | `check_scan_shift.py`, run 10 |

The level is flat and the only level, so its timing is the flat timing. `signoff` times it at the slow, typical and fast corners in both modes (`func`, `shift`) from its own extraction. Paths that touch the SRAMs rest on their typical-only Liberty views and are estimates, and so do power and IR drop, which add the stated macro powers.

## Releases

Release 1.0 is run 8, rebuilt by `make signoff` in a clean clone of commit 52991fb with an empty build folder (4 h 17 min, exit 0). Every database from synthesis to the final one came out byte-identical to run 8's, and the GDS has the same geometry. Its `signoff` run ended `SIGNOFF OPEN` with only the outline goal open. The release run, `signoff run signoff/cangas_cm.toml --release`, ended `SIGNOFF FAIL cangas_cm (not signed off): 29 passed; failed: goals`, since the release bars leave nothing open, so release 1.0 is not signed off (runs/release-1.0.rst). Its views are those of commit 52991fb. Run 10's views, in `views/` from commit 4e338c3, are in `views/frozen/` from commit 9154f3b, and `views/` itself is for the ECO's; run 10 is not a release.

## Commands

| Command | What it does |
|---|---|
| `make test` | `signoff run signoff/cangas_cm.toml --only lock,design,bench,coverage,mutants`, then `make eco-test` (the same on the ECO's configuration and patched copy), `make eco-proof` and `make eco-proof-fault` |
| `make ci` | the test command of CI: `make test`, then the flow through global placement, `signoff --early` on the placed database and the floorplan and scan check |
| `make route`, `make trunk`, `make eco`, `make final` | the back end to a routed database, the trunk stage that routes the trunk nets under 99% on M6 and M7 again and checks their wires, the two ECO rounds with the router's rule check of their wires, and the final database and GDS |
| `make views`, `make image` | the hand-off views, the port timing report and the layout picture from the final database, in `build/flow/views/` and `build/flow/final/` |
| `make copy-views`, `make eco-copy-views` | copy the text views of `build/flow/views/` into `views/frozen/` and those of `build/eco1/views/` into `views/`, which `signoff` then holds to every rebuild |
| `make check-own` | the project's own checks on the final layout |
| `make signoff` | everything from a clean checkout, the frozen design and the ECO, then both whole `signoff` runs side by side, the own checks on both layouts and the ECO's proof; any one failing fails it |
| `make eco-source`, `make eco-synth` | the ECO's patched copy of the RTL and bench in `build/eco1/src`, and its synthesis |
| `make eco`, `make eco-final`, `make eco-views` | the ECO stage on the frozen final database (netlist edit, buffering, placement of the new cells, scan, routing in a zone round the change) with its rule check and repair passes, the flow's ECO rounds with the same rule check, then its final database, GDS and views in `build/eco1/`; the checks look at a box round the change (`ECO_CHECK_BOX_MARGIN=0` checks the whole block) |
| `make eco-bench`, `make eco-proof`, `make eco-check-own` | the ECO's lock, design and bench checks, the proof of its count (and `eco-proof-fault`, which must fail), and the own checks on its layout |
| `make cases` | regenerates `tests/cases/` and the ECO's `tests/cases/eco1/` from the model |

The commands need OpenROAD with its flow scripts in `$FLOW_HOME` (the ASAP7 platform), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and `signoff`. `build/` holds every result and is rebuilt from the committed files. The Cangas-CM integration notes give the conditions of each hand-off view and the figures at the ports.

## Open items

- Functional ECO 1 and release 1.1: ECO run 12 ends `SIGNOFF OPEN` with only the outline row open, but release 1.1 has not run from a clean clone, and no clean clone has run the ECO. Run 12's stages took 3 h 18 min, 158 min of it in the two rule checks; with the bounded check (`ECO_CHECK_BOX_MARGIN`, now 10 um) the checks took 53 and 38 min from run 12's inputs, with byte-identical databases (runs/eco1.rst).
- Review draws of the ECO bench's mutants (`--seed 1` to `16`): after the bench patch's new tests, seed 10 still fails with 25 of 30 caught. Four of its survivors change no output, and the fifth shows only after byte 32,768 of a block at the reset length, about 60 s of simulation against the 40 s budget (runs/eco1.rst).

- Outline: die area 58,605 um2 against at most 42,500 um2, and starting utilization 37.3% against 52% (`signoff/pending`). The history memory has no pin access when turned R90, and upright its 166.6 um length sets the height of the 2:1 core, for which the floorplan section of the specification derives the bound of 333.72 x 166.86 um and 37.3% (runs/trial1-r90.rst).
- Trunk wire: 95.7% on M6 and M7 against 95%. Most of the rest is via-stack jogs at the trunk pins, and more margin would need fewer, stronger last-level buffers, which was not tried (runs/run9.rst).
- DRC is judged on a sample: nine draws on run 10 took 304 of the die's 630 windows, and 326 were not checked. The router does not judge corner spacing against held nets, so the trunk stage and the ECO rounds end with its rule check and repair passes, and its 674 markers on the final layout name no net that they routed (runs/run10.rst).
- Clock tree against run 7: setup is 4.0 ps under run 7's +84.4 ps and insertion delay 0.7 ps over its 286.8 ps, and the tree stage takes about 57 min against 15 min in run 8 (runs/run8.rst, runs/run9.rst).
- The match model's position-table index follows only the two newest bytes and the low half of the seed, so the match lookup is order 2 in effect. It is exact against the model (Cangas-CM reference model, section Readings of the specification).
- The bench's eleven runs take 27.6 to 32.4 s in a whole `signoff` run, and up to 120 s on a loaded machine, against the 40 s that `signoff` advises (runs/release-1.0.rst).
