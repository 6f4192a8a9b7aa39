# deliberate test bug: the clk_core leaf buffer with the most flops is swapped for the weakest
# buffer of the kit, so its clock edge slows past the transition limit.
import sys

import openroad

path = sys.argv[1]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(path)
block = design.getBlock()
weak = design.getTech().getDB().findMaster("HB1xp67_ASAP7_75t_L")
if weak is None:
    sys.exit("no HB1xp67_ASAP7_75t_L in the database")

best = None
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("BUF"):
        continue
    net = inst.findITerm("Y").getNet()
    if net is None or net.getSigType() != "CLOCK":
        continue
    flops = sum(1 for iterm in net.getITerms() if iterm.getMTerm().getName() == "CLK"
                and iterm.getInst().getMaster().getName().startswith(("DFF", "SDF")))
    if best is None or flops > best[0]:
        best = (flops, inst)
if best is None or best[0] == 0:
    sys.exit(f"{path}: no clock buffer drives flops")
flops, buffer = best
old = buffer.getMaster().getName()
if not buffer.swapMaster(weak):
    sys.exit(f"{path}: {buffer.getName()} could not be swapped")
design.writeDb(path)
print(f"{path}: {buffer.getName()} ({old}, {flops} flops) is now {weak.getName()}")
