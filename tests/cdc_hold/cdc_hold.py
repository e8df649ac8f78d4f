#!/usr/bin/env python3
"""Run the crossing's hold word check (tests/cdc_hold/cdc_hold_check.sv)

  crossing  the crossing bench (cdc_hold_tb) on the RTL at each core period:
            every run must end with CDC HOLD PASS and its check's line, with
            at least --status-loads loads of the ring's status copy and at
            least one load of the core's configuration copy
  bench     the testbench's runs on the RTL with the check bound into the
            crossing, at each core period: every run must pass and print the
            check's line with loads of both kinds
  probe     the crossing bench on copies of the crossing with one line
            changed: each named change must fail every period's run on the
            hold word that it names
  survivors the crossing bench on the survivors that remain, for the record:
            prints each one's least times and fails only if a run cannot be
            judged

A run that does not build, crashes, times out or prints no line of the check
fails the target.
"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "mutant_proofs"))
from mutants import BY_NAME, Mutant  # noqa: E402

CROSSING = "rtl/mdec_config_cdc.sv"
CHECK = "tests/cdc_hold/cdc_hold_check.sv"
CROSSING_BENCH = "tests/cdc_hold/cdc_hold_tb.sv"
MAIN_BENCH = "tb/mimo_dec_tb.sv"
MAIN_RUNS = ["workload", "backpressure", "slow_port", "core_reset", "tlast", "ring_reset", "lags", "config",
             "scale", "search", "ring"]

# Changes of our own, each breaking the rule on one side
PLANTED = {
    # the core loads its copy on the ring's ack itself, in the ring cycle in
    # which the hold register captured, instead of on the synchronized ack
    "config_raw_ack": Mutant("config_raw_ack", CROSSING, "mdec_config_cdc", 94,
                             "config_req && config_ack_core", "config_req && config_ack", "config_cdc"),
}

# The hold word that each probe breaks
PROBES = {"seed4_17": "status", "seed4_103": "status", "config_raw_ack": "configuration"}
SURVIVORS = ["seed2_19", "seed4_18", "seed3_16"]

SUMMARY = re.compile(r"^cdc hold: (\d+) status loads, least ([\d.]+) ns after a change \(ring period ([\d.]+) ns\); "
                     r"(\d+) configuration loads, least ([\d.]+) ns after a change \(core period ([\d.]+) ns\)$", re.M)
FAIL = re.compile(r"^CDC HOLD FAIL: .*$", re.M)


def mutated_source(name, out):
    mutant = PLANTED.get(name) or BY_NAME.get(name)
    if mutant is None or mutant.file != CROSSING:
        sys.exit(f"CDC HOLD ERROR: {name} is not a change of {CROSSING}")
    source = (ROOT / mutant.file).read_text().splitlines(keepends=True)
    line = source[mutant.line - 1]
    if line.count(mutant.old) != 1:
        sys.exit(f"CDC HOLD ERROR: {mutant.file}:{mutant.line} holds '{mutant.old}' {line.count(mutant.old)} times")
    source[mutant.line - 1] = line.replace(mutant.old, mutant.new)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"// {name}: {mutant.file} line {mutant.line}, '{mutant.old}' -> '{mutant.new}'\n" + "".join(source))
    return f"{mutant.file}:{mutant.line} '{mutant.old}' -> '{mutant.new}'"


def build(folder, top, files, jobs):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    (folder / "files.f").write_text("".join(f"{f}\n" for f in files))
    log = folder / "verilator.log"
    with log.open("w") as handle:
        code = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                               "-j", str(jobs), "--top-module", top, "-Mdir", str(folder / "obj"),
                               "-f", str(folder / "files.f")], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = folder / "obj" / f"V{top}"
    if code != 0 or not binary.exists():
        print(log.read_text()[-3000:])
        sys.exit(f"CDC HOLD FAIL: {folder} did not build (see {log})")
    return binary


def run(binary, args, log, timeout):
    try:
        result = subprocess.run([str(binary)] + args, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text, code = "time-out\n", None
    log.write_text(text)
    return code, text


def summary(text):
    found = SUMMARY.findall(text)
    if len(found) != 1:
        return None
    status_loads, status_least, ring_period, config_loads, config_least, core_period = found[0]
    return int(status_loads), float(status_least), float(ring_period), int(config_loads), float(config_least), \
        float(core_period)


def describe(figures):
    return (f"{figures[0]} status loads, least {figures[1]:.3f} ns (bound {figures[2]:.3f}); "
            f"{figures[3]} configuration loads, least {figures[4]:.3f} ns (bound {figures[5]:.3f})")


def crossing_runs(binary, folder, periods, status_loads):
    results = []
    for period in periods:
        log = folder / f"run_{period}.log"
        code, text = run(binary, [f"+period_ns={period}", f"+status_loads={status_loads}"], log, 600)
        results.append((period, code, text, log))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("part", choices=["crossing", "bench", "probe", "survivors"])
    parser.add_argument("--out", default="build/cdc_hold")
    parser.add_argument("--periods", nargs="+", default=["1", "0.909"])
    parser.add_argument("--status-loads", type=int, default=12000)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = ROOT / args.out
    failed = False

    if args.part == "crossing":
        folder = out / "crossing"
        binary = build(folder / "build", "cdc_hold_tb", ["rtl/mdec_sync.sv", CROSSING, CHECK, CROSSING_BENCH], args.jobs)
        for period, code, text, log in crossing_runs(binary, folder, args.periods, args.status_loads):
            figures = summary(text)
            good = code == 0 and "\nCDC HOLD PASS\n" in "\n" + text and not FAIL.search(text) and figures \
                and figures[0] >= args.status_loads and figures[3] > 0
            print(f"crossing, clk {period} ns: {describe(figures) if figures else 'no line of the check'}"
                  f" -> {'PASS' if good else 'FAIL'} ({log.relative_to(ROOT)})")
            if not good:
                failed = True
                hit = FAIL.search(text)
                if hit:
                    print(f"  {hit.group(0)}")

    elif args.part == "bench":
        folder = out / "bench"
        design = json.loads((ROOT / "design.json").read_text())["files"]
        models = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim").glob("*.sv"))
        binary = build(folder / "build", "mimo_dec_tb", models + design + [MAIN_BENCH, CHECK], args.jobs)
        for period in args.periods:
            for name in MAIN_RUNS:
                log = folder / f"{name}_{period}.log"
                code, text = run(binary, [f"+test={name}", f"+period_ns={period}"], log, 300)
                figures = summary(text)
                good = code == 0 and re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text \
                    and not FAIL.search(text) and figures and figures[0] > 0 and figures[3] > 0
                print(f"bench {name}, clk {period} ns: {describe(figures) if figures else 'no line of the check'}"
                      f" -> {'PASS' if good else 'FAIL'}")
                if not good:
                    failed = True
                    for line in text.splitlines():
                        if "FAIL" in line:
                            print(f"  {line}")
                            break

    else:
        names = list(PROBES) if args.part == "probe" else SURVIVORS
        jobs = max(1, args.jobs // len(names))

        def prepare(name):
            folder = out / args.part / name
            if folder.exists():
                shutil.rmtree(folder)
            crossing = folder / "src" / "mdec_config_cdc.sv"
            change = mutated_source(name, crossing)
            binary = build(folder / "build", "cdc_hold_tb",
                           ["rtl/mdec_sync.sv", str(crossing), CHECK, CROSSING_BENCH], jobs)
            return name, folder, binary, change

        with concurrent.futures.ThreadPoolExecutor(len(names)) as pool:
            prepared = list(pool.map(prepare, names))
        for name, folder, binary, change in prepared:
            print(f"{name}: {change}")
            for period, code, text, log in crossing_runs(binary, folder, args.periods, args.status_loads):
                figures = summary(text)
                hit = FAIL.search(text)
                if args.part == "probe":
                    word = PROBES[name]
                    good = code not in (0, None) and hit and hit.group(0).startswith(f"CDC HOLD FAIL: the {word} hold word")
                    print(f"  clk {period} ns: {hit.group(0) if hit else 'no failure of the check'}"
                          f" -> {'caught' if good else 'NOT CAUGHT'}")
                else:
                    good = code == 0 and figures is not None and not hit
                    print(f"  clk {period} ns: {describe(figures) if figures else (hit.group(0) if hit else 'no line of the check')}"
                          f"{'' if good else ' -> NOT JUDGED'}")
                if not good:
                    failed = True

    print(f"CDC HOLD {args.part.upper()} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
