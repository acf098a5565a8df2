#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a gate-level netlist."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 9
BUFFER_CELL = re.compile(r"^(BUFx|HB[0-9]|CKBUF)")
INVERTER_CELL = re.compile(r"^(INVx|CKINVDC)")
SCAN_CELL = re.compile(r"^SDFH")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|[0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+|\S")


class CheckError(Exception):
    pass


def read_cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|logic\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
            if module and match:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cell_outputs):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.alias = {}
        self.drivers = {}
        self.parse(Path(path).read_text(), cell_outputs)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def parse(self, text, cell_outputs):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
        modules = [s for s in statements if s and s[0] == "module"]
        if len(modules) != 1:
            raise CheckError(f"{self.path}: expected one flat module, found {len(modules)}")

        for statement in statements:
            head = statement[0]
            if head in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if head in ("input", "output", "inout"):
                self.parse_port(statement)
            elif head == "assign":
                self.parse_assign(statement)
            elif len(statement) > 3 and statement[2] == "(":
                self.parse_instance(statement)
            else:
                raise CheckError(f"{self.path}: statement not understood: {' '.join(statement[:8])}")

        for name, instance in self.instances.items():
            outputs = cell_outputs.get(instance["cell"])
            if outputs is None:
                raise CheckError(f"{self.path}: no model for cell {instance['cell']} of {name}")
            for pin, net in instance["pins"].items():
                if net is None or pin not in outputs:
                    continue
                net = self.find(net)
                if net in self.drivers:
                    raise CheckError(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)
        for name, direction in self.ports.items():
            net = self.find(name)
            if direction == "input":
                self.drivers[net] = ("port", name)

    def parse_port(self, statement):
        direction = statement[0]
        body = [t for t in statement[1:-1] if t not in ("wire", "reg", "logic")]
        if body and body[0] == "[":
            close = body.index("]")
            msb, lsb = int(body[1]), int(body[3])
            body = body[close + 1:]
            for name in (t for t in body if t != ","):
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.ports[f"{net_name(name)}[{bit}]"] = direction
        else:
            for name in (t for t in body if t != ","):
                self.ports[net_name(name)] = direction

    def parse_assign(self, statement):
        # Single-bit aliases only. A bus or constant assign is ignored, so a
        # chain net behind one has no driver and fails the trace.
        if len(statement) == 5 and statement[2] == "=":
            left = net_name(statement[1])
            right = net_name(statement[3])
            self.alias[self.find(left)] = self.find(right)

    def parse_instance(self, statement):
        cell = statement[0]
        name = net_name(statement[1])
        pins = {}
        position = 3
        while position < len(statement):
            token = statement[position]
            if token == ".":
                pin = statement[position + 1]
                if statement[position + 2] != "(":
                    raise CheckError(f"{self.path}: pin {pin} of {name} not understood")
                close = position + 3
                depth = 1
                while depth:
                    if statement[close] == "(":
                        depth += 1
                    elif statement[close] == ")":
                        depth -= 1
                    close += 1
                inside = statement[position + 3:close - 1]
                # Bus pins of macros are left out, so a chain net that a
                # macro drives has no driver in the trace.
                pins[pin] = net_name(inside[0]) if len(inside) == 1 else None
                position = close
            else:
                position += 1
        self.instances[name] = {"cell": cell, "pins": pins}


def trace_chains(netlist, spares=()):
    errors = []
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        port_out = f"scan_out[{index}]"
        if port_out not in netlist.ports:
            raise CheckError(f"{netlist.path}: no port {port_out}")
        net = netlist.find(port_out)
        flops = []
        inversions = 0
        seen = set()
        start = None
        while True:
            if net in seen:
                errors.append(f"chain {index}: loop at net {net}")
                break
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                errors.append(f"chain {index}: net {net} has no driver")
                break
            instance_name, pin = driver
            if instance_name == "port":
                start = pin
                break
            cell = netlist.instances[instance_name]["cell"]
            pins = netlist.instances[instance_name]["pins"]
            if SCAN_CELL.match(cell) and pin == "QN":
                flops.append(instance_name)
                inversions += 1
                net = netlist.find(pins.get("SI") or "")
            elif BUFFER_CELL.match(cell):
                net = netlist.find(pins.get("A") or "")
            elif INVERTER_CELL.match(cell):
                inversions += 1
                net = netlist.find(pins.get("A") or "")
            else:
                errors.append(f"chain {index}: net {net} is driven by {cell} {instance_name}/{pin}")
                break
        if start is not None and start != f"scan_in[{index}]":
            errors.append(f"chain {index}: starts at {start}, not at scan_in[{index}]")
        flops.reverse()
        for flop in flops:
            if flop in on_chain:
                errors.append(f"chain {index}: {flop} is on two chains")
            on_chain.add(flop)
        chains.append({"index": index, "flops": flops, "parity": inversions % 2})

    sequential = [name for name, instance in netlist.instances.items() if SEQUENTIAL_CELL.match(instance["cell"])]
    # A spare flop of the description stands outside the chains, and then
    # drives nothing: a flop that a change has taken into use must be on a
    # chain again.
    for spare in spares:
        instance = netlist.instances.get(spare)
        if instance is None or not SEQUENTIAL_CELL.match(instance["cell"]):
            errors.append(f"spare flop {spare} is not a flop of the netlist")
        elif spare in on_chain:
            errors.append(f"spare flop {spare} is on a chain")
        else:
            for pin in ("Q", "QN"):
                if instance["pins"].get(pin):
                    errors.append(f"spare flop {spare} drives net {instance['pins'][pin]} from {pin}")
    off_chain = [name for name in sequential if name not in on_chain and name not in spares]
    if off_chain:
        errors.append(f"{len(off_chain)} of {len(sequential)} sequential cells are on no chain, first {off_chain[0]}")
    return chains, len(sequential), errors


def write_chains(chains, path):
    lines = [f"chain {c['index']} length {len(c['flops'])} parity {c['parity']}" for c in chains]
    Path(path).write_text("\n".join(lines) + "\n")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) length (\d+) parity ([01])", line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        chains.append({"index": int(match.group(1)), "length": int(match.group(2)), "parity": int(match.group(3))})
    if sorted(c["index"] for c in chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: expected chains 0 to {CHAINS - 1}")
    if any(c["length"] < 1 for c in chains):
        raise CheckError(f"{path}: a chain without flops")
    return sorted(chains, key=lambda c: c["index"])


def read_description(path):
    """Chains by index, and the spare flops that stand outside them."""
    chains = {}
    spares = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 6:
            index = int(fields[1])
            chains[index] = {"clock": fields[2], "input": fields[3], "output": fields[4],
                             "length": int(fields[5]), "flops": []}
        elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit() and int(fields[0]) in chains:
            chain = chains[int(fields[0])]
            if int(fields[1]) != len(chain["flops"]):
                raise CheckError(f"{path}:{number}: position {fields[1]} out of order")
            chain["flops"].append(fields[2])
        elif fields[0] == "spare" and len(fields) == 2:
            spares.append(fields[1])
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    return chains, spares


def compare_description(chains, description):
    errors = []
    if sorted(description) != list(range(CHAINS)):
        errors.append(f"the chain description lists chains {sorted(description)}")
    for chain in chains:
        described = description.get(chain["index"])
        if described is None:
            continue
        index = chain["index"]
        if described["input"] != f"scan_in[{index}]" or described["output"] != f"scan_out[{index}]":
            errors.append(f"chain {index}: described from {described['input']} to {described['output']}")
        if described["length"] != len(described["flops"]):
            errors.append(f"chain {index}: described length {described['length']} "
                          f"but {len(described['flops'])} registers listed")
        if described["flops"] != chain["flops"]:
            position = next((p for p, (a, b) in enumerate(zip(described["flops"], chain["flops"])) if a != b),
                            min(len(described["flops"]), len(chain["flops"])))
            errors.append(f"chain {index}: netlist and description differ from position {position} "
                          f"({len(chain['flops'])} against {len(described['flops'])} registers)")
    return errors


def command_trace(arguments):
    netlist = Netlist(arguments.netlist, read_cell_outputs(arguments.cells))
    description, spares = ({}, [])
    if arguments.description:
        description, spares = read_description(arguments.description)
    chains, sequential, errors = trace_chains(netlist, spares)
    if arguments.description:
        errors += compare_description(chains, description)
        print(f"Chains compared with {arguments.description}")
    for chain in chains:
        print(f"FIGURE scan_chain_{chain['index']}_length {len(chain['flops'])} parity {chain['parity']}")
    print(f"FIGURE scan_flops_on_chains {sum(len(c['flops']) for c in chains)} of {sequential}")
    print(f"FIGURE scan_spare_flops_outside {len(spares)}")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        return 1
    write_chains(chains, arguments.out)
    return 0


def command_rewire(arguments):
    netlist = Netlist(arguments.netlist, read_cell_outputs(arguments.cells))
    spares = read_description(arguments.description)[1] if arguments.description else []
    chains, _, errors = trace_chains(netlist, spares)
    if errors:
        raise CheckError(f"{arguments.netlist} has no clean chains to break: {errors[0]}")
    flops = chains[arguments.chain]["flops"]
    if len(flops) < 3:
        raise CheckError(f"chain {arguments.chain} is too short to break")
    victim = flops[len(flops) // 2]
    skipped = flops[len(flops) // 2 - 1]
    old_net = netlist.instances[victim]["pins"]["SI"]
    new_net = netlist.instances[skipped]["pins"]["SI"]
    text = Path(arguments.netlist).read_text()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", victim) else victim
    start = text.find(escaped)
    if start < 0:
        raise CheckError(f"instance {victim} not found in the netlist text")
    end = text.find(";", start)
    body = text[start:end]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(to_verilog(old_net)) + r"\s*\)")
    if len(pattern.findall(body)) != 1:
        raise CheckError(f"SI connection of {victim} not found")
    body = pattern.sub(lambda _: ".SI(" + to_verilog(new_net) + ")", body)
    Path(arguments.out).write_text(text[:start] + body + text[end:])
    print(f"Rewired {victim}/SI from {old_net} to {new_net}, so {skipped} drops out of chain {arguments.chain}")
    return 0


def to_verilog(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[[0-9]+\])?", net):
        return net
    return "\\" + net + " "


def command_simulate(arguments):
    chains = read_chains(arguments.chains)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    longest = max(c["length"] for c in chains)
    cycles = 2 * longest + 64

    # Patterns
    generator = random.Random(arguments.seed)
    pattern_file = work / "patterns.hex"
    with pattern_file.open("w") as handle:
        for _ in range(cycles):
            handle.write(f"{generator.getrandbits(CHAINS):03x}\n")

    image = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                       arguments.bench, arguments.netlist, *arguments.models, *arguments.cells]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        print(result.stderr[-3000:])
        raise CheckError("iverilog failed")

    plusargs = [f"+cycles={cycles}", f"+patterns={pattern_file}"]
    for chain in chains:
        plusargs.append(f"+length{chain['index']}={chain['length']}")
        plusargs.append(f"+parity{chain['index']}={chain['parity']}")
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation still running after {arguments.timeout} s")
    log = result.stdout + result.stderr
    (work / "simulate.log").write_text(log)
    shown = [line for line in log.splitlines() if line.startswith(("FIGURE", "MISMATCH", "SCAN"))]
    print("\n".join(shown or log.splitlines()[-20:]))
    verdicts = [line for line in log.splitlines() if line.startswith("SCAN ")]
    if result.returncode != 0 or verdicts != ["SCAN PASS"]:
        raise CheckError(f"scan shift simulation failed, log in {work / 'simulate.log'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--cells", nargs="+", required=True)
    trace.add_argument("--description")
    trace.add_argument("--out", required=True)

    rewire = commands.add_parser("rewire")
    rewire.add_argument("netlist")
    rewire.add_argument("--cells", nargs="+", required=True)
    rewire.add_argument("--description")
    rewire.add_argument("--chain", type=int, default=3)
    rewire.add_argument("--out", required=True)

    simulate = commands.add_parser("simulate")
    simulate.add_argument("netlist")
    simulate.add_argument("--chains", required=True)
    simulate.add_argument("--bench", required=True)
    simulate.add_argument("--models", nargs="*", default=[])
    simulate.add_argument("--cells", nargs="+", required=True)
    simulate.add_argument("--work", required=True)
    simulate.add_argument("--seed", type=int, default=1)
    simulate.add_argument("--timeout", type=int, default=1200)

    arguments = parser.parse_args()
    handlers = {"trace": command_trace, "rewire": command_rewire, "simulate": command_simulate}
    try:
        return handlers[arguments.command](arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
