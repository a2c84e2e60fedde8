#!/usr/bin/env python3
import argparse
import datetime
import glob
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import tomllib

SEPARATOR = "\x1f"
RECORD_END = "\x1e"
NAME = re.compile(r"[A-Z][A-Z0-9_]+")
REFERENCE = re.compile(r"\$[({]([A-Za-z0-9_]+)[)}]")
PATH_TOKEN = re.compile(r"[A-Za-z0-9_.*-]+(?:/[A-Za-z0-9_.*-]+)+")
PYTHON_IMPORT = re.compile(r"^\s*(?:from|import)\s+([A-Za-z0-9_]+)", re.MULTILINE)
TEXT_SUFFIXES = {".tcl", ".sdc", ".sh", ".py", ".mk", ".vlt"}
INTERRUPTED = {128 + signal.SIGHUP, 128 + signal.SIGINT, 128 + signal.SIGKILL, 128 + signal.SIGTERM}


class StampError(Exception):
    pass


# FILES
def digest_file(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise StampError(f"cannot read input {path}: {error.strerror}")
    return sha.hexdigest()


def relative(path, root):
    path = os.path.realpath(path)
    if path == root or path.startswith(root + os.sep):
        return os.path.relpath(path, root)
    return None


def source_file(path, root):
    # A project file outside the build folder, as a path from the root
    name = relative(path, root)
    if name is None or name.split(os.sep)[0] in ("build", ".git"):
        return None
    return name


def expand_tree(name, root):
    full = os.path.join(root, name)
    if not os.path.isdir(full):
        return [name]
    names = []
    for folder, folders, files in os.walk(full):
        folders[:] = sorted(entry for entry in folders if not entry.startswith("."))
        names += [os.path.relpath(os.path.join(folder, entry), root) for entry in sorted(files)]
    return names


def code_lines(text):
    return "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))


def references(name, root):
    # Project files that a script, a configuration or a design file names
    full = os.path.join(root, name)
    suffix = os.path.splitext(name)[1]
    found = []
    if suffix in (".toml", ".json"):
        try:
            with open(full, "rb") as stream:
                data = tomllib.load(stream) if suffix == ".toml" else json.load(stream)
        except (OSError, ValueError) as error:
            raise StampError(f"cannot parse input {name}: {error}")
        strings = []

        def walk(item):
            if isinstance(item, str):
                strings.append(item)
            elif isinstance(item, dict):
                for value in item.values():
                    walk(value)
            elif isinstance(item, list):
                for value in item:
                    walk(value)

        walk(data)
        for string in strings:
            if "/" in string and not string.startswith("/"):
                for match in sorted(glob.glob(os.path.join(root, string))):
                    if relative(match, root) is not None:
                        found.append(os.path.relpath(match, root))
        return found
    if suffix not in TEXT_SUFFIXES:
        return found
    with open(full, errors="replace") as stream:
        text = code_lines(stream.read())
    for token in PATH_TOKEN.findall(text):
        for match in sorted(glob.glob(os.path.join(root, token))):
            if source_file(match, root) is not None:
                found.append(source_file(match, root))
    if suffix == ".py":
        for module in PYTHON_IMPORT.findall(text):
            sibling = os.path.join(os.path.dirname(full), module + ".py")
            if os.path.isfile(sibling):
                found.append(source_file(sibling, root))
    return [entry for entry in found if entry]


# CONFIGURATION
def read_config(configs, root):
    printer = (
        "__stamp_names := $(filter-out __stamp% MAKEFILE_LIST CURDIR SHELL MAKEFLAGS MFLAGS MAKEOVERRIDES .%,"
        "$(foreach v,$(.VARIABLES),$(if $(filter file override,$(origin $(v))),$(v))))\n"
        f"$(foreach v,$(__stamp_names),$(info $(v){SEPARATOR}$(value $(v)){SEPARATOR}$($(v)){RECORD_END}))\n"
        "__stamp:\n\t@:\n")
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMOUT", "MAKE_TERMERR")}
    with tempfile.NamedTemporaryFile("w", suffix=".mk") as stream:
        stream.write(printer)
        stream.flush()
        command = ["make", "-s", "--no-print-directory"]
        for config in configs:
            command += ["-f", config]
        command += ["-f", stream.name, "__stamp"]
        result = subprocess.run(command, cwd=root, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise StampError(f"cannot read {' '.join(configs)}: {result.stderr.strip()}")
    variables = {}
    for record in result.stdout.split(RECORD_END + "\n"):
        if SEPARATOR in record:
            # A simply expanded variable holds the checkout's path, which a
            # stamp must not depend on.
            name, raw, value = record.split(SEPARATOR, 2)
            variables[name] = (raw.replace(root, "$(PROJECT_DIR)"), value)
    return variables


def orfs_stages(flow_home):
    path = os.path.join(flow_home, "scripts", "variables.yaml")
    stages = {}
    name = None
    in_stages = False
    try:
        with open(path) as stream:
            for line in stream:
                if re.match(r"^[A-Za-z0-9_]+:", line):
                    name = line.split(":")[0]
                    stages[name] = set()
                    in_stages = False
                elif re.match(r"^  stages:", line):
                    in_stages = True
                elif re.match(r"^  \S", line):
                    in_stages = False
                elif in_stages and name and line.startswith("    - "):
                    stages[name].add(line[6:].strip())
    except OSError as error:
        raise StampError(f"cannot read {path}: {error.strerror}")
    return stages


def orfs_words(flow_home, platform):
    words = set()
    patterns = ["Makefile", "scripts/*.mk", "scripts/*.tcl", "scripts/*.py", "scripts/*.sh",
                f"platforms/{platform}/*.mk", f"platforms/{platform}/*.tcl", f"platforms/{platform}/*.cfg"]
    for pattern in patterns:
        for path in glob.glob(os.path.join(flow_home, pattern)):
            with open(path, errors="replace") as stream:
                words.update(NAME.findall(stream.read()))
    if not words:
        raise StampError(f"no ORFS scripts under {flow_home}")
    return words


def select(arguments, root):
    # The variables and files that the stage reads. A variable counts where
    # ORFS reads it (by the stages of variables.yaml, and at the first stage
    # if ORFS reads it without naming a stage), where one of the stage's
    # files names it, and where a counted variable refers to it.
    files = []
    for name in arguments.file:
        if not os.path.exists(os.path.join(root, name)):
            raise StampError(f"input file {name} is missing")
        files += expand_tree(relative(os.path.join(root, name), root) or name, root)
    variables = read_config(arguments.config, root) if arguments.config else {}
    claimed = set()
    if variables:
        staged = orfs_stages(arguments.flow_home)
        platform = variables.get("PLATFORM", ("", ""))[1]
        known = orfs_words(arguments.flow_home, platform)
        wanted = set(arguments.orfs_stage)
        for name in variables:
            if name in staged:
                stages = staged[name]
                if not stages or "All stages" in stages:
                    if arguments.first:
                        claimed.add(name)
                elif stages & wanted:
                    claimed.add(name)
            elif name in known and arguments.first:
                claimed.add(name)

    seen = set()
    queue = list(files)
    while True:
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            if not os.path.isfile(os.path.join(root, name)):
                raise StampError(f"input file {name} is missing")
            for found in references(name, root):
                queue += expand_tree(found, root)
            if variables and os.path.splitext(name)[1] in TEXT_SUFFIXES:
                with open(os.path.join(root, name), errors="replace") as stream:
                    words = set(NAME.findall(code_lines(stream.read())))
                claimed |= words & variables.keys()
        grown = True
        while grown:
            grown = False
            for name in list(claimed):
                for used in REFERENCE.findall(variables[name][0]):
                    if used in variables and used not in claimed:
                        claimed.add(used)
                        grown = True
        for name in claimed:
            for word in variables[name][1].split():
                if not word.startswith(root + os.sep) or not source_file(word, root):
                    continue
                if not os.path.exists(word):
                    raise StampError(f"{name} names {source_file(word, root)}, which is missing")
                if os.path.isfile(word) and source_file(word, root) not in seen:
                    queue.append(source_file(word, root))
        if not queue:
            break

    inputs = {"files": {name: digest_file(os.path.join(root, name)) for name in sorted(seen)},
              "config": {name: variables[name][0] for name in sorted(claimed)}}
    return inputs


# STAMPS
def read_stamp(path, required):
    if not os.path.exists(path):
        if required:
            raise StampError(f"stamp {path} of an earlier stage is missing")
        return None
    try:
        with open(path) as stream:
            stamp = json.load(stream)
        stamp["key"], stamp["stage"], stamp["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise StampError(f"stamp {path} is unreadable ({error}); remove it to run its stage again")
    return stamp


def stamp_digest(path):
    read_stamp(path, True)
    return digest_file(path)


def collect(arguments, root):
    inputs = select(arguments, root)
    inputs["values"] = {}
    for value in arguments.value:
        if "=" not in value:
            raise StampError(f"value {value} is not NAME=VALUE")
        name, text = value.split("=", 1)
        inputs["values"][name] = text
    for command in arguments.version_of:
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        if result.returncode != 0 or not result.stdout.strip():
            raise StampError(f"'{command}' gives no version")
        inputs["values"][command] = result.stdout.strip()
    inputs["after"] = {}
    for path in arguments.after:
        if (os.environ.get("STAMP_PREVIEW") or dry_run()) and not os.path.exists(path):
            # In a preview or under make -n an earlier stage may not have run yet.
            inputs["after"][path] = "not yet run"
            continue
        inputs["after"][read_stamp(path, True)["stage"]] = stamp_digest(path)
    # A result outside the checkout is named by its last folders only, so
    # that a build folder restored elsewhere gives the same stamp.
    for path in arguments.data:
        for match in sorted(glob.glob(path)) or [path]:
            name = relative(match, root) or os.path.join("...", *os.path.abspath(match).split(os.sep)[-4:])
            inputs["files"][name] = digest_file(match)
    return inputs


def changes(old, new):
    found = []
    for group in ("files", "config", "values", "after"):
        before = old.get(group, {})
        after = new.get(group, {})
        for name in sorted(before.keys() | after.keys()):
            if name not in before:
                found.append(f"{name} added")
            elif name not in after:
                found.append(f"{name} removed")
            elif before[name] != after[name]:
                found.append(f"{name} changed")
    return found


def write_stamp(path, stamp):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    temporary = path + ".new"
    with open(temporary, "w") as stream:
        json.dump(stamp, stream, indent=1, sort_keys=True)
        stream.write("\n")
    os.replace(temporary, path)


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def clear(patterns):
    for pattern in patterns:
        for match in glob.glob(pattern):
            if os.path.isdir(match) and not os.path.islink(match):
                shutil.rmtree(match)
            else:
                os.remove(match)


def execute(command, log):
    if log is None:
        return subprocess.run(command, close_fds=False).returncode
    os.makedirs(os.path.dirname(log), exist_ok=True)
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, close_fds=False)
        for line in iter(process.stdout.readline, b""):
            sys.stdout.buffer.write(line)
            sys.stdout.flush()
            stream.write(line.decode(errors="replace"))
        return process.wait()


def replay(stamp, log):
    verdict = "PASS" if stamp["status"] == 0 else f"FAIL (exit {stamp['status']})"
    print(f"{stamp['stage']}: inputs unchanged since {stamp['time']}, verdict kept: {verdict}")
    if os.path.exists(log):
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
        for line in lines[-8:]:
            print(f"  | {line}")
        print(f"  full log: {log}")
    return stamp["status"]


def run(arguments):
    root = os.path.realpath(arguments.root)
    path = arguments.stamp
    log = os.path.splitext(path)[0] + ".log" if arguments.verdict else None
    if not arguments.command:
        raise StampError("no command after --")
    inputs = collect(arguments, root)
    key = hashlib.sha256(json.dumps(inputs, sort_keys=True).encode()).hexdigest()
    stamp = read_stamp(path, False)
    missing = [result for result in arguments.result if not glob.glob(result)]

    # A preview (STAMP_PREVIEW names a list file) runs nothing. The stages
    # that would run are listed, so that the stages after them count as
    # changed too.
    preview = os.environ.get("STAMP_PREVIEW")
    earlier = []
    if preview:
        listed = open(preview).read().split() if os.path.exists(preview) else []
        earlier = [name for name, digest in inputs["after"].items() if name in listed or digest == "not yet run"]

    if stamp and stamp["key"] == key and not missing and not earlier:
        if arguments.verdict:
            if "status" not in stamp:
                raise StampError(f"stamp {path} holds no verdict; remove it to run its stage again")
            if preview:
                print(f"{arguments.stage}: inputs unchanged, would give its verdict again (exit {stamp['status']})")
                return 0
            return replay(stamp, log)
        print(f"{arguments.stage}: inputs unchanged since {stamp['time']}, nothing to do")
        return 0

    if earlier:
        reason = ", ".join(earlier) + " would run"
    elif stamp is None:
        reason = "no stamp"
    elif stamp["key"] != key:
        found = changes(stamp["inputs"], inputs)
        reason = ", ".join(found[:8]) + (f" and {len(found) - 8} more" if len(found) > 8 else "")
    else:
        reason = "missing " + ", ".join(os.path.basename(result) for result in missing)
    now = datetime.datetime.now().isoformat(timespec="seconds")
    record = {"stage": arguments.stage, "key": key, "inputs": inputs, "time": now}

    if preview:
        with open(preview, "a") as stream:
            stream.write(arguments.stage + "\n")
        print(f"{arguments.stage}: would run ({reason})")
        return 0
    if dry_run():
        print(f"{arguments.stage}: would run ({reason}): {' '.join(arguments.command)}")
        return 0
    if os.environ.get("STAMP_ADOPT") == "1" and stamp is None and not missing and not arguments.verdict \
            and arguments.result:
        record["adopted"] = True
        write_stamp(path, record)
        print(f"{arguments.stage}: results adopted for the present inputs, not run")
        return 0

    print(f"{arguments.stage}: running ({reason})")
    if stamp is not None:
        os.remove(path)
    clear(arguments.clear)
    status = execute(arguments.command, log)
    if status < 0 or status in INTERRUPTED:
        print(f"{arguments.stage}: interrupted (status {status}), no stamp written")
        return status if status > 0 else 128 - status
    left = [result for result in arguments.result if not glob.glob(result)]
    if arguments.verdict:
        record["status"] = status
        write_stamp(path, record)
    elif status != 0:
        print(f"{arguments.stage}: failed (exit {status}), no stamp written")
    elif left:
        print(f"{arguments.stage}: ran but left no " + ", ".join(left) + ", no stamp written")
        return 1
    else:
        write_stamp(path, record)
    return status


def main():
    parser = argparse.ArgumentParser(
        description="Runs a flow stage when the content of its inputs differs from its stamp.")
    commands = parser.add_subparsers(dest="action", required=True)
    stage = commands.add_parser("run")
    stage.add_argument("stamp", help="stamp file of the stage")
    stage.add_argument("--stage", required=True, help="name printed and recorded for the stage")
    stage.add_argument("--root", default=".", help="project root")
    stage.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    stage.add_argument("--config", action="append", default=[], help="make file whose variables the stage reads")
    stage.add_argument("--orfs-stage", action="append", default=[], help="stage name of ORFS variables.yaml")
    stage.add_argument("--first", action="store_true",
                       help="first stage of a level, which takes the variables ORFS reads at every stage")
    stage.add_argument("--file", action="append", default=[], help="project file or folder that the stage reads")
    stage.add_argument("--data", action="append", default=[], help="result file read by content (glob)")
    stage.add_argument("--value", action="append", default=[], help="NAME=VALUE")
    stage.add_argument("--version-of", action="append", default=[], help="command printing a tool's version")
    stage.add_argument("--after", action="append", default=[], help="stamp of an earlier stage")
    stage.add_argument("--result", action="append", default=[], help="result that must exist (glob)")
    stage.add_argument("--clear", action="append", default=[], help="removed before the stage runs (glob)")
    stage.add_argument("--verdict", action="store_true", help="keep the exit status and give it again")
    parser.epilog = "The stage's command follows '--'."
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    arguments = parser.parse_args(words[:split])
    arguments.command = words[split + 1:]
    try:
        sys.exit(run(arguments))
    except StampError as error:
        print(f"stage_stamp: {arguments.stage}: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
