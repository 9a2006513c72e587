#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched mnd_ink or mnd_top netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "mnd_ink"
PARTITION_DESIGN = "build/mnd_ink/results/asap7/mnd_ink/base/6_final.odb"
MAX_CHAIN = 1500
WINDOW = 256
SHIFT_PERIOD_NS = 10.0
ICG_MODELS = "tb/cells_icg.v"

# Each level's chains and clocks, and the inputs that shift holds high. Every
# other input is held low.
LEVELS = {
    "mnd_ink": {
        "chains": 12,
        "clocks": ("clk",),
        "held_high": ("scan_en", "rst_n"),
        "out": "build/checks/scan",
    },
    "mnd_top": {
        "chains": 25,
        "clocks": ("clk", "reg_clk"),
        "held_high": ("scan_en", "scan_mode", "rst_n", "reg_rst_n"),
        "out": "build/checks/scan_top",
    },
}

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_FLAVOURS = ("LVT", "RVT", "SLVT")

# An odb keeps tap and filler cells, which have no function to simulate.
WRITE_NETLIST = """
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach term [$master getMTerms] {{
      if {{[$term getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""

def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        print(tail)
        fail(f"{command[0]} exited with {result.returncode}, see {os.path.relpath(log, ROOT)}")
    return result.stdout + result.stderr


def read_module(design):
    if design.suffix != ".odb":
        found = re.search(r"^module\s+(\w+)", design.read_text(errors="replace"), re.M)
        return found.group(1) if found else None
    script = f"read_db {{{design.resolve()}}}\nputs \"block [[ord::get_db_block] getName]\"\n"
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash"], input=script, cwd=ROOT,
                                capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past 120 s reading {design}")
    found = re.search(r"^block (\w+)$", result.stdout, re.M)
    if result.returncode != 0 or found is None:
        print("\n".join((result.stdout + result.stderr).strip().splitlines()[-5:]))
        fail(f"openroad could not read the top module of {design}")
    return found.group(1)


def write_netlist(design, module, out):
    if design.suffix != ".odb":
        return design.resolve()
    netlist = out / f"{module}.v"
    netlist.unlink(missing_ok=True)
    script = out / f"write_{module}.tcl"
    script.write_text(WRITE_NETLIST.format(odb=design.resolve(), netlist=netlist))
    run(["openroad", "-exit", "-no_splash", str(script)], out / f"write_{module}.log", 600)
    if not netlist.is_file():
        fail(f"openroad wrote no netlist of {module}")
    return netlist


def write_cell_models(out):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    library = flow_home / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files for {group} {flavour} in {library}")
            files += found

    # read_liberty leaves out cells described by a statetable, which are the
    # clock gates, so those come from tb/.
    models = out / "cells_liberty.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    run(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {models}"], out / "cells_liberty.log", 300)
    return models


def read_ports(netlist, module):
    text = netlist.read_text()
    header = re.search(rf"^module {module}\b(.*?)^\s*wire\b", text, re.S | re.M)
    if header is None:
        fail(f"{netlist} has no module {module}")
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                           header.group(1), re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    partitions = len(re.findall(rf"^\s*{PARTITION}\s+\w+\s*\(", text, re.M))
    return ports, flops, partitions


def write_bench(module, ports, out, cycles):
    level = LEVELS[module]
    chains = ports["scan_in"][1]
    connections = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            signal = "scan_out" if name == "scan_out" else ""
        elif name in level["clocks"]:
            signal = "clk"
        elif name == "scan_in":
            signal = "scan_in"
        elif name in level["held_high"]:
            signal = f"{width}'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
        else:
            signal = f"{width}'b0"
        connections.append(f"    .{name}({signal})")
    port_list = ",\n".join(connections)
    half_period = SHIFT_PERIOD_NS / 2

    bench = out / "mnd_scan_shift_tb.v"
    bench.write_text(f"""// Generated by scripts/scan_shift.py
`timescale 1ns/1ps

module mnd_scan_shift_tb;

  // The clock starts high, so that no edge shifts anything in ahead of the
  // pattern and a chain of n flops shows its first bit n cycles later.
  reg clk = 1'b1;
  reg [{chains - 1}:0] scan_in = {chains}'b0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer known [0:{chains - 1}];
  integer cycle;
  integer chain;
  integer filled;

  {module} dut (
{port_list}
  );

  always #{half_period} clk = ~clk;

  initial begin
    $readmemb("{out / 'pattern.txt'}", pattern);
    for (chain = 0; chain < {chains}; chain = chain + 1)
      known[chain] = 0;
    filled = 0;
    cycle = 0;
    while (cycle < {cycles} && !filled) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      filled = 1;
      for (chain = 0; chain < {chains}; chain = chain + 1) begin
        if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)
          known[chain] = known[chain] + 1;
        if (known[chain] < {WINDOW})
          filled = 0;
      end
      scan_in = pattern[cycle];
      cycle = cycle + 1;
    end
    $display("SHIFTED %0d", cycle);
    $finish;
  end

endmodule
""")
    return bench


def write_pattern(chains, cycles, out):
    # Runs of 1 to 16 equal bits keep the logic behind the flops quiet, and
    # each chain gets a sequence of its own, so swapped chains show as well.
    sequences = []
    for chain in range(chains):
        generator = random.Random(1000 + chain)
        bits = []
        level = generator.randrange(2)
        while len(bits) < cycles:
            bits += [level] * generator.randint(1, 16)
            level ^= 1
        sequences.append(bits[:cycles])
    lines = ["".join(str(sequences[chain][cycle]) for chain in reversed(range(chains)))
             for cycle in range(cycles)]
    (out / "pattern.txt").write_text("\n".join(lines) + "\n")
    return sequences


def measure(sent, received):
    """Length and polarity at which the chain's output repeats its input."""
    cycles = len(received)
    output = "".join(received)
    true = "".join(str(bit) for bit in sent)
    inverted = "".join(str(1 - bit) for bit in sent)
    for length in range(0, cycles - WINDOW + 1):
        for polarity in (length % 2, 1 - length % 2):
            if output[length:] == (inverted if polarity else true)[:cycles - length]:
                return length, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path,
                        help="placed or final odb of mnd_ink or mnd_top, or its netlist")
    parser.add_argument("--partition", type=Path, default=PARTITION_DESIGN,
                        help=f"odb or netlist of {PARTITION} for the top's partitions")
    parser.add_argument("--out", help="work folder, by default build/checks/scan or scan_top")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    args = parser.parse_args()
    start = time.monotonic()

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not args.design.is_file():
        fail(f"{args.design} does not exist")
    module = read_module(args.design)
    if module not in LEVELS:
        fail(f"{args.design} holds {module or 'no module'}, not {' or '.join(LEVELS)}")
    level = LEVELS[module]
    out = ROOT / (args.out or level["out"])
    out.mkdir(parents=True, exist_ok=True)
    where = os.path.relpath(out, ROOT)

    # Netlists and cells
    netlists = [write_netlist(args.design, module, out)]
    if module != PARTITION:
        if not args.partition.is_file():
            fail(f"{args.partition} does not exist")
        if read_module(args.partition) != PARTITION:
            fail(f"{args.partition} does not hold {PARTITION}")
        netlists.append(write_netlist(args.partition, PARTITION, out))
    models = write_cell_models(out)
    sram_models = sorted((ROOT / "sim").glob("*.v"))
    if not sram_models:
        fail("no SRAM models in sim/")

    ports, flops, partitions = read_ports(netlists[0], module)
    for name in ("scan_in", "scan_out", *level["clocks"], *level["held_high"]):
        if name not in ports:
            fail(f"{module} has no port {name}")
    chains = ports["scan_in"][1]
    if chains != level["chains"] or ports["scan_out"][1] != chains:
        fail(f"{chains} scan inputs and {ports['scan_out'][1]} scan outputs, not {level['chains']}")
    if len(netlists) > 1:
        flops += partitions * read_ports(netlists[1], PARTITION)[1]
    if flops == 0:
        fail("no scan flops in the netlist")
    contents = f"{partitions} partitions, " if partitions else ""
    print(f"scan-shift: {module}, {contents}{flops:,} scan flops, {chains} chains")

    # Bench
    cycles = MAX_CHAIN + WINDOW
    sent = write_pattern(chains, cycles, out)
    bench = write_bench(module, ports, out, cycles)
    image = out / "mnd_scan_shift.vvp"
    image.unlink(missing_ok=True)
    sources = [bench, *netlists, models, ROOT / ICG_MODELS, *sram_models]
    compile_text = run(["iverilog", "-g2012", "-o", str(image), "-s", "mnd_scan_shift_tb",
                        *map(str, sources)], out / "compile.log", 900)
    strange = [line for line in compile_text.splitlines() if line.strip()]
    if strange:
        for line in strange[:20]:
            print(f"  {line}")
        fail(f"{len(strange)} unexpected lines from iverilog, see {where}/compile.log")

    # Shift
    text = run(["vvp", "-n", str(image)], out / "run.log", args.timeout)
    received = [[] for _ in range(chains)]
    shifted = None
    unparsed = []
    for line in text.splitlines():
        if match := re.fullmatch(r"OUT (\d+) ([01xzXZ]+)", line):
            bits = match.group(2).lower()
            if int(match.group(1)) != len(received[0]) or len(bits) != chains:
                unparsed.append(line)
                continue
            for chain in range(chains):
                received[chain].append(bits[chains - 1 - chain])
        elif match := re.fullmatch(r"SHIFTED (\d+)", line):
            shifted = int(match.group(1))
        elif not re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\w+\)", line) and line.strip():
            unparsed.append(line)
    if unparsed:
        for line in unparsed[:10]:
            print(f"  unparsed: {line}")
        fail(f"{len(unparsed)} lines of the run not understood, see {where}/run.log")
    if shifted is None or shifted != len(received[0]):
        fail("the bench did not finish its shift")

    # Each chain
    problems = []
    total = 0
    longest = 0
    print(f"  {shifted} shift cycles at {SHIFT_PERIOD_NS:g} ns")
    print("  chain  flops  output")
    for chain in range(chains):
        length, inverted = measure(sent[chain], received[chain])
        if length is None:
            unknown = sum(bit not in "01" for bit in received[chain][-WINDOW:])
            detail = f"{unknown} of the last {WINDOW} bits unknown" if unknown else "no match"
            print(f"  {chain:5}      -  pattern never arrived ({detail})")
            problems.append(f"chain {chain} is broken or longer than {MAX_CHAIN} flops")
            continue
        total += length
        longest = max(longest, length)
        expected = length % 2
        polarity = "inverted" if inverted else "true"
        note = "" if inverted == expected else f", expected {'inverted' if expected else 'true'}"
        print(f"  {chain:5}  {length:5}  {polarity}{note}")
        if inverted != expected:
            problems.append(f"chain {chain} has the wrong polarity")
        if length > MAX_CHAIN:
            problems.append(f"chain {chain} has {length} flops, more than {MAX_CHAIN}")
    print(f"  total  {total:5}  of {flops:,} scan flops")
    print(f"  longest {longest} flops, at most {MAX_CHAIN}")
    if total != flops and not problems:
        problems.append(f"the chains hold {total} flops, the netlist {flops}")

    print(f"  {time.monotonic() - start:.0f} s in all")
    if problems:
        fail("; ".join(problems))
    print("scan-shift: PASS")


if __name__ == "__main__":
    main()
