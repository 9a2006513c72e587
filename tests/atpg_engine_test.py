#!/usr/bin/env python3
"""Runs mnd_atpg on the small models of tests/cases/atpg_engine and checks each listed fault's class."""

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/atpg_engine"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("engine", type=Path, help="the mnd_atpg binary")
    args = parser.parse_args()
    cases = sorted(path for path in CASES.iterdir() if (path / "model.txt").is_file())
    if not cases:
        print(f"atpg-engine: FAIL no cases in {CASES}")
        return 1
    problems = []
    for case in cases:
        expected = {}
        arguments = []
        for line in (case / "expected.txt").read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "arguments":
                arguments = words[1:]
            elif words[0] == "fault" and len(words) == 4:
                expected[(words[1], words[2])] = words[3]
            else:
                problems.append(f"{case.name}: line not understood: {line}")
        with tempfile.TemporaryDirectory() as folder:
            # two thread counts must give the same answer
            outcomes = []
            for threads in ("1", "3"):
                result = subprocess.run([str(args.engine), "--model", str(case / "model.txt"), "--out", folder,
                                         "--threads", threads, "--every-fault", *arguments],
                                        capture_output=True, text=True, timeout=300)
                if result.returncode != 0:
                    problems.append(f"{case.name}: mnd_atpg exited with {result.returncode}: "
                                    f"{(result.stdout + result.stderr).strip().splitlines()[-1:]}")
                    break
                classes = {}
                for line in Path(folder, "faults_every.txt").read_text().splitlines():
                    words = line.split()
                    classes[(words[1], words[2])] = words[3]
                report = json.loads(Path(folder, "report.json").read_text())
                patterns = Path(folder, "patterns.txt").read_text()
                outcomes.append((classes, patterns))
            if len(outcomes) != 2:
                continue
            if outcomes[0] != outcomes[1]:
                problems.append(f"{case.name}: one and three threads differ")
            classes = outcomes[0][0]
            for (pin, value), cls in sorted(expected.items()):
                got = classes.get((pin, value))
                mark = "ok" if got == cls else "MISS"
                print(f"  {case.name:8} {pin:16} sa{value}  expected {cls}  got {got}  {mark}")
                if got != cls:
                    problems.append(f"{case.name}: {pin} stuck-at-{value} is {got}, not {cls}")
            sat = report["sat"]
            if sat["unverified"] or sat["contradicted"]:
                problems.append(f"{case.name}: {sat['unverified']} unconfirmed tests, "
                                f"{sat['contradicted']} contradicted claims")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("atpg-engine: FAIL")
        return 1
    print("atpg-engine: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
