# deliberate test bug: the u_ctx3 table is mirrored in place, so its pins face the back of u_ctx4.
import sys

import openroad

path = sys.argv[1]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(path)
block = design.getBlock()
table = next((inst for inst in block.getInsts() if inst.getName().replace("\\", "").replace("/", ".") == "u_ctx3.u_table.u_macro"), None)
if table is None:
    sys.exit(f"{path}: no u_ctx3 table")
x, y = table.getBBox().xMin(), table.getBBox().yMin()
table.setPlacementStatus("PLACED")
table.setOrient("MY")
table.setLocation(x, y)
table.setPlacementStatus("FIRM")
design.writeDb(path)
print(f"{path}: u_ctx3 table turned to {table.getOrient()} in place")
