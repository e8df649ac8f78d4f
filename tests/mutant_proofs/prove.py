#!/usr/bin/env python3
"""Prove a surviving mutant equal to the design, or find a trace that tells them apart."""
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from mutants import BY_NAME  # noqa: E402

ROOT = HERE.parent.parent

# Files and top of each miter
# zero_start puts every register of both copies at 0 before the reset, since
# registers without a reset would otherwise start apart in the two copies. The
# cube miter starts from free values: with zero_start its decoder clock never
# ran and a mutant that the bench catches passed.
MITERS = {
    "config_cdc": {
        "top": "config_cdc_miter",
        "rtl": ["rtl/mdec_sync.sv", "rtl/mdec_config_cdc.sv"],
        "bench": "tests/mutant_proofs/config_cdc_miter.sv",
        "claim": "the configuration copy and the status copy never differ",
        "zero_start": True,
    },
    "square_sum": {
        "top": "square_sum_miter",
        "rtl": ["rtl/mdec_square_sum.sv"],
        "bench": "tests/mutant_proofs/square_sum_miter.sv",
        "claim": "the mutant's sum is the design's plus 2^12 for every input",
    },
    "cube": {
        "top": "cube_miter",
        "rtl": ["rtl/mdec_sram.sv", "rtl/mdec_clock_gate.sv", "rtl/mdec_sequencer.sv", "rtl/mdec_cube.sv"],
        "models": ["sim/ICGx1_ASAP7_75t_R.sv", "tests/mutant_proofs/sram_stub.sv"],
        "bench": "tests/mutant_proofs/cube_miter.sv",
        "claim": "the read register never differs",
        "engine": "abc scorr; dc2; pdr",
        "tops": ["mdec_sequencer", "mdec_clock_gate"],
        "after": [f"connect -set {copy}.{macro}.u_macro.shared_bit macro_bits[{index}]"
                  for copy in ("u_design", "u_mutant")
                  for index, macro in enumerate(("h0_a_w", "h0_a_e", "h0_b_w", "h0_b_e",
                                                 "h1_a_w", "h1_a_e", "h1_b_w", "h1_b_e"))],
    },
}


def mutate(mutant, out_dir):
    source = (ROOT / mutant.file).read_text().splitlines(keepends=True)
    line = source[mutant.line - 1]
    if line.count(mutant.old) != 1:
        sys.exit(f"PROOF ERROR: {mutant.file}:{mutant.line} holds '{mutant.old}' {line.count(mutant.old)} times")
    source[mutant.line - 1] = line.replace(mutant.old, mutant.new)
    text = "".join(source)
    text, renamed = re.subn(rf"\bmodule\s+{mutant.module}\b", f"module {mutant.module}_mutant", text)
    if renamed != 1:
        sys.exit(f"PROOF ERROR: module {mutant.module} not found once in {mutant.file}")
    path = out_dir / f"{mutant.module}_mutant.sv"
    path.write_text(text)
    return path


def write_job(mutant, miter, mutated, out_dir, args):
    rtl = [ROOT / name for name in miter["rtl"] + miter.get("models", [])] + [mutated]
    tops = [mutant.module, mutant.module + "_mutant"] + miter.get("tops", [])
    bench = ROOT / miter["bench"]
    parameters = "".join(f" -set {name} {value}" for name, value in args.parameter)
    if args.depth:
        mode = f"mode bmc\ndepth {args.depth}\n"
        engine = "smtbmc yices"
    else:
        mode = "mode prove\n"
        engine = miter.get("engine", args.engine)
    job = out_dir / "proof.sby"
    job.write_text(
        "[options]\n" + mode + "multiclock on\n\n"
        "[engines]\n" + engine + "\n\n"
        "[script]\n"
        f"read_slang {' '.join(path.name for path in rtl)} {' '.join('--top ' + top for top in tops)}\n"
        f"read -formal {bench.name}\n"
        + f"chparam{parameters} {miter['top']}\n" * bool(parameters)
        # Ties between the copies go in before prep, which would otherwise
        # take the stubs' undriven bits as undefined
        + f"hierarchy -top {miter['top']}\nproc\nflatten\n" * bool(miter.get("after"))
        + "".join(command + "\n" for command in miter.get("after", []))
        + f"prep -top {miter['top']}\n"
        + "memory_map\n"
        + "setundef -init -zero\n" * miter.get("zero_start", False)
        + "\n"
        "[files]\n" + "".join(f"{path}\n" for path in rtl + [bench])
    )
    return job


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(BY_NAME))
    parser.add_argument("--out", default="build/mutant_proofs")
    parser.add_argument("--engine", default="abc pdr", help="engine of a miter that names none")
    parser.add_argument("--depth", type=int, default=0, help="bounded check to this depth instead of a proof")
    parser.add_argument("--parameter", nargs=2, action="append", default=[], metavar=("NAME", "VALUE"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    mutant = BY_NAME[args.mutant]
    miter = MITERS[mutant.miter]
    suffix = "".join(f"_{name}{value}" for name, value in args.parameter) + (f"_bmc{args.depth}" if args.depth else "")
    out_dir = pathlib.Path(args.out).resolve() / f"{mutant.name}{suffix}"
    shutil.rmtree(out_dir, ignore_errors=True)
    out_dir.mkdir(parents=True)

    mutated = mutate(mutant, out_dir)
    job = write_job(mutant, miter, mutated, out_dir, args)
    # The solver runs in a session of its own so that a time-out ends all of it
    run = subprocess.Popen(["sby", "-f", "-d", str(out_dir / "job"), str(job)],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = run.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        run.communicate()
        print(f"PROOF UNDECIDED {mutant.name}: no answer in {args.timeout} s")
        return 2
    (out_dir / "sby.log").write_text(log)

    # An engine's verdict stands even where the trace could not be written
    status = re.findall(r"^SBY .*DONE \((\w+), rc=\d+\)", log, re.M)
    engines = re.findall(r"summary: engine_\d+ \(.*\) returned (\w+)", log)
    if engines == ["FAIL"]:
        status = ["FAIL"]
    if status == ["PASS"]:
        print(f"PROOF PASS {mutant.name}: {miter['claim']}" if not args.depth else f"PROOF BOUNDED {mutant.name}: no difference within {args.depth} steps, smtbmc")
        return 0
    if status == ["FAIL"]:
        traces = sorted((out_dir / "job").glob("engine_*/*.vcd"))
        print(f"PROOF FAIL {mutant.name}: not so, trace {traces[0] if traces else 'not written'}")
        return 1
    print(f"PROOF UNDECIDED {mutant.name}: the proof tool ended with {status or 'nothing'}, see {out_dir / 'sby.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
