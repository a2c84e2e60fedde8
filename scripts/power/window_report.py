"""Rebase a windowed SAIF file, and add up the standard-cell power of a window from OpenSTA's reports."""
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT = 0.15                  # idle over full load, standard cells only

# The simulated netlists are the routed ones, so a sound trace covers every
# net. A lost scope or a whole class of names shows as a large gap, and the
# margin is for the few nets the two tools may name apart. Clock nets, which
# set most of the idle figure, have no margin.
MIN_COVERAGE = 0.99           # share of driven and loaded nets with traced activity
WINDOWS = ("idle", "full")
INSTANCES = {"urbanax_eq": "urbanax_eq", "u_partition0": "eq_partition", "u_partition1": "eq_partition",
             "u_partition2": "eq_partition", "u_partition3": "eq_partition"}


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


def coverage(report):
    """Net counts by kind, as window_power.tcl writes them."""
    counts = {}
    for line in Path(report).read_text().splitlines():
        kind, count = line.split()
        counts[kind] = int(count)
    needed = {"traced", "constant", "unconnected", "untraced", "untraced_clock", "missing"}
    if set(counts) != needed:
        raise SystemExit(f"FAIL: {report} does not give {sorted(needed)}")
    return counts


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
    """Write the activity of the nets at one SAIF path as window_activity calls.

    OpenSTA's SAIF reader takes no net name with a hierarchy divider in it,
    and every net of the flattened netlists has one, so window_power.tcl gives
    the activity to the pins of each net instead.
    """
    path = arguments.scope.split("/")
    stack = []
    duration = None
    period = None
    entry = re.compile(r"^\((\S+)\s+(\(.*\))\)$")
    nets = 0
    with open(arguments.saif) as lines, open(arguments.out, "w") as out:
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
        print(f"no net found at {arguments.scope} in {arguments.saif}")
    return 0


def summary(arguments):
    folder = Path(arguments.reports)
    failures = []
    power = {level: dict.fromkeys(WINDOWS, 0.0) for level in INSTANCES.values()}
    print(f"{'window':<7} {'instance':<13} {'cells mW':>9} {'macros mW':>10} {'nets':>7} {'traced':>7} "
          f"{'constant':>8} {'unconnected':>11} {'untraced':>8} {'coverage':>8}")
    for window in WINDOWS:
        for instance, level in INSTANCES.items():
            report = folder / f"{window}.{instance}.json"
            if not report.is_file():
                failures.append(f"{window} {instance}: no power report")
                continue
            cells, macros = standard_cells(report)
            counts = coverage(report.with_name(report.name + ".coverage"))
            signals = counts["traced"] + counts["untraced"]
            share = counts["traced"] / signals if signals else 0.0
            nets = signals + counts["constant"] + counts["unconnected"]
            print(f"{window:<7} {instance:<13} {cells:>9.3f} {macros:>10.3f} {nets:>7} {counts['traced']:>7} "
                  f"{counts['constant']:>8} {counts['unconnected']:>11} {counts['untraced']:>8} {share:>8.2%}")
            if share < MIN_COVERAGE:
                failures.append(f"{window} {instance}: {share:.2%} of driven and loaded nets have traced "
                                f"activity, below {MIN_COVERAGE:.0%}")
            if counts["untraced_clock"]:
                failures.append(f"{window} {instance}: {counts['untraced_clock']} clock nets have no traced activity")
            if counts["missing"]:
                failures.append(f"{window} {instance}: {counts['missing']} traced nets are not in the database")
            power[level][window] += cells
    print()

    power["design"] = {window: power["urbanax_eq"][window] + power["eq_partition"][window] for window in WINDOWS}
    print(f"{'level':<22} {'idle mW':>9} {'full mW':>9} {'idle / full':>11}")
    for level, label in (("urbanax_eq", "urbanax_eq"), ("eq_partition", "eq_partition, four"), ("design", "design")):
        idle = power[level]["idle"]
        full = power[level]["full"]
        ratio = idle / full if full > 0 else None
        shown = f"{ratio:.2%}" if ratio is not None else "none"
        print(f"{label:<22} {idle:>9.3f} {full:>9.3f} {shown:>11}")
    design = power["design"]
    if design["full"] <= 0:
        failures.append("full-load power is zero, so there is no idle figure")
    elif design["idle"] > LIMIT * design["full"]:
        failures.append(f"idle power is {design['idle'] / design['full']:.2%} of full load, above {LIMIT:.0%}")
    print(f"limit: idle at most {LIMIT:.0%} of full load for the design, standard cells only")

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
    nets.add_argument("--period-ns", type=float, required=True)
    nets.add_argument("--out", required=True)
    nets.add_argument("saif")
    add = commands.add_parser("summary")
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
