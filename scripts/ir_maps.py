#!/usr/bin/env python3
"""Static VDD and VSS drop maps of mnd_ink and mnd_top at 1.25 times full-load power (openroad analyze_power_grid)."""

import argparse
import csv
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import tomllib
import zlib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("u_ink0", "u_ink1", "u_ink2", "u_ink3")
SCALE = 1.25
SUPPLY_V = 0.7
TOTAL_LIMIT_PCT = 3.0

# Full-load limits of each level; the check scales them with the power.
LEVELS = {
    "mnd_ink": {"odb": "build/mnd_ink/results/asap7/mnd_ink/base/6_final.odb", "limit_pct": 0.4},
    "mnd_top": {"odb": "build/mnd_top/results/asap7/mnd_top/base/6_final.odb", "limit_pct": 2.0,
                "bumps": "build/mnd_top/plan/bumps.toml"},
}

# SRAM currents for IR, when accessed every cycle
MACRO_W = {"fakeram_256x128": 5e-3, "fakeram_256x64": 3e-3, "fakeram7_256x32": 3e-3}

PIXEL_UM = 1.0
ZOOM = 4

REPORT = {
    "total_w": re.compile(r"^Total power\s*:\s*(\S+) W$"),
    "worst_v": re.compile(r"^Worstcase voltage\s*:\s*(\S+) V$"),
    "drop_v": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
    "drop_pct": re.compile(r"^Percentage drop\s*:\s*(\S+) %$"),
}
KNOWN_LINES = [
    re.compile(r"^OpenROAD \S+"),
    re.compile(r"^Features included"),
    re.compile(r"^This program is licensed"),
    re.compile(r"^\[INFO (ODB|PSM)-\d+\]"),
    re.compile(r"^#+( IR report #+)?$"),
    re.compile(r"^(Net|Corner|Supply voltage|Average voltage|Average IR drop)\s*:"),
]


def fail(message):
    print(f"ir-maps: FAIL {message}")
    sys.exit(1)


def read_powers(path):
    """Full-load power of every leaf instance from power-figures, in watts."""
    powers = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            powers[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    if not powers:
        fail(f"{path} holds no instances")
    return powers


def partition_powers(powers):
    """The copy with the most power, with its names made local, and each copy's total."""
    copies = {name: {} for name in PARTITIONS}
    for instance, (cell, watts) in powers.items():
        owner, _, local = instance.partition("/")
        if owner in copies:
            copies[owner][local] = (cell, MACRO_W[cell] if cell in MACRO_W else watts)
    for name, cells in copies.items():
        if not cells:
            fail(f"no instances of {name} in the power table")
    totals = {name: sum(watts for _, watts in cells.values()) for name, cells in copies.items()}
    worst = max(totals, key=totals.get)
    return worst, copies[worst], totals


def write_powers(path, powers):
    path.write_text("".join(f"{name}\t{SCALE * watts:.6e}\n" for name, watts in powers.items()))


def write_sources(stem, bumps):
    settings = tomllib.loads(bumps.read_text())
    for net in ("VDD", "VSS"):
        points = settings.get("power", {}).get("sources", {}).get(net)
        if not points:
            fail(f"{bumps} lists no {net} bumps")
        if any(layer != "M9" for layer, _, _ in points):
            fail(f"{bumps} places {net} sources off M9")
        voltage = SUPPLY_V if net == "VDD" else 0.0
        Path(f"{stem}.{net}").write_text("".join(f"{x}, {y}, 1.0, {voltage}\n" for _, x, y in points))


def colour(fraction):
    """Blue through green and yellow to red, then white above the limit."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 90)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    height, width = len(rows), len(rows[0])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(voltages, net, limit_v, picture):
    """Worst drop in each square micron, on a scale from 0 to the limit; white is over it."""
    cells = defaultdict(float)
    worst = (0.0, "")
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            x, y = float(row["X location"]), float(row["Y location"])
            key = (int(x / PIXEL_UM), int(y / PIXEL_UM))
            cells[key] = max(cells[key], drop)
            if drop > worst[0]:
                worst = (drop, f"{row['Instance']} at ({x:.1f}, {y:.1f}) um")
    if not cells:
        fail(f"{voltages} holds no nodes")
    width = max(x for x, _ in cells) + 1
    height = max(y for _, y in cells) + 1
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            row += [colour(cells[(x, y)] / limit_v) if (x, y) in cells else (40, 40, 40)] * ZOOM
        rows += [row] * ZOOM
    bar = [colour(x / (width * ZOOM - 1)) for x in range(width * ZOOM)]
    rows += [[(0, 0, 0)] * (width * ZOOM)] * 2 + [bar] * 12
    write_png(picture, rows)
    return worst


def analyze(level, odb, powers, sources, out, timeout):
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.csv"):
        stale.unlink()
    power_file = folder / "powers.tsv"
    write_powers(power_file, powers)
    environment = dict(os.environ, IR_ODB=str(odb), IR_OUT=str(folder), IR_POWERS=str(power_file),
                       IR_VOLTS=str(SUPPLY_V), IR_SOURCES=str(sources) if sources else "")
    log = folder / "openroad.log"
    try:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", str(ROOT / "scripts/ir_maps.tcl")],
                                cwd=ROOT, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{level}: openroad ran past {timeout} s")
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0:
        print("\n".join(text.strip().splitlines()[-5:]))
        fail(f"{level}: openroad exited with {result.returncode}, see {os.path.relpath(log, ROOT)}")

    # Report of each net
    reports = {}
    current = None
    instances = None
    strange = []
    for line in text.splitlines():
        if match := re.match(r"^Net\s*:\s*(\S+)$", line):
            current = reports.setdefault(match.group(1), {})
        if match := re.fullmatch(r"IR instances (\d+) (\d+) (\d+)", line):
            instances = tuple(int(value) for value in match.groups())
        elif re.fullmatch(r"IR solved (VDD|VSS)", line):
            pass
        elif name := next((name for name, pattern in REPORT.items() if pattern.match(line)), None):
            if current is None:
                strange.append(line)
            else:
                current[name] = float(REPORT[name].match(line).group(1))
        elif line.strip() and not any(pattern.match(line) for pattern in KNOWN_LINES):
            strange.append(line)
    if strange:
        for line in strange[:10]:
            print(f"  {line}")
        fail(f"{level}: {len(strange)} lines of openroad not understood, see {os.path.relpath(log, ROOT)}")
    if instances is None:
        fail(f"{level}: openroad set no instance powers, see {os.path.relpath(log, ROOT)}")
    logic, matched, left = instances
    if logic != matched or left or matched != len(powers):
        fail(f"{level}: {logic} logic instances in the database, {len(powers)} in the power table, "
             f"{matched} matched")
    for net in ("VDD", "VSS"):
        if set(reports.get(net, {})) != set(REPORT):
            fail(f"{level}: no complete IR report of {net}, see {os.path.relpath(log, ROOT)}")
        if not (folder / f"{net}.voltage.csv").is_file():
            fail(f"{level}: no voltages of {net}")
    return folder, reports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    parser.add_argument("--power", default="build/checks/power/full/instances.tsv",
                        help="instance powers of the full-load window, from power-figures")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=ODB", help="another database")
    parser.add_argument("--out", default="build/checks/ir", help="work folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each level")
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    databases = {level: ROOT / settings["odb"] for level, settings in LEVELS.items()}
    for swap in args.odb:
        level, _, path = swap.partition("=")
        if level not in LEVELS:
            fail(f"--odb {swap}: name one of {', '.join(LEVELS)}")
        databases[level] = ROOT / path
    power_table = ROOT / args.power
    summary = power_table.parent.parent / "figures.json"
    if not power_table.is_file():
        fail(f"{args.power} does not exist; run make power-figures first")
    if not summary.is_file() or summary.stat().st_mtime < power_table.stat().st_mtime:
        fail(f"{args.power} is not from a complete power-figures run")
    settings = json.loads(summary.read_text())
    final_top = settings["final_top"]

    # Full load is the band-closing line, the only one on which all sixteen
    # partition SRAMs are active.
    figure = settings["figures"].get(power_table.parent.name)
    if figure is None:
        fail(f"{summary} has no figure for {args.power}")
    clocked = [name for name in figure["enabled"] if name.split("/")[0] in PARTITIONS]
    if len(clocked) != 16:
        fail(f"{len(clocked)} of the 16 partition SRAMs clocked in the window of {args.power}, "
             "so it is not a band-closing line")
    powers = read_powers(power_table)
    copy, ink, totals = partition_powers(powers)
    full_w = sum(MACRO_W.get(cell, watts) for cell, watts in powers.values())
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    print(f"ir-maps: {SCALE:g} times the full-load power of {os.path.relpath(power_table, ROOT)}, at {SUPPLY_V} V; "
          f"SRAMs at the specification's IR figures")
    print(f"  full load {1e3 * full_w:.2f} mW, {1e3 * SCALE * full_w:.2f} mW for the maps")

    drops = {}
    problems = []
    for level in args.levels:
        odb = databases[level]
        if not odb.is_file():
            fail(f"{level}: {os.path.relpath(odb, ROOT)} does not exist")
        sources = None
        if level == "mnd_ink":
            level_powers = {name: watts for name, (_, watts) in ink.items()}
            print(f"  {level}: {copy}, the copy with the most power, {1e3 * totals[copy]:.2f} mW at full load")
        else:
            level_powers = {name: MACRO_W[cell] if cell in MACRO_W else watts
                            for name, (cell, watts) in powers.items() if name.split("/")[0] not in PARTITIONS}
            level_powers.update(totals)
            bumps = ROOT / LEVELS[level]["bumps"]
            if not bumps.is_file():
                fail(f"{level}: {LEVELS[level]['bumps']} does not exist")
            sources = out / level / "bumps"
            (out / level).mkdir(parents=True, exist_ok=True)
            write_sources(sources, bumps)
            print(f"  {level}: partitions at {', '.join(f'{1e3 * watts:.2f}' for watts in totals.values())} mW, "
                  f"fed from the bumps of {LEVELS[level]['bumps']}")

        folder, reports = analyze(level, odb, level_powers, sources, out, args.timeout)
        expected = SCALE * sum(level_powers.values())
        limit_pct = SCALE * LEVELS[level]["limit_pct"]
        for net in ("VDD", "VSS"):
            report = reports[net]
            if abs(report["total_w"] - expected) > 0.01 * expected:
                fail(f"{level}: {net} drew {1e3 * report['total_w']:.2f} mW, not the {1e3 * expected:.2f} mW set")
            picture = folder / f"{level}_{net}.png"
            drop_v, place = draw_map(folder / f"{net}.voltage.csv", net, limit_pct / 100 * SUPPLY_V, picture)
            drop_pct = 100 * report["drop_v"] / SUPPLY_V
            drops[(level, net)] = drop_pct
            print(f"    {net}: {1e3 * report['total_w']:.2f} mW, worst drop {1e3 * report['drop_v']:.2f} mV "
                  f"({drop_pct:.3f}%, at most {limit_pct:.2f}%) at {place}; {os.path.relpath(picture, ROOT)}")
            # The report rounds to three digits.
            if drop_v > 1.01 * report["drop_v"]:
                fail(f"{level}: the {net} map shows {1e3 * drop_v:.2f} mV, more than the report's worst")
            if drop_pct > limit_pct:
                problems.append(f"{level} {net} drops {drop_pct:.3f}%, over {limit_pct:.2f}%")

    # Both levels add up on each rail
    if set(args.levels) == set(LEVELS):
        for net in ("VDD", "VSS"):
            total = sum(drops[(level, net)] for level in LEVELS)
            print(f"  {net} through both levels: {total:.3f}% (at most {TOTAL_LIMIT_PCT:g}%)")
            if total > TOTAL_LIMIT_PCT:
                problems.append(f"{net} drops {total:.3f}% through both levels")
    else:
        problems.append("only " + ", ".join(args.levels) + " analysed, so the drop through both levels is not known")
    if not final_top:
        problems.append("the full-load activity was simulated on a top that is not final")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problems")
    print("ir-maps: PASS")


if __name__ == "__main__":
    main()
