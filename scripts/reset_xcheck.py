#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py : Four-state reset simulation of rxbf_top
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAMS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_MODELS = ["RM_IHPSG13_2P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Every output of rxbf_top is checked except scan_out. The interface defines
# scan_out only in shift mode, where it shows the last flop of each chain,
# and that flop need not have a reset. pix_data and pix_beam must be 0 while
# pix_valid is low, and apb_prdata and apb_pslverr outside apb_pready, so
# none of them may be unknown. tx_out has no reset, but it follows tx_in from
# the sixth clk edge after power-up, long before the resets end.
PHASES = ["both", "rst_n", "presetn"]
OUTPUTS = ["tx_out", "pix_data", "pix_beam", "pix_valid", "law_ready",
           "apb_prdata", "apb_pready", "apb_pslverr"]


def stop(name, message):
    print(f"FAIL {message}")
    print(f"reset_xcheck {name}: FAIL")
    sys.exit(1)


def run(name, command, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            stop(name, f"{command[0]} ran past {timeout} s, see {log}")
        except OSError as error:
            stop(name, f"{command[0]} cannot run: {error}")
    if status != 0:
        stop(name, f"{command[0]} ended with status {status}, see {log}")


# The kit's flops change Q in the same time step as their clock, so a flop
# behind a deeper clock buffer can take the new value of its neighbour. A
# run-time copy of the models gives Q and Q_N a delay of 0.1 ns.
def cell_models(name, out):
    source = os.path.join(CELLS, "sg13g2_stdcell.v")
    if not os.path.isfile(source):
        stop(name, f"model {source} does not exist")
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N),", r"\1buf #(0.1) (\2,", open(source).read(), flags=re.M)
    if count == 0:
        stop(name, f"no flop output found in {source}")
    copy = os.path.join(out, "sg13g2_stdcell_qdelay.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return [copy, os.path.join(CELLS, "sg13g2_udp.v")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", help="design description whose RTL files are simulated")
    parser.add_argument("--netlist", nargs="*", default=[], help="gate-level netlists instead of RTL")
    parser.add_argument("--extra", nargs="*", default=[], help="more sources, such as a wrapper")
    parser.add_argument("--dut", default="rxbf_top")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    name = args.name
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(name, f"tool {tool} is not installed")

    # Icarus 12 cannot compile or run these testbenches correctly.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        found = match.group(0) if match else "no version"
        stop(name, f"Icarus Verilog 13 or later is needed, {shutil.which('iverilog')} gives {found}")
    started = time.time()

    # Sources
    if bool(args.design) == bool(args.netlist):
        stop(name, "give either --design or --netlist")
    if args.design:
        with open(os.path.join(ROOT, args.design)) as handle:
            design = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    else:
        design = [os.path.abspath(path) for path in args.netlist]
    sources = [os.path.join(ROOT, "tests/reset_xcheck_tb.sv")] + [os.path.abspath(path) for path in args.extra]
    sources += design + cell_models(name, out) + [os.path.join(SRAMS, model) for model in SRAM_MODELS]
    for path in sources:
        if not os.path.isfile(path):
            stop(name, f"source {path} does not exist")

    # Simulation
    simulation = os.path.join(out, "reset_xcheck.vvp")
    run(name, ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DDUT={args.dut}", "-s", "reset_xcheck_tb",
               "-o", simulation, *sources], os.path.join(out, "compile.log"), args.timeout)
    log = os.path.join(out, "simulation.log")
    run(name, ["vvp", "-n", simulation], log, args.timeout)

    # Verdict
    results = {}
    finished = False
    errors = []
    pattern = re.compile(r"^(PASS|FAIL) (\w+) (\w+)(: .*)?$")
    for line in open(log):
        line = line.rstrip()
        match = pattern.match(line)
        if match:
            results[(match.group(2), match.group(3))] = line
        elif line.startswith("unknown before the first reset") or "scan_out, not checked" in line:
            print(line)
        elif line == "reset_xcheck_tb finished":
            finished = True
        elif re.match(r"^(ERROR|Error|error|FATAL|Fatal)", line):
            errors.append(line)
    if not finished:
        stop(name, f"the simulation did not finish, see {log}")

    failed = 0
    for line in errors:
        print(f"FAIL simulation: {line}")
        failed += 1
    for phase in PHASES:
        for output in OUTPUTS:
            line = results.get((phase, output))
            if line is None:
                line = f"FAIL {phase} {output}: no result in {log}"
            print(line)
            if line.startswith("FAIL"):
                failed += 1

    verdict = "FAIL" if failed else "PASS"
    print(f"reset_xcheck {name}: {verdict}, {len(OUTPUTS)} outputs in {len(PHASES)} phases, "
          f"{failed} failures, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
