#!/usr/bin/env python3
import collections
import glob
import re
import sys

import klayout.db as db


def router_markers(path):
    markers = []
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if not line.startswith("violation type:"):
            continue
        kind = line.split(":", 1)[1].strip()
        box = lines[index + 2]
        numbers = [float(x) for x in re.findall(r"[\d.]+", box.split("on Layer")[0])]
        if len(numbers) != 4:
            raise SystemExit("unparsed marker line: %s" % box)
        markers.append((kind, box.split()[-1], (numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2))
    if not markers:
        raise SystemExit("no marker in %s" % path)
    return markers


# A window's extent is taken as the box round its V1 to V4 shapes, which the window clips. Over a
# macro that box is smaller than the window, so the count of sites inside is a lower bound.
def windows(folder):
    found = []
    for path in glob.glob(folder + "/window*.gds"):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer in (21, 25, 35, 45):
            index = layout.find_layer(layer, 0)
            if index is not None:
                box += top.bbox(index)
        if box.empty():
            raise SystemExit("no V1 to V4 shape in %s" % path)
        box = box.to_dtype(layout.dbu)
        found.append((box.left, box.bottom, box.right, box.top))
    if not found:
        raise SystemExit("no window in %s" % folder)
    return found


def deck_markers(folder):
    markers = []
    for line in open(folder + "/violations.txt"):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit("unparsed deck line: %s" % line.strip())
        markers.append((fields[0], *map(float, fields[1:])))
    return markers


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: marker_sites.py MARKERS.drc SIGNOFF_RUN/drc [more drc folders]")
    markers = router_markers(sys.argv[1])
    drawn = []
    deck = []
    for folder in sys.argv[2:]:
        drawn += windows(folder)
        deck += deck_markers(folder)
    distinct = {(round((x1 + x2) / 2), round((y1 + y2) / 2)) for x1, y1, x2, y2 in drawn}
    print("%d router markers, %d windows drawn in %d runs (%d distinct), %d deck markers" % (
        len(markers), len(drawn), len(sys.argv) - 2, len(distinct), len(deck)))
    for margin in (0.0, 1.0):
        inside = [m for m in markers
                  if any(x1 + margin <= m[2] <= x2 - margin and y1 + margin <= m[3] <= y2 - margin
                         for x1, y1, x2, y2 in drawn)]
        rules = collections.Counter()
        near = 0
        for kind, layer, x, y in inside:
            hits = {rule for rule, x1, y1, x2, y2 in deck
                    if x1 - 0.05 <= x <= x2 + 0.05 and y1 - 0.05 <= y <= y2 + 0.05}
            if hits:
                near += 1
                rules.update(hits)
        print("at least %.1f um inside a window: %d markers, %d with a deck marker within 50 nm %s" % (
            margin, len(inside), near, dict(rules)))


if __name__ == "__main__":
    main()
