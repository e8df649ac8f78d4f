#!/usr/bin/env python3
"""Free disk for a sign-off run's fault copies, checked before the run starts."""

import argparse
import glob
import os
import shlex
import string
import subprocess
import sys
import tomllib

GB = 1 << 30

# Sign-off copies the whole project while it holds 3 GB or less, and past
# that only the tracked files, the built files of 1 MB or less and those
# that the configuration names (the sign-off command's help, section faults).
# A sign-off run's own folder is not copied, apart from its report.
WHOLE_COPY = 3 * GB
SMALL_FILE = 1 << 20

# Each fault also writes into its copy while it runs, and a fault caught by
# a bench run leaves that run in the sign-off folder. Faults runs on release
# 1.3's base layouts of both grades (at 8b2d843) saw at most 0.08 GB of the
# first and 0.43 GB of the second, so we allow 0.5 GB for every fault and the
# clean run.
FAULT_WRITES = 0.5 * GB

INSTALLED = ["/opt", "/usr", "/etc", os.environ.get("PDK_ROOT", "/opt/pdk"), os.environ.get("FLOW_HOME", "/opt/orfs/flow")]


def load(path, seen=()):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.pop("include", [])
    merged = {"vars": {}, "fault": [], "strings": []}
    for include in [includes] if isinstance(includes, str) else includes:
        if include not in seen:
            part = load(include, (*seen, path))
            for key in merged:
                merged[key] = merged[key] | part[key] if key == "vars" else merged[key] + part[key]
    merged["vars"] |= config.get("vars", {})
    merged["fault"] += config.get("fault", [])
    merged["strings"] += list(strings(config))
    return merged


def strings(value):
    if isinstance(value, dict):
        value = list(value.values())
    if isinstance(value, list):
        for entry in value:
            yield from strings(entry)
    elif isinstance(value, str):
        yield value


def project_files(root):
    """Size of every file that a copy can hold, by real path, with the build's link followed."""
    sizes = {}
    visited = set()
    top = os.path.realpath(root)
    for folder, folders, files in os.walk(root, followlinks=True):
        real = os.path.realpath(folder)
        installed = any(real == place or real.startswith(place.rstrip("/") + "/") for place in INSTALLED)
        if real in visited or installed or top.startswith(real + "/"):
            folders.clear()
            continue
        visited.add(real)
        if ".signoff" in files or ".signoff" in folders:
            folders.clear()
            files = [name for name in files if name == "report.json"]
        for name in files:
            path = os.path.realpath(os.path.join(folder, name))
            if os.path.isfile(path):
                sizes[path] = os.path.getsize(path)
    return sizes


def tracked_files(root):
    done = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"DISK ERROR: git ls-files failed in {root}: {done.stderr.strip()}")
    return {os.path.realpath(os.path.join(root, name)) for name in done.stdout.split("\0") if name}


def named_files(config, values, root, build):
    """Files that the configuration names, and those of them in the build that are not made yet."""
    found, missing = set(), set()
    for text in config["strings"]:
        if "/" not in text or any(space in text for space in " \t\n"):
            continue
        path = os.path.normpath(string.Template(text).safe_substitute(values))
        matches = glob.glob(os.path.join(root, path), recursive=True)
        found |= {os.path.realpath(match) for match in matches if os.path.isfile(match)}
        if not matches and "*" not in path and path.split(os.sep)[0] == build:
            missing.add(path)
    return found, sorted(missing)


def existing(path):
    path = os.path.realpath(path)
    while not os.path.exists(path):
        path = os.path.dirname(path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--signoff-args", default="", help="the options given to signoff run")
    parser.add_argument("--build", default="build")
    parser.add_argument("--copies", default="/var/tmp", help="where sign-off makes its fault copies")
    parser.add_argument("--need-gb", type=float, help="a need in place of the derived one")
    args = parser.parse_args()

    run = argparse.ArgumentParser(add_help=False)
    run.add_argument("-D", action="append", default=[])
    run.add_argument("-j", type=int, default=len(os.sched_getaffinity(0)))
    run.add_argument("--only")
    run.add_argument("--early")
    run.add_argument("--release", action="store_true")
    options, _ = run.parse_known_args(shlex.split(args.signoff_args))

    root = os.getcwd()
    try:
        config = load(args.config)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"DISK ERROR: the configuration cannot be read: {error}")
    values = dict(os.environ) | {key: str(value) for key, value in config["vars"].items()}
    values |= dict(entry.split("=", 1) for entry in options.D if "=" in entry)

    # faults in this run, one copy per core at most
    faults = [entry for entry in config["fault"] if options.release or not entry.get("release")]
    if options.early or (options.only and not {"faults", "project"} & set(options.only.split(","))):
        faults = []
    cores = max(2, options.j)
    copies = min(len(faults), cores)

    # one copy
    files = project_files(root)
    whole = sum(files.values())
    named, missing = named_files(config, values, root, os.path.normpath(args.build))
    kept = tracked_files(root) | named
    git = os.path.realpath(os.path.join(root, ".git"))
    copy = whole if whole <= WHOLE_COPY else sum(
        size for path, size in files.items() if size <= SMALL_FILE or path in kept or path == git or path.startswith(git + "/"))

    derived = copies * copy + (len(faults) + 1 if faults else 0) * FAULT_WRITES
    need = derived if args.need_gb is None else args.need_gb * GB
    print(f"{len(faults)} faults, {copies} copies at once on {cores} cores, one copy {copy / GB:.2f} GB "
          f"of a {whole / GB:.2f} GB project, {FAULT_WRITES / GB:.1f} GB written for each fault and the clean run: "
          f"derived need {derived / GB:.1f} GB" + ("" if args.need_gb is None else f", given need {args.need_gb:.1f} GB"))
    if missing:
        print(f"not built yet, counted as empty: {len(missing)} named files, such as {missing[0]}")

    # each file system once
    places = {}
    for path in (args.copies, args.build):
        places.setdefault(os.stat(existing(path)).st_dev, []).append(path)
    failed = False
    for paths in places.values():
        usage = os.statvfs(existing(paths[0]))
        free = usage.f_bavail * usage.f_frsize
        failed |= free < need
        print(f"DISK {'FAIL' if free < need else 'PASS'}: need {need / GB:.1f} GB, free {free / GB:.1f} GB on {' and '.join(paths)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
