"""Writes the before-and-after table of runs/eco1.rst from two signoff report.json files and
two own-check logs: python3 runs/eco1_compare.py BEFORE.json AFTER.json BEFORE.log AFTER.log [LABEL],
where LABEL names the second column (default: ECO run 12)."""
import json
import re
import sys

reports = [json.load(open(path)) for path in sys.argv[1:3]]
before, after = (report["figures"] for report in reports)
label_after = sys.argv[5] if len(sys.argv) > 5 else "ECO run 12"
checks = []
for path in sys.argv[3:5]:
    figures = {}
    for line in open(path):
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = match.group(2)
    checks.append(figures)

rows = []
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key in before or key in after:
                rows.append((f"{kind} slack, {mode}, {corner} (ps)", key, 1000.0, "{:+.1f}"))
rows += [
    ("clock slew at registers, TT (ps)", "clock_slew_ps", 1.0, "{:.1f}"),
    ("clock skew (ps)", "clock_skew_ns", 1000.0, "{:.1f}"),
    ("clock latency (ps)", "clock_latency_ns", 1000.0, "{:.1f}"),
    ("router violations", "router_violations", 1.0, "{:.0f}"),
    ("DRC violations", "drc_violations", 1.0, "{:.0f}"),
    ("static IR drop (%)", "ir_drop_pct", 1.0, "{:.2f}"),
    ("power on the workload (mW)", "power_mw", 1.0, "{:.2f}"),
    ("placed cells", "placed_cells", 1.0, "{:.0f}"),
    ("cell area (um2)", "cell_area_um2", 1.0, "{:.1f}"),
    ("wire length (um)", "wire_length_um", 1.0, "{:.0f}"),
]
lines = []
for label, key, scale, form in rows:
    values = [form.format(figures[key] * scale) if key in figures else "not measured" for figures in (before, after)]
    lines.append((label, *values))


# The worst data slew is not a figure of the report: it is read from the electrical check's item
def worst_slew(report, corner):
    for item in report["checks"]["electrical"]["items"]:
        if item["name"] == f"slew/func/{corner}":
            match = re.search(r"worst \S+ ([0-9.]+) ns", item["text"])
            if match:
                return "{:.1f}".format(float(match.group(1)) * 1000.0)
    sys.exit(f"no slew/func/{corner} item with a worst pin in a report")


for corner in ("SS", "FF"):
    lines.append((f"data slew, worst at {corner} (ps)", *(worst_slew(report, corner) for report in reports)))
for label, key in (("clock slew, worst at SS (ps), own check", "clock_slew_max_ps"),
                   ("clk_core skew (ps), own check", "clk_core_skew_ps"),
                   ("clk_core insertion delay (ps), own check", "clk_core_insertion_ps"),
                   ("SRAM clock window miss (ps), own check", "sram_clock_window_miss_ps"),
                   ("trunk wire on M6/M7 (%), own check", "clock_trunk_m6_m7_pct"),
                   ("SLVT share (%), own check", "slvt_pct")):
    lines.append((label, *(figures.get(key, "not measured") for figures in checks)))
width = [max(len(line[i]) for line in lines + [("Figure", "Run 10", label_after)]) for i in range(3)]
border = " ".join("=" * w for w in width)
print(border)
print(" ".join(text.ljust(w) for text, w in zip(("Figure", "Run 10", label_after), width)).rstrip())
print(border)
for line in lines:
    print(" ".join(text.ljust(w) for text, w in zip(line, width)).rstrip())
print(border)
