#!/usr/bin/env python3
"""Flat timing of mnd_top with the routed mnd_ink in each of its four places, in sta."""

import argparse
import csv
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_RESULTS = "build/mnd_top/results/asap7/mnd_top/base"
INK_RESULTS = "build/mnd_ink/results/asap7/mnd_ink/base"
PARTITIONS = ("u_ink0", "u_ink1", "u_ink2", "u_ink3")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SKEW_LIMIT_PS = 30.0

# estimate_parasitics writes this date into every SPEF it makes.
ESTIMATE_DATE = '*DATE "11:11:11 Fri 11 11, 1111"'

# Lines that every session prints and that change nothing
KNOWN_LINES = [
    re.compile(r"^OpenSTA \S+ .*Copyright"),
    re.compile(r"^License GPLv3"),
    re.compile(r"^This (is free software|program comes with ABSOLUTELY NO WARRANTY)"),
    re.compile(r"^under certain conditions"),
    re.compile(r"^Warning 1212: \S+ line \d+, timing group from output port\.$"),
    re.compile(r"^Warning \d+: \S+ line \d+, module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box"),
]

UNITS = re.compile(r"^\s+(time|capacitance|resistance|voltage|current|power|distance) (\S+)$")
RESULT = {
    "setup_wns": re.compile(r"^worst slack max (\S+)$"),
    "setup_tns": re.compile(r"^tns max (\S+)$"),
    "hold_wns": re.compile(r"^worst slack min (\S+)$"),
    "hold_tns": re.compile(r"^tns min (\S+)$"),
}
OWN = re.compile(r"^FLAT (\w+)(?: (.*))?$")


def fail(message):
    print(f"flat-timing: FAIL {message}")
    sys.exit(1)


def check_spef(path, design, allow_estimate):
    with open(path, errors="replace") as handle:
        head = [next(handle, "") for _ in range(12)]
    names = [line.split('"')[1] for line in head if line.startswith("*DESIGN ")]
    if names != [design]:
        fail(f"{path} is not a SPEF of {design}")
    if any(line.strip() == ESTIMATE_DATE for line in head) and not allow_estimate:
        fail(f"{path} holds wires estimated from placement, not extracted ones")


def run_session(mode, corner, files, out, timeout):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
                       FLAT_PARTITIONS=" ".join(PARTITIONS), **files)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    log = folder / "sta.log"
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return folder, None, f"sta ran past {timeout} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return folder, None, f"sta exited with {result.returncode}, see {os.path.relpath(log, ROOT)}"
    return folder, result.stdout + result.stderr, None


def read_session(folder, text):
    """Figures of one session; raises ValueError on anything it can't account for."""
    figures = {}
    units = {}
    strange = []
    for line in text.splitlines():
        if not line.strip() or any(pattern.match(line) for pattern in KNOWN_LINES):
            continue
        if match := UNITS.match(line):
            units[match.group(1)] = match.group(2)
            continue
        if match := OWN.match(line):
            figures[match.group(1)] = match.group(2) or ""
            continue
        name = next((name for name, pattern in RESULT.items() if pattern.match(line)), None)
        if name is None:
            strange.append(line)
            continue
        figures[name] = float(RESULT[name].match(line).group(1))
    if strange:
        for line in strange[:10]:
            print(f"    {line}")
        raise ValueError(f"{len(strange)} lines of sta not understood")
    if units.get("time") != "1ps":
        raise ValueError(f"time unit {units.get('time')}, not 1ps")
    missing = [name for name in (*RESULT, "parasitics", "ports", "arrival", "done") if name not in figures]
    if missing:
        raise ValueError(f"no {', '.join(missing)} in the log")

    rows = []
    with open(folder / "arrival.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                early, late = float(row["early_ps"]), float(row["late_ps"])
            except ValueError:
                early = late = math.inf
            if not (math.isfinite(early) and math.isfinite(late)):
                raise ValueError(f"no clock arrival at {row['pin']}")
            rows.append((row["group"], row["bank"], (early + late) / 2))
    if len(rows) != int(figures["arrival"].split()[0]):
        raise ValueError("arrival.tsv is not complete")
    return figures, rows


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=f"{TOP_RESULTS}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--ink-netlist", default=f"{INK_RESULTS}/6_final.v")
    parser.add_argument("--ink-spef", default=f"{INK_RESULTS}/6_final.spef")
    parser.add_argument("--sdc", default="constraints/mnd_top.sdc")
    parser.add_argument("--estimated-top", action="store_true",
                        help="accept a top SPEF from estimate_parasitics; the run then fails whatever it finds")
    parser.add_argument("--out", default="build/checks/flat_timing", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    files = {}
    for key, path in (("FLAT_TOP_NETLIST", args.top_netlist), ("FLAT_TOP_SPEF", args.top_spef),
                      ("FLAT_INK_NETLIST", args.ink_netlist), ("FLAT_INK_SPEF", args.ink_spef),
                      ("FLAT_SDC", args.sdc)):
        path = ROOT / path
        if not path.is_file():
            fail(f"{os.path.relpath(path, ROOT)} does not exist")
        files[key] = str(path)
    check_spef(files["FLAT_TOP_SPEF"], "mnd_top", args.estimated_top)
    check_spef(files["FLAT_INK_SPEF"], "mnd_ink", False)
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    print(f"flat-timing: {os.path.relpath(files['FLAT_TOP_NETLIST'], ROOT)} with "
          f"{os.path.relpath(files['FLAT_INK_NETLIST'], ROOT)} in {', '.join(PARTITIONS)}")

    # Sessions
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda session: run_session(*session, files, out, args.timeout), sessions))

    problems = []
    print(f"  {'mode':5} {'corner':6} {'setup WNS':>10} {'TNS':>12} {'hold WNS':>10} {'TNS':>12}  (ps)")
    arrivals = {}
    notes = set()
    for (mode, corner), (folder, text, error) in zip(sessions, done):
        name = f"{mode}/{corner}"
        if error is None:
            try:
                figures, rows = read_session(folder, text)
            except (OSError, KeyError, ValueError) as reason:
                error = f"{reason}, see {os.path.relpath(folder, ROOT)}/sta.log"
        if error is not None:
            print(f"  {mode:5} {corner:6} {'-':>10}")
            problems.append(f"{name}: {error}")
            continue
        print(f"  {mode:5} {corner:6} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} "
              f"{figures['hold_wns']:10.1f} {figures['hold_tns']:12.1f}")
        missing, unloaded, *examples = figures["parasitics"].split()
        if int(missing):
            problems.append(f"{name}: {missing} loaded nets without parasitics, such as {examples[0]}")
        if figures["setup_wns"] < 0:
            problems.append(f"{name}: setup slack {figures['setup_wns']:.1f} ps")
        if figures["hold_wns"] < 0:
            problems.append(f"{name}: hold slack {figures['hold_wns']:.1f} ps")
        arrivals[name] = rows
        count, *ports = figures["ports"].split()
        if int(count):
            notes.add(f"the port banks leave out {', '.join(ports)}, which reach the ports through logic alone")

    # Insertion delay and port skew
    for name, rows in arrivals.items():
        mean = statistics.fmean(latency for _, _, latency in rows)
        print(f"  clk arrival, {name}: mean {mean:.1f} ps over {len(rows):,} registers")
        print(f"    {'registers':18} {'count':>6} {'min':>7} {'mean':>7} {'max':>7}  {'skew to mean':>14}")
        groups = [(group, [latency for g, _, latency in rows if g == group]) for group in ("top", *PARTITIONS)]
        banks = [(f"top {bank}", [latency for _, b, latency in rows if b == bank]) for bank in ("ingress", "egress")]
        for label, values in groups + banks:
            if not values:
                print(f"    {label:18} {0:6}")
                problems.append(f"{name}: no {label} registers")
                continue
            low, average, high = spread(values)
            skew = f"{low - mean:+7.1f} {high - mean:+7.1f}" if label.startswith("top ") else ""
            print(f"    {label:18} {len(values):6} {low:7.1f} {average:7.1f} {high:7.1f}  {skew}")
            worst = max(abs(low - mean), abs(high - mean))
            if label.startswith("top ") and worst > SKEW_LIMIT_PS:
                problems.append(f"{name}: {label} bank {worst:.1f} ps from the mean arrival "
                                f"(at most {SKEW_LIMIT_PS:g})")

    for note in sorted(notes):
        print(f"  note: {note}")
    if args.estimated_top:
        problems.append("the top's SPEF is estimated from placement, so no verdict is given")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problems")
    print("flat-timing: PASS")


if __name__ == "__main__":
    main()
