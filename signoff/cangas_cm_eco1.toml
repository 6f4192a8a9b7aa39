include = "signoff/cangas_cm.limits.toml"
design = "eco/eco1.json"
patience = 4

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/final/cangas_cm.odb"
gds = "build/eco1/final/cangas_cm.gds"

# FROZEN FROM RUN 10
# The ECO starts from run 10's final database, which make builds from the frozen design's
# committed files, and keeps its ports, pins, pin order, outline, placement and clock tree.
[frozen]
start = "build/flow/final/cangas_cm.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops join the clk_core tree (clock_tree), and placement lists the cells of the old
# cones that the sweep removed (build/eco1/reports/2_eco_changes.txt, "removed") and the four
# unchanged cells that the first ECO round resized and legalization then moved
except = [
  "u_stream_out.block_seq_q*", "u_stream_out.next_user$_SDFFE_PP0P_",
  "u_stream_out.status_index_q[0]$_SDFFE_PP0P_", "u_stream_out.status_index_q[1]$_SDFFE_PP0P_",
  "place15131", "_52454_", "_52461_", "_52462_", "_52463_", "_52465_", "_52468_", "_52469_",
  "_52470_", "_52473_", "_52476_", "_52477_", "_52479_", "_52481_", "_52482_", "_52483_",
  "_52484_", "_52485_", "_52486_", "_52487_", "_52488_", "_52489_", "_52490_", "_52491_",
  "_52492_", "_52493_", "_52494_", "_52495_", "_52496_", "_52497_", "_52498_", "_52499_",
  "_52500_", "_52501_", "_52503_", "_52504_", "_52505_", "_52506_", "_52507_", "_52508_",
  "_52509_", "_52510_", "_52511_", "_52512_", "_52513_", "_52514_", "_52516_", "_52517_",
  "_52518_", "_52519_", "_52520_", "_52521_", "_52523_", "_52524_", "_52525_", "_52526_",
  "_52527_", "_52528_", "_52529_", "_52530_", "_52531_", "_52532_", "_52534_", "_52535_",
  "_52536_", "_52537_", "_52538_", "_52539_", "_52540_", "_52541_", "_52542_", "_52543_",
  "_52544_", "_52545_", "_52546_", "_52547_", "_52548_", "_52549_", "_52550_", "_52551_",
  "_52552_", "_52556_", "_52557_", "_52561_", "_52562_", "_52565_", "_52566_", "_52567_",
  "_52568_", "_52569_", "_52571_", "_52572_", "_52573_", "_52574_", "_52575_", "_52576_",
  "_52577_", "_52578_", "_52579_", "_52580_", "_52581_", "_52582_", "_52583_", "_52584_",
  "_52585_", "_52586_", "_52587_", "_52588_", "_52589_", "_52590_", "_52591_", "_52592_",
  "_52593_", "_52594_", "_52595_", "_52596_", "_52597_", "_52598_", "_52599_", "_52600_",
  "_52601_", "_52602_", "_52603_", "_52604_", "_52605_", "_52606_", "_52607_", "_52608_",
  "_52609_", "_52610_", "_52611_", "_52612_", "_52613_", "_52614_", "_52615_", "_52616_",
  "_52617_", "_52618_", "_52619_", "_52620_", "_52621_", "_52622_", "_52623_", "_52624_",
  "_52625_", "_52626_", "_52627_", "_52630_", "_52631_", "_52633_", "_52634_", "_52635_",
  "_52636_", "_52638_", "_52639_", "_52641_", "_52643_", "_52644_", "_52645_", "_52646_",
  "_52647_", "_52648_", "_52909_", "_52910_", "_52911_", "_52912_", "_52913_", "_52914_",
  "_52916_", "_52917_", "_52918_", "_52919_", "_52920_", "_52921_", "_52922_", "_52923_",
  "_52926_", "_52927_", "_52928_", "_52929_", "_52930_", "_52931_", "_52932_", "_52933_",
  "_52934_", "_52935_", "_52936_", "_52937_", "_52938_", "_52939_", "_52940_", "_52941_",
  "_74705_", "_74706_", "_74707_", "_74708_", "_74709_", "_74710_", "_74711_", "_74712_",
  "_74713_", "_74714_", "_74715_", "_74730_", "_74731_", "place10639", "place10640", "place10641",
  "place11166"
]
reason = "functional ECO 1: the 16 block_seq_q flops are new clk_core sinks; the 208 cells of the old status-word cones feed nothing after the change and were swept; the first ECO round resized four unchanged drivers of nets that now feed the new cones (their slew) and legalization moved them, by 1.8 um at most"

# THE ECO'S OWN TARGETS
# The patched netlist's cones of the 48 changed registers hold 374 cells and 16 flops, and the
# stage buffers the nets that they drive (13 buffers in ECO run 11) and the ECO rounds the rest
# (14): 430 allows some 40 buffers. The sweep removes the old cones' cells that feed nothing
# else, 208 in every run. Resized and moved cells are the rounds' stronger drivers of nets
# that now feed new cells (8 and 4 in run 11). Nets routed again are the changed nets (628),
# those whose wires crossed a new cell (30) and the neighbours that the zone and the repair
# passes routed with a different wire (1,001 in all in run 11).
[[goal]]
figure = "cells_added"
max = 430

[[goal]]
figure = "cells_removed"
max = 208

[[goal]]
figure = "cells_resized"
max = 16

[[goal]]
figure = "cells_moved"
max = 8

[[goal]]
figure = "nets_rerouted"
max = 1500

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCK, RESET AND SCAN PINS IN FUNCTIONAL MODE
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each entering through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "asynchronous reset pins; the synchronizers are not on a chain and shifting does not bypass them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by placement"

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_cut_chain.py build/eco1/final/cangas_cm.v build/eco1/scan_chains.txt"
command = "make eco-check-scan"
says = "chains do not shift"
needs = ["build/eco1/final/cangas_cm.v", "build/eco1/scan_chains.txt"]

[[fault]]
name = "reset_synchronizer_cut"
build = "python3 tests/faults/xprop_no_reset.py build/eco1/1_synth.v"
command = "make eco-check-xprop"
says = "unknown after reset"
needs = ["build/eco1/1_synth.v"]

[[fault]]
name = "clock_leaf_weak_buffer"
build = "openroad -python -exit -no_splash tests/faults/clock_weak_buffer.py build/eco1/final/cangas_cm.odb"
command = "make eco-check-clocks"
says = "over 60.0 ps"
needs = ["build/eco1/final/cangas_cm.odb", "build/eco1/final/cangas_cm_slow.spef", "build/eco1/final/cangas_cm_fast.spef", "build/grade/grade.tcl"]

[[fault]]
name = "clock_trunk_low_layers"
build = "openroad -python -exit -no_splash tests/faults/trunk_low_layer.py build/eco1/final/cangas_cm.odb"
command = "make eco-check-trunk"
says = "under 95%"
needs = ["build/eco1/final/cangas_cm.odb"]

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/eco1/final/cangas_cm.v"
command = "make eco-check-vt"
says = "over 25%"
needs = ["build/eco1/final/cangas_cm.v"]

[[fault]]
name = "table_mirrored"
build = "openroad -python -exit -no_splash tests/faults/floorplan_flip_macro.py build/eco1/final/cangas_cm.odb"
command = "make eco-check-floorplan"
says = "pins face east, expected west"
needs = ["build/eco1/final/cangas_cm.odb", "build/flow/3_scan.odb", "build/eco1/scan_chains.txt", "build/grade/grade.tcl"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/cangas_cm.lef"
built = "build/eco1/views/cangas_cm.lef"

[[rebuilt]]
committed = "views/cangas_cm_slow.lib"
built = "build/eco1/views/cangas_cm_slow.lib"

[[rebuilt]]
committed = "views/cangas_cm_fast.lib"
built = "build/eco1/views/cangas_cm_fast.lib"

[[rebuilt]]
committed = "views/cangas_cm_pins.csv"
built = "build/eco1/views/cangas_cm_pins.csv"

[[rebuilt]]
committed = "views/cangas_cm_clock_layers.rpt"
built = "build/eco1/views/cangas_cm_clock_layers.rpt"
