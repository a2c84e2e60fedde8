#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD, so the script runs itself again there.
    if shutil.which("openroad") is None:
        print("FAIL  floorplan/tool  openroad is not on the PATH")
        print("0 passed, 1 failed")
        sys.exit(1)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

import tomllib

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# PLAN TARGETS
# Figures of the plan, section "Floorplan", and of the scan chain table in the
# interface specification.
PLAN = {
    "eq_partition": {
        "utilization_pct": 54.0,
        "top_layer": "M6",
        "supply_pin_layers": {"M5", "M6"},
        "scan_chains": 4,
        "scan_ports": {"scan_en"},
    },
    "urbanax_eq": {
        "utilization_pct": 52.0,
        "aspect": 1.6,
        "strip_um": 12.0,
        "channel_um": 12.0,
        "top_layer": "M7",
        "supply_strap_layers": {"M7", "M8", "M9"},
        "scan_chains": 22,
        "scan_ports": {"scan_en", "scan_clk", "test_mode"},
    },
}
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.01
STRIP_TOLERANCE_UM = 1.0
FLUSH_UM = 0.1
CLOCK_PIN_OFFSET_UM = 1.0
GATE_OFFSET_UM = 5.0
SCAN_FLOPS = {"DFFHQNx1", "DFFHQNx2", "DFFHQNx3"}  # SDFHx1 to SDFHx3 replace them
NO_SCAN_TWIN = {"DFFHQx4", "DFFLQx4"}
PHYSICAL = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.counts = {"PASS": 0, "FAIL": 0, "OPEN": 0}

    def item(self, name, passed, detail):
        key = f"floorplan/{self.level}/{name}"
        verdict = "PASS" if passed else "OPEN" if key in self.pending else "FAIL"
        self.counts[verdict] += 1
        print(f"{verdict:5} {key:44} {detail}")


def pending_keys():
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def flow_settings(level, names):
    command = ["make", "-s", "--no-print-directory", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}", f"WORK_HOME={ROOT / 'build' / 'flow'}",
               *[f"print-{name}" for name in names]]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    missing = set(names) - settings.keys()
    if missing:
        raise RuntimeError(f"the flow does not set {', '.join(sorted(missing))}")
    return settings


def read_block(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, box):
    left, bottom, right, top = box_um(block, box)
    return (right - left) * (top - bottom)


def pin_side(block, inst):
    """The side of a macro that its signal pins sit on, after orientation."""
    left, _, right, _ = box_um(block, inst.getBBox())
    centres = [(microns(block, iterm.getBBox().xMin()) + microns(block, iterm.getBBox().xMax())) / 2
               for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    mean = sum(centres) / len(centres)
    return "west" if mean < (left + right) / 2 else "east"


def edge_of(block, bterm):
    die = box_um(block, block.getDieArea())
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    left, bottom, right, top = box_um(block, boxes[0])
    distances = {"west": left - die[0], "south": bottom - die[1], "east": die[2] - right, "north": die[3] - top}
    return min(distances, key=distances.get), ((left + right) / 2, (bottom + top) / 2), boxes[0].getTechLayer().getName()


def expected_side(level, name):
    if level == "eq_partition":
        return "south" if name == "eq_clk" else "north"
    if name.startswith("dfe_"):
        return "west"
    if re.match(r"(soft_|axi_|lite_)", name):
        return "east"
    return "south"


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# UTILIZATION AND OUTLINE
def check_utilization(report, level, block, plan):
    cells = srams = partitions = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getName() == "eq_partition":
            partitions += area
        elif master.isBlock():
            srams += area
        elif master.getType() not in PHYSICAL:
            cells += area
    core = area_um2(block, block.getCoreArea()) - partitions
    utilization = 100.0 * (cells + srams) / core
    report.item("utilization", abs(utilization - plan["utilization_pct"]) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.1f}% of the core less partitions (plan {plan['utilization_pct']:.0f}%)")
    if "aspect" in plan:
        left, bottom, right, top = box_um(block, block.getDieArea())
        aspect = (right - left) / (top - bottom)
        report.item("outline", abs(aspect - plan["aspect"]) <= ASPECT_TOLERANCE,
                    f"{right - left:.1f} x {top - bottom:.1f} um, {aspect:.3f}:1 (plan {plan['aspect']}:1)")


# MACROS
def check_macros_inside(report, block):
    core = box_um(block, block.getCoreArea())
    macros = macros_of(block)
    outside = [inst.getName() for inst in macros
               if not (core[0] <= box_um(block, inst.getBBox())[0] and box_um(block, inst.getBBox())[2] <= core[2]
                       and core[1] <= box_um(block, inst.getBBox())[1] and box_um(block, inst.getBBox())[3] <= core[3])]
    overlapping = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = box_um(block, first.getBBox()), box_um(block, second.getBBox())
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlapping.append(f"{first.getName()}/{second.getName()}")
    unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.item("macros/placed", not outside and not overlapping and not unfixed and macros,
                f"{len(macros)} macros; outside the core: {outside or 'none'}; overlapping: {overlapping or 'none'}; "
                f"movable: {unfixed or 'none'}")


def check_partition_macros(report, block):
    core = box_um(block, block.getCoreArea())
    srams = sorted(macros_of(block), key=lambda inst: -inst.getBBox().yMin())
    wrong = []
    for inst in srams:
        box = box_um(block, inst.getBBox())
        if inst.getOrient() != "R0" or pin_side(block, inst) != "west" or core[2] - box[2] > FLUSH_UM:
            wrong.append(f"{inst.getName()} {inst.getOrient()} pins {pin_side(block, inst)}")
    column = len({round(box_um(block, inst.getBBox())[2], 2) for inst in srams}) == 1
    report.item("macros/orientation", len(srams) == 2 and not wrong and column,
                f"{len(srams)} SRAMs in one column on the east edge, R0 with pins facing the logic; wrong: {wrong or 'none'}")


def check_top_macros(report, block, plan):
    core = box_um(block, block.getCoreArea())
    partitions = sorted([inst for inst in macros_of(block) if inst.getMaster().getName() == "eq_partition"],
                        key=lambda inst: inst.getBBox().xMin())
    srams = sorted([inst for inst in macros_of(block) if inst.getMaster().getName() != "eq_partition"],
                   key=lambda inst: inst.getBBox().xMin())

    bottoms = {round(box_um(block, inst.getBBox())[1], 3) for inst in partitions}
    strip = min(bottoms) - core[1] if bottoms else 0.0
    channels = [box_um(block, right.getBBox())[0] - box_um(block, left.getBBox())[2]
                for left, right in zip(partitions, partitions[1:])]
    report.item("macros/partition_row",
                len(partitions) == 4 and len(bottoms) == 1 and abs(strip - plan["strip_um"]) <= STRIP_TOLERANCE_UM
                and all(0 < channel <= plan["channel_um"] for channel in channels)
                and all(inst.getOrient() == "R0" for inst in partitions),
                f"{len(partitions)} partitions in R0 on a {strip:.2f} um strip (plan {plan['strip_um']:.0f}), "
                f"channels {', '.join(f'{channel:.2f}' for channel in channels)} um (plan at most {plan['channel_um']:.0f})")

    wrong = []
    for index, inst in enumerate(srams):
        orient, side = ("MY", "east") if index % 2 == 0 else ("R0", "west")
        if inst.getOrient() != orient or pin_side(block, inst) != side or core[3] - box_um(block, inst.getBBox())[3] > 1.0:
            wrong.append(f"{inst.getName()} {inst.getOrient()} pins {pin_side(block, inst)}")
    report.item("macros/orientation", len(srams) == 8 and not wrong,
                f"{len(srams)} ring SRAMs along the north edge in facing pairs MY, R0; wrong: {wrong or 'none'}")


def check_keepouts(report, block, halo_x, halo_y):
    zones = []
    for inst in macros_of(block):
        left, bottom, right, top = box_um(block, inst.getBBox())
        zones.append((inst.getName(), left - halo_x, bottom - halo_y, right + halo_x, top + halo_y))
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL or not inst.isPlaced():
            continue
        left, bottom, right, top = box_um(block, inst.getBBox())
        for name, zone_left, zone_bottom, zone_right, zone_top in zones:
            if left < zone_right and zone_left < right and bottom < zone_top and zone_bottom < top:
                intruders.append(f"{inst.getName()} in {name}")
                break
    report.item("keepouts", not intruders,
                f"no cell within {halo_x:g} x {halo_y:g} um of a macro; inside: {intruders[:5] or 'none'}"
                + (f" and {len(intruders) - 5} more" if len(intruders) > 5 else ""))


# PINS
def check_pins(report, level, block, tech, top_layer):
    misplaced, too_high = [], []
    die = box_um(block, block.getDieArea())
    limit = tech.findLayer(top_layer).getRoutingLevel()
    clock = "eq_clk" if level == "eq_partition" else "core_clk"
    clock_offset = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, centre, layer = edge_of(block, bterm)
        if side != expected_side(level, name):
            misplaced.append(f"{name} {side or 'unplaced'}")
        if layer is not None and tech.findLayer(layer).getRoutingLevel() > limit:
            too_high.append(f"{name} {layer}")
        if name == clock and centre is not None:
            clock_offset = abs(centre[0] - (die[0] + die[2]) / 2)
    report.item("pins/sides", not misplaced, f"misplaced: {misplaced[:8] or 'none'}")
    report.item("pins/clock", clock_offset is not None and clock_offset <= CLOCK_PIN_OFFSET_UM,
                f"{clock} {clock_offset if clock_offset is None else round(clock_offset, 3)} um from the middle of the south edge")
    report.item("pins/layers", not too_high, f"signal pins at most {top_layer}; above: {too_high[:8] or 'none'}")


# ROUTING AND SUPPLY LAYERS
def check_layers(report, level, block, plan, settings, limits):
    locked = limits.get("routing", {}).get("top_layer")
    flow = settings["MAX_ROUTING_LAYER"]
    report.item("layers/routing", flow == plan["top_layer"] == locked,
                f"flow routes up to {flow}, plan {plan['top_layer']}, limits {locked}")
    if level == "eq_partition":
        layers = {box.getTechLayer().getName() for net in ("VDD", "VSS") for bterm in block.findNet(net).getBTerms()
                  for pin in bterm.getBPins() for box in pin.getBoxes()}
        report.item("layers/supply", bool(layers) and layers <= plan["supply_pin_layers"],
                    f"supply pins on {sorted(layers) or 'nothing'} (plan {sorted(plan['supply_pin_layers'])})")
    else:
        layers = {wire.getTechLayer().getName() for net in ("VDD", "VSS") for swire in block.findNet(net).getSWires()
                  for wire in swire.getWires() if not wire.isVia()}
        report.item("layers/supply", plan["supply_strap_layers"] <= layers,
                    f"supply straps on {sorted(layers)} (plan adds {sorted(plan['supply_strap_layers'])})")


# CLOCK TRUNK
def check_trunk(report, block, plan):
    misplaced = []
    partitions = [inst for inst in macros_of(block) if inst.getMaster().getName() == "eq_partition"]
    for inst in partitions:
        iterm = inst.findITerm("eq_clk")
        drivers = [other.getInst() for other in iterm.getNet().getITerms() if other.isOutputSignal()] if iterm.getNet() else []
        pin = box_um(block, iterm.getBBox())
        gate = drivers[0] if drivers else None
        if gate is None:
            misplaced.append(f"{inst.getName()} undriven")
            continue
        box = box_um(block, gate.getBBox())
        under = box[3] <= box_um(block, inst.getBBox())[1] and abs((box[0] + box[2]) / 2 - (pin[0] + pin[2]) / 2) <= GATE_OFFSET_UM
        if not under or gate.getPlacementStatus() not in ("FIRM", "LOCKED"):
            misplaced.append(f"{gate.getName()} at {box[0]:.1f}, {box[1]:.1f}")
    report.item("trunk/gates", len(partitions) == 4 and not misplaced,
                f"each regional gate fixed in the strip within {GATE_OFFSET_UM:g} um of its partition's clock pin; "
                f"wrong: {misplaced or 'none'}")


# SCAN
def check_scan(report, block, plan, dont_use):
    names = {bterm.getName() for bterm in block.getBTerms()}
    chains = [index for index in range(plan["scan_chains"]) if f"scan_in[{index}]" in names and f"scan_out[{index}]" in names]
    extra = [name for name in names if (match := re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name))
             and int(match.group(1)) >= plan["scan_chains"]]
    missing = sorted(plan["scan_ports"] - names)
    report.item("scan/ports", len(chains) == plan["scan_chains"] and not extra and not missing,
                f"{len(chains)} chain ports (plan {plan['scan_chains']}); missing: {missing or 'none'}; extra: {extra or 'none'}")

    flops, strangers = 0, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not re.match(r"(DFF|SDF)", master):
            continue
        flops += 1
        kind = master.split("_ASAP7")[0]
        synchronizer = kind.startswith("DFFASR") and "reset_sync" in inst.getName()
        if kind not in SCAN_FLOPS and not kind.startswith("SDF") and not synchronizer:
            strangers.append(f"{inst.getName()} {kind}")
    report.item("scan/flops", not strangers,
                f"{flops} flops, each with a scan twin or in a reset synchronizer; others: {strangers[:5] or 'none'}")
    barred = {pattern.rstrip("*") for pattern in dont_use.split()}
    report.item("scan/dont_use", NO_SCAN_TWIN <= barred,
                f"flow bars {sorted(NO_SCAN_TWIN & barred)} (must bar {sorted(NO_SCAN_TWIN)})")


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("--results", type=Path, help="the level's ORFS results folder")
    parser.add_argument("--dont-use", default="", help="DONT_USE_CELLS as the flow passes it")
    arguments = parser.parse_args()
    level, plan = arguments.level, PLAN[arguments.level]
    results = arguments.results or ROOT / "build" / "flow" / "results" / "asap7" / level / "base"
    report = Report(level, pending_keys())

    try:
        settings = flow_settings(level, ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
        limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
        _, floorplan = read_block(results / "2_floorplan.odb")
        database, placed = read_block(results / "3_place.odb")
    except (OSError, RuntimeError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        report.item("inputs", False, str(error))
        print("0 passed, 1 failed")
        return 1

    check_utilization(report, level, floorplan, plan)
    check_macros_inside(report, placed)
    if level == "eq_partition":
        check_partition_macros(report, placed)
    else:
        check_top_macros(report, placed, plan)
        check_trunk(report, placed, plan)
    check_keepouts(report, placed, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    check_pins(report, level, placed, database.getTech(), plan["top_layer"])
    check_layers(report, level, placed, plan, settings, limits)
    check_scan(report, placed, plan, arguments.dont_use)

    counts = report.counts
    if counts["OPEN"]:
        print(f"{counts['OPEN']} failed items are listed in signoff/pending")
    print(f"{counts['PASS']} passed, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
