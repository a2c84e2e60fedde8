#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# TARGETS
# The specification's clock targets, in ps, at every corner and mode.
TOP_INSERTION = 350.0
PARTITION_INSERTION = 595.0
GATE_ARRIVAL = 150.0
REGION_SKEW = 80.0
DOMAIN_SKEW = 100.0
LITE_INSERTION = 420.0
LITE_SKEW = 80.0

TOP_REGIONS = ("core", "lite", "dfe")
LITE_DIVIDER = "u_clock_reset/lite_divider"


class ReportError(Exception):
    pass


def read_rows(path, width):
    if not path.is_file():
        raise ReportError(f"{path} does not exist")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != width:
                raise ValueError
            late, early = float(fields[2]), float(fields[3])
            rows.append((fields[0], fields[1], (late + early) / 2, late - early, fields[4]))
        except ValueError:
            raise ReportError(f"{path} line {number} not understood: {line!r}")
    if not rows:
        raise ReportError(f"{path} is empty")
    return rows


class Table:
    def __init__(self):
        self.misses = 0
        print(f"{'mode':6} {'corner':6} {'figure':44} {'limit':>7} {'value':>8}  verdict  (ps)")

    def row(self, mode, corner, figure, value, limit=None):
        if limit is None:
            verdict = ""
        elif value <= limit:
            verdict = "PASS"
        else:
            verdict = "FAIL"
            self.misses += 1
        shown = "-" if limit is None else f"{limit:.0f}"
        print(f"{mode:6} {corner:6} {figure:44} {shown:>7} {value:8.1f}  {verdict}")

    def error(self, mode, corner, message):
        self.misses += 1
        print(f"{mode:6} {corner:6} FAIL  {message}")


def spread(latencies):
    return max(latencies) - min(latencies)


def flat_figures(table, mode, corner, folder):
    sinks = read_rows(folder / "clock_sinks.txt", 5)
    gates = read_rows(folder / "clock_gates.txt", 5)
    # The lite divider's clock pin is the root of lite_clk, not a sink of the
    # core_clk window, so it is shown on a row of its own.
    regions = {}
    divider = []
    for region, _, latency, _, pin in sinks:
        if region == "core" and LITE_DIVIDER in pin:
            divider.append(latency)
            continue
        regions.setdefault(region, []).append(latency)
    if len(divider) != 1:
        raise ReportError(f"{len(divider)} lite divider clock pins found, 1 expected")
    if "other" in regions:
        stray = [pin for region, _, _, _, pin in sinks if region == "other"]
        raise ReportError(f"{len(stray)} sinks under no known clock root, such as {stray[0]}")
    partitions = sorted(region for region in regions if region not in TOP_REGIONS)
    if "core" not in regions or "lite" not in regions or not partitions:
        raise ReportError(f"sinks found only in {sorted(regions)}")

    # TOP REGISTERS
    table.row(mode, corner, f"top insertion ({len(regions['core'])} sinks)", max(regions["core"]), TOP_INSERTION)
    table.row(mode, corner, "top skew", spread(regions["core"]), REGION_SKEW)

    # PARTITIONS, FROM THE CLOCK PORT
    for partition in partitions:
        table.row(mode, corner, f"{partition} insertion ({len(regions[partition])} sinks)",
                  max(regions[partition]), PARTITION_INSERTION)
        table.row(mode, corner, f"{partition} skew", spread(regions[partition]), REGION_SKEW)

    # REGIONAL GATES
    regional = [gate for gate in gates if gate[0] != "-"]
    if sorted(gate[0] for gate in regional) != partitions:
        raise ReportError(f"regional gates drive {sorted(gate[0] for gate in regional)}, "
                          f"partitions are {partitions}")
    for drives, _, latency, _, name in sorted(gates):
        if drives != "-":
            table.row(mode, corner, f"gate {name.split('/')[-2]} ({drives})", latency, GATE_ARRIVAL)
    for drives, _, latency, _, name in sorted(gates, key=lambda gate: gate[4]):
        if drives == "-":
            table.row(mode, corner, f"gate {name.removesuffix('/gate_cell')}", latency)

    # WHOLE DOMAIN
    domain = regions["core"] + [latency for partition in partitions for latency in regions[partition]]
    table.row(mode, corner, f"core domain skew ({len(domain)} sinks)", spread(domain), DOMAIN_SKEW)

    # LITE AND FRONT-END CLOCKS
    table.row(mode, corner, "lite divider, root of lite_clk", divider[0])
    table.row(mode, corner, f"lite insertion ({len(regions['lite'])} sinks)", max(regions["lite"]), LITE_INSERTION)
    table.row(mode, corner, "lite skew", spread(regions["lite"]), LITE_SKEW)
    if "dfe" in regions:
        table.row(mode, corner, f"dfe insertion ({len(regions['dfe'])} sinks)", max(regions["dfe"]))
        table.row(mode, corner, "dfe skew", spread(regions["dfe"]))


def partition_figures(table, mode, corner, folder):
    sinks = read_rows(folder / "clock_sinks.txt", 5)
    latencies = [latency for _, _, latency, _, _ in sinks]
    table.row(mode, corner, f"partition alone insertion ({len(latencies)} sinks)", max(latencies), PARTITION_INSERTION)
    table.row(mode, corner, "partition alone skew", spread(latencies), REGION_SKEW)


def main():
    parser = argparse.ArgumentParser(prog="clock_report.py")
    parser.add_argument("out", type=Path, help="the folder written by scripts/sta_sessions.py")
    arguments = parser.parse_args()

    try:
        path = arguments.out / "sessions.json"
        if not path.is_file():
            raise ReportError(f"{path} does not exist; run scripts/sta_sessions.py first")
        record = json.loads(path.read_text())
        if record["inputs"]["clocks"] != "propagated":
            raise ReportError("the sessions ran with ideal clocks, so there is no clock tree to report")
    except (ReportError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL  clock_report  {error}")
        return 1

    print("Latency is the arrival of the active edge at each sink, counted from the clock's source port and taken")
    print("midway between its early and late figures, which differ by the derates. Skew is the spread of those latencies.")
    table = Table()
    for mode in record["modes"]:
        for corner in record["corners"]:
            for level, figures in (("flat", flat_figures), ("partition", partition_figures)):
                name = f"{level}/{mode}/{corner}"
                code = record["sessions"].get(name, "missing")
                try:
                    if code != 0:
                        raise ReportError(f"{name} session exited with {code}")
                    figures(table, mode, corner, arguments.out / level / mode / corner)
                except ReportError as error:
                    table.error(mode, corner, f"{level}: {error}")

    print()
    print(f"clock report: {'PASS' if table.misses == 0 else f'FAIL ({table.misses} figures over or not measured)'}")
    return 1 if table.misses else 0


if __name__ == "__main__":
    sys.exit(main())
