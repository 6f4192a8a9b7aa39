# deliberate test bug: the core reset synchronizer loses its asynchronous set, so the engine
# never enters reset and its control outputs stay unknown from an all-X start.
import re
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
text, count = re.subn(r"\.(SETN|RESETN)\(rst_core_n\)", r".\1(1'b1)", text)
if count == 0:
    sys.exit(f"{path}: no synchronizer pin on rst_core_n")
with open(path, "w") as stream:
    stream.write(text)
print(f"{path}: {count} synchronizer pins cut from rst_core_n")
