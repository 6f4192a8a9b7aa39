#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PCT = 25.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOR = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def netlist_masters(path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from gate_sim import instances, read_module
    return [cell for cell, _ in instances(read_module(path, "cangas_cm"))]


# A database is read in openroad's Python, which runs this file again with --list-masters.
def database_masters(path):
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--list-masters", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"openroad did not run: {error}")
    masters = [line.split(" ", 1)[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not any(line == "MASTERS DONE" for line in result.stdout.splitlines()):
        raise RuntimeError(f"openroad could not read {path}:\n{result.stderr[-2000:]}")
    return masters


def list_masters(path):
    import openroad
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    for inst in design.getBlock().getInsts():
        print("MASTER", inst.getMaster().getName())
    print("MASTERS DONE")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells.")
    parser.add_argument("design", nargs="?", default="build/flow/final/cangas_cm.v", help="netlist (.v) or database (.odb)")
    parser.add_argument("--list-masters", metavar="ODB")
    args = parser.parse_args()
    if args.list_masters:
        list_masters(args.list_masters)
        return 0

    if not os.path.exists(args.design):
        raise RuntimeError(f"no file {args.design}")
    masters = database_masters(args.design) if args.design.endswith(".odb") else netlist_masters(args.design)

    counts = collections.Counter()
    macros = 0
    for master in masters:
        match = re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", master)
        if match is None:
            if master.startswith("fakeram"):
                macros += 1
                continue
            raise RuntimeError(f"cell {master} is neither an ASAP7 standard cell nor a macro")
        if master.startswith(PHYSICAL):
            continue
        counts[FLAVOR[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise RuntimeError(f"no standard cells in {args.design}")

    share = 100.0 * counts["SLVT"] / total
    for flavor in ("LVT", "SLVT", "RVT", "SRAM"):
        if counts[flavor]:
            print(f"{flavor:<5} {counts[flavor]:7d}  {100.0 * counts[flavor] / total:5.1f}%")
    print(f"{total} standard cells (taps, fill and decap left out), {macros} macros")
    print(f"FIGURE slvt_pct {share:.1f}")
    if share > LIMIT_PCT:
        print(f"check_vt_share: FAIL, SLVT is {share:.1f}% of the cells, over {LIMIT_PCT:.0f}%")
        return 1
    print(f"check_vt_share: PASS, SLVT {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_vt_share: FAIL, {error}")
        sys.exit(1)
