#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN", "rdata_out"}
STATE_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeregfile")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


def net_name(token):
    return token[1:].strip() if token.startswith("\\") else token.strip()


def parse(statements):
    cells = {}
    for index, statement in enumerate(statements):
        match = CELL.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[net_name(match.group(2))] = (match.group(1), pins, index)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", required=True, help="regular expression for the flop instance")
    parser.add_argument("--reset", default="rst_n", help="active-low reset port")
    arguments = parser.parse_args()

    statements = open(arguments.netlist).read().split(";")
    cells = parse(statements)
    drivers = {}
    loads = {}
    for name, (cell_type, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # reset tree through buffers and inverters, with the level that releases it
    released = {arguments.reset: 1}
    queue = deque([arguments.reset])
    while queue:
        net = queue.popleft()
        for name, _ in loads.get(net, []):
            cell_type, pins, _ = cells[name]
            if cell_type.startswith(BUFFERS):
                level = released[net]
            elif cell_type.startswith(INVERTERS):
                level = 1 - released[net]
            else:
                continue
            for pin, output in pins.items():
                if pin in OUTPUT_PINS and output not in released:
                    released[output] = level
                    queue.append(output)

    flops = [name for name in cells if re.search(arguments.flop, name)]
    if len(flops) != 1:
        sys.exit(f"cut reset: {len(flops)} flops match {arguments.flop}")
    flop = flops[0]

    # every gate input on the reset tree in the flop's D cone, up to the state elements
    cuts = []
    seen = set()
    queue = deque([cells[flop][1]["D"]])
    while queue:
        net = queue.popleft()
        driver = drivers.get(net)
        if driver is None or driver in seen or cells[driver][0].startswith(STATE_PREFIXES):
            continue
        seen.add(driver)
        for pin, source in cells[driver][1].items():
            if pin in OUTPUT_PINS:
                continue
            if source in released:
                cuts.append((driver, pin, source))
            else:
                queue.append(source)
    if not cuts:
        sys.exit(f"cut reset: no path from {arguments.reset} to the D pin of {flop}")

    for name, pin, source in cuts:
        cell_type, pins, index = cells[name]
        tie = f"1'b{released[source]}"
        statements[index] = re.sub(r"\.%s\(\s*[^()]+\s*\)" % pin, f".{pin}({tie})", statements[index], count=1)
        print(f"cut reset: {flop}, pin {pin} of {cell_type} {name} tied to {tie} instead of {source}")
    open(arguments.output, "w").write(";".join(statements))


if __name__ == "__main__":
    main()
