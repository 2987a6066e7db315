#!/usr/bin/env python3
"""Buffers behind the top's ports that are wired straight to a partition.

Sign-off wants a buffer or pad at every port, and it reads a hardened
partition as a macro, so a port wired to a partition pin reads as unbuffered
there. This check looks inside: each such partition pin must drive exactly
one buffer (an input) or be driven by one (an output) in the partition's
final netlist.

    port_buffers.py TOP.v PARTITION.v [PARTITION.v ...]
"""
import re
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)")
STATEMENT = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def modules(path):
    """Module name -> (port directions by bit, bus ranges, instances as
    (cell, name, {pin: net or list of nets, most significant first}))."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        directions = {}
        ranges = {}
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s+(\[[^\]]*\]\s*)?(.*)$", statement, re.S)
            if declaration:
                width = declaration.group(2)
                for port in declaration.group(3).split(","):
                    port = port.strip()
                    if width:
                        high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                        ranges[port] = (high, low)
                        for bit in range(min(high, low), max(high, low) + 1):
                            directions[f"{port}[{bit}]"] = declaration.group(1)
                    else:
                        directions[port] = declaration.group(1)
                continue
            if re.match(r"^(wire|assign|reg)\b", statement):
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise SystemExit(f"unparsed statement in {path}: {statement[:120]}")
            pins = {}
            for pin, net in CONNECTION.findall(instance.group(3)):
                net = net.strip()
                pins[pin] = [net_name(bit) for bit in net[1:-1].split(",")] if net.startswith("{") else net_name(net)
            instances.append((instance.group(1), instance.group(2), pins))
        found[name] = (directions, ranges, instances)
    return found


def main(arguments):
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    top_modules = modules(arguments[0])
    partitions = {}
    for path in arguments[1:]:
        partitions.update(modules(path))
    if len(top_modules) != 1:
        raise SystemExit(f"{arguments[0]} holds {len(top_modules)} modules, expected the top alone")
    top_directions, top_ranges, top_instances = next(iter(top_modules.values()))

    # Nets of the top's ports and every pin on them; a bus pin's nets are
    # listed from its most significant bit.
    reach = {}
    for cell, name, pins in top_instances:
        for pin, net in pins.items():
            if isinstance(net, list):
                if cell in partitions and pin in partitions[cell][1]:
                    high, low = partitions[cell][1][pin]
                    step = -1 if high >= low else 1
                    bits = [f"{pin}[{high + step * index}]" for index in range(len(net))]
                else:
                    bits = [f"{pin}[{len(net) - 1 - index}]" for index in range(len(net))]
                pairs = zip(bits, net)
            else:
                pairs = [(pin, net)]
            for bit, bit_net in pairs:
                if bit_net in top_directions:
                    reach.setdefault(bit_net, []).append((cell, name, bit))

    checked = 0
    faults = []
    for port, loads in sorted(reach.items()):
        if not loads or any(cell not in partitions for cell, name, pin in loads):
            continue
        for cell, name, pin in loads:
            directions, ranges, instances = partitions[cell]
            if pin not in directions:
                faults.append(f"{name}/{pin}: no such port of {cell}")
                continue
            # The partition's port net carries the port's name, written as the
            # netlist writes bus bits.
            attached = [(inner_cell, inner_name, inner_pin)
                        for inner_cell, inner_name, inner_pins in instances
                        for inner_pin, net in inner_pins.items() if net == pin]
            if directions[pin] == "input":
                buffers = [entry for entry in attached if BUFFER.match(entry[0]) and entry[2] == "A"]
                good = len(attached) == 1 and len(buffers) == 1
            else:
                drivers = [entry for entry in attached if entry[2] in ("Y", "Q", "QN", "GCLK")]
                good = len(drivers) == 1 and BUFFER.match(drivers[0][0]) is not None
            checked += 1
            if not good:
                faults.append(f"{port} -> {name}/{pin} ({directions[pin]}): "
                              + (", ".join(f"{c} {n}/{p}" for c, n, p in attached) or "nothing attached"))
    if checked == 0:
        raise SystemExit("PORT BUFFERS FAIL: no port is wired straight to a partition pin")
    if faults:
        print(f"PORT BUFFERS FAIL: {len(faults)} of {checked} partition pins on top ports without a buffer")
        for fault in faults[:20]:
            print("  " + fault)
        return 1
    print(f"PORT BUFFERS PASS: {checked} partition pins wired straight to top ports, each with one buffer behind it")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
