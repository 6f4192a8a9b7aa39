# deliberate test bug: the middle flop of scan chain 3 loses its stitch, its SI tied low.
import re
import sys

netlist, chains = sys.argv[1:3]
with open(chains) as stream:
    lines = [line.strip() for line in stream if line.strip()]
start = lines.index(next(line for line in lines if line.startswith("chain 3 ")))
end = lines.index("end", start)
flop = lines[start + 1 + (end - start - 1) // 2]

with open(netlist) as stream:
    text = stream.read()
name = re.escape(flop).replace(r"\.", r"\\?\.")
match = re.search(r"\\?" + name + r"\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit(f"{netlist}: no instance {flop}")
pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(1))
if count != 1:
    sys.exit(f"{netlist}: {flop} has no SI pin")
text = text[:match.start(1)] + pins + text[match.end(1):]
with open(netlist, "w") as stream:
    stream.write(text)
print(f"{netlist}: SI of {flop} in chain 3 tied low")
