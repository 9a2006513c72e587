#!/usr/bin/env python3
"""Scorer SRAMs of mnd_top stay deselected and unclocked outside band-closing lines, from the watch dumps of power-figures."""

import argparse
import re
import sys
from pathlib import Path

INKS = ("u_ink0", "u_ink1", "u_ink2", "u_ink3")
BANKS = (0, 1)
SCORER = "{ink}/u_band/g_bank[{bank}].u_bank/u_statistic_port/u_sram/u_ram"
TOP = "mnd_top"
PORTS = ("clk", "rst_n", "pix_valid", "pix_ready", "pix_line_start", "pix_line_end", "pix_band_close")
SCALES = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1, "fs": 10 ** -3}
END_MARK = "end of run"


def scorer_names():
    return [SCORER.format(ink=ink, bank=bank) for ink in INKS for bank in BANKS]


class Failure(Exception):
    pass


def read_header(handle, path):
    """Signal codes by full name, and the time unit in ps."""
    codes = {}
    scopes = []
    unit_ps = None
    text = ""
    for line in handle:
        text += " " + line.strip()
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            if not match or match.group(2) not in SCALES:
                raise Failure(f"{path}: timescale {' '.join(words[1:-1])} not understood")
            unit_ps = int(match.group(1)) * SCALES[match.group(2)]
        elif keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            if words[2] != "1":
                continue
            codes["/".join(scopes + [words[4]])] = words[3]
        elif keyword == "$enddefinitions":
            break
        elif keyword not in ("$date", "$version", "$comment"):
            raise Failure(f"{path}: header entry {keyword} not understood")
    else:
        raise Failure(f"{path}: no $enddefinitions")
    if unit_ps is None:
        raise Failure(f"{path}: no $timescale")
    return codes, unit_ps


def changes(handle, path, wanted):
    """Time steps as (time, [(code, value), ...]) in file order, for the wanted codes."""
    time = 0
    step = []
    finished = False
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line in ("$dumpvars", "$end"):
            continue
        if line[0] == "#":
            moment = int(line[1:])
            if moment < time:
                raise Failure(f"{path}: line {number} goes back in time")
            if moment != time and step:
                yield time, step
                step = []
            time = moment
        elif line[0] in "01xzXZ":
            if line[1:] in wanted:
                step.append((line[1:], line[0]))
        elif line[0] in "bB":
            pass
        elif line.startswith("$comment"):
            finished = finished or END_MARK in line
        else:
            raise Failure(f"{path}: line {number} after the header not understood: {line[:60]}")
    if step:
        yield time, step
    if not finished:
        raise Failure(f"{path}: ends without '{END_MARK}', so the run did not finish")


def check(path, allowance, limit):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    with open(path) as handle:
        codes, unit_ps = read_header(handle, path)
        names = {port: f"{TOP}/{port}" for port in PORTS}
        for ram in scorer_names():
            names[f"{ram} clk"] = f"{TOP}/{ram}/clk"
            names[f"{ram} ce_in"] = f"{TOP}/{ram}/ce_in"
        missing = [name for name in names.values() if name not in codes]
        if missing:
            raise Failure(f"{path}: {len(missing)} signals missing, such as {missing[0]}")
        code = {key: codes[name] for key, name in names.items()}
        wanted = set(code.values())

        key_of = {bit: [key for key in code if code[key] == bit] for bit in wanted}
        value = {key: "x" for key in code}
        cycle = 0
        judged = False
        sweeping = True
        line_open = False
        closing = False
        lines = 0
        closing_lines = 0
        allowed_to = -1
        line_end = None
        latest = 0
        line_text = "before the first line"
        inside = {ram: 0 for ram in scorer_names()}
        sweep = {ram: 0 for ram in scorer_names()}
        outside = []

        for time, step in changes(handle, path, wanted):
            # A zero-delay pulse rises and falls in one step, so edges are
            # counted change by change.
            before = dict(value)
            edges = set()
            for bit, level in step:
                for key in key_of[bit]:
                    if value[key] == "0" and level == "1":
                        edges.add(key)
                    value[key] = level
            rising = "clk" in edges

            # Reset and the clearing sweep after it, which ends when
            # pix_ready first rises. Nothing before the first reset is judged.
            if value["rst_n"] == "0" or before["rst_n"] == "0":
                judged = True
                sweeping = True
                line_open = False
            if rising:
                cycle += 1
                if sweeping and before["rst_n"] == "1" and before["pix_ready"] == "1":
                    sweeping = False

            # Lines at the west port, from the accepted beats
            if rising and not sweeping and before["pix_valid"] == "1" and before["pix_ready"] == "1":
                if before["pix_line_start"] == "1":
                    line_open = True
                    closing = before["pix_band_close"] == "1"
                    lines += 1
                    closing_lines += closing
                    line_text = f"line {lines - 1}" + (", band-closing" if closing else ", not band-closing")
                if before["pix_line_end"] == "1" and line_open:
                    line_open = False
                    if closing:
                        allowed_to = cycle + allowance
                        line_end = cycle
                    line_text = f"after line {lines - 1}"
            allowed = sweeping or (line_open and closing) or cycle <= allowed_to

            # Accesses
            for ram in scorer_names():
                clocked = f"{ram} clk" in edges
                selected = rising and before[f"{ram} ce_in"] == "1"
                if not (clocked or selected) or not judged:
                    continue
                if sweeping:
                    sweep[ram] += clocked
                elif allowed:
                    inside[ram] += clocked
                    if not line_open and line_end is not None:
                        latest = max(latest, cycle - line_end)
                else:
                    what = "clocked" if clocked else "selected"
                    outside.append(f"{ram} {what} at {time * unit_ps / 1000:.3f} ns (cycle {cycle}, {line_text})")

    if not judged:
        raise Failure(f"{path}: rst_n never asserted, so nothing was judged")
    if lines == 0 or closing_lines == 0 or closing_lines == lines:
        raise Failure(f"{path}: {lines} lines, {closing_lines} of them band-closing; "
                      "the run needs both kinds to judge anything")
    idle = [ram for ram, count in inside.items() if count == 0]
    if idle:
        raise Failure(f"{path}: {len(idle)} scorer SRAMs never clocked on a band-closing line, such as {idle[0]}")
    print(f"  {path.name}: {lines} lines, {closing_lines} band-closing, {cycle:,} cycles; scorer SRAM clock "
          f"edges {min(sweep.values())} to {max(sweep.values())} in reset and sweep, "
          f"{min(inside.values())} to {max(inside.values())} on band-closing lines, the last {latest} cycles "
          f"after a line's last beat; accesses elsewhere {len(outside)}")
    for text in outside[:limit]:
        print(f"    {text}")
    return len(outside)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="watch dumps of the full_load and black_only runs")
    # The status of a band-closing line's last nozzle leaves the east port at
    # most 22 cycles after its last beat, so its scorer write-back is over by then.
    parser.add_argument("--allowance", type=int, default=22, help="cycles after a band-closing line's last beat")
    parser.add_argument("--show", type=int, default=8, help="accesses to print for each dump")
    args = parser.parse_args()

    problems = 0
    for dump in args.dumps:
        try:
            found = check(dump, args.allowance, args.show)
        except Failure as failure:
            print(f"scorer-srams: FAIL {failure}")
            sys.exit(1)
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            print(f"scorer-srams: FAIL {dump}: {error}")
            sys.exit(1)
        if found:
            problems += 1
    if problems:
        print(f"scorer-srams: FAIL {problems} of {len(args.dumps)} runs access a scorer SRAM outside band-closing lines")
        sys.exit(1)
    print("scorer-srams: PASS")


if __name__ == "__main__":
    main()
