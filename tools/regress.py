#!/usr/bin/env python3
"""Seed regression of a bench: every run of a design file's bench list on seeds
FIRST..LAST, in poppy and in a Verilator binary, side by side at a pinned
number of jobs.

usage: regress.py DESIGN_JSON OUT_DIR FIRST LAST JOBS CELLS [ONLY_RUN] [--netlist FILE]

DESIGN_JSON names the RTL and bench files relative to the project's root (the
current folder). A run's own +seed is replaced by the regression's seed, and a run that
differs from another only in its +seed is run once. A run
passes when the simulator exits 0 and its last BENCH line is "BENCH PASS"; a
run that crashes, times out or prints no BENCH line fails. OUT_DIR gets one
log a run, results.csv (run, seed, simulator, result, first failure line) and
table.txt (passes by run and simulator). The exit status is 1 when any run
failed or could not run. ONLY_RUN, when given, keeps the runs whose plusargs
start with it (such as +test=flush_race). CELLS is the clock-gate cell model
for the RTL.

With --netlist, the design's RTL files give way to the netlist as in the
sign-off's gate-level run, and the runs are in poppy alone, one thread each.
CELLS is then the folder of the kit's cell models. The RTL files that hold no
module (packages) stay. The cells run without their specify blocks, with the
defines FUNCTIONAL and UNIT_DELAY (empty). Every flop and latch starts at a
random value drawn from the run's seed, as the sign-off's run starts its
registers, because from x the netlist's outputs stay x past the reset.
"""
import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TIMEOUT_S = 600


def run_name(args):
    return " ".join(a for a in args.split() if not a.startswith("+seed="))


def build(design, out, cell_model):
    d = json.load(open(design))
    files = d["files"] + d["bench"]["files"] + [cell_model]
    top = d["bench"]["top"]
    period = d["clocks"][0]["period_ns"]
    with open(os.path.join(out, "files.f"), "w") as f:
        f.write("\n".join(files) + "\n")
    vdir = os.path.join(out, "verilator")
    log = os.path.join(out, "verilator_build.log")
    cmd = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", top, "-Mdir", vdir] + files
    with open(log, "w") as f:
        status = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(vdir, "V" + top)
    if status != 0 or not os.path.exists(binary):
        sys.exit(f"regress: the Verilator build failed, see {log}")
    return top, period, binary


def build_netlist(design, out, netlist, cell_dir):
    d = json.load(open(design))
    packages = [f for f in d["files"] if not re.search(r"^\s*module\b", open(f).read(), re.M)]
    models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + [os.path.join(cell_dir, "empty.v")]
    if not os.path.isfile(netlist):
        sys.exit(f"regress: no netlist {netlist}")
    if len(models) < 2 or not os.path.isfile(models[-1]):
        sys.exit(f"regress: no cell models in {cell_dir}")

    # the kit models its RVT cells only, and the LVT and SLVT cells have the same functions
    copies = os.path.join(out, "cells")
    os.makedirs(copies, exist_ok=True)
    for model in list(models):
        text = open(model).read()
        for flavour in ("L", "SL"):
            copy = os.path.join(copies, os.path.basename(model)[:-2] + f"_{flavour}.v")
            open(copy, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)

    files = packages + [netlist] + d["bench"]["files"] + models
    with open(os.path.join(out, "files.f"), "w") as f:
        f.write("\n".join(files) + "\n")
    return d["bench"]["top"], d["clocks"][0]["period_ns"]


def one(job):
    sim, args, seed, cmd, log = job
    try:
        with open(log, "w") as f:
            status = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return (run_name(args), seed, sim, "FAIL", f"time-out after {TIMEOUT_S} s")
    text = open(log, errors="replace").read().splitlines()
    bench = [l for l in text if l.startswith("BENCH")]
    if status == 0 and bench and bench[-1] == "BENCH PASS":
        return (run_name(args), seed, sim, "pass", "")
    first = next((l for l in text if l.startswith("BENCH FAIL")), None)
    if first is None:
        first = next((l for l in text if re.search(r"error|assert", l, re.I) and "warning" not in l.lower()), None)
    if first is None:
        first = f"exit {status}, no BENCH FAIL line" if bench else f"exit {status}, no BENCH line"
    return (run_name(args), seed, sim, "FAIL", first.strip()[:200])


def main():
    parser = argparse.ArgumentParser()
    for name in ("design", "out", "first", "last", "jobs", "cells"):
        parser.add_argument(name)
    parser.add_argument("only", nargs="?", default="")
    parser.add_argument("--netlist")
    options = parser.parse_args()
    design, out, only, netlist = options.design, options.out, options.only, options.netlist
    first, last, jobs = int(options.first), int(options.last), int(options.jobs)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    if netlist:
        simulators = ("poppy",)
        top, period = build_netlist(design, out, netlist, options.cells)
    else:
        simulators = ("poppy", "verilator")
        top, period, binary = build(design, out, options.cells)
    # a run named by its seed is the same run as its test on that seed
    runs = []
    for a in json.load(open(design))["bench"]["plusargs"]:
        if a.startswith(only) and run_name(a) not in map(run_name, runs):
            runs.append(a)
    if not runs:
        sys.exit(f"regress: no run of {design} starts with '{only}'")
    cache = os.path.join(out, "poppy_cache")
    todo = []
    for args in runs:
        base = run_name(args).split()
        for seed in range(first, last + 1):
            tag = "_".join(a.strip("+").replace("=", "-") for a in base) + f"_seed{seed}"
            plus = base + [f"+seed={seed}", f"+period_ns={period}"]
            poppy = ["poppy", "sim", "-f", os.path.join(out, "files.f"), "--top", top, "--seed", "1",
                     "-nospecify", "--timescale", "1ns/1ps", "--cache", cache]
            if netlist:
                poppy += ["-DFUNCTIONAL", "-DUNIT_DELAY=", "--threads", "1", "-initreg", f"random:{seed}"]
            else:
                todo.append(("verilator", args, seed, [binary] + plus,
                             os.path.join(out, "logs", f"verilator_{tag}.log")))
            todo.append(("poppy", args, seed, poppy + plus, os.path.join(out, "logs", f"poppy_{tag}.log")))
    # one poppy run first, so that the others find its compiled cache
    warm = next(j for j in todo if j[0] == "poppy")
    results = [one(warm)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results += list(pool.map(one, [j for j in todo if j is not warm]))
    results.sort(key=lambda r: (runs.index(next(a for a in runs if run_name(a) == r[0])), r[1], r[2]))
    with open(os.path.join(out, "results.csv"), "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["run", "seed", "simulator", "result", "first_failure"])
        w.writerows(results)
    n = last - first + 1
    # files are named from the checkout, so that a committed table holds no build folder of one machine
    named = lambda path: os.path.relpath(os.path.abspath(path)) if os.path.abspath(path).startswith(os.getcwd() + os.sep) else path
    lines = [f"Made by tools/regress.py: seeds {first} to {last}, {len(runs)} runs, design {named(design)}"
             + (f", netlist {named(netlist)}" if netlist else ""),
             f"{'run':34} " + " ".join(f"{sim:>10}" for sim in simulators) + "  failing seeds"]
    for args in runs:
        name = run_name(args)
        mine = [r for r in results if r[0] == name]
        cells = []
        for sim in simulators:
            cells.append(f"{sum(1 for r in mine if r[2] == sim and r[3] == 'pass')}/{n}")
        fails = ", ".join(f"{r[2]} {r[1]}" for r in mine if r[3] != "pass")
        lines.append(f"{name:34} " + " ".join(f"{c:>10}" for c in cells) + f"  {fails}")
    total = sum(1 for r in results if r[3] == "pass")
    lines.append(f"total {total} of {len(results)} runs pass")
    for r in results:
        if r[3] != "pass":
            lines.append(f"FAIL {r[0]} seed {r[1]} {r[2]}: {r[4]}")
    open(os.path.join(out, "table.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("REGRESS PASS" if total == len(results) else "REGRESS FAIL")
    sys.exit(0 if total == len(results) else 1)


if __name__ == "__main__":
    main()
