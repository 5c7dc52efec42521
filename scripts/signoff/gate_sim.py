#!/usr/bin/env python3
# Gate-level testbench runs with a clock-to-output delay

import argparse
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import inputs

# Longest first, so that the last runs overlap the long ones
RUNS = ["+test=ring", "+test=pools", "+test=random +seed=1 +rounds=2", "+test=order", "+test=reset_soft",
        "+test=commands", "+test=priority", "+test=reset_chip", "+test=purge", "+test=latency", "+test=errors",
        "+test=workload"]
NETLISTS = {"synth": "1_2_yosys.v", "final": "6_final.v"}

parser = argparse.ArgumentParser(description="Run the chip testbench on the netlists of both levels, with cell "
                                             "models from the kit's Liberty and a clock-to-output delay on every "
                                             "sequential cell.")
parser.add_argument("--stage", choices=sorted(NETLISTS), nargs="+", default=["synth", "final"])
parser.add_argument("--chip-results", type=Path, default=inputs.results("goral_chip"))
parser.add_argument("--qe-results", type=Path, default=inputs.results("goral_qe"))
parser.add_argument("--clock-to-q-ps", type=int, default=50,
                    help="delay from a sequential cell's clock or gate to its outputs")
parser.add_argument("--runs", nargs="+", default=RUNS, help="plusargs of each run")
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--out", type=Path, default=None)
args = parser.parse_args()

verdict = inputs.Verdict("gate_sim")
out = args.out or inputs.scratch("gate_sim")
out.mkdir(parents=True, exist_ok=True)
here = Path(__file__).resolve().parent
print(f"Gate-level runs of goral_chip: {', '.join(args.stage)}, clock to output {args.clock_to_q_ps} ps", flush=True)

# Build cell models from the kit's Liberty
# read_liberty turns each cell's function into logic with no delay. The
# clock gates come from the scan shift simulation's own models, since Yosys
# builds none from a statetable.
kit = inputs.KIT
script = out / "models.ys"
script.write_text(
    f"read_liberty -ignore_miss_func {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib\n"
    f"read_liberty -ignore_miss_func {kit}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib\n"
    f"write_verilog -noattr {out}/liberty_cells.v\n")
models = subprocess.run(["yosys", "-q", "-l", out / "models.log", script], capture_output=True, text=True,
                        env=dict(os.environ, TMPDIR="/tmp"))
if models.returncode != 0 or not (out / "liberty_cells.v").is_file():
    verdict.check("models", False, f"Yosys stopped, see {out / 'models.log'}")
    verdict.finish()

# Delay the outputs of every sequential cell
# With zero delay, a register behind a clock gate or a deeper clock buffer
# can see its source register's new value on the same edge. A small
# clock-to-output delay, as every real cell has, orders them as silicon does.
delay_ns = args.clock_to_q_ps / 1000.0
cells = []
delayed = 0
for module in re.split(r"(?=^module )", (out / "liberty_cells.v").read_text(), flags=re.M):
    if module.startswith("module") and re.search(r"always @\((posedge|negedge)", module) and delay_ns > 0:
        outputs = set(re.findall(r"^\s*output (\w+);", module, re.M))
        for name in outputs:
            module, count = re.subn(rf"assign {name} =", f"assign #{delay_ns} {name} =", module)
            delayed += count
    cells.append(module)
(out / "cells.v").write_text("`timescale 1ns/1ps\n" + "".join(cells))
print(f"Cell models: {delayed} sequential outputs delayed by {args.clock_to_q_ps} ps", flush=True)
if delay_ns > 0 and delayed == 0:
    verdict.check("models", False, "no sequential cell output was found to delay")
    verdict.finish()

srams = [kit / "sg13g2_sram" / "verilog" / f"{sram}.v" for sram in inputs.SRAMS]
srams.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
bench = inputs.ROOT / "tb" / "goral_chip_tb.sv"


def build(stage):
    """Build the bench on one stage's netlists, and return the binary or None."""
    netlists = [args.chip_results / NETLISTS[stage], args.qe_results / NETLISTS[stage]]
    if not verdict.need_files(f"{stage}/sources", *netlists, *srams, bench):
        return None
    folder = out / stage
    folder.mkdir(exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "goral_chip_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "+define+FUNCTIONAL", f"-I{inputs.ROOT / 'tb'}", "--Mdir", folder / "obj", "-o", "bench",
               *netlists, out / "cells.v", here.parent / "scan_shift" / "clock_gate.v", *srams, bench]
    print(f"Building the {stage} bench from {netlists[0]} and {netlists[1]}", flush=True)
    if inputs.run_tool(command, folder / "build.log", timeout=1800) is None:
        verdict.check(f"{stage}/build", False, f"Verilator failed, see {folder / 'build.log'}")
        return None
    return folder / "obj" / "bench"


def run(stage, binary, plusargs):
    """Run one bench run and return its item, result and detail."""
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / stage / f"{name}.log"
    command = [binary, *plusargs.split(), f"+period_ns={inputs.PERIOD_NS}"]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=inputs.ROOT,
                                  timeout=3600).returncode
    except subprocess.TimeoutExpired:
        return f"{stage}/{name}", False, f"timed out, see {log}"
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not re.match(r"(FIGURE |- )", line)]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    errors = [line for line in lines if "ERROR" in line][:2]
    detail = "BENCH PASS" if passed else f"{'; '.join(errors) or 'no BENCH PASS'}, see {log}"
    return f"{stage}/{name}", passed, detail


# Build each stage, then run every run on every build
binaries = {stage: build(stage) for stage in args.stage}
work = [(stage, binary, plusargs) for stage, binary in binaries.items() if binary for plusargs in args.runs]
print(f"Running {len(work)} runs, {args.jobs} at a time", flush=True)
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for item, passed, detail in pool.map(lambda entry: run(*entry), work):
        verdict.check(item, passed, detail)
verdict.finish()
