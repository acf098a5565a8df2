#!/usr/bin/env python3
"""Four-state simulation of the RTL in Icarus."""

import argparse
import json
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a patched copy to use instead")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    files = list(design["files"])
    for pair in arguments.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            print(f"ERROR {original} is not an RTL file of the design")
            return 1
        files[files.index(original)] = copy

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb",
               *files, *arguments.models, *arguments.cells, arguments.bench]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        print(result.stderr[-3000:])
        print("ERROR iverilog failed")
        return 1

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"ERROR simulation still running after {arguments.timeout} s")
        return 1
    log = result.stdout + result.stderr
    (work / "simulate.log").write_text(log)
    shown = [line for line in log.splitlines() if line.startswith(("FIGURE", "UNKNOWN", "MISSING", "FOUR_STATE"))]
    print("\n".join(shown or log.splitlines()[-20:]))
    verdicts = [line for line in log.splitlines() if line.startswith("FOUR_STATE ")]
    if result.returncode != 0 or verdicts != ["FOUR_STATE PASS"]:
        print(f"ERROR four-state simulation failed, log in {work / 'simulate.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
