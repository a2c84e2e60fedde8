"""Plain Verilog models, written from the Liberty functions, for the cells of a netlist."""
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIBRARY_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)


# LIBERTY
def library_files():
    files = []
    for threshold in THRESHOLDS.values():
        for group in GROUPS:
            found = sorted(LIBRARY_FOLDER.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"FAIL: no typical Liberty file for {group} {threshold} in {LIBRARY_FOLDER}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    """Index just past the brace that closes the group opened at START."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return start + match.end()
    raise SystemExit("FAIL: unbalanced Liberty group")


def groups(text, kind):
    """Yield (arguments, body) of each top-level group of KIND in TEXT."""
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*{{", text):
        end = block_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_cells(wanted):
    cells = {}
    for path in library_files():
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            end = block_end(text, match.end() - 1)
            cells[name] = text[match.end():end - 1]
    return cells


# EXPRESSIONS
def verilog_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    # Liberty also writes AND as juxtaposition.
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    if re.search(r"[^\w\s()&|^~']", text):
        raise SystemExit(f"FAIL: unreadable Liberty function {function!r}")
    return text


# MODELS
def model(name, body):
    pins = {}
    functions = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        pins[pin] = direction
        function = attribute(pin_body, "function")
        if function:
            functions[pin] = function
    ports = sorted(pins)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]} {pin};")

    flops = list(groups(body, "ff"))
    latches = list(groups(body, "latch"))
    if "clock_gating_integrated_cell" in body:
        kind = attribute(body, "clock_gating_integrated_cell")
        if kind != "latch_posedge_precontrol":
            raise SystemExit(f"FAIL: {name}: clock gate of kind {kind}")
        enables = [pin for pin, pin_body in groups(body, "pin") if "clock_gate_enable_pin" in pin_body
                   or "clock_gate_test_pin" in pin_body]
        clock = next(pin for pin, pin_body in groups(body, "pin") if "clock_gate_clock_pin" in pin_body)
        output = next(pin for pin, pin_body in groups(body, "pin") if "clock_gate_out_pin" in pin_body)
        lines += ["  reg enable_latched;",
                  "  always_latch begin",
                  f"    if (!{clock}) enable_latched = {' | '.join(enables)};",
                  "  end",
                  f"  assign {output} = {clock} & enable_latched;"]
        functions = {}
    for arguments, ff_body in flops:
        state, inverse = [word.strip() for word in arguments.split(",")]
        clocked = verilog_expression(attribute(ff_body, "clocked_on"))
        following = verilog_expression(attribute(ff_body, "next_state"))
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        both = attribute(ff_body, "clear_preset_var1")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clocked = {clocked};"]
        events = ["posedge clocked"]
        branches = []
        if clear and preset and both not in ("L", "H"):
            raise SystemExit(f"FAIL: {name}: clear and preset together give {both}")
        if clear and preset and both == "H":
            lines.append(f"  wire preset_on = {verilog_expression(preset)};")
            events.append("posedge preset_on")
            branches.append(f"if (preset_on) {state} <= 1'b1;")
        if clear:
            lines.append(f"  wire clear_on = {verilog_expression(clear)};")
            events.append("posedge clear_on")
            branches.append(f"if (clear_on) {state} <= 1'b0;")
        if preset and not (clear and both == "H"):
            lines.append(f"  wire preset_on = {verilog_expression(preset)};")
            events.append("posedge preset_on")
            branches.append(f"if (preset_on) {state} <= 1'b1;")
        branches.append(f"{state} <= {following};")
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines.append("    " + "\n    else ".join(branches))
        lines.append("  end")
    for arguments, latch_body in latches:
        state, inverse = [word.strip() for word in arguments.split(",")]
        enable = verilog_expression(attribute(latch_body, "enable"))
        data = verilog_expression(attribute(latch_body, "data_in"))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  "  always_latch begin", f"    if ({enable}) {state} = {data};", "  end"]
    for pin, function in sorted(functions.items()):
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    if pins and not functions and not flops and not latches and "clock_gating_integrated_cell" not in body:
        raise SystemExit(f"FAIL: {name}: no function in Liberty")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="liberty_models.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()

    used = set()
    for path in arguments.netlist:
        used |= set(CELL_NAME.findall(Path(path).read_text()))
    physical = {cell for cell in used if re.match(r"(TAPCELL|FILLER|DECAP)", cell)}
    cells = read_cells(used - physical)
    missing = sorted(used - physical - set(cells))
    if missing:
        raise SystemExit(f"FAIL: no typical Liberty cell for {', '.join(missing[:10])}")

    text = ["`timescale 1ns / 1ps"]
    text += [f"module {cell};\nendmodule" for cell in sorted(physical)]
    text += [model(name, body) for name, body in sorted(cells.items())]
    Path(arguments.out).write_text("\n\n".join(text) + "\n")
    print(f"models: {len(cells)} cells from Liberty, {len(physical)} physical-only cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
