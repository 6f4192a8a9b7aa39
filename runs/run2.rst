Run 2: upright history memory
=============================

Run 2 takes the RTL of commit a951f15 through the floorplan with the history memory upright (commit d4dc2ff), scan insertion, placement, clock trees, global routing and into detailed routing, where it was stopped. Its database folder was ``build/fp2``.

Floorplan
---------

- Core 333.72 x 166.86 um, die 342.36 x 171.18 um, both 2:1.
- Starting utilization 37.3% (5,821 um2 of cells with 5,045 scan flops, 14,926 um2 of macros), against 52%. This is the price of the upright history (trial 1).
- ``pin_access`` alone on the power-grid database completed for all 2,236 pins.
- The floorplan check (``scripts/check_floorplan.py``) passed on the placed database, with the utilization reported as open: ten chains (eight of 558 or 559 clk_core flops, two of 288 clk_ring flops), no cell in a macro keep-out, narrowest channel faced by pins 16.05 um.

Figures by stage
----------------

============ ====== ======== ===== ===== ========= ========= ======== ======== ============ ==============
Stage        Cells  Area um2 Util% SLVT% Setup WNS Setup TNS Hold WNS Hold TNS Clock slew   Clock pins
                                         slow ps   slow ps   fast ps  fast ps  worst ps     over 60 ps
============ ====== ======== ===== ===== ========= ========= ======== ======== ============ ==============
placement    46,101 6,496.8  38.5  7.1   +86.3     0         -14.3    -653.2   ideal        ideal
clock trees  50,818 6,953.8  39.3  6.5   +32.1     0         +10.6    0        121.4        7
global route 50,818 6,953.8  39.3  6.5   +4.2      0         +12.4    0        130.5        8
============ ====== ======== ===== ===== ========= ========= ======== ======== ============ ==============

Global routing ended with no overflow (total usage 10%).

The clock report of the tree stage gives 421 ps of latency at the slowest clk_core flop and 117 ps at the earliest SRAM clock pin. That is over the 350 ps insertion target, and eight clock pins are over 60 ps of transition after global routing. Both are open.

Detailed routing
----------------

Pin access passed on every pin, the history memory included. The first iteration ended with 5,386 violations, and the second had reached 20% with 10,891 when the kernel stopped the router for lack of memory::

    Completing 20% with 10891 violations.
    elapsed time = 00:06:47, memory = 26220.16 (MB).
    Out of memory: Killed process 30567 (openroad.bin) total-vm:28740404kB, anon-rss:27968812kB

The router held 26 GB on 8 threads while another routing session of 20 GB ran on the same 48 GB machine. The run gives no routed database, GDS or DRC count. It is to be run again alone: at 26 GB the router cannot share the machine with a second routing session.

What we would fix next
----------------------

- The placer gathers the logic in the middle of the north band, away from the history memory's pins, which now face west. A region or a soft blockage can keep the match logic in the channel west of the history.
- The clock tree needs its insertion delay brought under 350 ps: with the logic spread over a 334 um core, the tree needs the M5 wire setting and larger buffers that the closing notes describe.
