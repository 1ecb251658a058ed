#!/usr/bin/env python3
# ==============================================================================
# taps_bench.py : The testbench and model of rxbf_top with TAPS of 2 and 3
# ==============================================================================
# The sign-off command builds the bench with rxbf_part at its default TAPS of
# 4, where the coefficient tables of TAPS 2 and 3 are switched off. This check
# builds the same bench, tb/rxbf_tb.sv unchanged, with every partition and the
# model at another TAPS, and runs its tests there, so that the pixels of
# those tables are compared with the model's.
#
# Neither simulator here takes a parameter from above the top: Verilator 5
# stops on a defparam path of more than one dot ("Unsupported: defparam with
# more than one dot"), and Icarus Verilog 13 does not compile the bench. The
# check therefore builds from copies of rtl/rxbf_part.sv and
# model/rxbf_model.sv in its own folder, in which the default of TAPS is the
# one wanted. No other line of the copies differs, which the check counts.
#
# Two expectations of the bench are written for the clamps of TAPS 4, whose
# integer delays run from 1 to 252, while at TAPS 2 they run from 0 to 253
# and at TAPS 3 from 0 to 252 (Margay-RXBF Receive Beamformer, section 3.3):
# - test=limits is not run: it expects DELAY_SAT from coarse values 0 (and
#   253) throughout, so at TAPS 2 and 3 those STATUS reads mismatch and the
#   bench stops it after 20 mismatches.
# - test=resets expects DELAY_SAT from a lone sample at coarse 0, once. That
#   one mismatch, and no other, is set aside and printed; the rest of the
#   run is judged as usual.
#
# --mutate FILE:OLD:NEW applies one textual change to a copy of one RTL file,
# which must match exactly one line; the check then has to fail.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAMS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
DESIGN = os.path.join(ROOT, "designs/rxbf_top.json")
CELLS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]
PARAMETER = re.compile(r"^(  parameter int TAPS = )4$", re.M)
OPTIMIZE = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
NOT_RUN = {"limits": "its STATUS expectations are those of the clamps at TAPS 4"}
SET_ASIDE = {"resets": [re.compile(r"MISMATCH lone sample at the third edge after rst_n: STATUS 0x[0-9a-f]{8}, "
                                   r"expected 0x0000000c under mask 0x0000000c$")]}
VERILATOR_REPORT = re.compile(r"^- (.*: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )")


def fail(message):
    print(f"FAIL {message}")
    print("taps_bench: FAIL")
    sys.exit(1)


def copy_with_taps(source, target, taps):
    text = open(source).read()
    changed, count = PARAMETER.subn(rf"\g<1>{taps}", text)
    if count != 1:
        fail(f"{source}: {count} lines set the default of TAPS to 4, one expected")
    with open(target, "w") as handle:
        handle.write(changed)
    return target


def mutate(source, target, old, new):
    lines = open(source).read().split("\n")
    hits = [number for number, line in enumerate(lines) if old in line]
    if len(hits) != 1:
        fail(f"mutation: {len(hits)} lines of {source} hold '{old}', one expected")
    lines[hits[0]] = lines[hits[0]].replace(old, new)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"mutation: {os.path.relpath(source, ROOT)} line {hits[0] + 1}: '{old}' -> '{new}'")
    return target


def run(command, log, timeout, cwd=ROOT, env=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd, env=env).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntaps_bench: ran past {timeout} s\n")
            return None
        except OSError as error:
            out.write(f"\ntaps_bench: cannot run: {error}\n")
            return None


def build(taps, folder, design, bench, mutation, cores, timeout):
    """Build the bench in folder with TAPS = taps; return the program, or None and a reason."""
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in design["files"]:
        source = os.path.join(ROOT, path)
        target = os.path.join(folder, os.path.basename(path))
        if mutation and path == mutation[0]:
            source = mutate(source, target.replace(".sv", "_mutated.sv"), mutation[1], mutation[2])
        if path == "rtl/rxbf_part.sv":
            files.append(copy_with_taps(source, target, taps))
        else:
            files.append(source)
    for path in bench["files"]:
        source = os.path.join(ROOT, path)
        if path == "model/rxbf_model.sv":
            files.append(copy_with_taps(source, os.path.join(folder, "rxbf_model.sv"), taps))
        else:
            files.append(source)
    models = [os.path.join(CELLS, model) for model in CELL_MODELS] + [os.path.join(SRAMS, model) for model in SRAM_MODELS]
    for path in models + files:
        if not os.path.isfile(path):
            fail(f"source {path} does not exist")
    obj = os.path.join(folder, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--top-module", bench["top"], "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(cores), "--Mdir", obj, "-o", "bench", "-MAKEFLAGS", OPTIMIZE, *models, *files]
    log = os.path.join(folder, "build.log")
    status = run(command, log, timeout)
    program = os.path.join(obj, "bench")
    if status != 0 or not os.path.isfile(program):
        return None, f"the bench did not build at TAPS {taps} (status {status}), see {log}"
    return program, None


def judge(log, test, taps):
    """Return None for a run that passed, else the reason.

    A run passes when its last line is BENCH PASS, with no BENCH FAIL, error
    or assertion. At TAPS 2 and 3 a run may instead end with BENCH FAIL on
    mismatches that SET_ASIDE lists for its test alone, all of them printed.
    """
    lines = [line.rstrip() for line in open(log, errors="replace")]
    # Verilator's own report after $finish
    lines = [line for line in lines if line.strip() and not VERILATOR_REPORT.match(line)]
    errors = [line for line in lines if re.search(r"%Error|%Fatal|Assertion failed", line)]
    if errors:
        return errors[0][:200]
    if not lines:
        return "nothing printed"
    if lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
        return None
    allowed = SET_ASIDE.get(test, []) if taps != 4 else []
    mismatches = [line for line in lines if " MISMATCH " in line]
    ending = re.fullmatch(rf"BENCH FAIL (\d+) mismatches in test {test}", lines[-1])
    others = [line for line in mismatches if not any(pattern.search(line) for pattern in allowed)]
    fails = [line for line in lines if "BENCH FAIL" in line]
    if allowed and ending and len(fails) == 1 and int(ending.group(1)) == len(mismatches) and not others:
        for line in mismatches:
            print(f"set aside at TAPS {taps}, test={test}: {line}")
        return None
    return (others or fails or [f"the last line is not BENCH PASS ({lines[-1][:120]})"])[0][:200]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", nargs="+", type=int, default=[2, 3])
    parser.add_argument("--mutate", help="FILE:OLD:NEW, one change to one line of one RTL file")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--build-cores", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one build")
    parser.add_argument("--run-timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--keep-build", action="store_true",
                        help="while working: run the benches already built in --out, if any")
    args = parser.parse_args()

    started = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            fail(f"tool {tool} is not installed")
    for taps in args.taps:
        if taps not in (2, 3, 4):
            fail(f"TAPS {taps} is outside the accepted range of 2 to 4")
    mutation = None
    if args.mutate:
        parts = args.mutate.split(":", 2)
        if len(parts) != 3 or not parts[1]:
            fail(f"--mutate {args.mutate}: FILE:OLD:NEW expected")
        mutation = parts
    with open(DESIGN) as handle:
        design = json.load(handle)
    if mutation and mutation[0] not in design["files"]:
        fail(f"mutation: {mutation[0]} is not a file of the design")
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in bench["plusargs"]:
        test = re.search(r"\+test=(\w+)", plusargs)
        if not test:
            fail(f"bench run '{plusargs}' names no test")
        runs.append((test.group(1), plusargs))

    # Builds, side by side
    programs = {}
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.taps)) as pool:
        futures = {}
        for taps in args.taps:
            folder = os.path.join(out, f"taps{taps}")
            kept = os.path.join(folder, "obj", "bench")
            if args.keep_build and os.path.isfile(kept):
                print(f"kept the bench built before in {folder}")
                programs[taps] = kept
                continue
            futures[taps] = pool.submit(build, taps, folder, design, bench, mutation, args.build_cores, args.timeout)
        for taps, future in futures.items():
            program, reason = future.result()
            if program is None:
                print(f"FAIL build TAPS {taps}: {reason}")
                failed += 1
            else:
                programs[taps] = program
    print(f"built {len(programs)} of {len(args.taps)} benches in {time.time() - started:.0f} s")

    # Runs
    jobs = []
    for taps in args.taps:
        for test, plusargs in runs:
            if taps != 4 and test in NOT_RUN:
                print(f"NOT RUN TAPS {taps} test={test}: {NOT_RUN[test]}")
                continue
            jobs.append((taps, test, plusargs))

    def one(job):
        taps, test, plusargs = job
        if taps not in programs:
            return job, "not run: the bench did not build"
        folder = os.path.join(out, f"taps{taps}")
        log = os.path.join(folder, f"{test}.log")
        command = [programs[taps], *plusargs.split(), f"+period_ns={period}"]
        status = run(command, log, args.run_timeout)
        if status is None:
            return job, f"did not finish, see {log}"
        reason = judge(log, test, taps)
        if reason is None and status != 0:
            reason = f"status {status}"
        return job, reason and f"{reason}, see {log}"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (taps, test, plusargs), reason in pool.map(one, jobs):
            if reason:
                failed += 1
                print(f"FAIL TAPS {taps} {plusargs}: {reason}")
            else:
                print(f"PASS TAPS {taps} {plusargs}")

    verdict = "FAIL" if failed or not jobs else "PASS"
    print(f"taps_bench: {verdict}, {len(jobs)} runs at TAPS {' and '.join(map(str, args.taps))}, "
          f"{failed} failures, {time.time() - started:.0f} s")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
