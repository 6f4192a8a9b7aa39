Trial 1: placed trial with the history memory turned R90
========================================================

The first pass took the full netlist (MIXER_INPUTS 8, RTL of commit 8315f83) through the floorplan of the plan, scan insertion, placement, clock trees and global routing, and then stopped in detailed routing at pin access. Its purpose was to prove pin access on the history memory turned R90, which the plan named as its main physical risk.

Synthesis and floorplan
-----------------------

- 42,433 cells after synthesis, 5,456 um2 of standard cells, 5,045 flops to be swapped for scan flops (+368 um2), 14,926 um2 of macros. MIXER_INPUTS 7 gave 41,567 cells on the same snapshot, so 8 is the value nearest 50,000 and stays.
- Core 282.96 x 141.48 um, 2:1, at 51.8% starting utilization.

Figures by stage
----------------

================= ====== ========= ===== ===== ========== ========= ========= =========
Stage             Cells  Area um2  Util% SLVT% Setup WNS  Setup TNS Hold WNS  Hold TNS
                                               slow ps    slow ps   fast ps   fast ps
================= ====== ========= ===== ===== ========== ========= ========= =========
placement         48,099 6,577.3   53.3  5.9   +85.5      0         -12.6     -886.3
clock trees       57,602 7,406.8   55.4  5.0   +55.5      0         +13.4     0
global route      57,602 7,406.8   55.4  5.0   +14.5      0         -6.2      -38.9
================= ====== ========= ===== ===== ========== ========= ========= =========

Global routing ended with no overflow (M2 at 33%, M6 at 14% of its resources).

Detailed routing
----------------

The router stopped at its first step::

    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for u_match.u_history.u_macro/rd_out[0] (fakeram7_2048x39).

We ran ``pin_access`` alone on the power-grid database with the history moved by one M5 pitch east and two west, by 1 um, by half an M4 pitch north, and mirrored. Every position failed on the same pin. With the history removed, pin access completed for all 2,130 pins of the other nine macros and the cells.

The memory's pins are 24 x 24 nm squares on M4 along one edge, under an M4 obstruction that covers the whole macro. Upright, M4 runs east-west, so a wire leaves each pin along its preferred direction. Turned R90 the pins sit on the south edge, the only way out on M4 is across the preferred direction, and a via to M5 needs M4 enclosure that lands in the obstruction. A memory is also not turned in a real process, since its poly direction must match the rows.

Fix
---

The history stands upright east of the south row, flush with the south edge, with its pins facing west to the match logic and the ring's exit column east of it. Its 166.6 um length then sets the core height. Kept at 2:1, the core becomes 333.72 x 166.86 um and the starting utilization falls to about 37%, against the target of 52%. With the memory upright no 2:1 outline can reach 52%, because the core must be at least 167 um tall. Pin access on that floorplan completed for all 2,236 pins. The missed utilization stays open in the pending list.

Diagnostic route with the history pins cut
------------------------------------------

To try the later stages while the R90 floorplan stood, a copy of trial 1's global-route database had the history macro's signal pins disconnected. It is no sign-off candidate. Detailed routing ended with 0 violations after 1 h 21 min on 8 threads at a peak of 22 GB. After extraction it gave setup +52.3 ps at the slow corner, hold +6.4 ps at the fast corner, 54,494 cells and 5.2% SLVT. 57 clock pins were over 60 ps (worst 72.7 ps), and 77% of the trunk wire was on M6 and M7 against 95%. The final, GDS and view stages completed on it. A one-macro test repeated the pin-access result: R0 passes, and R90, R270, MXR90 and MYR90 all fail, also with via-in-pin on M4 to M5 and with the M4 obstruction notched around the pins.
