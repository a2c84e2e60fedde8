#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path


def run_in_openroad():
    level = next((word for word in sys.argv[1:] if not word.startswith("-")), "level")
    if shutil.which("openroad") is None:
        print(f"FAIL  floorplan/{level}/tool  openroad is not on the PATH")
        print("0 passed, 1 failed")
        return 1
    child = subprocess.Popen(["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]],
                             stdout=subprocess.PIPE, text=True)
    verdicts = {"PASS": 0, "FAIL": 0}
    for line in child.stdout:
        print(line, end="", flush=True)
        if line[:4] in verdicts:
            verdicts[line[:4]] += 1
    if child.wait() in (0, 1):
        return child.returncode
    reason = signal.Signals(-child.returncode).name if child.returncode < 0 else f"exit code {child.returncode}"
    print(f"FAIL  floorplan/{level}/inputs  OpenROAD stopped with {reason}, most likely on a database it cannot read")
    print(f"{verdicts['PASS']} passed, {verdicts['FAIL'] + 1} failed")
    return 1


# The database reader lives inside OpenROAD, so the script runs itself again
# there. A database that cannot be read aborts OpenROAD, so the verdict on what
# it had checked by then is given out here.
try:
    import odb
except ImportError:
    sys.exit(run_in_openroad())

import tomllib

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# PLAN TARGETS
# Figures of the plan, section "Floorplan", and of the scan chain table in the
# interface specification.
PLAN = {
    "eq_partition": {
        "utilization_pct": 54.0,
        "core_um": (229.176, 94.230),
        "margin_um": 1.08,
        "aspect": 2.44,
        "sram_gap_um": 5.0,
        "clock": ("eq_clk", "north"),
        "top_layer": "M6",
        "supply_pin_layers": {"M5", "M6"},
        "scan_chains": 4,
        "scan_ports": {"scan_en"},
    },
    "urbanax_eq": {
        "utilization_pct": 52.0,
        "margin_um": 1.08,
        "aspect": 1.6,
        "partitions": {"u_partition0": "R0", "u_partition1": "MY",  # lower row, west to east
                       "u_partition2": "MX", "u_partition3": "R180"},  # upper row
        "channel_um": (11.0, 12.0),
        "pair_channel_um": 20.0,
        "hub_um": 90.0,
        "band_end_um": 18.0,
        "strip_um": 7.3,
        "mouth_ports": {"core_clk", "scan_clk", "test_mode"},
        "clock": ("core_clk", "south"),
        "top_layer": "M7",
        "partition_supply_layer": "M6",
        "supply_strap_layers": {"M7", "M8", "M9"},
        "scan_chains": 22,
        "scan_ports": {"scan_en", "scan_clk", "test_mode"},
    },
}

# TOLERANCES
# Utilization holds within a point, as in the utilization report.
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_TOLERANCE = 0.01
# Macro corners at the top are rounded to a 0.432 um grid, so a macro edge
# counts as flush within one step. The band's figures absorb the rounding of
# every SRAM between them and the edge or hub.
FLUSH_UM = 0.5
PAIR_CHANNEL_TOLERANCE_UM = 0.5
HUB_TOLERANCE_UM = 1.0
BAND_END_TOLERANCE_UM = 1.5
STRIP_TOLERANCE_UM = 1.0
CHANNEL_CENTRE_TOLERANCE_UM = 2.0
SRAM_GAP_TOLERANCE_UM = 0.1
CLOCK_PIN_OFFSET_UM = 1.0
GATE_OFFSET_UM = 5.0
SCAN_FLOPS = {"DFFHQNx1", "DFFHQNx2", "DFFHQNx3"}  # SDFHx1 to SDFHx3 replace them
NO_SCAN_TWIN = {"DFFHQx4", "DFFLQx4"}
PHYSICAL = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}
PARTITION = "eq_partition"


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
        if name in names and value.strip():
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
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, box):
    left, bottom, right, top = box_um(block, box)
    return (right - left) * (top - bottom)


def listed(items, limit=6):
    if not items:
        return "none"
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(str(item) for item in items[:limit]) + more


def pin_side(block, inst):
    """The side of a macro that its signal pins sit on, after orientation."""
    left, _, right, _ = box_um(block, inst.getBBox())
    centres = [(microns(block, iterm.getBBox().xMin()) + microns(block, iterm.getBBox().xMax())) / 2
               for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    if not centres:
        return None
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


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def partitions_of(block):
    return {inst.getName(): inst for inst in macros_of(block) if inst.getMaster().getName() == PARTITION}


def track_pattern(block, layer, axis="x"):
    grid = block.findTrackGrid(layer)
    patterns = (grid.getNumGridPatternsX() if axis == "x" else grid.getNumGridPatternsY()) if grid else 0
    if patterns == 0:
        raise RuntimeError(f"the block has no {layer.getName()} tracks in {axis}")
    origin, _, pitch = grid.getGridPatternX(0) if axis == "x" else grid.getGridPatternY(0)
    return origin, pitch


def on_track(low, high, origin, pitch):
    return (low + high - 2 * origin) % (2 * pitch) == 0


def box_on_track(block, box):
    layer = box.getTechLayer()
    if layer.getDirection() == "VERTICAL":
        return on_track(box.xMin(), box.xMax(), *track_pattern(block, layer, "x"))
    return on_track(box.yMin(), box.yMax(), *track_pattern(block, layer, "y"))


# OUTLINE AND UTILIZATION
def check_outline(report, level, block, plan, settings, limits):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    config_die = tuple(float(value) for value in settings["DIE_AREA"].split())
    config_core = tuple(float(value) for value in settings["CORE_AREA"].split())
    step = 1.0 / block.getDbUnitsPerMicron()
    as_configured = all(abs(a - b) < step for a, b in zip(die + core, config_die + config_core))
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    margined = all(abs(margin - plan["margin_um"]) < step for margin in margins)
    if level == PARTITION:
        aspect = core_width / core_height
        shaped = all(abs(a - b) < step for a, b in zip((core_width, core_height), plan["core_um"]))
        planned = f"core {core_width:.3f} x {core_height:.3f} um, {aspect:.3f}:1 (plan {plan['core_um'][0]:.3f} x {plan['core_um'][1]:.3f})"
    else:
        aspect = width / height
        shaped = True
        planned = f"outline {aspect:.3f}:1 (plan {plan['aspect']}:1)"
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    area = width * height
    in_band = bool(goals) and all(goal.get("min", 0) <= area <= goal.get("max", float("inf")) for goal in goals)
    band = ", ".join(f"{goal.get('min', 0):,}-{goal.get('max', 0):,}" for goal in goals) or "no goal"
    report.item("outline", as_configured and margined and shaped and abs(aspect - plan["aspect"]) <= ASPECT_TOLERANCE
                and in_band,
                f"die {width:.3f} x {height:.3f} um = {area:,.0f} um2 (locked {band}), {planned}, "
                f"margins {' '.join(f'{margin:.3f}' for margin in margins)} um (plan {plan['margin_um']}), "
                f"{'as' if as_configured else 'not as'} DIE_AREA and CORE_AREA")


def check_mirror(report, block, tech):
    # A copy flipped in x moves a pin from x to width - x, which stays on the
    # M5 tracks only when the width is twice the track offset modulo the pitch.
    origin, pitch = track_pattern(block, tech.findLayer("M5"))
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    report.item("outline/mirror", (width - 2 * origin) % pitch == 0 and die.xMin() == 0,
                f"die width {microns(block, width):.3f} um is {microns(block, width % pitch):.3f} modulo the M5 pitch "
                f"{microns(block, pitch):.3f} (must be {microns(block, 2 * origin % pitch):.3f})")


def check_utilization(report, block, plan):
    cells = srams = partitions = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getName() == PARTITION:
            partitions += area
        elif master.isBlock():
            srams += area
        elif master.getType() not in PHYSICAL:
            cells += area
    core = area_um2(block, block.getCoreArea()) - partitions
    utilization = 100.0 * (cells + srams) / core
    report.item("utilization", cells > 0 and abs(utilization - plan["utilization_pct"]) <= UTILIZATION_TOLERANCE_PCT,
                f"{utilization:.1f}% = ({cells:,.0f} + {srams:,.0f} um2) / {core:,.0f} um2 of core less partitions "
                f"(plan {plan['utilization_pct']:.0f}% +-{UTILIZATION_TOLERANCE_PCT:g})")


# MACROS
def check_macros_inside(report, block):
    core = box_um(block, block.getCoreArea())
    macros = macros_of(block)
    outside, overlapping = [], []
    for inst in macros:
        left, bottom, right, top = box_um(block, inst.getBBox())
        if not (core[0] <= left and right <= core[2] and core[1] <= bottom and top <= core[3]):
            outside.append(inst.getName())
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = box_um(block, first.getBBox()), box_um(block, second.getBBox())
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlapping.append(f"{first.getName()}/{second.getName()}")
    unfixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.item("macros/placed", bool(macros) and not outside and not overlapping and not unfixed,
                f"{len(macros)} macros; outside the core: {listed(outside)}; overlapping: {listed(overlapping)}; "
                f"movable: {listed(unfixed)}")


def check_macros_kept(report, floorplan, placed):
    before = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in macros_of(floorplan)}
    after = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in macros_of(placed)}
    moved = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    report.item("macros/kept", bool(before) and not moved,
                f"{len(after)} macros where the floorplan put them; moved: {listed(moved)}")


def check_partition_srams(report, block, plan):
    core = box_um(block, block.getCoreArea())
    srams = {inst.getMaster().getName(): inst for inst in macros_of(block)}
    burst, decision = srams.get("fakeram_256x128"), srams.get("fakeram_256x64")
    if len(srams) != 2 or burst is None or decision is None:
        report.item("macros/srams", False, f"expected fakeram_256x128 and fakeram_256x64, found {sorted(srams) or 'none'}")
        return
    wrong = [f"{inst.getName()} {inst.getOrient()} pins {pin_side(block, inst)}" for inst in (burst, decision)
             if inst.getOrient() != "R0" or pin_side(block, inst) != "west"]
    burst_box, decision_box = box_um(block, burst.getBBox()), box_um(block, decision.getBBox())
    east = core[2] - burst_box[2]
    gap = burst_box[0] - decision_box[2]
    south = [box[1] - core[1] for box in (burst_box, decision_box)]
    report.item("macros/srams",
                not wrong and 0 <= east <= FLUSH_UM and abs(gap - plan["sram_gap_um"]) <= SRAM_GAP_TOLERANCE_UM
                and all(0 <= offset <= FLUSH_UM for offset in south),
                f"burst SRAM {east:.3f} um from the east edge, decision SRAM {gap:.3f} um west of it "
                f"(plan {plan['sram_gap_um']:g}), {south[0]:.3f} and {south[1]:.3f} um above the south edge; "
                f"not R0 with pins west: {listed(wrong)}")


def block_layout(block, plan):
    """Edges of the 2 x 2 block and its channels, in um, or None."""
    partitions = partitions_of(block)
    if set(partitions) != set(plan["partitions"]):
        return None
    boxes = [box_um(block, partitions[name].getBBox()) for name in plan["partitions"]]
    lower, upper = boxes[:2], boxes[2:]
    return {"lower": lower, "upper": upper,
            "middle": (lower[0][2] + lower[1][0]) / 2,
            "horizontal": (max(box[3] for box in lower), min(box[1] for box in upper)),
            "vertical": (max(box[2] for box in (lower[0], upper[0])), min(box[0] for box in (lower[1], upper[1]))),
            "top": max(box[3] for box in upper)}


def check_partition_block(report, block, plan):
    core = box_um(block, block.getCoreArea())
    layout = block_layout(block, plan)
    if layout is None:
        found = sorted(partitions_of(block))
        report.item("macros/partitions", False, f"expected {sorted(plan['partitions'])}, found {listed(found)}")
        report.item("macros/channels", False, "no 2 x 2 block to measure")
        return None
    partitions = partitions_of(block)
    lower, upper = layout["lower"], layout["upper"]
    wrong = [f"{name} {partitions[name].getOrient()}" for name, orient in plan["partitions"].items()
             if partitions[name].getOrient() != orient]
    arranged = (lower[0][0] == upper[0][0] and lower[1][0] == upper[1][0]
                and lower[0][1] == lower[1][1] and upper[0][1] == upper[1][1]
                and lower[0][2] < lower[1][0] and lower[0][3] < upper[0][1])
    south = [box[1] - core[1] for box in lower]
    report.item("macros/partitions", not wrong and arranged and all(0 <= offset <= FLUSH_UM for offset in south),
                f"u_partition0 to 3 in R0, MY, MX, R180 {'as' if arranged else 'not as'} an aligned 2 x 2 block, "
                f"lower row {south[0]:.3f} and {south[1]:.3f} um above the south edge; wrong: {listed(wrong)}")

    vertical = [east[0] - west[2] for west, east in (lower, upper)]
    horizontal = [above[1] - below[3] for below, above in zip(lower, upper)]
    clock = block.findBTerm("core_clk")
    centre = edge_of(block, clock)[1] if clock else None
    offset = abs(centre[0] - layout["middle"]) if centre else None
    low, high = plan["channel_um"]
    report.item("macros/channels",
                all(low <= width <= high for width in vertical + horizontal)
                and offset is not None and offset <= CHANNEL_CENTRE_TOLERANCE_UM,
                f"vertical {' '.join(f'{width:.3f}' for width in vertical)} um, horizontal "
                f"{' '.join(f'{width:.3f}' for width in horizontal)} um (plan {low:g} to {high:g}), vertical channel "
                f"middle {'unknown' if offset is None else f'{offset:.3f} um'} from core_clk "
                f"(at most {CHANNEL_CENTRE_TOLERANCE_UM:g})")
    return layout


def check_sram_band(report, block, plan, layout):
    core = box_um(block, block.getCoreArea())
    srams = sorted((inst for inst in macros_of(block) if inst.getMaster().getName() != PARTITION),
                   key=lambda inst: inst.getBBox().xMin())
    wrong = []
    for index, inst in enumerate(srams):
        orient, side = ("MY", "east") if index % 2 == 0 else ("R0", "west")
        top = box_um(block, inst.getBBox())[3]
        if inst.getMaster().getName() != "fakeram7_256x256" or inst.getOrient() != orient \
                or pin_side(block, inst) != side or not 0 <= core[3] - top <= FLUSH_UM:
            wrong.append(f"{inst.getName()} {inst.getOrient()} pins {pin_side(block, inst)} top {top:.3f}")
    report.item("macros/sram_band", len(srams) == 8 and not wrong,
                f"{len(srams)} ring SRAMs at the north edge in facing pairs MY, R0 with pins towards the pair's "
                f"channel; wrong: {listed(wrong)}")
    if len(srams) != 8 or layout is None:
        report.item("macros/band_spacing", False, "no band of eight SRAMs beside a 2 x 2 block to measure")
        return

    boxes = [box_um(block, inst.getBBox()) for inst in srams]
    pairs = [boxes[index + 1][0] - boxes[index][2] for index in range(0, 8, 2)]
    hub = boxes[4][0] - boxes[3][2]
    hub_offset = abs((boxes[4][0] + boxes[3][2]) / 2 - layout["middle"])
    ends = [boxes[0][0] - core[0], core[2] - boxes[7][2]]
    strip = min(box[1] for box in boxes) - layout["top"]
    report.item("macros/band_spacing",
                all(abs(pair - plan["pair_channel_um"]) <= PAIR_CHANNEL_TOLERANCE_UM for pair in pairs)
                and abs(hub - plan["hub_um"]) <= HUB_TOLERANCE_UM and hub_offset <= HUB_TOLERANCE_UM
                and all(abs(end - plan["band_end_um"]) <= BAND_END_TOLERANCE_UM for end in ends)
                and abs(strip - plan["strip_um"]) <= STRIP_TOLERANCE_UM,
                f"pair channels {' '.join(f'{pair:.3f}' for pair in pairs)} um (plan {plan['pair_channel_um']:g}), "
                f"hub {hub:.3f} um, {hub_offset:.3f} um off the vertical channel (plan {plan['hub_um']:g}, centred), "
                f"ends {ends[0]:.3f} and {ends[1]:.3f} um (plan {plan['band_end_um']:g}), strip {strip:.3f} um "
                f"(plan {plan['strip_um']:g})")


# PARTITION PINS AT THE TOP
def check_partition_pins(report, block, tech, plan, layout):
    partitions = partitions_of(block)
    if layout is None or not partitions:
        for name in ("partition_pins/tracks", "partition_pins/channel", "partition_pins/supply"):
            report.item(name, False, "no 2 x 2 block of partitions")
        return
    origin, pitch = track_pattern(block, tech.findLayer("M5"))
    supply_layer = plan["partition_supply_layer"]
    above = tech.findLayer(supply_layer).getRoutingLevel() + 1
    vias = {}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        found = []
        for swire in net.getSWires() if net else []:
            for wire in swire.getWires():
                if not wire.isVia():
                    continue
                via = wire.getBlockVia() or wire.getTechVia()
                if via is not None and via.getBottomLayer().getName() == supply_layer \
                        and via.getTopLayer().getRoutingLevel() == above:
                    found.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
        vias[net_name] = found

    off_track, away, unreached = [], [], []
    pins = shapes = 0
    fewest = None
    for name, inst in sorted(partitions.items()):
        bounds = inst.getBBox()
        below_channel = microns(block, bounds.yMax()) <= layout["horizontal"][0]
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                for layer, rect in iterm.getGeometries():
                    if layer.getName() != supply_layer:
                        continue
                    shapes += 1
                    count = sum(1 for via in vias.get(iterm.getMTerm().getName(), [])
                                if via[0] < rect.xMax() and rect.xMin() < via[2]
                                and via[1] < rect.yMax() and rect.yMin() < via[3])
                    fewest = count if fewest is None else min(fewest, count)
                    if count == 0:
                        unreached.append(f"{name}/{iterm.getMTerm().getName()} at y {microns(block, rect.yMin()):.3f}")
                continue
            pins += 1
            label = f"{name}/{iterm.getMTerm().getName()}"
            rects = [rect for layer, rect in iterm.getGeometries() if layer.getName() == "M5"]
            if not rects:
                off_track.append(f"{label} not on M5")
            elif not all(on_track(rect.xMin(), rect.xMax(), origin, pitch) for rect in rects):
                off_track.append(f"{label} x {microns(block, (rects[0].xMin() + rects[0].xMax()) / 2):.3f}")
            box = iterm.getBBox()
            facing = box.yMax() == bounds.yMax() if below_channel else box.yMin() == bounds.yMin()
            if not facing:
                away.append(f"{label} {inst.getOrient()}")
    report.item("partition_pins/tracks", pins > 0 and not off_track,
                f"{pins} signal pins of {len(partitions)} instances on the top's M5 tracks; off: {listed(off_track)}")
    report.item("partition_pins/channel", pins > 0 and not away,
                f"every partition pin on the edge facing the horizontal channel; away: {listed(away)}")
    report.item("partition_pins/supply", shapes > 0 and not unreached,
                f"{shapes} {supply_layer} supply pin shapes, each with at least {fewest or 0} vias to the straps above; "
                f"none: {listed(unreached)}")


# CLOCK TRUNK
def check_trunk(report, block, layout):
    partitions = partitions_of(block)
    misplaced = []
    for name, inst in sorted(partitions.items()):
        iterm = inst.findITerm("eq_clk")
        net = iterm.getNet() if iterm else None
        drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
        if not drivers:
            misplaced.append(f"{name} undriven")
            continue
        gate = drivers[0]
        pin = box_um(block, iterm.getBBox())
        box = box_um(block, gate.getBBox())
        low, high = layout["horizontal"] if layout else (0.0, 0.0)
        under = low <= box[1] and box[3] <= high and abs((box[0] + box[2]) / 2 - (pin[0] + pin[2]) / 2) <= GATE_OFFSET_UM
        if not under or gate.getPlacementStatus() not in ("FIRM", "LOCKED"):
            misplaced.append(f"{gate.getName()} {gate.getPlacementStatus()} at {box[0]:.1f}, {box[1]:.1f}")
    report.item("trunk/gates", len(partitions) == 4 and layout is not None and not misplaced,
                f"each regional gate fixed in the horizontal channel within {GATE_OFFSET_UM:g} um of its "
                f"partition's clock pin; wrong: {listed(misplaced)}")


# SUPPLY FEED POINTS
def feed_points(table):
    return {net: {(point[0], round(point[1], 3), round(point[2], 3)) for point in points}
            for net, points in table.get("sources", {}).items()}


def check_feed_points(report, path, configuration):
    try:
        run = subprocess.run(["openroad", "-exit", "-no_splash", str(ROOT / "flow" / "urbanax_eq" / "power_sources.tcl")],
                             env={**os.environ, "ODB": str(path)}, capture_output=True, text=True, timeout=600)
        lines = run.stdout.splitlines()
        if run.returncode != 0 or "[power]" not in lines:
            raise RuntimeError(f"power_sources.tcl ended with code {run.returncode} and printed no [power] table")
        printed = feed_points(tomllib.loads("\n".join(lines[lines.index("[power]"):])).get("power", {}))
        table = feed_points(tomllib.loads(configuration.read_text()).get("power", {}))
    except (OSError, RuntimeError, subprocess.SubprocessError, tomllib.TOMLDecodeError) as error:
        report.item("power/feed_points", False, str(error))
        return
    differences = sum(len(printed.get(net, set()) ^ table.get(net, set())) for net in ("VDD", "VSS"))
    counts = " and ".join(f"{net} {len(table.get(net, ()))} against {len(printed.get(net, ()))}" for net in ("VDD", "VSS"))
    report.item("power/feed_points", all(printed.get(net) for net in ("VDD", "VSS")) and differences == 0,
                f"[power] of {configuration.name} against the points printed from the floorplan: {counts}, "
                f"{differences} differ (make power-sources prints them)")


# PINS
def port_partition(block, bterm, depth=12):
    """The partition instance that a port reaches, through port buffers if any."""
    nets = [bterm.getNet()] if bterm.getNet() else []
    for _ in range(depth):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().getName() == PARTITION:
                    return inst
                if re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
                    following += [other.getNet() for other in inst.getITerms()
                                  if other.getNet() and other.getNet() != net and other.getSigType() == "SIGNAL"]
        nets = following
    return None


def expected_side(level, block, bterm, plan):
    name = bterm.getName()
    if level == PARTITION:
        return "north"
    if name in plan["mouth_ports"]:
        return "south"
    if name.startswith("dfe_"):
        return "west"
    # core_rst_n stands with the soft_ ports, whose reset synchronizer it feeds.
    if re.match(r"(soft_|axi_|lite_)", name) or name == "core_rst_n":
        return "east"
    if name.startswith("scan_"):
        inst = port_partition(block, bterm)
        if inst is not None:
            die = block.getDieArea()
            return "east" if inst.getBBox().xMin() + inst.getBBox().xMax() > die.xMin() + die.xMax() else "west"
    return "west"


def check_pins(report, level, block, tech, plan, layout):
    misplaced, outside, too_high, off_track = [], [], [], []
    die = box_um(block, block.getDieArea())
    limit = tech.findLayer(plan["top_layer"]).getRoutingLevel()
    clock, clock_side = plan["clock"]
    clock_offset = None
    signals = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signals += 1
        name = bterm.getName()
        side, centre, layer = edge_of(block, bterm)
        if side != expected_side(level, block, bterm, plan):
            misplaced.append(f"{name} {side or 'unplaced'}")
        elif layout is not None:
            if side == "south" and not layout["vertical"][0] <= centre[0] <= layout["vertical"][1]:
                outside.append(f"{name} x {centre[0]:.1f}")
            if side in ("west", "east") and not layout["top"] <= centre[1] <= die[3]:
                outside.append(f"{name} y {centre[1]:.1f}")
        if layer is not None and tech.findLayer(layer).getRoutingLevel() > limit:
            too_high.append(f"{name} {layer}")
        if layer is not None and not all(box_on_track(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()):
            off_track.append(f"{name} {layer} at {centre[0]:.3f}, {centre[1]:.3f}")
        if name == clock and side == clock_side:
            clock_offset = abs(centre[0] - (die[0] + die[2]) / 2)
    report.item("pins/sides", signals > 0 and not misplaced, f"{signals} signal pins; misplaced: {listed(misplaced, 8)}")
    if level != PARTITION:
        report.item("pins/spans", layout is not None and not outside,
                    f"south pins in the vertical channel's mouth, west and east pins beside the band; "
                    f"outside: {listed(outside, 8)}")
    report.item("pins/clock", clock_offset is not None and clock_offset <= CLOCK_PIN_OFFSET_UM,
                f"{clock} {'not on the ' + clock_side + ' edge' if clock_offset is None else f'{clock_offset:.3f} um'} "
                f"from the middle of the {clock_side} edge (at most {CLOCK_PIN_OFFSET_UM:g})")
    report.item("pins/tracks", not off_track, f"signal pins on their layer's tracks; off: {listed(off_track)}")
    report.item("pins/layers", not too_high, f"signal pins at most {plan['top_layer']}; above: {listed(too_high, 8)}")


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
    report.item("keepouts", not intruders, f"no cell within {halo_x:g} x {halo_y:g} um of a macro; inside: {listed(intruders, 5)}")


# ROUTING AND SUPPLY LAYERS
def check_layers(report, level, block, plan, settings, limits):
    locked = limits.get("routing", {}).get("top_layer")
    flow = settings["MAX_ROUTING_LAYER"]
    report.item("layers/routing", flow == plan["top_layer"] == locked,
                f"flow routes up to {flow}, plan {plan['top_layer']}, limits {locked}")
    nets = [block.findNet(net) for net in ("VDD", "VSS")]
    if not all(nets):
        report.item("layers/supply", False, "no VDD or VSS net")
    elif level == PARTITION:
        layers = {box.getTechLayer().getName() for net in nets for bterm in net.getBTerms()
                  for pin in bterm.getBPins() for box in pin.getBoxes()}
        report.item("layers/supply", bool(layers) and layers <= plan["supply_pin_layers"],
                    f"supply pins on {sorted(layers) or 'nothing'} (plan {sorted(plan['supply_pin_layers'])})")
    else:
        layers = {wire.getTechLayer().getName() for net in nets for swire in net.getSWires()
                  for wire in swire.getWires() if not wire.isVia()}
        report.item("layers/supply", plan["supply_strap_layers"] <= layers,
                    f"supply straps on {sorted(layers)} (plan adds {sorted(plan['supply_strap_layers'])})")


# SCAN
def check_scan(report, block, plan, dont_use):
    names = {bterm.getName() for bterm in block.getBTerms()}
    chains = [index for index in range(plan["scan_chains"]) if f"scan_in[{index}]" in names and f"scan_out[{index}]" in names]
    extra = [name for name in names if (match := re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name))
             and int(match.group(1)) >= plan["scan_chains"]]
    missing = sorted(plan["scan_ports"] - names)
    report.item("scan/ports", len(chains) == plan["scan_chains"] and not extra and not missing,
                f"{len(chains)} chain ports (plan {plan['scan_chains']}); missing: {listed(missing)}; extra: {listed(extra)}")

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
                f"{flops} flops, each with a scan twin or in a reset synchronizer; others: {listed(strangers, 5)}")
    barred = {pattern.rstrip("*") for pattern in dont_use.split()}
    report.item("scan/dont_use", NO_SCAN_TWIN <= barred,
                f"flow bars {sorted(NO_SCAN_TWIN & barred)} (must bar {sorted(NO_SCAN_TWIN)})")


def check_floorplan(report, level, tech, block, plan, settings, limits, path, configuration):
    check_outline(report, level, block, plan, settings, limits)
    if level == PARTITION:
        check_mirror(report, block, tech)
    check_utilization(report, block, plan)
    check_macros_inside(report, block)
    if level == PARTITION:
        check_partition_srams(report, block, plan)
    else:
        layout = check_partition_block(report, block, plan)
        check_sram_band(report, block, plan, layout)
        check_partition_pins(report, block, tech, plan, layout)
        check_trunk(report, block, layout)
        check_feed_points(report, path, configuration)
    check_layers(report, level, block, plan, settings, limits)


def check_placement(report, level, tech, floorplan, block, plan, settings, dont_use):
    if floorplan is not None:
        check_macros_kept(report, floorplan, block)
    check_keepouts(report, block, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    check_pins(report, level, block, tech, plan, block_layout(block, plan) if level != PARTITION else None)
    check_scan(report, block, plan, dont_use)


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("--results", type=Path, help="the level's ORFS results folder")
    parser.add_argument("--signoff", type=Path, help="the sign-off configuration whose [power] table is compared")
    parser.add_argument("--dont-use", default="", help="DONT_USE_CELLS as the flow passes it")
    arguments = parser.parse_args()
    level, plan = arguments.level, PLAN[arguments.level]
    results = arguments.results or ROOT / "build" / "flow" / "results" / "asap7" / level / "base"
    configuration = arguments.signoff or ROOT / "signoff" / f"{level}.toml"
    report = Report(level, pending_keys())

    names = ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "DIE_AREA", "CORE_AREA"]
    try:
        settings = flow_settings(level, names)
        limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    except (OSError, RuntimeError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        report.item("inputs", False, str(error))
        print("0 passed, 1 failed")
        return 1

    # FLOORPLAN
    floorplan = None
    try:
        database, floorplan = read_block(results / "2_floorplan.odb")
        check_floorplan(report, level, database.getTech(), floorplan, plan, settings, limits,
                        results / "2_floorplan.odb", configuration)
    except Exception as error:
        report.item("inputs/floorplan", False, f"{error}; the floorplan is not checked further")

    # PLACEMENT
    try:
        database, placed = read_block(results / "3_place.odb")
        check_placement(report, level, database.getTech(), floorplan, placed, plan, settings, arguments.dont_use)
    except Exception as error:
        report.item("inputs/placed", False, f"{error}; the placement is not checked further")

    counts = report.counts
    if counts["OPEN"]:
        print(f"{counts['OPEN']} failed items are listed in signoff/pending")
    print(f"{counts['PASS']} passed, {counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
