#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SESSION = ROOT / "scripts" / "sta_session.tcl"
ESTIMATE = ROOT / "scripts" / "placed_parasitics.tcl"

TOP_MODULE = "urbanax_eq"
PARTITION_MODULE = "eq_partition"
PARTITION_CLOCK_PIN = "eq_clk"
CORNER_LIBRARIES = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
PROCESS_CORNERS = {"slow": "SS", "fast": "FF"}
THRESHOLD_VOLTAGES = "RVT LVT SLVT"
SESSION_TIMEOUT_S = 3 * 3600

# CLOCK ROOTS
# A top-level sink belongs to the first root that its clock path passes. The
# lite mux comes first, because lite_clk is divided from the core tree.
CLOCK_ROOTS = [
    ("lite", "u_clock_reset/u_lite_mux/mux_cell/*"),
    ("dfe", "u_clock_reset/u_dfe_mux/mux_cell/*"),
    ("core", "u_clock_reset/u_core_mux/mux_cell/*"),
]


def flow_value(name, extra=()):
    config = ROOT / "flow" / TOP_MODULE / "config.mk"
    command = ["make", "-s", "--no-print-directory", "-C", FLOW_HOME, f"DESIGN_CONFIG={config}",
               f"WORK_HOME={ROOT / 'build' / 'flow'}", *extra, f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    prefix = f"{name}: "
    lines = [line for line in result.stdout.splitlines() if line.startswith(prefix)]
    if result.returncode != 0 or len(lines) != 1:
        raise RuntimeError(f"the flow does not print {name}: {result.stderr.strip()[-300:]}")
    return lines[0][len(prefix):].split()


def corner_libraries(corner):
    if corner not in CORNER_LIBRARIES:
        raise RuntimeError(f"unknown corner {corner}")
    cells = flow_value(CORNER_LIBRARIES[corner], [f"ASAP7_USE_VT={THRESHOLD_VOLTAGES}"])
    # The partition's abstract views are left out, so the partition is timed as its netlist.
    macros = [path for path in flow_value("ADDITIONAL_LIBS") if PARTITION_MODULE not in Path(path).name]
    libraries = cells + macros
    missing = [path for path in libraries if not Path(path).is_file()]
    if missing:
        raise RuntimeError(f"missing libraries: {missing}")
    return libraries


def run(command, env, log, timeout):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\nFAIL  timed out after {timeout} s\n")
            return -1


def estimate(level, odb, out, libraries):
    """Netlist and placement parasitics of a placed database."""
    folder = out / "placed"
    folder.mkdir(parents=True, exist_ok=True)
    netlist, spef = folder / f"{level}.v", folder / f"{level}.spef"
    env = dict(os.environ, ODB=str(odb.resolve()), SPEF=str(spef), NETLIST=str(netlist),
               LIBRARIES=" ".join(libraries), PLATFORM_DIR=str(Path(FLOW_HOME) / "platforms" / "asap7"))
    code = run(["openroad", "-exit", "-no_splash", str(ESTIMATE)], env, folder / f"{level}.log", 3600)
    if code != 0 or not netlist.is_file() or not spef.is_file():
        raise RuntimeError(f"parasitic estimate of {odb} failed, see {folder / (level + '.log')}")
    return netlist, spef


def main():
    parser = argparse.ArgumentParser(prog="sta_sessions.py")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--partition-netlist", type=Path)
    parser.add_argument("--top-spef", help="path, in which {corner} stands for slow or fast and {process} for SS or FF")
    parser.add_argument("--partition-spef", help="as --top-spef")
    parser.add_argument("--placed", nargs=2, type=Path, metavar=("TOP_ODB", "PARTITION_ODB"),
                        help="placed databases, timed with placement parasitics and ideal clocks")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a layout without clock trees")
    parser.add_argument("--top-sdc", type=Path, default=ROOT / "constraints" / f"{TOP_MODULE}.sdc")
    parser.add_argument("--partition-sdc", type=Path, default=ROOT / "constraints" / f"{PARTITION_MODULE}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    try:
        if shutil.which("sta") is None or shutil.which("openroad") is None:
            raise RuntimeError("sta and openroad must be on the PATH")
        libraries = {corner: corner_libraries(corner) for corner in arguments.corners}
        if arguments.placed:
            top_odb, partition_odb = arguments.placed
            estimate_libraries = libraries[arguments.corners[0]]
            top_netlist, top_spef = estimate("top", top_odb, out, estimate_libraries)
            partition_netlist, partition_spef = estimate("partition", partition_odb, out, estimate_libraries)
            top_spef, partition_spef = str(top_spef), str(partition_spef)
        else:
            given = [arguments.top_netlist, arguments.partition_netlist, arguments.top_spef, arguments.partition_spef]
            if None in given:
                raise RuntimeError("give both netlists and both SPEF paths, or --placed")
            top_netlist, partition_netlist, top_spef, partition_spef = given
    except (OSError, RuntimeError) as error:
        print(f"FAIL  sessions  {error}")
        return 1

    # SESSIONS
    # Two flat sessions at a time, each holding the whole design, with the
    # partition's own sessions beside them. One at a time, the four flat
    # sessions of run 16 took 3,480 s after the top's sign-off run.
    sessions = {"flat": [], "partition": []}
    for level in ("flat", "partition"):
        for mode in arguments.modes:
            for corner in arguments.corners:
                folder = out / level / mode / corner
                folder.mkdir(parents=True)
                names = {"corner": corner, "process": PROCESS_CORNERS[corner]}
                env = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, OUT=str(folder),
                           LIBRARIES=" ".join(libraries[corner]),
                           TOP_MODULE=TOP_MODULE, PARTITION_MODULE=PARTITION_MODULE,
                           PARTITION_CLOCK_PIN=PARTITION_CLOCK_PIN,
                           CLOCK_ROOTS=" ".join(f"{name} {pattern}" for name, pattern in CLOCK_ROOTS),
                           TOP_NETLIST=str(Path(top_netlist).resolve()),
                           PARTITION_NETLIST=str(Path(partition_netlist).resolve()),
                           TOP_SPEF=str(Path(top_spef.format(**names)).resolve()),
                           PARTITION_SPEF=str(Path(partition_spef.format(**names)).resolve()),
                           TOP_SDC=str(arguments.top_sdc.resolve()),
                           PARTITION_SDC=str(arguments.partition_sdc.resolve()))
                if arguments.placed or arguments.ideal_clocks:
                    env["IDEAL_CLOCKS"] = "1"
                sessions[level].append((f"{level}/{mode}/{corner}", folder, env))

    results = {}

    def worker(queue):
        for name, folder, env in queue:
            code = run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(SESSION)], env, folder / "session.log", SESSION_TIMEOUT_S)
            results[name] = code
            log = (folder / "session.log").read_text(errors="replace").splitlines()
            reasons = [line for line in log if line.startswith(("FAIL", "Error"))]
            print(f"{'done' if code == 0 else 'FAIL':5} {name:24} exit {code}"
                  + (f"  {reasons[0]}" if code != 0 and reasons else ""), flush=True)

    queues = [sessions["flat"][0::2], sessions["flat"][1::2], sessions["partition"]]
    threads = [threading.Thread(target=worker, args=(queue,)) for queue in queues if queue]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    record = {
        "inputs": {"top_netlist": str(top_netlist), "partition_netlist": str(partition_netlist),
                   "top_spef": str(top_spef), "partition_spef": str(partition_spef),
                   "top_sdc": str(arguments.top_sdc), "partition_sdc": str(arguments.partition_sdc),
                   "clocks": "ideal" if arguments.placed or arguments.ideal_clocks else "propagated"},
        "modes": arguments.modes,
        "corners": arguments.corners,
        "sessions": results,
    }
    (out / "sessions.json").write_text(json.dumps(record, indent=2) + "\n")
    failed = [name for name, code in results.items() if code != 0]
    print(f"{len(results) - len(failed)} sessions done, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
