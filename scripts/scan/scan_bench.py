"""Trace the scan chains of a gate netlist, write its shift testbench, and judge the shift record."""
import argparse
import csv
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
from netlist import Design, NetlistError, read_modules  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
MACRO_MODELS = ROOT / "tb/models"
PACKAGE = ROOT / "rtl/top/urbanax_pkg.sv"

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNCHRONIZER_STAGE = re.compile(r"(^|[/.])stage[12]_reg$")   # reset_sync and sync_2ff stages
MARGIN = 128                  # pattern bits beyond the longest chain


# LIBRARY
def macro_pins():
    pins = {}
    for path in sorted(MACRO_MODELS.glob("fakeram*.sv")):
        text = path.read_text()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        pins[name] = {pin: direction for direction, pin in
                      re.findall(r"^\s*(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.M)}
    return pins


def chain_counts():
    values = {}
    for name in ("PARTITIONS", "PARTITION_SCAN_CHAINS", "TOP_SCAN_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
        if not match:
            raise SystemExit(f"FAIL: no value for {name} in {PACKAGE}")
        values[name] = int(match.group(1))
    return {"eq_partition": values["PARTITION_SCAN_CHAINS"], "top_own": values["TOP_SCAN_CHAINS"],
            "urbanax_eq": values["TOP_SCAN_CHAINS"] + values["PARTITIONS"] * values["PARTITION_SCAN_CHAINS"]}


# STRUCTURE
class Structure:
    def __init__(self, design):
        self.design = design
        self.instance_pins = {}
        for (instance, pin), net in design.pins.items():
            self.instance_pins.setdefault(instance, {})[pin] = net
        self.roots = {}

    def cell(self, instance):
        return self.design.cells[instance]

    def single_input(self, instance):
        inputs = [net for pin, net in self.instance_pins[instance].items()
                  if self.design.pin_direction(self.cell(instance), pin) == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def output(self, instance):
        outputs = [net for pin, net in self.instance_pins[instance].items()
                   if self.design.pin_direction(self.cell(instance), pin) == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def is_repeater(self, instance):
        cell = self.cell(instance)
        return bool(BUFFER.match(cell) or INVERTER.match(cell)) and self.single_input(instance) is not None

    def source(self, net):
        """Follow a net back through repeaters and clock gates to what drives it."""
        if net in self.roots:
            return self.roots[net]
        path = []
        result = None
        while result is None:
            if net in self.roots:
                result = self.roots[net]
                break
            path.append(net)
            if len(path) > 10000:
                result = "loop"
                break
            if net.startswith("1'b"):
                result = f"constant {net[3:]}"
                break
            drivers = self.design.drivers.get(net, [])
            if not drivers:
                result = "undriven"
            elif len(drivers) > 1:
                result = "several drivers"
            else:
                instance, pin = drivers[0]
                if not instance:
                    result = f"port {pin}"
                elif self.is_repeater(instance):
                    net = self.single_input(instance)
                elif CLOCK_GATE.match(self.cell(instance)) and pin == "GCLK":
                    net = self.instance_pins[instance].get("CLK", "1'bx")
                else:
                    result = instance
        for visited in path:
            self.roots[visited] = result
        return result

    def scan_loads(self, net):
        """Scan inputs and ports reached from a net through repeaters, with the inversions on the way."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.loads.get(net, []):
                if not instance:
                    reached.append(("port", pin, inversions))
                elif pin == "SI" and SCAN_FLOP.match(self.cell(instance)):
                    reached.append(("flop", instance, inversions))
                elif self.is_repeater(instance) and self.output(instance) is not None:
                    stack.append((self.output(instance), inversions + bool(INVERTER.match(self.cell(instance)))))
        return reached

    def trace(self, index):
        """Walk chain INDEX from its scan_in port; return members, inversions and faults."""
        members, faults = [], []
        inversions = 0
        net = self.design.ports.get(f"scan_in[{index}]")
        on_chain = set()
        while net is not None:
            reached = [item for item in self.scan_loads(net) if item[0] == "flop" or item[1].startswith("scan_out")]
            where = f"after {members[-1]}" if members else "at scan_in"
            if not reached:
                faults.append(f"chain {index} is cut {where} (position {len(members)}): no scan input or scan_out follows")
                break
            if len(reached) > 1:
                faults.append(f"chain {index} forks {where}: " + ", ".join(item[1] for item in reached[:4]))
                break
            kind, name, steps = reached[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {name}")
                return members, inversions, faults, name == f"scan_out[{index}]"
            if name in on_chain:
                faults.append(f"chain {index} loops back to {name}")
                break
            on_chain.add(name)
            members.append(name)
            inversions += 1
            net = self.instance_pins[name].get("QN")
        return members, inversions, faults, False


def block_of(instance, top):
    match = re.match(r"(u_partition\d+)/", instance)
    return match.group(1) if match else top


def check_structure(design, top):
    structure = Structure(design)
    faults = []
    expected = chain_counts()[top]
    ports_in = sorted(int(bit[8:-1]) for bit in design.ports if bit.startswith("scan_in["))
    ports_out = sorted(int(bit[9:-1]) for bit in design.ports if bit.startswith("scan_out["))
    if ports_in != list(range(expected)) or ports_out != list(range(expected)):
        faults.append(f"{top} has scan_in {len(ports_in)} and scan_out {len(ports_out)} bits, expected {expected}")

    chains = []
    chained = {}
    for index in range(expected):
        members, inversions, chain_faults, complete = structure.trace(index)
        faults += chain_faults
        for member in members:
            if member in chained:
                faults.append(f"{member} is on chains {chained[member]} and {index}")
            chained[member] = index

        trees = {}
        for member in members:
            root = structure.source(structure.instance_pins[member].get("CLK", "1'bx"))
            trees.setdefault(root, 0)
            trees[root] += 1
        if len(trees) > 1:
            faults.append(f"chain {index} mixes clock trees: " +
                          ", ".join(f"{root} ({count})" for root, count in sorted(trees.items())))
        for root in trees:
            if root in ("undriven", "several drivers", "loop") or root.startswith("constant"):
                faults.append(f"chain {index} has flops with a clock that is {root}")

        enables = {}
        for member in members:
            enable = structure.source(structure.instance_pins[member].get("SE", "1'bx"))
            enables[enable] = enables.get(enable, 0) + 1
        for enable, count in sorted(enables.items()):
            if enable != "port scan_en":
                faults.append(f"chain {index}: {count} scan enables come from {enable}, not from scan_en")

        blocks = sorted({block_of(member, top) for member in members})
        chains.append({"index": index, "length": len(members), "inversions": inversions, "complete": complete,
                       "trees": sorted(trees), "blocks": blocks, "first": members[:1], "last": members[-1:],
                       "members": members})

    flops = [instance for instance, cell in design.cells.items() if FLOP.match(cell)]
    # Synchronizer stages keep their plain flops and stay out of the chains.
    kept_out = {instance for instance in flops
                if SYNCHRONIZER_STAGE.search(instance) and not SCAN_FLOP.match(design.cells[instance])}
    loose = [instance for instance in flops if instance not in chained and instance not in kept_out]
    if loose:
        faults.append(f"{len(loose)} flops are on no chain, for example: " +
                      ", ".join(f"{name} ({design.cells[name]})" for name in loose[:5]))
    summary = {"flops": len(flops), "chained": len(chained), "kept_out": len(kept_out), "loose": len(loose)}
    return chains, summary, faults


# LISTING
def read_listing(path):
    """Chain lengths and, where given, member order from the stitcher's listing."""
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]
    if not rows:
        raise ValueError("empty")
    header = [name.strip().lower() for name in rows[0]]
    chain_column = next((i for i, name in enumerate(header) if name in ("chain", "chain_index", "index")), None)
    length_column = next((i for i, name in enumerate(header) if name in ("length", "flops", "size")), None)
    member_column = next((i for i, name in enumerate(header) if name in ("instance", "flop", "cell", "name")), None)
    position_column = next((i for i, name in enumerate(header) if name in ("position", "order", "bit")), None)
    if chain_column is None or (length_column is None and member_column is None):
        raise ValueError(f"unrecognised columns {rows[0]}")
    lengths, members = {}, {}
    for number, row in enumerate(rows[1:], start=2):
        match = re.search(r"(\d+)\]?$", row[chain_column].strip())
        if not match:
            raise ValueError(f"line {number}: no chain number in {row[chain_column]!r}")
        chain = int(match.group(1))
        if length_column is not None and member_column is None:
            lengths[chain] = int(row[length_column])
        else:
            position = int(row[position_column]) if position_column is not None else len(members.get(chain, []))
            name = row[member_column].strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")
            members.setdefault(chain, []).append((position, name))
    for chain, entries in members.items():
        lengths[chain] = len(entries)
        members[chain] = [name for _, name in sorted(entries)]
    return lengths, members


def compare_listing(chains, listing, level_chains, place_of):
    """Compare the traced chains with a listing."""
    lengths, members = listing
    faults = []
    compared = 0
    for chain in chains:
        place = place_of(chain)
        if place is None:
            continue
        local, prefix = place
        if local not in lengths:
            faults.append(f"listing has no chain {local} for chain {chain['index']}")
            continue
        compared += 1
        if lengths[local] != chain["length"]:
            faults.append(f"chain {chain['index']}: traced {chain['length']} flops, listing {lengths[local]}")
        elif local in members:
            traced = [name[len(prefix):] for name in chain["members"]]
            listed = members[local]
            mismatch = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), None)
            if mismatch is not None:
                faults.append(f"chain {chain['index']}: position {mismatch} is {traced[mismatch]}, "
                              f"listing has {listed[mismatch]}")
    extra = sorted(set(lengths) - set(range(level_chains)))
    if extra:
        faults.append(f"listing names chains {extra} that the level does not have")
    return compared, faults


def listing_place(module, top, counts):
    """Map a traced chain to its chain number in MODULE's listing and the path prefix of its flops."""
    own = counts["top_own"]
    if module == "eq_partition" and top == "urbanax_eq":
        def place(chain):
            if chain["index"] < own or len(chain["blocks"]) != 1:
                return None
            return (chain["index"] - own) % counts["eq_partition"], chain["blocks"][0] + "/"
    elif module == "urbanax_eq":
        def place(chain):
            return (chain["index"], "") if chain["index"] < own else None
    else:
        def place(chain):
            return chain["index"], ""
    return place


# BENCH
def split_jobs(chains, count):
    """Deal the chains to simulation jobs, longest first, to even out their switching."""
    jobs = [[] for _ in range(min(count, len(chains)))]
    load = [0] * len(jobs)
    for chain in sorted(chains, key=lambda chain: -chain["length"]):
        job = load.index(min(load))
        jobs[job].append(chain["index"])
        load[job] += chain["length"]
    return [sorted(job) for job in jobs]


def write_patterns(width, jobs, cycles, folder, seed):
    # Chains of other jobs are held at 0, so their flops settle and cost no events.
    generator = random.Random(seed)
    for number, job in enumerate(jobs):
        rows = []
        for _ in range(cycles):
            bits = ["0"] * width
            for index in job:
                bits[width - 1 - index] = generator.choice("01")
            rows.append("".join(bits))
        (folder / f"job{number}").mkdir(exist_ok=True)
        (folder / f"job{number}" / "pattern.mem").write_text("\n".join(rows) + "\n")


def write_bench(design, top, clock, held, cycles, folder):
    ports = design.top
    width = len(ports.bits("scan_in"))

    connections = []
    for port in ports.ports:
        direction = ports.directions.get(port, "input")
        size = len(ports.bits(port))
        if port == clock:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in held:
            value = f"{size}'b{held[port] * size}"
        else:
            value = f"{size}'b0"
        connections.append(f"    .{port}({value})")

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam CYCLES = {cycles};
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:CYCLES-1];
  integer cycle;
  integer record;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  // Each line holds the bits driven in this cycle and scan_out as left by the
  // previous edge, so a chain of L flops returns line c's input on line c+L.
  initial begin
    $readmemb("pattern.mem", pattern);
    record = $fopen("shift.record", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #2 scan_in = pattern[cycle];
      $fdisplay(record, "%b %b", scan_in, scan_out);
      #3 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fdisplay(record, "end");
    $fclose(record);
    $finish;
  end
endmodule
"""
    (folder / "scan_shift_tb.v").write_text(text)


def bench(arguments):
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    modules = cell_models.kit_modules()
    cell_pins = {name: pins for name, (_, pins) in modules.items()}
    cell_pins.update(macro_pins())
    netlist_modules = read_modules(arguments.netlist)
    variants = set()
    for module in netlist_modules.values():
        for cell, _, _ in module.instances:
            if cell not in netlist_modules and cell_models.rvt_name(cell) != cell:
                variants.add(cell)
    for cell in variants:
        if cell_models.rvt_name(cell) in cell_pins:
            cell_pins[cell] = cell_pins[cell_models.rvt_name(cell)]
    design = Design(netlist_modules, arguments.top, cell_pins)
    if design.unknown:
        raise SystemExit(f"no model for cells: {', '.join(sorted(design.unknown)[:10])}")
    cell_models.write_variants(variants, folder / "cell_variants.v", modules)
    cell_models.write_sequential(folder / "sequential.v")

    chains, summary, faults = check_structure(design, arguments.top)

    notes = []
    counts = chain_counts()
    for path in arguments.netlist:
        listing = Path(path).parent / "scan_chains.tsv"
        if not listing.is_file():
            notes.append(f"no listing beside {path}, none compared")
            continue
        with open(path) as handle:
            module = next((match.group(1) for line in handle if (match := re.match(r"module\s+(\w+)", line))), None)
        if module not in ("eq_partition", "urbanax_eq"):
            faults.append(f"listing {listing} belongs to an unknown module {module}")
            continue
        try:
            parsed = read_listing(listing)
        except (ValueError, OSError) as error:
            faults.append(f"listing {listing} unreadable: {error}")
            continue
        compared, listing_faults = compare_listing(chains, parsed, counts[module],
                                                   listing_place(module, arguments.top, counts))
        faults += listing_faults
        notes.append(f"listing {listing.resolve()}: {compared} chains compared")

    held = dict(item.split("=") for item in arguments.hold)
    cycles = max([chain["length"] for chain in chains] + [summary["chained"] // max(len(chains), 1)]) + MARGIN
    shifted = chains
    if arguments.chains:
        wanted = {int(index) for index in arguments.chains.split(",")}
        if not wanted <= {chain["index"] for chain in chains}:
            raise SystemExit(f"FAIL: --chains {arguments.chains} names chains that {arguments.top} does not have")
        shifted = [chain for chain in chains if chain["index"] in wanted]
    jobs = split_jobs(shifted, arguments.jobs)
    write_patterns(len(chains), jobs, cycles, folder, arguments.seed)
    write_bench(design, arguments.top, arguments.clock, held, cycles, folder)
    (folder / "chains.json").write_text(json.dumps({"top": arguments.top, "cycles": cycles, "jobs": jobs,
                                                    "summary": summary,
                                                    "faults": faults, "notes": notes, "chains": chains}, indent=1))
    print(f"structure: {summary['flops']} flops, {summary['chained']} on chains, "
          f"{summary['kept_out']} synchronizer stages kept out, {summary['loose']} on no chain")
    for note in notes:
        print(f"note: {note}")
    print(f"bench: {cycles} shift cycles in {len(jobs)} jobs, {len(variants)} renamed cell models, "
          f"{len(shifted)} of {len(chains)} chains shifted")


# JUDGE
def judge(arguments):
    folder = Path(arguments.out)
    data = json.loads((folder / "chains.json").read_text())
    width = len(data["chains"])
    inputs, outputs = {}, {}
    for number, job in enumerate(data["jobs"]):
        record = folder / f"job{number}" / "shift.record"
        lines = record.read_text().split("\n") if record.is_file() else []
        if "end" not in lines:
            print(f"FAIL: {record} is missing or incomplete")
            return 1
        lines = lines[:lines.index("end")]
        if len(lines) != data["cycles"] or any(len(line.split()) != 2 for line in lines):
            print(f"FAIL: {record} has {len(lines)} lines, {data['cycles']} expected")
            return 1
        for index in job:
            inputs[index] = "".join(line.split()[0][width - 1 - index] for line in lines)
            outputs[index] = "".join(line.split()[1][width - 1 - index] for line in lines)
    flip = str.maketrans("01", "10")

    faults = list(data["faults"])
    print(f"{'chain':>5} {'flops':>6} {'measured':>8} {'inverts':>7}  {'block':<14} clock tree")
    for chain in data["chains"]:
        index, length = chain["index"], chain["length"]
        if index not in inputs:
            continue
        given, seen = inputs[index], outputs[index]
        measured = None
        inverted = None
        for delay in range(0, data["cycles"] - MARGIN + 1):
            tail = seen[delay:]
            if tail == given[:len(tail)]:
                measured, inverted = delay, False
                break
            if tail == given[:len(tail)].translate(flip):
                measured, inverted = delay, True
                break
        unknown = sum(bit not in "01" for bit in seen[length:]) if length else len(seen)
        expect_inverted = chain["inversions"] % 2 == 1
        shown = "none" if measured is None else str(measured)
        print(f"{index:>5} {length:>6} {shown:>8} {('yes' if inverted else 'no') if measured is not None else '-':>7}  "
              f"{','.join(chain['blocks']) or '-':<14} {', '.join(chain['trees']) or '-'}")
        if unknown:
            faults.append(f"chain {index}: scan_out is X or Z in {unknown} of the {len(seen) - length} checked cycles")
        if measured is None:
            faults.append(f"chain {index}: the pattern never appears at scan_out[{index}]")
        elif measured != length:
            faults.append(f"chain {index}: the pattern appears after {measured} cycles, the chain has {length} flops")
        elif inverted != expect_inverted:
            faults.append(f"chain {index}: scan_out is {'inverted' if inverted else 'true'}, "
                          f"{chain['inversions']} inversions on the path expect the opposite")

    summary = data["summary"]
    print(f"flops: {summary['flops']}, on chains {summary['chained']}, "
          f"synchronizer stages kept out {summary['kept_out']}, on no chain {summary['loose']}")
    for note in data["notes"]:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    # A run on chosen chains is never reported as a pass of the whole level.
    verdict = "FAIL" if faults else "PASS"
    if len(inputs) < width:
        verdict += " on chains " + ",".join(str(index) for index in sorted(inputs)) + " only"
    print("SCAN SHIFT " + verdict)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(prog="scan_bench.py")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--top", required=True, choices=["eq_partition", "urbanax_eq"])
    make.add_argument("--clock", required=True)
    make.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--jobs", type=int, default=4)
    make.add_argument("--chains", default="", help="comma-separated chain numbers to shift; all by default")
    make.add_argument("--out", required=True)
    make.add_argument("netlist", nargs="+")
    check = commands.add_parser("judge")
    check.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "bench":
            bench(arguments)
            return 0
        return judge(arguments)
    except NetlistError as error:
        print(f"FAIL: netlist: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
