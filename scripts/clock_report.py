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

# Clock pins by name: a register's CLK and an SRAM's clk. The insertion
# targets name flops, and the plan clocks the ring SRAMs about 60 ps ahead
# of the top flops (doc/plan.rst, Clock), so the insertion and skew figures
# are the flops', and each SRAM's lead over its region's flops is shown on
# a row of its own, with the skew that the SRAMs and flops span together.
FLOP_CLOCK_PIN = "CLK"
SRAM_CLOCK_PIN = "clk"
SRAM_LEAD_PLAN = 60.0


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


def split_sinks(sinks):
    # Flops and SRAMs of each region; a clock pin of another name stops the
    # report, since it would be counted in neither.
    flops, srams = {}, {}
    for region, _, latency, _, pin in sinks:
        name = pin.rsplit("/", 1)[-1]
        if name == FLOP_CLOCK_PIN:
            flops.setdefault(region, []).append((latency, pin))
        elif name == SRAM_CLOCK_PIN:
            srams.setdefault(region, []).append((latency, pin))
        else:
            raise ReportError(f"clock pin {pin} is neither a register's {FLOP_CLOCK_PIN} nor an SRAM's {SRAM_CLOCK_PIN}")
    return flops, srams


def sram_rows(table, mode, corner, label, flops, srams):
    # Each SRAM's lead over the mean of its region's flops (the plan's about
    # 60 ps), and the spread of flops and SRAMs together, for reference.
    mean = sum(flops) / len(flops)
    for latency, pin in sorted(srams, key=lambda sram: sram[1]):
        # u_ring0/u_ram/clk gives u_ring0, u_partition0/u_burst_sram/u_macro/clk u_burst_sram
        parts = pin.split("/")[:-2]
        name = "/".join(parts[1:] if parts[0] == label else parts)
        table.row(mode, corner, f"{label} SRAM {name} lead", mean - latency)
    if srams:
        table.row(mode, corner, f"{label} skew with its {len(srams)} SRAMs",
                  spread(flops + [latency for latency, _ in srams]))


def flat_figures(table, mode, corner, folder):
    sinks = read_rows(folder / "clock_sinks.txt", 5)
    gates = read_rows(folder / "clock_gates.txt", 5)
    # The lite divider's clock pin is the root of lite_clk, not a sink of the
    # core_clk window, so it is shown on a row of its own.
    flops, srams = split_sinks(sinks)
    regions = {}
    divider = []
    for region, pins in flops.items():
        for latency, pin in pins:
            if region == "core" and LITE_DIVIDER in pin:
                divider.append(latency)
                continue
            regions.setdefault(region, []).append(latency)
    if len(divider) != 1:
        raise ReportError(f"{len(divider)} lite divider clock pins found, 1 expected")
    if "other" in regions or "other" in srams:
        stray = [pin for region, _, _, _, pin in sinks if region == "other"]
        raise ReportError(f"{len(stray)} sinks under no known clock root, such as {stray[0]}")
    if set(srams) - set(regions):
        raise ReportError(f"SRAMs in {sorted(set(srams) - set(regions))}, which has no flops")
    partitions = sorted(region for region in regions if region not in TOP_REGIONS)
    if "core" not in regions or "lite" not in regions or not partitions:
        raise ReportError(f"sinks found only in {sorted(regions)}")

    # TOP REGISTERS
    table.row(mode, corner, f"top insertion ({len(regions['core'])} flops)", max(regions["core"]), TOP_INSERTION)
    table.row(mode, corner, "top skew", spread(regions["core"]), REGION_SKEW)
    sram_rows(table, mode, corner, "top", regions["core"], srams.get("core", []))

    # PARTITIONS, FROM THE CLOCK PORT
    for partition in partitions:
        table.row(mode, corner, f"{partition} insertion ({len(regions[partition])} flops)",
                  max(regions[partition]), PARTITION_INSERTION)
        table.row(mode, corner, f"{partition} skew", spread(regions[partition]), REGION_SKEW)
        sram_rows(table, mode, corner, partition, regions[partition], srams.get(partition, []))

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
    table.row(mode, corner, f"core domain skew ({len(domain)} flops)", spread(domain), DOMAIN_SKEW)

    # LITE AND FRONT-END CLOCKS
    table.row(mode, corner, "lite divider, root of lite_clk", divider[0])
    table.row(mode, corner, f"lite insertion ({len(regions['lite'])} sinks)", max(regions["lite"]), LITE_INSERTION)
    table.row(mode, corner, "lite skew", spread(regions["lite"]), LITE_SKEW)
    if "dfe" in regions:
        table.row(mode, corner, f"dfe insertion ({len(regions['dfe'])} sinks)", max(regions["dfe"]))
        table.row(mode, corner, "dfe skew", spread(regions["dfe"]))


def partition_figures(table, mode, corner, folder):
    flops, srams = split_sinks(read_rows(folder / "clock_sinks.txt", 5))
    latencies = [latency for pins in flops.values() for latency, _ in pins]
    if not latencies:
        raise ReportError(f"no flop among the sinks in {folder}")
    table.row(mode, corner, f"partition alone insertion ({len(latencies)} flops)", max(latencies), PARTITION_INSERTION)
    table.row(mode, corner, "partition alone skew", spread(latencies), REGION_SKEW)
    sram_rows(table, mode, corner, "partition", latencies, [sram for pins in srams.values() for sram in pins])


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
    print(f"Insertion and skew are the flops'. An SRAM's lead is its region's mean flop latency less its own; the plan")
    print(f"gives the ring SRAMs about {SRAM_LEAD_PLAN:.0f} ps. The skew with the SRAMs is their spread with the flops together.")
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
