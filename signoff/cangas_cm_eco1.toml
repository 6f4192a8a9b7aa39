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
