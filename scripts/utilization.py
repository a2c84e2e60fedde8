#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD, so the script runs itself again there.
    if shutil.which("openroad") is None:
        print("FAIL  utilization  openroad is not on the PATH")
        sys.exit(1)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

# TARGETS
# Utilization at the floorplan, in percent, with the tolerance of the
# floorplan check.
TARGETS = {"urbanax_eq": 52.0, "eq_partition": 54.0}
TOLERANCE_PCT = 1.0
PARTITION_MODULE = "eq_partition"
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


class AreaError(Exception):
    pass


def utilization(path):
    if not os.path.isfile(path):
        raise AreaError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise AreaError(f"{path} holds no design")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron() ** 2

    cells = srams = footprints = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.getName() == PARTITION_MODULE:
            footprints += area
        elif master.isBlock():
            srams += area
        elif master.getType() not in PHYSICAL:
            cells += area
    core = block.getCoreArea()
    available = core.dx() * core.dy() / scale - footprints
    if cells == 0 or available <= 0:
        raise AreaError(f"{path}: {cells:.1f} um2 of cells in {available:.1f} um2 of core")
    return block.getName(), cells, srams, available, 100.0 * (cells + srams) / available


def main():
    parser = argparse.ArgumentParser(prog="utilization.py")
    parser.add_argument("databases", nargs="+", help="a database of each level, such as 2_floorplan.odb")
    arguments = parser.parse_args()

    misses = 0
    print(f"{'level':14} {'cells um2':>10} {'SRAMs um2':>10} {'core um2':>10} {'util %':>7} {'target':>7}  verdict  database")
    for path in arguments.databases:
        try:
            name, cells, srams, available, share = utilization(path)
            if name not in TARGETS:
                raise AreaError(f"{path} holds {name}, which has no target")
        except AreaError as error:
            misses += 1
            print(f"FAIL  utilization  {error}")
            continue
        target = TARGETS[name]
        met = abs(share - target) <= TOLERANCE_PCT
        misses += not met
        print(f"{name:14} {cells:10.1f} {srams:10.1f} {available:10.1f} {share:7.1f} {target:7.0f}  "
              f"{'PASS' if met else 'FAIL':7}  {path}")
    print(f"The core excludes the partitions' footprints. Targets hold within {TOLERANCE_PCT:.0f} point.")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
