#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

NO_PATH_PS = 1e9  # OpenSTA reports an infinite slack where nothing is timed
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


class SessionError(Exception):
    pass


def read_sessions(out):
    path = out / "sessions.json"
    if not path.is_file():
        raise SessionError(f"{path} does not exist; run scripts/sta_sessions.py first")
    record = json.loads(path.read_text())
    for key in ("modes", "corners", "sessions", "inputs"):
        if key not in record:
            raise SessionError(f"{path} has no {key}")
    return record


def read_summary(folder, code):
    """The figures of one session, or an error for a session that did not finish."""
    path = folder / "summary.txt"
    if code != 0:
        raise SessionError(f"session exited with {code}, see {folder / 'session.log'}")
    if not path.is_file():
        raise SessionError(f"{path} does not exist")
    summary = {"worst_setup": [], "worst_hold": [], "internal_hold": {}, "gate_enable_setup": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] in ("level", "mode", "corner", "clocks"):
                summary[fields[0]] = fields[1]
            elif fields[0] in ("endpoints", "gates_opened"):
                summary[fields[0]] = int(fields[1])
            elif fields[0] in FIGURES:
                summary[fields[0]] = float(fields[1])
            elif fields[0] in ("worst_setup", "worst_hold"):
                summary[fields[0]].append((float(fields[1]), fields[2]))
            elif fields[0] in ("internal_hold", "gate_enable_setup"):
                summary[fields[0]][fields[1]] = float(fields[2])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise SessionError(f"{path} line {number} not understood: {line!r}")
    missing = [key for key in ("level", "mode", "corner", "clocks", "endpoints", *FIGURES) if key not in summary]
    if missing:
        raise SessionError(f"{path} lacks {', '.join(missing)}")
    if summary["endpoints"] == 0:
        raise SessionError(f"{path}: no timing endpoint")
    for key in ("setup_wns", "hold_wns"):
        if abs(summary[key]) >= NO_PATH_PS:
            raise SessionError(f"{path}: no {key.split('_')[0]} path is timed")
    return summary


def main():
    parser = argparse.ArgumentParser(prog="flat_timing.py")
    parser.add_argument("out", type=Path, help="the folder written by scripts/sta_sessions.py")
    arguments = parser.parse_args()

    try:
        record = read_sessions(arguments.out)
    except (SessionError, json.JSONDecodeError) as error:
        print(f"FAIL  flat_timing  {error}")
        return 1

    failures = 0
    clocks = record["inputs"]["clocks"]
    print(f"clocks {clocks}{' (no clock tree, so not a sign-off figure)' if clocks == 'ideal' else ''}, "
          f"top netlist {record['inputs']['top_netlist']}")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} "
          f"{'endpoints':>9}  verdict  (ps)")

    # FLAT SUMMARY
    flat, alone = {}, {}
    for mode in record["modes"]:
        for corner in record["corners"]:
            for level, found in (("flat", flat), ("partition", alone)):
                name = f"{level}/{mode}/{corner}"
                try:
                    found[mode, corner] = read_summary(arguments.out / level / mode / corner,
                                                       record["sessions"].get(name, "missing"))
                except SessionError as error:
                    found[mode, corner] = None
                    failures += 1
                    print(f"{mode:6} {corner:6} FAIL  {level}: {error}")
            summary = flat[mode, corner]
            if summary is None:
                continue
            met = summary["setup_wns"] >= 0 and summary["hold_wns"] >= 0
            failures += not met
            print(f"{mode:6} {corner:6} {summary['setup_wns']:10.1f} {summary['setup_tns']:11.1f} "
                  f"{summary['hold_wns']:9.1f} {summary['hold_tns']:10.1f} {summary['endpoints']:9}  "
                  f"{'PASS' if met else 'FAIL'}")

    opened = {summary["gates_opened"] for summary in flat.values() if summary and summary["mode"] == "shift"}
    if opened - {0}:
        print(f"shift: {max(opened)} clock gates held open by their test enable are timed with it at 0")

    # WORST ENDPOINTS
    print()
    for (mode, corner), summary in flat.items():
        if summary is None:
            continue
        for check in ("setup", "hold"):
            for slack, endpoint in summary[f"worst_{check}"][:3]:
                print(f"{mode:6} {corner:6} {check:5} {slack:9.1f}  {endpoint}")
    print(f"paths: {arguments.out}/flat/MODE/CORNER/paths.rpt")

    # REGIONAL GATE ENABLES
    # Setup from each enable register in the hub to its partition's gate
    print()
    for (mode, corner), summary in flat.items():
        if summary is None or mode != "func":
            continue
        if len(summary["gate_enable_setup"]) != 4:
            failures += 1
            print(f"{mode:6} {corner:6} FAIL  {len(summary['gate_enable_setup'])} regional gate enables reported, not 4")
            continue
        figures = ", ".join(f"{gate} {slack:.1f}" for gate, slack in sorted(summary["gate_enable_setup"].items()))
        print(f"{mode:6} {corner:6} gate enable setup (ps): {figures}")

    # HOLD INSIDE THE PARTITIONS
    # Register to register inside each copy, flat against the partition alone.
    print()
    print(f"{'mode':6} {'corner':6} {'instance':14} {'flat':>8} {'alone':>8} {'flat - alone':>13}  (hold slack, ps)")
    for key, summary in flat.items():
        if summary is None or alone[key] is None:
            continue
        reference = alone[key]["internal_hold"].get("alone")
        if reference is None or not summary["internal_hold"]:
            failures += 1
            print(f"{key[0]:6} {key[1]:6} FAIL  no register paths inside the partitions were reported")
            continue
        for instance, slack in sorted(summary["internal_hold"].items()):
            print(f"{key[0]:6} {key[1]:6} {instance:14} {slack:8.1f} {reference:8.1f} {slack - reference:13.1f}")

    print()
    print(f"flat timing: {'PASS' if failures == 0 else f'FAIL ({failures} misses or errors)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
