#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD, so the script runs itself again there.
    if shutil.which("openroad") is None:
        print("FAIL  slvt  openroad is not on the PATH")
        sys.exit(1)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

SLVT_LIMIT_PCT = 32.0
PARTITION_MODULE = "eq_partition"
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
LIBRARY_FLAVOR = re.compile(r"^asap7sc7p5t_\d+_(R|L|SL|SRAM)_")


class CountError(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise CountError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CountError(f"{path} holds no design")
    return database, chip.getBlock()


def count_flavors(block):
    """Standard cells by threshold flavor, and the number of partition instances."""
    flavors = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    partitions = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            partitions += master.getName() == PARTITION_MODULE
            continue
        if master.getType() in PHYSICAL:
            continue
        library = master.getLib().getName()
        match = LIBRARY_FLAVOR.match(library)
        if match is None:
            raise CountError(f"{inst.getName()} ({master.getName()}) comes from {library}, whose flavor is unknown")
        flavors[match.group(1)] += 1
    if sum(flavors.values()) == 0:
        raise CountError(f"{block.getName()} holds no standard cell")
    return flavors, partitions


def main():
    parser = argparse.ArgumentParser(prog="slvt_share.py")
    parser.add_argument("--top", required=True, help="the top level's database")
    parser.add_argument("--partition", required=True, help="the partition's database")
    arguments = parser.parse_args()

    try:
        _, top = read_block(arguments.top)
        top_flavors, copies = count_flavors(top)
        _, partition = read_block(arguments.partition)
        partition_flavors, _ = count_flavors(partition)
        if copies == 0:
            raise CountError(f"{arguments.top} holds no {PARTITION_MODULE}")
    except CountError as error:
        print(f"FAIL  slvt  {error}")
        return 1

    whole = {flavor: top_flavors[flavor] + copies * partition_flavors[flavor] for flavor in top_flavors}
    levels = [("urbanax_eq", top_flavors, arguments.top),
              ("eq_partition", partition_flavors, arguments.partition),
              (f"whole design (top + {copies} x partition)", whole, "")]

    misses = 0
    print(f"{'level':34} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7} {'limit':>6}  verdict")
    for name, flavors, _ in levels:
        cells = sum(flavors.values())
        share = 100.0 * flavors["SL"] / cells
        met = share <= SLVT_LIMIT_PCT
        misses += not met
        print(f"{name:34} {cells:8} {flavors['R']:8} {flavors['L']:8} {flavors['SL']:8} {share:7.2f} "
              f"{SLVT_LIMIT_PCT:6.0f}  {'PASS' if met else 'FAIL'}")
    print(f"databases: {arguments.top}, {arguments.partition}")
    print("Cells are standard cells without taps, fillers, decaps and end caps.")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
