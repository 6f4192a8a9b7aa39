import math
import os
import sys

import odb
from openroad import Design, Tech

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flow_dir = os.environ["FLOW_DIR"]
report_path = os.path.join(flow_dir, "reports", "2_floorplan_plan.txt")

UTILIZATION = 0.52
SITE = "asap7sc7p5t"
HALO = 2.0
TABLE_CHANNEL = 18.0
CHANNEL = 16.0
RING_COLUMN = 16.0
MARGIN = 2.16  # die edge to core on the north and south, on the row, site and M4 track grids
SIDE_MARGIN = 2 * MARGIN  # on the west and east, so the die is 2:1 like the core
STACK_STEP = 43.2  # 42 um macro plus the gap to the next point on both grids
NORTH_BAND_MIN = 16.0
PIN_LENGTH = 0.192

# South row from west to east: each entry is a stack (south macro first), its orientation and
# the space west of it. MY turns the pins east, R0 leaves them west.
SOUTH_ROW = [
    (["u_ctx2/u_table/u_macro"], "MY", RING_COLUMN + HALO),
    (["u_ctx3/u_table/u_macro"], "R0", TABLE_CHANNEL),
    (["u_ctx4/u_table/u_macro"], "MY", 2 * HALO),
    (["u_mixer/u_weights/u_macro"], "R0", TABLE_CHANNEL),
    (["u_sm3/u_table/u_macro", "u_sm2/u_table/u_macro"], "MY", 2 * HALO),
    (["u_apm/u_odd/u_macro", "u_apm/u_even/u_macro"], "R0", CHANNEL),
    (["u_sm4/u_table/u_macro"], "R0", CHANNEL),
]
HISTORY = "u_match/u_history/u_macro"
PIN_SIDE = {"MY": "east", "R0": "west"}

log = []


def say(text):
    print(text)
    log.append(text)


def fail(text):
    print(f"floorplan: {text}", file=sys.stderr)
    sys.exit(1)


# PLATFORM AND NETLIST
tech = Tech()
tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_256x256.lef", "fakeram7_256x32.lef", "fakeram7_2048x39.lef", "fakeram_256x128.lef"):
    tech.readLef(os.path.join(platform, "lef", name))
design = Design(tech)
design.evalTclString("suppress_message STA 1212")
lib_dir = os.path.join(platform, "lib", "NLDM")
for vt in ("LVT", "SLVT"):
    for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
        tech.readLiberty(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"))
    tech.readLiberty(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
for name in ("fakeram7_256x256", "fakeram7_256x32", "fakeram7_2048x39", "fakeram_256x128"):
    tech.readLiberty(os.path.join(lib_dir, f"{name}.lib"))
design.readVerilog(os.path.join(flow_dir, "1_synth.v"))
design.link("cangas_cm")
block = design.getBlock()
db = tech.getDB()
dbu = db.getTech().getDbUnitsPerMicron()


def find(path):
    """An instance by its path in the RTL hierarchy, which synthesis flattens with dots."""
    return block.findInst(path.replace("/", "."))


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# AREA
flop = db.findMaster("DFFHQNx1_ASAP7_75t_L")
scan_flop = db.findMaster("SDFHx1_ASAP7_75t_L")
if flop is None or scan_flop is None:
    fail("DFFHQNx1 or SDFHx1 is missing from the cell LEF")
scan_growth = (scan_flop.getWidth() * scan_flop.getHeight() - flop.getWidth() * flop.getHeight()) / dbu**2

cell_area = 0.0
macro_area = 0.0
cells = 0
scan_flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
        continue
    cells += 1
    cell_area += area
    if master.getName() == flop.getName() and "reset_sync" not in inst.getName():
        scan_flops += 1
scan_area = cell_area + scan_flops * scan_growth

# CORE SIZE
site = None
for lib in db.getLibs():
    site = site or lib.findSite(SITE)
if site is None:
    fail(f"site {SITE} not found")
row_height = um(site.getHeight())

height = math.sqrt((scan_area + macro_area) / UTILIZATION / 2)
height = math.ceil(height / row_height) * row_height

macros = {}
for stack, orient, space in SOUTH_ROW:
    for name in stack:
        macros[name] = find(name)
macros[HISTORY] = find(HISTORY)
missing = [name for name, inst in macros.items() if inst is None]
if missing:
    fail("macro instances not in the netlist: " + ", ".join(missing))
known = [inst.getName() for inst in macros.values()]
extra = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in known]
if extra:
    fail("macros without a place in the plan: " + ", ".join(extra))


def size(name):
    master = macros[name].getMaster()
    return um(master.getWidth()), um(master.getHeight())


south_width = sum(space + size(stack[0])[0] for stack, orient, space in SOUTH_ROW) + HALO + RING_COLUMN
south_height = max((len(stack) - 1) * STACK_STEP + size(stack[-1])[1] for stack, orient, space in SOUTH_ROW)
history_width, history_length = size(HISTORY)  # upright
least_height = max(history_length, south_height + HALO + NORTH_BAND_MIN)
least_width = south_width + CHANNEL + history_width + HALO + RING_COLUMN
planned_height = height
if height < least_height or 2 * height < least_width:
    height = math.ceil(max(least_height, least_width / 2) / row_height) * row_height
width = 2 * height
utilization = (scan_area + macro_area) / (width * height)

say(f"cells {cells}, cell area {cell_area:.1f} um2, {scan_flops} flops to scan (+{scan_flops * scan_growth:.1f} um2)")
say(f"macro area {macro_area:.1f} um2")
say(f"south row needs {south_width:.2f} x {south_height:.2f} um, history {history_width:.2f} x {history_length:.2f} um upright")
say(f"core at {UTILIZATION:.0%}: {2 * planned_height:.2f} x {planned_height:.2f} um")
if height != planned_height:
    say(f"core raised to {width:.2f} x {height:.2f} um, because the upright history sets the height")
say(f"core {width:.2f} x {height:.2f} um, starting utilization {utilization:.1%}")

core_x0 = SIDE_MARGIN
core_y0 = MARGIN
core_x1 = core_x0 + width
core_y1 = core_y0 + height
design.evalTclString(
    f"initialize_floorplan -site {SITE} -die_area {{0 0 {core_x1 + SIDE_MARGIN:.3f} {core_y1 + MARGIN:.3f}}}"
    f" -core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")


def tracks(layer_name, axis):
    grid = block.findTrackGrid(db.getTech().findLayer(layer_name))
    if grid is None:
        fail(f"no tracks on {layer_name}")
    return sorted(grid.getGridX() if axis == "x" else grid.getGridY())


def track_below(grid, value):
    below = [track for track in grid if track <= value]
    if not below:
        fail(f"no track below {um(value):.3f} um")
    return below[-1]


def pin_box(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            return iterm.getBBox()
    fail(f"{inst.getName()} has no signal pin")


def place(name, orient, x, y):
    inst = macros[name]
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


# SOUTH ROW
# Stacks sit flush with the south edge. Pins on M4 face west or east, and the row's y lies on the
# M4 tracks, so every pin is on a track.
placed = []
x = core_x0
for stack, orient, space in SOUTH_ROW:
    x += space
    x_dbu = to_dbu(core_x0) + math.ceil(to_dbu(x - core_x0) / site.getWidth()) * site.getWidth()
    for level, name in enumerate(stack):
        place(name, orient, x_dbu, to_dbu(core_y0 + level * STACK_STEP))
        placed.append(name)
    x = um(x_dbu) + size(stack[0])[0]
if x + HALO + RING_COLUMN > core_x1 + 1e-6:
    fail(f"south row ends at {x - core_x0:.2f} um, past the ring column")

# HISTORY
# The history stands upright, flush with the south edge and east of the south row, with its pins
# facing west to the match logic and the ring's exit column east of it. Turned R90 it had no pin
# access at all, since its M4 pins then face a preferred direction that leaves no way out.
history_x = core_x1 - RING_COLUMN - HALO - history_width
history_x_dbu = to_dbu(core_x0) + math.floor(to_dbu(history_x - core_x0) / site.getWidth()) * site.getWidth()
place(HISTORY, "R0", history_x_dbu, to_dbu(core_y0))
placed.append(HISTORY)
if um(history_x_dbu) - x < CHANNEL + HALO - 1e-6:
    fail(f"only {um(history_x_dbu) - x:.2f} um between the south row and the history")

# CHECKS
core = block.getCoreArea()
m4_tracks = set(tracks("M4", "y"))
for name in placed:
    inst = macros[name]
    bbox = inst.getBBox()
    if not (core.xMin() <= bbox.xMin() and bbox.xMax() <= core.xMax() and core.yMin() <= bbox.yMin() and bbox.yMax() <= core.yMax()):
        fail(f"{name} lies outside the core")
    for other in placed:
        neighbor = macros[other].getBBox()
        if other < name and bbox.xMin() < neighbor.xMax() and neighbor.xMin() < bbox.xMax() \
                and bbox.yMin() < neighbor.yMax() and neighbor.yMin() < bbox.yMax():
            fail(f"{name} overlaps {other}")
    box = pin_box(inst)
    side = PIN_SIDE[inst.getOrient()]
    faces = {"west": box.xMin() == bbox.xMin(), "east": box.xMax() == bbox.xMax(),
             "south": box.yMin() == bbox.yMin(), "north": box.yMax() == bbox.yMax()}
    if not faces[side]:
        fail(f"{name} pins do not face {side}")
    if side in ("west", "east") and (box.yMin() + box.yMax()) // 2 not in m4_tracks:
        fail(f"{name} pins are off the M4 tracks")

say("")
say(f"{'instance':<28} {'macro':<18} {'orient':<6} {'x um':>8} {'y um':>8} {'w um':>7} {'h um':>7}  pins")
for name in placed:
    inst = macros[name]
    bbox = inst.getBBox()
    say(f"{name:<28} {inst.getMaster().getName():<18} {inst.getOrient():<6} {um(bbox.xMin() - core.xMin()):8.3f} "
        f"{um(bbox.yMin() - core.yMin()):8.3f} {um(bbox.getDX()):7.2f} {um(bbox.getDY()):7.2f}  {PIN_SIDE[inst.getOrient()]}")
say("(x and y from the core's south-west corner)")

# PINS
die = block.getDieArea()


def place_pins(names, layers, edge, start, end):
    """Spread pins evenly from start to end (um along the edge), alternating layers, each on a track."""
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        along = to_dbu(start + (index + 0.5) * step)
        if edge in ("north", "south"):
            along = track_below(tracks(layer, "x"), along)
            across = die.yMax() - to_dbu(PIN_LENGTH / 2) if edge == "north" else die.yMin() + to_dbu(PIN_LENGTH / 2)
            location = (um(along), um(across))
        else:
            along = track_below(tracks(layer, "y"), along)
            across = die.xMin() + to_dbu(PIN_LENGTH / 2) if edge == "west" else die.xMax() - to_dbu(PIN_LENGTH / 2)
            location = (um(across), um(along))
        width = um(db.getTech().findLayer(layer).getWidth())
        dimensions = (width, PIN_LENGTH) if edge in ("north", "south") else (PIN_LENGTH, width)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
            f" -pin_size {{{dimensions[0]:.3f} {dimensions[1]:.3f}}} -force_to_die_boundary")


def bus(name):
    """The bits of a port, least significant first."""
    bits = {}
    for bterm in block.getBTerms():
        port = bterm.getName()
        if port == name:
            bits[0] = port
        elif port.startswith(name + "["):
            bits[int(port[len(name) + 1:-1])] = port
    if not bits:
        fail(f"no port {name}")
    return [bits[index] for index in sorted(bits)]


middle = um(die.xMax()) / 2
north = ["M5", "M7"]
sides = ["M4", "M6"]

# Streams in the north-west over their logic, clocks and resets at the middle, scan east of them.
# Both clock roots are on M7, where their trunks start.
streams = (bus("s_axis_tdata") + bus("s_axis_tkeep") + bus("s_axis_tlast") + bus("s_axis_tvalid") + bus("s_axis_tready")
           + bus("m_axis_tdata") + bus("m_axis_tkeep") + bus("m_axis_tuser") + bus("m_axis_tlast")
           + bus("m_axis_tvalid") + bus("m_axis_tready"))
place_pins(streams, north, "north", core_x0 + RING_COLUMN, middle - 12)
place_pins(["clk_core", "clk_ring"], ["M7"], "north", middle - 4, middle + 4)
place_pins(["rst_core_n"], ["M5"], "north", middle - 8, middle - 4)
place_pins(["rst_ring_n"], ["M5"], "north", middle + 4, middle + 8)
scan = bus("scan_en") + bus("scan_in") + bus("scan_out")
place_pins(scan, north, "north", middle + 12, middle + 12 + 2 * len(scan))

# Ring bits from south to north within the height of the tables.
table_height = size("u_ctx2/u_table/u_macro")[1]
place_pins(bus("ring_in"), sides, "west", core_y0, core_y0 + table_height)
place_pins(bus("ring_out"), sides, "east", core_y0, core_y0 + table_height)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    fail("ports without a pin: " + ", ".join(unplaced[:10]))
say(f"{len(list(block.getBTerms()))} pins placed")

os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as stream:
    stream.write("\n".join(log) + "\n")
design.writeDb(os.path.join(flow_dir, "2_1_floorplan.odb"))
