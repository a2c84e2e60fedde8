"""Rebase a windowed SAIF file, and add up the standard-cell power of a window from OpenSTA's reports."""
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT = 0.15                  # idle over full load, standard cells only
MIN_ANNOTATED = 0.95          # share of pins with simulated activity


# SAIF
def rebase(arguments):
    """Make the duration and low times of a trace opened at START count from START."""
    source = Path(arguments.saif)
    target = Path(arguments.out)
    scale = None
    start = None
    low_time = re.compile(r"\(T0 (\d+)\)")
    # Verilator writes a scope for every cell of the netlist. The nets at each
    # level already carry the activity, so only the testbench, the top and the
    # partitions keep their scopes.
    kept_scope = re.compile(r"^\s*\(INSTANCE\s+(urbanax_eq_tb|dut|u_partition\d+)\s*$")
    depth = 0
    skip_below = None
    with source.open() as lines, target.open("w") as out:
        for line in lines:
            before = depth
            depth += line.count("(") - line.count(")")
            if skip_below is not None:
                if depth <= skip_below:
                    skip_below = None
                continue
            if line.lstrip().startswith("(INSTANCE") and not kept_scope.match(line):
                if depth > before:
                    skip_below = before
                continue
            if scale is None and "(TIMESCALE" in line:
                match = re.search(r"\(TIMESCALE\s+(\d+)\s*([munpf]?s)\)", line)
                if not match:
                    raise SystemExit(f"FAIL: unreadable timescale in {source}: {line.strip()}")
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                scale = int(match.group(1)) * unit
                start = round(arguments.start_ns / scale)
            elif line.lstrip().startswith("(DURATION"):
                if start is None:
                    raise SystemExit(f"FAIL: {source} gives its duration before its timescale")
                duration = int(re.search(r"\d+", line).group(0))
                window = round(arguments.end_ns / scale) - start
                if abs(duration - start - window) > max(1, window // 1000):
                    raise SystemExit(f"FAIL: {source} lasts {duration * scale:.0f} ns, the window ends at "
                                     f"{arguments.end_ns:.0f} ns")
                line = line.replace(str(duration), str(duration - start), 1)
            elif "(T0 " in line:
                line = low_time.sub(lambda match: f"(T0 {max(0, int(match.group(1)) - start)})", line, count=1)
            out.write(line)
    if start is None:
        raise SystemExit(f"FAIL: {source} has no timescale")


# POWER
def standard_cells(report):
    """Standard-cell power in mW of one report_power -format json file, and its macro power."""
    data = json.loads(Path(report).read_text())
    groups = {}
    for name, value in data.items():
        if isinstance(value, dict) and "total" in value:
            groups[name.lower()] = float(value["total"])
    needed = {"sequential", "combinational", "clock", "macro", "total"}
    if not needed <= set(groups):
        raise SystemExit(f"FAIL: {report} lacks {sorted(needed - set(groups))}")
    macro = groups["macro"] + groups.get("pad", 0.0)
    return (groups["total"] - macro) * 1e3, macro * 1e3


def annotation(report):
    """Share of pins with an activity from the simulation, from report_activity_annotation."""
    counts = {}
    for line in Path(report).read_text().splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        raise SystemExit(f"FAIL: no count of unannotated pins in {report}")
    # Activities given with set_power_activity -pins are counted as "input".
    total = sum(counts.values())
    return (counts.get("saif", 0) + counts.get("input", 0)) / total if total else 0.0


def scope(arguments):
    """Print the SAIF path of the instance with the given name."""
    groups = []
    with open(arguments.saif) as lines:
        for line in lines:
            text = line.strip()
            match = re.match(r"\(INSTANCE\s+(\S+)", text)
            if match:
                groups.append(match.group(1))
                if match.group(1) == arguments.name:
                    print("/".join(name for name in groups if name))
                    return 0
            elif text.count("(") > text.count(")"):
                groups.append(None)
            elif text.count(")") > text.count("(") and groups:
                groups.pop()
    raise SystemExit(f"FAIL: no instance {arguments.name} in {arguments.saif}")


def activity(arguments):
    """Write the activity of the nets at one SAIF path as set_power_activity commands.

    OpenSTA's SAIF reader takes no net name with a hierarchy divider in it,
    and every net of the flattened netlists has one, so the activity is given
    to the pins of each net instead.
    """
    path = arguments.scope.split("/")
    stack = []
    duration = None
    period = None
    entry = re.compile(r"^\((\S+)\s+(\(.*\))\)$")
    nets = 0
    with open(arguments.saif) as lines, open(arguments.out, "w") as out:
        out.write("set ::window_missing 0\n"
                  "proc window_activity {name activity duty} {\n"
                  "  set net [get_nets -quiet $name]\n"
                  "  if {$net eq \"\"} {\n"
                  "    incr ::window_missing\n"
                  "    return\n"
                  "  }\n"
                  f"  set_power_activity -pins [get_pins -of_objects $net] -activity $activity -duty $duty "
                  f"-clock {arguments.clock}\n"
                  "}\n")
        for line in lines:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                match = re.search(r"\(TIMESCALE\s+(\d+)\s*([munpf]?s)\)", text)
                if not match:
                    raise SystemExit(f"FAIL: unreadable timescale in {arguments.saif}: {text}")
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                period = arguments.period_ns / (int(match.group(1)) * unit)
                continue
            if text.startswith("(DURATION"):
                duration = int(re.search(r"\d+", text).group(0))
                continue
            match = re.match(r"\(INSTANCE\s+(\S+)", text)
            if match:
                stack.append(match.group(1))
                continue
            if text == "(NET":
                stack.append(None)
                continue
            if text == ")":
                if stack:
                    stack.pop()
                continue
            match = entry.match(text)
            if not match or [name for name in stack if name] != path or stack[-1] is not None:
                continue
            if duration is None or period is None:
                raise SystemExit(f"FAIL: {arguments.saif} gives no timescale or duration ahead of its nets")
            fields = dict(re.findall(r"\((T0|T1|TC) (\d+)\)", match.group(2)))
            if set(fields) != {"T0", "T1", "TC"}:
                raise SystemExit(f"FAIL: {arguments.saif}: net line not understood: {text}")
            name = match.group(1).replace("\\", "")
            high, low = int(fields["T1"]), int(fields["T0"])
            duty = high / (high + low) if high + low else 0.0
            per_period = int(fields["TC"]) * period / duration
            out.write(f"window_activity {{{name}}} {per_period:.6g} {duty:.4f}\n")
            nets += 1
    if nets == 0:
        raise SystemExit(f"FAIL: no net found at {arguments.scope} in {arguments.saif}")
    return 0


def summary(arguments):
    failures = []
    figures = {}
    print(f"{'window':<10} {'level':<14} {'cells mW':>9} {'macros mW':>10} {'annotated':>9}")
    for window in ("idle", "full"):
        total = 0.0
        for report in sorted(Path(arguments.reports).glob(f"{window}.*.json")):
            level = report.name.split(".")[1]
            cells, macros = standard_cells(report)
            share = annotation(report.with_name(report.name + ".annotation"))
            total += cells
            print(f"{window:<10} {level:<14} {cells:>9.3f} {macros:>10.3f} {share:>8.1%}")
            if share < MIN_ANNOTATED:
                failures.append(f"{window} {level}: only {share:.1%} of pins have simulated activity")
        figures[window] = total
    expected = arguments.levels
    for window in ("idle", "full"):
        found = len(list(Path(arguments.reports).glob(f"{window}.*.json")))
        if found != expected:
            failures.append(f"{window}: {found} power reports, {expected} expected")
    if figures["full"] <= 0:
        failures.append("full-load power is zero")
        ratio = float("inf")
    else:
        ratio = figures["idle"] / figures["full"]
    print(f"idle standard-cell power: {figures['idle']:.3f} mW")
    print(f"full-load standard-cell power: {figures['full']:.3f} mW")
    print(f"idle / full load: {ratio:.1%} (limit {LIMIT:.0%})")
    if ratio > LIMIT:
        failures.append(f"idle power is {ratio:.1%} of full load, above {LIMIT:.0%}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("IDLE POWER " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(prog="window_report.py")
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("rebase")
    shift.add_argument("--start-ns", type=float, required=True)
    shift.add_argument("--end-ns", type=float, required=True)
    shift.add_argument("--out", required=True)
    shift.add_argument("saif")
    find = commands.add_parser("scope")
    find.add_argument("--name", default="dut")
    find.add_argument("saif")
    nets = commands.add_parser("activity")
    nets.add_argument("--scope", required=True)
    nets.add_argument("--clock", required=True)
    nets.add_argument("--period-ns", type=float, required=True)
    nets.add_argument("--out", required=True)
    nets.add_argument("saif")
    add = commands.add_parser("summary")
    add.add_argument("--levels", type=int, required=True, help="reports expected per window")
    add.add_argument("reports")
    arguments = parser.parse_args()
    if arguments.command == "rebase":
        rebase(arguments)
        return 0
    if arguments.command == "scope":
        return scope(arguments)
    if arguments.command == "activity":
        return activity(arguments)
    return summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
