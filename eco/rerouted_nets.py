#!/usr/bin/env python3
"""Completes a metal-only change's patch report with the nets whose wiring
differs between the start and final DEF (rerouted) and the nets that only the
final DEF has (created). The sign-off's nets_rerouted counts the first kind
alone, since a net that the start lacks has no wiring to compare."""

import argparse
import sys


def read_nets(path):
    nets = {}
    name = None
    text = []
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"ERROR {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                nets[name] = " ".join(text)
                name = None
    if inside or not nets:
        sys.exit(f"ERROR {path}: no complete NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_nets(args.start_def)
    final = read_nets(args.final_def)
    removed = sorted(name for name in start if name not in final)
    if removed:
        sys.exit(f"ERROR nets of the start that the final layout lacks: {' '.join(removed[:10])}")
    rerouted = sorted(name for name in final if name in start and start[name] != final[name])
    created = sorted(name for name in final if name not in start)
    with open(args.report) as handle:
        lines = handle.read().splitlines()
    with open(args.out, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"nets_rerouted {len(rerouted)}\n")
        out.write(f"nets_created {len(created)}\n")
        for name in rerouted:
            out.write(f"rerouted {name}\n")
        for name in created:
            out.write(f"created {name}\n")
    print(f"nets rerouted: {len(rerouted)} of {len(start)} in the start, nets created: {len(created)}")


if __name__ == "__main__":
    main()
