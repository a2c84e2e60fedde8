"""Kit cell models for a netlist simulation, with the LVT and SLVT names the kit's files lack."""
import os
import re
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", SEQUENTIAL_FILE,
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MODULE = re.compile(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", re.S | re.M)
PORT_DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)
STORAGE_CELL = re.compile(r"^module\s+(DFF|SDF|DHL|DLL)", re.M)
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
CLOCK_TO_OUTPUT = "0.01"      # ns, one step of the kit's 10 ps precision


def kit_files():
    files = [KIT_MODELS / name for name in KIT_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit(f"kit cell models not found: {', '.join(missing)}")
    return files


def kit_text(path):
    """A kit file's text, with a clock-to-output delay on every flop and latch."""
    text = path.read_text()
    if path.name != SEQUENTIAL_FILE:
        return text
    # Every cell in the kit has zero delay, so a flop on a short clock branch
    # (u_clock_reset/lite_divider at the trunk) would update before a chain
    # neighbour behind a clock gate and a dozen buffers has seen the same edge.
    # The delay lets every branch switch first. Hold on these paths is left to STA.
    text, count = STORAGE_OUTPUT.subn(rf"\1buf #{CLOCK_TO_OUTPUT} (\2, \3);", text)
    expected = len(STORAGE_CELL.findall(text))
    if count != expected:
        raise SystemExit(f"{path}: delayed {count} flop and latch outputs, the file has {expected} such cells")
    return text


def write_sequential(path):
    Path(path).write_text(kit_text(KIT_MODELS / SEQUENTIAL_FILE))


def kit_modules():
    """Map each RVT cell to its module text and pin directions."""
    modules = {}
    for path in kit_files():
        for match in MODULE.finditer(kit_text(path)):
            name, body = match.group(1), match.group(3)
            pins = {}
            for direction, names in PORT_DIRECTION.findall(body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            modules[name] = (match.group(0), pins)
    return modules


def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def write_variants(cells, path, modules):
    """Write a renamed copy of the RVT model for every LVT or SLVT cell used."""
    lines = ["`timescale 1ns/10ps"]
    for cell in sorted(cells):
        source = rvt_name(cell)
        if source == cell or source not in modules:
            continue
        text = modules[source][0]
        lines += ["`celldefine", text.replace(f"module {source}", f"module {cell}", 1), "`endcelldefine"]
    Path(path).write_text("\n".join(lines) + "\n")
