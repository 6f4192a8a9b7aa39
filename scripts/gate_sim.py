import glob
import os
import re
import subprocess

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_OF_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "always", "initial", "parameter", "localparam"}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# NETLIST
def read_module(path, top):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no module {top}")
    return match.group(1)


def ports(module_text):
    """Ports of the module in declaration order: name -> (direction, msb, lsb), msb None for a scalar."""
    found = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, module_text, re.M):
        for name in names.split(","):
            name = plain(name)
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise CheckError(f"port declaration not understood: {name}")
            found[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not found:
        raise CheckError("no port declarations found in the top module")
    return found


def instances(module_text):
    """Cell type and plain instance name of every instantiation."""
    pattern = r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\("
    return [(cell, plain(name)) for cell, name in re.findall(pattern, module_text, re.M) if cell not in KEYWORDS]


# CELL MODELS
# Yosys turns each Liberty cell function into a model. Clock gates have no function there, so
# the kit's other ICG sizes take the project's ICGx1 model under their own name.
def module_names(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", stream.read(), re.M))


def build_models(cell_types, work_dir, model_dir, log):
    vts = set()
    for cell in cell_types:
        match = re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", cell)
        if match:
            vts.add(VT_OF_SUFFIX[match.group(1)])
    libs = []
    for vt in sorted(vts):
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt} typical Liberty file in {LIB_DIR}, found {len(found)}")
            libs.append(found[0])

    os.makedirs(work_dir, exist_ok=True)
    cell_models = os.path.join(work_dir, "cell_models.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {cell_models}"
    run(["yosys", "-q", "-p", script], os.path.join(work_dir, "models.log"), 900)
    files = [cell_models]

    known = module_names(cell_models)
    own = sorted(glob.glob(os.path.join(model_dir, "*.v")))
    for path in own:
        known |= module_names(path)
    files += own

    gate_model = os.path.join(model_dir, "ICGx1_ASAP7_75t_L.v")
    extra = []
    for cell in sorted(cell_types):
        if cell in known or not re.fullmatch(r"ICGx\w+_ASAP7_75t_(L|SL|R)", cell):
            continue
        if not os.path.exists(gate_model):
            raise CheckError(f"no clock-gate model {gate_model}")
        with open(gate_model) as stream:
            text = stream.read()
        extra.append(re.sub(r"\bICGx1_ASAP7_75t_L\b", cell, text))
        known.add(cell)
    if extra:
        gates = os.path.join(work_dir, "clock_gate_models.v")
        with open(gates, "w") as stream:
            stream.write("\n".join(extra))
        files.append(gates)

    missing = sorted(set(cell_types) - known)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    log(f"models: {len(libs)} Liberty files, {len(own)} own models, {len(extra)} clock-gate copies")
    return files


# SIMULATION
def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log_path}:\n" + "\n".join(tail))
    with open(log_path) as log:
        return log.read()


def icarus(files, top, work_dir, timeout):
    binary = os.path.join(work_dir, "sim.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", top] + files, os.path.join(work_dir, "compile.log"), timeout)
    return run(["vvp", "-n", binary], os.path.join(work_dir, "sim.log"), timeout)


def declaration(name, msb, lsb, kind):
    width = f"[{msb}:{lsb}] " if msb is not None else ""
    return f"  {kind} {width}{name};"
