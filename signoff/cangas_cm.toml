include = "signoff/cangas_cm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final/cangas_cm.odb"
gds = "build/flow/final/cangas_cm.gds"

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
build = "python3 tests/faults/scan_cut_chain.py build/flow/final/cangas_cm.v build/flow/scan_chains.txt"
command = "make check-scan"
says = "chains do not shift"
needs = ["build/flow/final/cangas_cm.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "reset_synchronizer_cut"
build = "python3 tests/faults/xprop_no_reset.py build/flow/1_synth.v"
command = "make check-xprop"
says = "unknown after reset"
needs = ["build/flow/1_synth.v"]

[[fault]]
name = "clock_leaf_weak_buffer"
build = "openroad -python -exit -no_splash tests/faults/clock_weak_buffer.py build/flow/final/cangas_cm.odb"
command = "make check-clocks"
says = "over 60.0 ps"
needs = ["build/flow/final/cangas_cm.odb", "build/flow/final/cangas_cm_slow.spef", "build/flow/final/cangas_cm_fast.spef", "build/grade/grade.tcl"]

[[fault]]
name = "clock_trunk_low_layers"
build = "openroad -python -exit -no_splash tests/faults/trunk_low_layer.py build/flow/final/cangas_cm.odb"
command = "make check-trunk"
says = "under 95%"
needs = ["build/flow/final/cangas_cm.odb"]

[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/final/cangas_cm.v"
command = "make check-vt"
says = "over 25%"
needs = ["build/flow/final/cangas_cm.v"]

[[fault]]
name = "table_mirrored"
build = "openroad -python -exit -no_splash tests/faults/floorplan_flip_macro.py build/flow/4_place.odb"
command = "make check-floorplan"
says = "pins face east, expected west"
needs = ["build/flow/4_place.odb", "build/flow/3_scan.odb", "build/flow/scan_chains.txt", "build/grade/grade.tcl"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/frozen/cangas_cm.lef"
built = "build/flow/views/cangas_cm.lef"

[[rebuilt]]
committed = "views/frozen/cangas_cm_slow.lib"
built = "build/flow/views/cangas_cm_slow.lib"

[[rebuilt]]
committed = "views/frozen/cangas_cm_fast.lib"
built = "build/flow/views/cangas_cm_fast.lib"

[[rebuilt]]
committed = "views/frozen/cangas_cm_pins.csv"
built = "build/flow/views/cangas_cm_pins.csv"

[[rebuilt]]
committed = "views/frozen/cangas_cm_clock_layers.rpt"
built = "build/flow/views/cangas_cm_clock_layers.rpt"
