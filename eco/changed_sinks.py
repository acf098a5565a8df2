#!/usr/bin/env python3
"""Lists the register inputs, cell inputs and outputs whose logic differs
between two RTL releases, from Yosys's generic gate netlists of both."""

import argparse
import json
import re
import sys

COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_"}


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.drivers = {}
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                width = len(port["bits"])
                label = name if width == 1 else f"{name}[{index + offset}]"
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = ("cell", name, pin, index)
        self.memo = {}

    def is_register(self, cell):
        return "DFF" in cell["type"]

    def is_gate(self, cell):
        return cell["type"].startswith("$_") and not self.is_register(cell)

    def signature(self, bit):
        if isinstance(bit, str):
            return "const " + bit
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            if driver[0] == "port":
                self.memo[current] = "port " + driver[1]
                stack.pop()
                continue
            _, name, pin, index = driver
            cell = self.cells[name]
            if self.is_register(cell):
                self.memo[current] = f"register {register_key(name)} {pin}"
                stack.pop()
                continue
            if not self.is_gate(cell):
                self.memo[current] = f"cell {name} {pin} {index}"
                stack.pop()
                continue
            inputs = [(p, b) for p, b in sorted(cell["connections"].items())
                      if cell["port_directions"].get(p) == "input"]
            pending = [b[0] for _, b in inputs
                       if not isinstance(b[0], str) and b[0] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = [self.signature(b[0]) for _, b in inputs]
            if cell["type"] in COMMUTATIVE:
                values.sort()
                text = cell["type"] + "(" + ",".join(values) + ")"
            else:
                text = cell["type"] + "(" + ",".join(f"{p}={v}" for (p, _), v in zip(inputs, values)) + ")"
            self.memo[current] = "#" + str(hash_text(text))
            stack.pop()
        return self.memo[bit]

    def sinks(self):
        result = {}
        for name, cell in self.cells.items():
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            if self.is_register(cell):
                key = register_key(name)
                state = [cell["type"]] + [f"{pin}={self.signature(bits[0])}"
                                          for pin, bits in sorted(connections.items()) if pin not in ("C", "Q")]
                result["D " + key] = " ".join(state)
                result["CLK " + key] = self.signature(connections["C"][0])
            elif not self.is_gate(cell):
                for pin, bits in sorted(connections.items()):
                    if directions.get(pin) != "input":
                        continue
                    for index, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{index}]"
                        result[f"PIN {name} {label}"] = self.signature(bit)
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                result["PORT " + label] = self.signature(bit)
        return result


TEXTS = {}


def hash_text(text):
    return TEXTS.setdefault(text, len(TEXTS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="asana_book")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = Netlist(args.old, args.top).sinks()
    new = Netlist(args.new, args.top).sinks()
    gone = sorted(set(old) - set(new))
    if gone:
        for key in gone:
            print(f"ERROR sink {key} of the old release is gone from the new one")
        return 1
    changed = sorted(key for key in new if old.get(key) != new[key])
    with open(args.out, "w") as out:
        out.write("# Sinks whose logic differs between the releases, from eco/changed_sinks.py\n")
        for key in changed:
            out.write(key + "\n")
    print(f"Changed sinks: {len(changed)} of {len(new)}")
    for key in changed:
        print("  " + key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
