#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

AGING = 1.07
OCV = 0.05
TYPICAL_VIEW = 0.10
CLOCK_TRANSITION_PS = 60.0
DATA_TRANSITION_PS = 120.0
TRUNK_LAYERS = ("M6", "M7")
POWER_LAYERS = ("M8", "M9")

CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_FLAVORS = ("LVT", "SLVT")
CORNERS = ("SS", "FF")
MACROS = ("fakeram7_256x256", "fakeram7_256x32", "fakeram7_2048x39", "fakeram_256x128")

TIME_UNITS_PS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class GradeError(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except OSError as error:
        raise GradeError(f"cannot read {path}: {error}")


def liberty_files(lib_dir):
    files = []
    for vt in VT_FLAVORS:
        for corner in CORNERS:
            for group in CELL_GROUPS:
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
                found = [path for path in found if not path.name.endswith("250407.lib.gz")]
                if not found:
                    raise GradeError(f"no {group} {vt} {corner} Liberty in {lib_dir}")
                files.append(found[0])
    for macro in MACROS:
        files.append(lib_dir / f"{macro}.lib")
    return files


def tightest_transition(path):
    """Smallest max_transition (default or on a pin) of one Liberty file, in ps."""
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    if not unit or unit.group(1) not in TIME_UNITS_PS:
        raise GradeError(f"{path}: no time_unit that can be read")
    scale = TIME_UNITS_PS[unit.group(1)]
    default = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)\s*;", text)
    if not default:
        raise GradeError(f"{path}: no default_max_transition")
    values = [float(default.group(1))]
    values += [float(value) for value in re.findall(r"\bmax_transition\s*:\s*([0-9.eE+-]+)\s*;", text)]
    return min(values) * scale


def routing_layers(tech_lef):
    text = read_text(tech_lef)
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) != "ROUTING":
            continue
        direction = re.search(r"\bDIRECTION\s+(\S+)\s*;", body)
        if not direction:
            raise GradeError(f"{tech_lef}: routing layer {name} has no direction")
        layers[name] = direction.group(1)
    return layers


def main():
    parser = argparse.ArgumentParser(description="Write the ten-year grade from the installed ASAP7 kit.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)

    try:
        transitions = {path.name: tightest_transition(path) for path in liberty_files(platform / "lib" / "NLDM")}
        layers = routing_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
    except GradeError as error:
        print(f"grade: {error}", file=sys.stderr)
        return 1

    missing = [name for name in TRUNK_LAYERS + POWER_LAYERS if name not in layers]
    if missing:
        print(f"grade: the technology LEF has no routing layer {', '.join(missing)}", file=sys.stderr)
        return 1
    if layers[TRUNK_LAYERS[0]] == layers[TRUNK_LAYERS[1]]:
        print(f"grade: trunk layers {' and '.join(TRUNK_LAYERS)} run the same way", file=sys.stderr)
        return 1

    kit_limit = min(transitions.values())
    kit_file = min(transitions, key=transitions.get)
    clock_transition = min(CLOCK_TRANSITION_PS, kit_limit)
    data_transition = min(DATA_TRANSITION_PS, kit_limit)
    late_aged = (1 + OCV) * AGING
    macro_late = 1 + TYPICAL_VIEW

    lines = [
        f"# tightest kit transition limit {kit_limit:g} ps ({kit_file})",
        f"set grade_clock_transition {clock_transition:g}",
        f"set grade_data_transition {data_transition:g}",
        f"set grade_trunk_layers {{{' '.join(TRUNK_LAYERS)}}}",
        f"set grade_power_layers {{{' '.join(POWER_LAYERS)}}}",
        f"set grade_typical_macros {{{' '.join(MACROS)}}}",
        "",
        "# SIGNOFF_ROLE, else the corner's name, from the Tcl globals or the environment",
        "proc grade_role {} {",
        "  foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {",
        "    if {[info exists ::$name]} {",
        "      set value [set ::$name]",
        "    } elseif {[info exists ::env($name)]} {",
        "      set value $::env($name)",
        "    } else {",
        "      continue",
        "    }",
        "    switch -nocase -glob -- $value {",
        "      slow - SS* - WC* { return slow }",
        "      typical - TT* - TC* { return typical }",
        "      fast - FF* - BC* { return fast }",
        "    }",
        '    error "grade_role: $name is $value, which names no role"',
        "  }",
        '  error "grade_role: set SIGNOFF_ROLE to slow, typical or fast"',
        "}",
        "",
        "proc grade_derates {role} {",
        "  if {$role ni {slow typical fast}} {",
        '    error "grade_derates: unknown role $role"',
        "  }",
        f"  set_timing_derate -early -cell_delay {1 - OCV:.4f}",
        f"  set_timing_derate -early -net_delay {1 - OCV:.4f}",
        f"  set_timing_derate -late -cell_delay {1 + OCV:.4f}",
        f"  set_timing_derate -late -net_delay {1 + OCV:.4f}",
        "",
        "  # aging",
        "  if {$role eq \"slow\"} {",
        f"    set_timing_derate -late -cell_delay {late_aged:.4f}",
        "  } elseif {$role eq \"fast\"} {",
        f"    set_timing_derate -late -clock -cell_delay {late_aged:.4f}",
        "  }",
        "",
        "  # macros with a typical view only",
        f"  set late [expr {{$role eq \"slow\" ? {macro_late * AGING:.4f} : {macro_late:.4f}}}]",
        "  foreach macro $::grade_typical_macros {",
        "    set cells [get_lib_cells -quiet */$macro]",
        "    if {![llength $cells]} {",
        '      error "grade_derates: no Liberty cell $macro is loaded"',
        "    }",
        f"    set_timing_derate -early -cell_delay {1 - TYPICAL_VIEW:.4f} $cells",
        "    set_timing_derate -late -cell_delay $late $cells",
        "  }",
        "}",
        "",
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"grade: clock {clock_transition:g} ps, data {data_transition:g} ps, late cells {late_aged:.4f}, "
          f"trunk {'/'.join(TRUNK_LAYERS)} -> {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
