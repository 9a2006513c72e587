#!/usr/bin/env python3
"""Hand-off views of mnd_ink and mnd_top, collected from the final databases."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("mnd_ink", "mnd_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")

# IR maps are drawn at 1.25 times full load, and the limits are the
# specification's shares of 3% at that load.
SUPPLY_V = 0.7
IR_LIMIT_PCT = {"mnd_ink": 0.5, "mnd_top": 2.5}
IR_TOTAL_LIMIT_PCT = 3.0
IDLE_CAP = 0.15
BLACK_CAP = 0.40

# Register arrays of the interface's map, by index letter
INDEX_COUNT = {"i": 4, "w": 1024, "m": 256}


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def level_inputs(level, results, logs, checks, sdc_dir):
    """Every file of a level's hand-off: (name, source, kind, target, logs, attributes)."""
    prefix = level.split("_")[1]
    inputs = [
        (f"{level}.gds", results / "6_final.gds", "gds", f"{prefix}-gds", [logs / "6_1_merge.log"], {}),
        (f"{level}.lef", results / f"{level}.lef", "lef", f"{prefix}-views", [logs / "7_views_slow.log"], {}),
        (f"{level}.v", results / "6_final.v", "netlist", f"{prefix}-final", [logs / "6_report.log"], {}),
    ]
    for corner in CORNERS:
        inputs.append((f"{level}_{corner}.lib", results / f"{level}_{corner}.lib", "liberty", f"{prefix}-views",
                       [logs / f"7_views_{corner}.log"], {"corner": corner}))
    for corner in CORNERS:
        inputs.append((f"{level}_{corner}.spef", results / "6_final.spef", "spef", f"{prefix}-final",
                       [logs / "6_report.log"], {"corner": corner}))
    for mode in MODES:
        inputs.append((f"{level}_{mode}.sdc", sdc_dir / f"{level}_{mode}.sdc", "sdc", "handoff",
                       [sdc_dir / f"{level}_{mode}.log"], {"mode": mode, "from": f"constraints/{level}.sdc"}))
    ir = checks / "ir" / level
    for rail in RAILS:
        inputs.append((f"ir/{level}_{rail}.png", ir / f"{level}_{rail}.png", "ir map", "ir-maps",
                       [ir / "openroad.log"], {"rail": rail}))
        inputs.append((f"ir/{level}_{rail}.csv", ir / f"{rail}.voltage.csv", "ir table", "ir-maps",
                       [ir / "openroad.log"], {"rail": rail}))
    test = checks / "atpg" / level
    inputs.append((f"test/{level}_chains.txt", test / "chains.txt", "scan chains", "atpg", [test / "model.log"], {}))
    inputs.append((f"test/{level}.stil", test / f"{level}.stil", "stuck-at patterns", "atpg",
                   [test / "engine.log", test / "stil.log", test / "serial.log"], {}))
    inputs.append((f"test/{level}_coverage.json", test / "report.json", "stuck-at coverage", "atpg",
                   [test / "engine.log"], {}))
    if level == "mnd_top":
        inputs.append(("test/coverage.txt", checks / "atpg" / "coverage.txt", "coverage summary", "atpg", [], {}))
        inputs.append(("test/protocol.txt", checks / "atpg" / "protocol.txt", "test protocol", "atpg", [], {}))
        power = checks / "power"
        inputs.append(("power/figures.json", power / "figures.json", "power", "power-figures",
                       [power / figure / "sta.log" for figure in ("full", "idle", "black")], {}))
    return inputs


def locations(args):
    levels = {}
    for level, results, logs in (("mnd_ink", args.ink_results, args.ink_logs),
                                 ("mnd_top", args.top_results, args.top_logs)):
        levels[level] = (Path(results), Path(logs))
    return levels


def all_inputs(args, with_sdc):
    inputs = {}
    for level, (results, logs) in locations(args).items():
        rows = level_inputs(level, results, logs, Path(args.checks), Path(args.out) / "sdc")
        if not with_sdc:
            rows = [row for row in rows if row[2] != "sdc"]
        inputs[level] = rows
    return inputs


def missing_files(inputs, extra):
    missing = []
    for rows in inputs.values():
        for name, source, kind, target, logs, _ in rows:
            if not source.is_file():
                missing.append(f"{source} ({kind}, from make {target})")
            for log in logs:
                if not log.is_file():
                    missing.append(f"{log} (log of make {target})")
    for path, what in extra:
        if not path.is_file():
            missing.append(f"{path} ({what})")
    return list(dict.fromkeys(missing))


def stale_files(args):
    """Pairs in which a result is older than the database that it was made from."""
    levels = locations(args)
    checks = Path(args.checks)
    pairs = []
    for level, (results, _) in levels.items():
        final = results / "6_final.odb"
        for name in ("6_final.gds", f"{level}.lef", *(f"{level}_{corner}.lib" for corner in CORNERS)):
            pairs.append((results / name, final))
        for rail in RAILS:
            pairs.append((checks / "ir" / level / f"{rail}.voltage.csv", final))
            pairs.append((checks / "ir" / level / f"{rail}.voltage.csv", checks / "power" / "full" / "instances.tsv"))
        pairs.append((checks / "power" / "figures.json", results / "6_final.v"))
    top_final = levels["mnd_top"][0] / "6_final.odb"
    ink_results = levels["mnd_ink"][0]
    pairs.append((top_final, ink_results / "mnd_ink_slow.lib"))
    pairs.append((top_final, ink_results / "6_final.gds"))
    return [f"{later} is older than {earlier}" for later, earlier in pairs
            if later.stat().st_mtime < earlier.stat().st_mtime]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                            capture_output=True, text=True)
    if head.returncode or status.returncode:
        fail(f"git could not describe the checkout: {head.stderr.strip() or status.stderr.strip()}")
    changed = [line[3:] for line in status.stdout.splitlines()]
    return {"commit": head.stdout.strip(), "clean": not changed, "changed": changed}


# Register map

def parse_simple_table(lines, start):
    """An RST simple table from its top border; returns its rows and the line after it."""
    border = lines[start]
    spans = [match.span() for match in re.finditer(r"=+", border)]
    if len(spans) < 2:
        fail(f"interface: line {start + 1} is not a table border")
    rows = []
    borders = 1
    index = start + 1
    while index < len(lines):
        line = lines[index].rstrip()
        if re.fullmatch(r"[= ]+", line) and line.strip():
            borders += 1
            index += 1
            if borders == 3:
                return rows[1:], rows[0], index
            continue
        if not line.strip():
            fail(f"interface: blank line {index + 1} inside the register table")
        for gap_start, gap_end in zip([end for _, end in spans[:-1]], [begin for begin, _ in spans[1:]]):
            if line[gap_start:gap_end].strip():
                fail(f"interface: line {index + 1} has text between columns: {line!r}")
        cells = [line[begin:(spans[number + 1][0] if number + 1 < len(spans) else None)].strip()
                 for number, (begin, _) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        index += 1
    fail("interface: the register table has no closing border")


def bit_ranges(bits):
    # A register's bits, such as 31:0 or 27:16, 11:0, highest range first
    ranges = []
    for part in bits.split(","):
        match = re.fullmatch(r"\s*(\d+):(\d+)\s*", part)
        if not match:
            return None
        ranges.append((int(match.group(1)), int(match.group(2))))
    bounds = [bit for pair in ranges for bit in pair]
    if bounds[0] > 31 or bounds[-1] != 0:
        return None
    if any(higher < lower for higher, lower in zip(bounds, bounds[1:])):
        return None
    if any(above == below for above, below in zip(bounds[1::2], bounds[2::2])):
        return None
    return ranges


def register_map(interface):
    lines = interface.read_text().splitlines()
    try:
        heading = lines.index("Register map")
    except ValueError:
        fail(f"{interface} has no 'Register map' section")
    start = next((index for index in range(heading + 2, len(lines)) if lines[index].startswith("====")), None)
    if start is None:
        fail(f"{interface}: no table under 'Register map'")
    rows, header, _ = parse_simple_table(lines, start)
    expected = ["address", "name", "bits", "access", "reset", "fields", "side effect"]
    if header != expected:
        fail(f"{interface}: register table columns are {header}, expected {expected}")
    registers = []
    for address, name, bits, access, reset, fields, effect in rows:
        match = re.fullmatch(r"(0x[0-9A-F]{4})(?: \+ (\d*)([a-z]))?", address)
        if not match:
            fail(f"{interface}: address {address!r} of {name} is not understood")
        base, stride, letter = match.groups()
        if letter and letter not in INDEX_COUNT:
            fail(f"{interface}: index {letter} of {name} has no known range")
        if access not in ("RO", "RW", "WO"):
            fail(f"{interface}: access {access!r} of {name} is not RO, RW or WO")
        if not bit_ranges(bits):
            fail(f"{interface}: bits {bits!r} of {name} are not ranges that fall to bit 0 without overlap")
        registers.append({
            "name": name.strip("`"), "address": base,
            "count": INDEX_COUNT[letter] if letter else 1,
            "stride": int(stride or 1) if letter else 0,
            "bits": bits, "access": access, "reset": reset, "fields": fields.replace("``", ""),
            "side_effect": effect.replace("``", ""),
        })
    if not registers:
        fail(f"{interface}: the register table is empty")
    return registers


def write_registers(path, registers):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(registers[0]))
        writer.writeheader()
        writer.writerows(registers)


# Power and IR summaries

def write_power(path, figures):
    if not figures.get("final_top"):
        fail("power-figures ran on a top that is not final, so its figures are not handed off")
    results = figures["figures"]
    for figure in ("full", "idle", "black"):
        if figure not in results:
            fail(f"power figures have no {figure} workload")
    full = results["full"]
    ratios = {
        "idle": (results["idle"]["cells"] / full["cells"], IDLE_CAP, "standard cells against full load's"),
        "black": (results["black"]["total"] / full["total"], BLACK_CAP, "total against full load's"),
    }
    with open(path, "w") as handle:
        handle.write("workload\ttotal_mW\tcells_mW\tsram_mW\tratio_pct\tlimit_pct\tratio_of\n")
        for figure, result in results.items():
            ratio, cap, basis = ratios.get(figure, (None, None, "reference"))
            handle.write(f"{figure}\t{1e3 * result['total']:.2f}\t{1e3 * result['cells']:.2f}\t"
                         f"{1e3 * result['macro']:.2f}\t"
                         + (f"{100 * ratio:.1f}\t{100 * cap:.0f}\t" if ratio is not None else "\t\t")
                         + f"{basis}\n")
    return {figure: round(100 * ratio, 2) for figure, (ratio, _, _) in ratios.items()}


def worst_drop(table, rail):
    worst = None
    with open(table) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        fail(f"{table} has no nodes")
    return worst


def write_ir(path, checks):
    drops = {}
    with open(path, "w") as handle:
        handle.write("level\trail\tworst_drop_mV\tworst_drop_pct\tlimit_pct\tinstance\tx_um\ty_um\n")
        for level in LEVELS:
            for rail in RAILS:
                drop, instance, x, y = worst_drop(checks / "ir" / level / f"{rail}.voltage.csv", rail)
                percent = 100 * drop / SUPPLY_V
                drops[level, rail] = percent
                handle.write(f"{level}\t{rail}\t{1e3 * drop:.3f}\t{percent:.3f}\t{IR_LIMIT_PCT[level]}\t"
                             f"{instance}\t{x}\t{y}\n")
        for rail in RAILS:
            total = sum(drops[level, rail] for level in LEVELS)
            handle.write(f"both levels\t{rail}\t\t{total:.3f}\t{IR_TOTAL_LIMIT_PCT}\t\t\t\n")
    return {f"{level} {rail}": round(value, 3) for (level, rail), value in drops.items()}


# Collection

def place(source, target, copied):
    """Copies a file once; a second name for the same source is a hard link."""
    target.parent.mkdir(parents=True, exist_ok=True)
    if source in copied:
        os.link(copied[source], target)
    else:
        shutil.copyfile(source, target)
        copied[source] = target


def entry(path, folder, **fields):
    return {"file": str(path.relative_to(folder)), "bytes": path.stat().st_size, "sha256": sha256(path), **fields}


def collect(args):
    out = Path(args.out)
    interface = ROOT / args.interface
    inputs = all_inputs(args, with_sdc=True)
    missing = missing_files(inputs, [(interface, "register map")])
    if missing:
        fail("missing:\n  " + "\n  ".join(missing))
    stale = stale_files(args)
    if stale:
        fail("out of date:\n  " + "\n  ".join(stale))

    git = git_state()
    written = datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")
    checks = Path(args.checks)
    summary = []
    for level, rows in inputs.items():
        folder = out / level
        files = []
        copied = {}
        for name, source, kind, target, logs, attributes in rows:
            path = folder / name
            place(source, path, copied)
            files.append(entry(path, folder, kind=kind, **attributes, source=str(source),
                               target=f"make {target}", logs=[str(log) for log in logs]))

        figures = {}
        if level == "mnd_top":
            power_table = folder / "power" / "power.tsv"
            figures["power_ratio_pct"] = write_power(power_table, json.loads((checks / "power/figures.json").read_text()))
            files.append(entry(power_table, folder, kind="power summary", source=str(checks / "power/figures.json"),
                               target="make handoff", logs=[]))
            ir_table = folder / "ir" / "ir_drop.tsv"
            figures["ir_drop_pct_at_1.25_full_load"] = write_ir(ir_table, checks)
            files.append(entry(ir_table, folder, kind="ir summary",
                               source=str(checks / "ir"), target="make handoff", logs=[]))
            registers = folder / "registers" / "mnd_top_registers.csv"
            write_registers(registers, register_map(interface))
            files.append(entry(registers, folder, kind="register map", source=args.interface,
                               target="make handoff", logs=[]))

        notes = [
            "ASAP7 has one RC set (the platform's rcx_patterns.rules holds one model), so the slow, typical "
            "and fast SPEF are one extraction and identical.",
            "Liberty and SPEF rest on the SRAM macros' typical-only views: figures taken from them are estimates.",
            "SDC: the committed constraints read on the final database at the slow corner with SIGNOFF_MODE set "
            "to the mode, and written out; port budgets refer to a register clock pin at the mean arrival.",
        ]
        manifest = {"level": level, "written": written, "git": git, "figures": figures, "notes": notes,
                    "files": files}
        (folder / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
        for item in files:
            summary.append((level, item["file"], item["bytes"], item["sha256"], item["target"],
                            ";".join(item["logs"])))

    with open(out / "manifest.tsv", "w") as handle:
        handle.write(f"# commit {git['commit']}, tree {'clean' if git['clean'] else 'changed'}\n")
        handle.write("level\tfile\tbytes\tsha256\ttarget\tlogs\n")
        for row in summary:
            handle.write("\t".join(str(value) for value in row) + "\n")
    count = sum(len(rows) for rows in inputs.values())
    print(f"handoff: {len(summary)} files ({count} from the build) in {out}, "
          f"commit {git['commit'][:12]} ({'clean' if git['clean'] else 'changed: ' + ', '.join(git['changed'])})")


def check(args):
    missing = missing_files(all_inputs(args, with_sdc=False), [(ROOT / args.interface, "register map")])
    if missing:
        fail("missing, and make handoff builds none of them:\n  " + "\n  ".join(missing))
    stale = stale_files(args)
    if stale:
        fail("out of date:\n  " + "\n  ".join(stale))
    print("handoff: every input is present")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("check", "collect"))
    parser.add_argument("--ink-results", required=True)
    parser.add_argument("--ink-logs", required=True)
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--top-logs", required=True)
    parser.add_argument("--checks", required=True, help="folder of power-figures and ir-maps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()
    if args.step == "check":
        check(args)
    else:
        collect(args)


if __name__ == "__main__":
    main()
