#!/usr/bin/env python3
"""Writes the scan chain list of a metal-only release: the previous list with
each spare flop of the spare table's chain rows linked in behind its register."""

import argparse
import sys


def read_chains(path):
    header = []
    chains = []
    spares = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
            elif fields[0] == "chain":
                chains.append({"head": fields[1:5], "length": int(fields[5]), "registers": []})
            elif fields[0] == "spare":
                spares.append(fields[1])
            else:
                if not chains or int(fields[0]) != int(chains[-1]["head"][0]):
                    sys.exit(f"{path}: register line outside its chain: {line.strip()}")
                if int(fields[1]) != len(chains[-1]["registers"]):
                    sys.exit(f"{path}: position out of order: {line.strip()}")
                chains[-1]["registers"].append(fields[2])
    for chain in chains:
        if chain["length"] != len(chain["registers"]):
            sys.exit(f"{path}: chain {chain['head'][0]} lists {len(chain['registers'])} registers, not {chain['length']}")
    return header, chains, spares


def read_links(path):
    links = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.strip("{}") for field in line.split()]
            if fields[0] == "chain":
                if len(fields) != 3:
                    sys.exit(f"{path}: chain row needs a spare and a register: {line.strip()}")
                links.append((fields[1], fields[2]))
    return links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains")
    parser.add_argument("table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, chains, spares = read_chains(args.chains)
    links = read_links(args.table)
    for spare, after in links:
        if spare not in spares:
            sys.exit(f"{spare} is not a spare flop of {args.chains}")
        found = False
        for chain in chains:
            if after in chain["registers"]:
                chain["registers"].insert(chain["registers"].index(after) + 1, spare)
                found = True
                break
        if not found:
            sys.exit(f"{after} is on no chain of {args.chains}")
        spares.remove(spare)

    with open(args.out, "w") as out:
        for line in header:
            out.write(line + "\n")
        for chain in chains:
            out.write("chain {} {}\n".format(" ".join(chain["head"]), len(chain["registers"])))
            for position, name in enumerate(chain["registers"]):
                out.write(f"{chain['head'][0]} {position} {name}\n")
        for name in spares:
            out.write(f"spare {name}\n")
    print(f"scan chains: {len(links)} spare flops linked in, {len(spares)} left outside")


if __name__ == "__main__":
    main()
