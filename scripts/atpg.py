#!/usr/bin/env python3
"""Stuck-at test of both levels: model, patterns, STIL, serial simulation and coverage."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INK = "build/mnd_ink/results/asap7/mnd_ink/base/6_final.odb"
TOP = "build/mnd_top/results/asap7/mnd_top/base/6_final.odb"
TARGET = 98.0
THREADS = 8
SEED = 1
ENGINE_SOURCES = ("model.cpp", "circuit.cpp", "faults.cpp", "generate.cpp", "sat.cpp", "main.cpp")
CLASSES = ("DS", "DC", "TI", "BL", "RE", "UU", "AU", "AB")

PROTOCOL = """Stuck-at test protocol of mnd_top and mnd_ink (written by scripts/atpg.py)

scan_mode    1 for the whole test (mnd_top only; the partition has no scan_mode)
period       10 ns in shift and capture
inputs       applied at 0 ns
outputs      strobed at 4 ns
clock pulse  rises at 5 ns, falls at 9 ns
load/unload  scan_en 1, clk and reg_clk pulse in every cycle, one cycle a bit of the longest chain;
             shorter chains are padded at the scan_in end; rst_n and reg_rst_n held 1
capture      scan_en 0, scan_in held 0, the pattern's inputs applied in the first capture cycle and held,
             the outputs strobed in the first capture cycle, one pulse a cycle of the pattern's capture
             clock (clk or reg_clk, never both); one capture cycle, or three: on clk for the SRAM patterns
             (write, read of the same address, capture of the read data), and on either clock for the
             random patterns through the synchronisers
chain test   pattern 0: 0011 repeated along every chain, unloaded with no capture
unload       overlaps the next pattern's load; the last pattern is followed by one more unload
"""


def fail(message):
    print(f"atpg: FAIL {message}")
    sys.exit(1)


PROBLEMS = []


def run(command, log, timeout, required=True):
    print(f"  {' '.join(str(part) for part in command)}")
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s, see {os.path.relpath(log, ROOT)}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        print("\n".join(text.strip().splitlines()[-15:]))
        if not required:
            PROBLEMS.append(f"{Path(str(command[1])).name} exited with {result.returncode}, "
                            f"see {os.path.relpath(log, ROOT)}")
            return text
        fail(f"{Path(command[-1] if command[0] == 'python3' else command[0]).name} exited with "
             f"{result.returncode}, see {os.path.relpath(log, ROOT)}")
    print(f"    {time.monotonic() - started:.0f} s")
    return text


def build_engine(out):
    if shutil.which("g++") is None:
        fail("g++ is not on PATH")
    binary = out / "bin" / "mnd_atpg"
    binary.parent.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "atpg" / name for name in ENGINE_SOURCES]
    run(["g++", "-O2", "-std=c++17", "-pthread", "-o", binary, *sources], out / "bin" / "compile.log", 600)
    return binary


def generate(name, design, partition, engine, out, args):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    print(f"atpg: {name}")
    command = ["python3", ROOT / "scripts/atpg_model.py", design, "--out", folder]
    if partition:
        command += ["--partition", partition]
    run(command, folder / "model.log", 1800)
    run([engine, "--model", folder / "model.txt", "--out", folder, "--threads", args.threads,
         "--seed", args.seed], folder / "engine.log", args.timeout)
    return json.loads((folder / "report.json").read_text())


def check(name, design, partition, out, args, report):
    folder = out / name
    run(["python3", ROOT / "scripts/atpg_stil.py", folder / "model.txt", folder / "patterns.txt",
         "--out", folder / f"{name}.stil"], folder / "stil.log", 1800)
    if not args.no_serial:
        command = ["python3", ROOT / "scripts/atpg_serial.py", design, "--stil", folder / f"{name}.stil",
                   "--faults", folder / "faults.txt", "--out", folder / "serial"]
        if partition:
            command += ["--partition", partition]
        report["serial"] = run(command, folder / "serial.log", args.timeout, required=False)


def figures_row(label, counts):
    faults = counts["faults"]
    cells = [label, f"{faults:,}"] + [f"{counts[key]:,}" for key in CLASSES]
    cells += [f"{counts['fault_coverage']:.2f}", f"{counts['test_coverage']:.2f}"]
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ink", type=Path, default=ROOT / INK, help="final odb of mnd_ink")
    parser.add_argument("--top", type=Path, default=ROOT / TOP, help="final odb of mnd_top")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/atpg", help="work folder")
    parser.add_argument("--threads", type=int, default=THREADS, help="engine threads, pinned for repeatable runs")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--levels", default="mnd_ink,mnd_top")
    parser.add_argument("--no-serial", action="store_true", help="leave out the serial simulation")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each step")
    args = parser.parse_args()
    start = time.monotonic()

    for path in (args.ink, args.top):
        if not path.is_file():
            fail(f"{path} does not exist")
    args.out.mkdir(parents=True, exist_ok=True)
    engine = build_engine(args.out)
    reports = {}
    designs = {"mnd_ink": (args.ink, None), "mnd_top": (args.top, args.ink)}
    # Each level's STIL and serial simulation run beside the next level's
    # pattern generation.
    checks = []
    outcomes = {}

    def checked(name):
        try:
            check(name, *designs[name], args.out, args, reports[name])
            outcomes[name] = None
        except SystemExit:
            outcomes[name] = f"{name}: STIL or serial simulation stopped, see above"

    for name in args.levels.split(","):
        if name not in designs:
            fail(f"unknown level {name}")
        reports[name] = generate(name, *designs[name], engine, args.out, args)
        checks.append(threading.Thread(target=checked, args=(name,)))
        checks[-1].start()
    for thread in checks:
        thread.join()
    for name in reports:
        if outcomes.get(name, "did not finish"):
            fail(outcomes.get(name) or f"{name}: STIL or serial simulation did not finish")

    # coverage table
    header = ["logic", "faults"] + list(CLASSES) + ["FC %", "TC %"]
    rows = []
    problems = list(PROBLEMS)
    for name, report in reports.items():
        for region, counts in report["regions"].items():
            if name == "mnd_ink" and region != "all":
                continue
            label = f"{name} {'(partition alone)' if name == 'mnd_ink' else region}"
            if name == "mnd_top" and region == "top":
                label = "mnd_top own logic"
            elif name == "mnd_top" and region == "all":
                label = "mnd_top whole design"
            elif name == "mnd_top":
                label = f"mnd_top {region}"
            rows.append(figures_row(label, counts))
            if counts["test_coverage"] < TARGET:
                problems.append(f"{label}: test coverage {counts['test_coverage']:.2f}% under {TARGET}%")
        sat = report["sat"]
        if sat["unverified"] or sat["contradicted"]:
            problems.append(f"{name}: {sat['unverified']} tests not confirmed by simulation, "
                            f"{sat['contradicted']} untestable claims contradicted")
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(widths[i]) if i == 0 else cell.rjust(widths[i]) for i, cell in enumerate(row))
             for row in [header] + rows]
    print("\n".join(lines))
    summary = [f"Stuck-at coverage, {time.strftime('%Y-%m-%d')}, seed {args.seed}, {args.threads} threads", ""]
    summary += lines + [""]
    for name, report in reports.items():
        patterns = report["patterns"]
        summary.append(f"{name}: {report['faults_uncollapsed']:,} faults on cell pins, "
                       f"{report['faults_collapsed']:,} after collapsing; {patterns['scan'] + 1:,} patterns "
                       f"(chain test, {patterns['random']:,} random, {patterns['deterministic']:,} deterministic, "
                       f"{patterns['three_captures']:,} of three pulses); longest chain {report['longest_chain']}; "
                       f"test time {report['test_time_ms']:.2f} ms at 100 MHz ({report['test_cycles']:,} cycles)")
    (args.out / "coverage.txt").write_text("\n".join(summary) + "\n")
    (args.out / "protocol.txt").write_text(PROTOCOL)
    print(f"  {time.monotonic() - start:.0f} s in all")
    if problems:
        fail("; ".join(problems))
    print("atpg: PASS")


if __name__ == "__main__":
    main()
