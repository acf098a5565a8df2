#!/usr/bin/env python3
"""Completes a metal-only change's patch report from the start and final DEF.

It adds, each with a count and a line a net:
- rerouted: nets of both layouts whose wiring or connections differ;
- retyped: nets of both layouts whose USE differs (SIGNAL to CLOCK, say),
  wiring or not;
- created: nets that only the final layout has, which have no wiring to
  compare with the start;
- load: the cells on an existing net that a pin of the change joined from
  open (a spare's output), which keep their own pin but get a new driver.
"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
USE = re.compile(r"\+ USE (\w+)")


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


def parts(text):
    """Connections, use and wiring of one net's DEF text."""
    cut = text.find("+ ROUTED")
    head = text if cut < 0 else text[:cut]
    wiring = "" if cut < 0 else text[cut:]
    use = USE.search(head)
    connections = frozenset(CONNECTION.findall(head))
    return connections, use.group(1) if use else "-", wiring


def plain(name):
    return name.replace("\\", "")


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
    rerouted = []
    retyped = []
    for name in sorted(final):
        if name not in start or start[name] == final[name]:
            continue
        old_connections, old_use, old_wiring = parts(start[name])
        new_connections, new_use, new_wiring = parts(final[name])
        if old_connections != new_connections or old_wiring != new_wiring:
            rerouted.append(name)
        if old_use != new_use:
            retyped.append((name, old_use, new_use))
        if (old_connections, old_use, old_wiring) == (new_connections, new_use, new_wiring):
            sys.exit(f"ERROR net {name} differs in a way that this script does not read")
    created = sorted(name for name in final if name not in start)

    with open(args.report) as handle:
        lines = handle.read().splitlines()
    moved = set()
    joined = set()
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "pin":
            if len(fields) != 5:
                sys.exit(f"ERROR unparsed pin line in {args.report}: {line}")
            moved.add((plain(fields[1]), fields[2]))
            if fields[3] == "-" and fields[4] != "-":
                joined.add(fields[4])
    loads = []
    for name in sorted(joined):
        if name not in start:
            continue
        if name not in final:
            sys.exit(f"ERROR net {name} of the report is not in {args.final_def}")
        for inst, pin in sorted(parts(final[name])[0]):
            if (plain(inst), pin) not in moved:
                loads.append((name, plain(inst), pin))

    with open(args.out, "w") as out:
        for line in lines:
            out.write(line + "\n")
        out.write(f"nets_rerouted {len(rerouted)}\n")
        out.write(f"nets_retyped {len(retyped)}\n")
        out.write(f"nets_created {len(created)}\n")
        for name in rerouted:
            out.write(f"rerouted {name}\n")
        for name, old, new in retyped:
            out.write(f"retyped {name} {old} {new}\n")
        for name in created:
            out.write(f"created {name}\n")
        for name, inst, pin in loads:
            out.write(f"load {name} {inst} {pin}\n")
    print(f"nets rerouted: {len(rerouted)} of {len(start)} in the start, retyped: {len(retyped)}, "
          f"created: {len(created)}; loads with a new driver: {len(loads)}")


if __name__ == "__main__":
    main()
