#!/usr/bin/env python3
"""scan chains of a routed netlist, traced from scan_in to scan_out through buffers and inverters."""

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r";")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


def declared_bits(declaration):
    match = RANGE.search(declaration)
    names = RANGE.sub("", declaration).replace(",", " ").split()[1:]
    bits = []
    for name in names:
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in STATEMENT.split(text):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)[0]
        if head == "module":
            name = statement.split(None, 2)[1].split("(")[0]
            module = modules[name] = Module(name)
        elif module is None or head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "input":
            module.inputs += declared_bits(statement)
        elif head == "output":
            module.outputs += declared_bits(statement)
        elif head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.aliases.append((net_name(left), net_name(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            cell, name, pins = match.groups()
            module.instances[name] = (cell, {pin: connection(nets) for pin, nets in PIN.findall(pins)})
    return modules


def scan_cell(cell):
    return cell.startswith("SDF")


def trace_module(module, blocks):
    """return (length, inverts, blocks passed) per chain index, the faults and the unreached scan flip-flops.

    blocks maps a hardened block's module name to its own chain table, so that a
    block instance passes scan_in[k] to scan_out[k] with that chain's length and polarity.
    """
    loads = defaultdict(list)
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                loads[net].append((name, pin, len(nets) - 1 - bit))
    for left, right in module.aliases:
        loads[right].append((None, left, 0))

    outputs = {net for net in module.outputs if net.startswith("scan_out[")}
    reached = set()
    chains = {}
    faults = []
    ports = sorted((int(re.search(r"\[(\d+)\]", net).group(1)), net)
                   for net in module.inputs if net.startswith("scan_in["))

    def step(net, inverts):
        """follow buffers and inverters from net to the one chain end it reaches."""
        ends = []
        pending = [(net, inverts, 0)]
        while pending:
            net, inverts, depth = pending.pop()
            if depth > 64:
                raise RuntimeError(f"buffer path deeper than 64 from {net}")
            if net in outputs:
                ends.append(("port", net, inverts))
            for name, pin, bit in loads.get(net, []):
                if name is None:
                    pending.append((pin, inverts, depth + 1))
                    continue
                cell, pins = module.instances[name]
                if scan_cell(cell) and pin == "SI":
                    ends.append(("flop", name, inverts))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    pending.append((pins["Y"][0], inverts, depth + 1))
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    pending.append((pins["Y"][0], not inverts, depth + 1))
                elif cell in blocks and pin == "scan_in":
                    ends.append(("block", (name, bit), inverts))
        return ends

    def follow(index, start):
        net, inverts, flops, path = start, False, 0, []
        while True:
            ends = step(net, inverts)
            if len(ends) != 1:
                kinds = ", ".join(f"{kind} {where}" for kind, where, _ in ends) or "nothing"
                raise RuntimeError(f"after {flops} flip-flops, {net} reaches {kinds}")
            kind, where, inverts = ends[0]
            if kind == "port":
                if where != f"scan_out[{index}]":
                    raise RuntimeError(f"ends at {where}")
                return flops, inverts, path
            if kind == "flop":
                if where in reached:
                    raise RuntimeError(f"reaches {where} a second time")
                reached.add(where)
                flops += 1
                inverts = not inverts
                net = module.instances[where][1]["QN"][0]
            else:
                name, bit = where
                cell, pins = module.instances[name]
                length, block_inverts, _ = blocks[cell][bit]
                if length is None:
                    raise RuntimeError(f"runs through broken chain {bit} of {name}")
                flops += length
                inverts ^= block_inverts
                path.append(name)
                scan_out = pins["scan_out"]
                net = scan_out[len(scan_out) - 1 - bit]

    for index, start in ports:
        try:
            chains[index] = follow(index, start)
        except RuntimeError as error:
            faults.append(f"chain {index}: {error}")
            chains[index] = (None, False, [])

    unreached = sorted(name for name, (cell, _) in module.instances.items()
                       if scan_cell(cell) and name not in reached)
    return chains, faults, unreached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block whose chains are traced in its own netlist")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    status = 0
    blocks = {}
    levels = [(name, path) for name, path in (entry.split("=", 1) for entry in arguments.block)]
    for name, path in levels + [(arguments.top, arguments.netlist)]:
        chains, faults, unreached = trace_module(read_netlist(path)[name], blocks)
        for fault in faults:
            print(f"scan chains: {name}: {fault}")
        if unreached:
            print(f"scan chains: {name}: {len(unreached)} scan flip-flops on no chain, first {unreached[0]}")
        if faults or unreached:
            status = 1
        blocks[name] = chains

    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        print(f"scan chains: {arguments.top}: scan_in ports are not numbered 0 to {count - 1}")
        return 1

    # a broken chain is given length -1, which no simulation can measure
    lengths = [-1 if chains[index][0] is None else chains[index][0] for index in range(count)]
    inverts = [int(chains[index][1]) for index in range(count)]
    with open(arguments.include, "w") as handle:
        handle.write(f"// generated by tb/scan/scan_chains.py from {arguments.netlist}\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERTS [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")
    with open(arguments.table, "w") as handle:
        handle.write("chain\tlength\tinverts\tthrough\n")
        for index in range(count):
            handle.write(f"{index}\t{lengths[index]}\t{inverts[index]}\t{' '.join(chains[index][2]) or '-'}\n")
    traced = [length for length in lengths if length >= 0]
    print(f"scan chains: {arguments.top}: {count} chains, {len(traced)} traced, {sum(traced)} flip-flops, "
          f"lengths {min(traced, default=0)} to {max(traced, default=0)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
