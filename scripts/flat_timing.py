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
TOP_RESULTS = "mnd_top/results/asap7/mnd_top/base"
INK_RESULTS = "mnd_ink/results/asap7/mnd_ink/base"
PARTITIONS = ("u_ink0", "u_ink1", "u_ink2", "u_ink3")
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
SKEW_LIMIT_PS = 30.0

# scan_en and scan_mode change only between shift and capture, on the
# tester's 10 ns shift clock.
SCAN_BOUND_PS = 10000.0

# The view's differences are reported for the integration notes, not judged:
# the boundary paths are judged flat above. A difference over this is marked.
MODEL_TOLERANCE_PS = 10.0
INPUT_GROUPS = ("pix_", "cfg_", "nbr_")
OUTPUT_GROUPS = ("fwd_", "sts_")

# estimate_parasitics writes this date into every SPEF it makes.
ESTIMATE_DATE = '*DATE "11:11:11 Fri 11 11, 1111"'

# Capture reads the level SDC in shift and then its own.
LEVEL_MODE = {"capture": "shift"}
WORST_COUNT = 10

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


def run_session(mode, corner, files, out, timeout, view=None):
    folder = out / (f"model_{corner}" if view else f"{mode}_{corner}")
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    environment = dict(os.environ, SIGNOFF_MODE=LEVEL_MODE.get(mode, mode), FLAT_MODE=mode,
                       FLAT_CORNER=corner, FLAT_OUT=str(folder),
                       FLAT_PARTITIONS=" ".join(PARTITIONS), FLAT_VIEW=view or "", **files)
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


def read_session(folder, text, required):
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
    missing = [name for name in (*RESULT, *required, "done") if name not in figures]
    if missing:
        raise ValueError(f"no {', '.join(missing)} in the log")

    rows = []
    if "arrival" not in required:
        return figures, rows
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


def worst_paths(folder):
    """{check: [(slack, start, launch clock, end, capture clock), ...]}, worst first, from worst.tsv."""
    found = {"setup": [], "hold": []}
    with open(folder / "worst.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            found[row["check"]].append((float(row["slack_ps"]), row["startpoint"], row["launch_clock"],
                                        row["endpoint"], row["capture_clock"]))
    for check, rows in found.items():
        if not rows:
            raise ValueError(f"no {check} paths in worst.tsv")
        found[check] = sorted(rows)[:WORST_COUNT]
    return found


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def number(text):
    value = float(text)
    return value if math.isfinite(value) else None


def scan_bound(folder, name, groups):
    """Latest arrival of scan_en and scan_mode against the shift period, as problems."""
    problems = []
    arrivals = {}
    with open(folder / "scan_bound.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            arrivals.setdefault(row["port"], []).append((row["pin"], row["arrival_ps"]))
    for port in ("scan_en", "scan_mode"):
        rows = arrivals.get(port, [])
        report = (folder / f"scan_bound_{port}.rpt").read_text()
        match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay", report, re.M)
        if match is None:
            problems.append(f"{name}: no input delay of {port} in scan_bound_{port}.rpt")
            continue
        input_delay, launch = float(match.group(1)), float(match.group(2))
        bound = SCAN_BOUND_PS - input_delay
        untimed = [pin for pin, arrival in rows if arrival == "-"]
        timed = [(float(arrival) - launch, pin) for pin, arrival in rows if arrival != "-"]
        counts = {group: 0 for group in groups}
        for _, pin in timed:
            counts[next((group for group in groups[1:] if pin.startswith(group + "/")), groups[0])] += 1
        shown = ", ".join(f"{group} {count:,}" for group, count in counts.items() if count)
        if not timed:
            problems.append(f"{name}: no pin timed from {port}")
            print(f"    {port:9} 0 pins")
            continue
        delay, pin = max(timed)
        print(f"    {port:9} {len(timed):6,} pins ({shown}), latest {delay:7.1f} ps at {pin}, "
              f"bound {bound:.0f} ps, margin {bound - delay:+.1f} ps")
        if untimed:
            problems.append(f"{name}: {len(untimed)} pins with no path from {port}, such as {untimed[0]}")
        if port == "scan_en":
            absent = [group for group, count in counts.items() if count == 0]
            if absent:
                problems.append(f"{name}: no scan_en pins in {', '.join(absent)}")
        late = [item for item in timed if item[0] > bound]
        if late:
            problems.append(f"{name}: {len(late)} pins late from {port}, worst {delay:.1f} ps at {pin} "
                            f"against {bound:.0f}")
    return problems


def read_pins(folder):
    """{(pin, key): [row, ...]} from a session's pins.tsv."""
    probes = {}
    with open(folder / "pins.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            probes.setdefault((row["pin"], row["key"]), []).append(row)
    if not probes:
        raise ValueError(f"{folder.name}/pins.tsv is empty")
    return probes


def pin_times(direction, rows):
    """Required (inputs) or arrival (outputs) at a pin, {(check, edge): ps}."""
    times = {}
    for edge in ("rise", "fall"):
        late, early = [], []
        for row in rows:
            a_max, a_min = number(row[f"a_max_{edge}"]), number(row[f"a_min_{edge}"])
            s_max, s_min = number(row[f"s_max_{edge}"]), number(row[f"s_min_{edge}"])
            if direction == "input":
                if a_max is not None and s_max is not None:
                    late.append(a_max + s_max)
                if a_min is not None and s_min is not None:
                    early.append(a_min - s_min)
            else:
                if a_max is not None:
                    late.append(a_max)
                if a_min is not None:
                    early.append(a_min)
        if direction == "input":
            checks = (("setup", min(late) if late else None), ("hold", max(early) if early else None))
        else:
            checks = (("late", max(late) if late else None), ("early", min(early) if early else None))
        for check, value in checks:
            if value is not None:
                times[(check, edge)] = value
    return times


def clock_tree_paths(liberty):
    """(min, max) clock tree path of the view's clk pin, rising."""
    text = Path(liberty).read_text()
    found = {}
    for side in ("min", "max"):
        match = re.search(side + r"_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)", text)
        if match is None:
            raise ValueError(f"no {side}_clock_tree_path in {liberty}")
        found[side] = float(match.group(1))
    return found["min"], found["max"]


def compare_model(corner, flat_folder, model_folder, liberty):
    """Rows of the model table and problems, flat against the partition's Liberty."""
    flat, model = read_pins(flat_folder), read_pins(model_folder)
    worst = {}
    problems = []
    untimed = 0
    for (pin, key), rows in sorted(flat.items()):
        instance, port = pin.split("/", 1)
        direction = rows[0]["direction"]
        groups = INPUT_GROUPS if direction == "input" else OUTPUT_GROUPS
        group = next((group for group in groups if port.startswith(group)), None)
        if group is None:
            continue
        lookup = (pin, pin) if direction == "input" else (pin, key)
        if lookup not in model:
            problems.append(f"{corner}: {pin} to {key} has no counterpart in the Liberty session")
            continue
        flat_times = pin_times(direction, rows)
        model_times = pin_times(direction, model[lookup])
        if not flat_times and not model_times:
            untimed += 1
            continue
        if flat_times.keys() != model_times.keys():
            problems.append(f"{corner}: {pin} is timed for {sorted(flat_times)} flat and "
                            f"{sorted(model_times)} with the Liberty")
            continue
        for (check, edge), value in flat_times.items():
            difference = value - model_times[(check, edge)]
            entry = worst.setdefault((group + "*", check), [0, None, None])
            entry[0] += 1
            if entry[1] is None or abs(difference) > abs(entry[1]):
                entry[1:] = [difference, pin if direction == "input" else f"{pin} at {key}"]

    # clock insertion from the clk pin
    tree_min, tree_max = clock_tree_paths(liberty)
    registers = {}
    with open(flat_folder / "arrival.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["group"] in PARTITIONS:
                registers.setdefault(row["group"], []).append((float(row["early_ps"]), float(row["late_ps"])))
    for instance in PARTITIONS:
        pin_rows = flat.get((f"{instance}/clk", f"{instance}/clk"))
        if not pin_rows or not registers.get(instance):
            problems.append(f"{corner}: no clock arrivals for {instance}")
            continue
        early = min(float(row["a_min_rise"]) for row in pin_rows)
        late = min(float(row["a_max_rise"]) for row in pin_rows)
        values = registers[instance]
        measured = {
            "min": min(e for e, _ in values) - early,
            "mean": statistics.fmean((e + l) / 2 for e, l in values) - (early + late) / 2,
            "max": max(l for _, l in values) - late,
        }
        expected = {"min": tree_min, "mean": (tree_min + tree_max) / 2, "max": tree_max}
        for check in ("min", "mean", "max"):
            difference = measured[check] - expected[check]
            entry = worst.setdefault(("clk", check), [0, None, None])
            entry[0] += len(values)
            if entry[1] is None or abs(difference) > abs(entry[1]):
                entry[1:] = [difference, f"{instance} ({measured[check]:.1f} flat, {expected[check]:.1f} view)"]

    rows = [(corner, group, check, count, difference, where)
            for (group, check), (count, difference, where) in worst.items()]
    order = [*(group + "*" for group in INPUT_GROUPS + OUTPUT_GROUPS), "clk"]
    rows.sort(key=lambda row: (order.index(row[1]), row[2]))
    for group in order:
        if not any(row[1] == group for row in rows):
            problems.append(f"{corner}: no {group} pins compared")
    return rows, untimed, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder that holds both levels' results")
    parser.add_argument("--top-netlist", default=f"{TOP_RESULTS}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--ink-netlist", default=f"{INK_RESULTS}/6_final.v")
    parser.add_argument("--ink-spef", default=f"{INK_RESULTS}/6_final.spef")
    parser.add_argument("--ink-liberty", default=f"{INK_RESULTS}/mnd_ink_{{corner}}.lib",
                        help="the partition's view at each corner")
    parser.add_argument("--sdc", default="constraints/mnd_top.sdc")
    parser.add_argument("--capture-sdc", default="constraints/mnd_capture.sdc",
                        help="read after --sdc in the capture sessions")
    parser.add_argument("--estimated-top", action="store_true",
                        help="accept a top SPEF from estimate_parasitics; the run then fails whatever it finds")
    parser.add_argument("--out", default="build/checks/flat_timing", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    files = {}
    build = ROOT / args.build
    for key, path in (("FLAT_TOP_NETLIST", args.top_netlist), ("FLAT_TOP_SPEF", args.top_spef),
                      ("FLAT_INK_NETLIST", args.ink_netlist), ("FLAT_INK_SPEF", args.ink_spef),
                      *((f"liberty_{corner}", args.ink_liberty.format(corner=corner)) for corner in CORNERS),
                      ("FLAT_SDC", args.sdc), ("FLAT_CAPTURE_SDC", args.capture_sdc)):
        path = ROOT / path if key.endswith("_SDC") else build / path
        if not path.is_file():
            fail(f"{os.path.relpath(path, ROOT)} does not exist")
        files[key] = str(path)
    check_spef(files["FLAT_TOP_SPEF"], "mnd_top", args.estimated_top)
    check_spef(files["FLAT_INK_SPEF"], "mnd_ink", False)
    views = {corner: files.pop(f"liberty_{corner}") for corner in CORNERS}
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    print(f"flat-timing: {os.path.relpath(files['FLAT_TOP_NETLIST'], ROOT)} with "
          f"{os.path.relpath(files['FLAT_INK_NETLIST'], ROOT)} in {', '.join(PARTITIONS)}")

    # Sessions
    sessions = [(mode, corner, None) for mode in MODES for corner in CORNERS]
    sessions += [("func", corner, views[corner]) for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda session: run_session(*session[:2], files, out, args.timeout,
                                                         session[2]), sessions))

    problems = []
    print(f"  {'mode':7} {'corner':6} {'setup WNS':>10} {'TNS':>12} {'hold WNS':>10} {'TNS':>12}  (ps)")
    arrivals = {}
    notes = set()
    folders = {}
    for (mode, corner, view), (folder, text, error) in zip(sessions, done):
        name = f"model/{corner}" if view else f"{mode}/{corner}"
        mode = "model" if view else mode
        required = ["parasitics", "pins"] if view else ["parasitics", "ports", "arrival"]
        if mode == "func":
            required += ["pins", "scan_bound"]
        if mode == "capture":
            required.append("worst")
        if error is None:
            try:
                figures, rows = read_session(folder, text, required)
            except (OSError, KeyError, ValueError) as reason:
                error = f"{reason}, see {os.path.relpath(folder, ROOT)}/sta.log"
        if error is not None:
            print(f"  {mode:7} {corner:6} {'-':>10}")
            problems.append(f"{name}: {error}")
            continue
        print(f"  {mode:7} {corner:6} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} "
              f"{figures['hold_wns']:10.1f} {figures['hold_tns']:12.1f}")
        missing, unloaded, *examples = figures["parasitics"].split()
        if int(missing):
            problems.append(f"{name}: {missing} loaded nets without parasitics, such as {examples[0]}")
        if figures["setup_wns"] < 0 and not view:
            problems.append(f"{name}: setup slack {figures['setup_wns']:.1f} ps")
        if figures["hold_wns"] < 0 and not view:
            problems.append(f"{name}: hold slack {figures['hold_wns']:.1f} ps")
        folders[name] = folder
        if view:
            continue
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

    # worst endpoints of capture
    report = out / "capture_paths.rpt"
    report.unlink(missing_ok=True)
    lines = []
    for corner in CORNERS:
        name = f"capture/{corner}"
        if name not in folders:
            problems.append(f"{name}: no worst paths, the session did not finish")
            continue
        try:
            found = worst_paths(folders[name])
        except (OSError, KeyError, TypeError, ValueError) as reason:
            problems.append(f"{name}: worst paths not read, {reason}")
            continue
        for check, rows in found.items():
            slack, start, launch, end, capture = rows[0]
            print(f"  {name} worst {check}: {slack:+.1f} ps, {start} ({launch}) to {end} ({capture})")
            lines.append(f"capture {check} at {corner}, the {len(rows)} worst endpoints")
            lines.append(f"  {'slack (ps)':>10}  {'launch':8} {'capture':8} startpoint -> endpoint")
            lines += [f"  {slack:10.1f}  {launch:8} {capture:8} {start} -> {end}"
                      for slack, start, launch, end, capture in rows]
            lines.append("")
    if lines:
        report.write_text("\n".join(lines))
        print(f"  capture paths in {os.path.relpath(report, ROOT)}")

    # scan_en and scan_mode against the shift period
    for corner in CORNERS:
        name = f"func/{corner}"
        if name not in folders:
            problems.append(f"{name}: no scan_en bound, the session did not finish")
            continue
        print(f"  scan_en and scan_mode bound, {name} (constants lifted)")
        try:
            problems += scan_bound(folders[name], name, ("top", *PARTITIONS))
        except (OSError, KeyError, ValueError) as reason:
            problems.append(f"{name}: scan bound not read, {reason}")

    # partition timing model
    table = []
    for corner in CORNERS:
        flat_name, model_name = f"func/{corner}", f"model/{corner}"
        if flat_name not in folders or model_name not in folders:
            problems.append(f"{corner}: no timing model comparison, a session did not finish")
            continue
        try:
            rows, untimed, found = compare_model(corner, folders[flat_name], folders[model_name], views[corner])
        except (OSError, KeyError, ValueError) as reason:
            problems.append(f"{corner}: timing model comparison not read, {reason}")
            continue
        table += rows
        problems += found
        if untimed:
            notes.add(f"{untimed} partition pins are constant in func at {corner} and are not compared")
    if table:
        with open(out / "model.tsv", "w") as handle:
            handle.write("corner\tgroup\tcheck\tcompared\tlargest_ps\twhere\n")
            for row in table:
                handle.write("\t".join((*map(str, row[:4]), f"{row[4]:.1f}", row[5])) + "\n")
        print(f"  partition view against flat, flat minus view (ps), * over {MODEL_TOLERANCE_PS:g}:")
        print(f"    {'corner':6} {'group':6} {'check':6} {'compared':>8} {'largest':>8}  where")
        for corner, group, check, count, difference, where in table:
            mark = "*" if abs(difference) > MODEL_TOLERANCE_PS else " "
            print(f"    {corner:6} {group:6} {check:6} {count:8,} {difference:+8.1f}{mark} {where}")
        for corner in CORNERS:
            largest = max((abs(row[4]) for row in table if row[0] == corner), default=None)
            if largest is not None:
                print(f"  an integrator timing against mnd_ink_{corner}.lib should allow {math.ceil(largest)} ps")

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
