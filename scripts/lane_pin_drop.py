#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys
import tomllib
from collections import defaultdict

# One thread only. The systems are small, and a threaded solve on every core took ten times longer.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

# sign-off's solver joins a block's one current node to each of its pin shapes through this
TERMINAL_OHMS = 0.001


def fail(message):
    print(f"FAIL lane pin drop: {message}")
    sys.exit(1)


def read_shapes(path):
    resistance = {}
    insts = {}
    pins = defaultdict(list)
    vias = defaultdict(list)
    wires = []
    dbu = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "dbu":
                dbu = int(fields[1])
            elif fields[0] == "resistance":
                resistance[fields[1]] = float(fields[2])
            elif fields[0] == "inst":
                insts[fields[1]] = (fields[2], *map(int, fields[3:7]))
            elif fields[0] == "pin":
                inst, net, layer = fields[1:4]
                pins[(inst, net)].append((layer, *map(int, fields[4:8])))
            elif fields[0] == "via":
                inst, net = fields[1:3]
                x, y = map(int, fields[3:5])
                bottom, top, cut = fields[5:8]
                cuts, fed = map(int, fields[8:10])
                vias[(inst, net)].append((x, y, bottom, top, cut, cuts, fed))
            elif fields[0] == "wire":
                wires.append(line)
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number} not understood: {line}")
    if dbu is None or not insts or not pins:
        fail(f"{path} holds no lane pin shapes")
    return dbu, resistance, insts, pins, vias, wires


# current that the lane's own run drew into its pin shapes, in lane coordinates (um)
def read_current_map(path, pin_layers):
    taps = []
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows)
            if len(header) != 7:
                fail(f"{path} has an unexpected header: {header}")
            for row in rows:
                if len(row) != 7:
                    fail(f"{path} row not understood: {row}")
                lower, upper = row[0], row[3]
                if upper in pin_layers and lower not in pin_layers:
                    taps.append((float(row[4]), float(row[5]), float(row[6])))
    except OSError as error:
        fail(f"cannot read the lane's current map: {error}")
    except ValueError:
        fail(f"{path} holds a value that is not a number")
    if not taps:
        fail(f"{path} has no current into the pin layers {sorted(pin_layers)}")
    return taps


def place(inst, x, y, dbu):
    orient, x0, y0, x1, y1 = inst
    x = round(x * dbu)
    y = round(y * dbu)
    if orient == "R0":
        return x0 + x, y0 + y
    if orient == "MX":
        return x0 + x, y1 - y
    if orient == "MY":
        return x1 - x, y0 + y
    if orient == "R180":
        return x1 - x, y1 - y
    fail(f"orientation {orient} not handled")


# one chain of nodes along each pin shape: ends, centre, vias and taps
def build_straps(pin_list, vias, taps, dbu):
    straps = []
    for layer, x0, y0, x1, y1 in pin_list:
        along_x = (x1 - x0) >= (y1 - y0)
        start, end = (x0, x1) if along_x else (y0, y1)

        def inside(x, y):
            return x0 <= x <= x1 and y0 <= y <= y1

        def axis(x, y):
            return x if along_x else y

        on_pin = [via for via in vias if via[2] == layer and inside(via[0], via[1])]
        loads = [(axis(x, y), amps) for x, y, amps in taps if inside(x, y)]
        centre = (start + end) // 2
        positions = sorted({start, end, centre, *[axis(via[0], via[1]) for via in on_pin],
                            *[position for position, _ in loads]})
        index = {position: number for number, position in enumerate(positions)}
        straps.append({
            "pin": (layer, x0, y0, x1, y1),
            "layer": layer,
            "width": ((y1 - y0) if along_x else (x1 - x0)) / dbu,
            "positions": positions,
            "centre": index[centre],
            "vias": [(index[axis(via[0], via[1])], via) for via in on_pin],
            "loads": [(index[position], amps) for position, amps in loads],
        })
    return straps


def point(strap, index):
    _, x0, y0, x1, y1 = strap["pin"]
    position = strap["positions"][index]
    if (x1 - x0) >= (y1 - y0):
        return position, (y0 + y1) // 2
    return (x0 + x1) // 2, position


# drop in volts on every node, with the upper end of each via held at the supply
def solve(straps, resistance, dbu, lane_amps, at_one_node):
    offsets = []
    count = 0
    for strap in straps:
        offsets.append(count)
        count += len(strap["positions"])
    base = count
    size = count + 1
    conductance = numpy.zeros((size, size))
    load = numpy.zeros(size)

    def join(a, b, ohms):
        g = 1.0 / ohms
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g

    for strap, offset in zip(straps, offsets):
        per_um = resistance[strap["layer"]] / strap["width"]
        positions = strap["positions"]
        for index in range(len(positions) - 1):
            join(offset + index, offset + index + 1,
                 per_um * (positions[index + 1] - positions[index]) / dbu)
        for index, via in strap["vias"]:
            conductance[offset + index, offset + index] += via[5] / resistance[via[4]]
        if at_one_node:
            join(base, offset + strap["centre"], TERMINAL_OHMS)
        else:
            for index, amps in strap["loads"]:
                load[offset + index] += amps
    if at_one_node:
        load[base] = lane_amps
    else:
        conductance[base, base] = 1.0
    try:
        drop = numpy.linalg.solve(conductance, load)
    except numpy.linalg.LinAlgError:
        fail("a lane pin shape has no path to a source")
    return drop, offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True, help="pin shapes and vias from lane_pin_drop.tcl")
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--lane-ir", required=True, help="the lane's sign-off ir folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--limits", required=True, help="the top's limits")
    args = parser.parse_args()

    # Feed points of its own would take the M7 straps off the supply, and this model with them.
    try:
        settings = [tomllib.load(open(path, "rb")) for path in (args.config, args.limits)]
    except (OSError, ValueError) as error:
        fail(f"sign-off configuration not read: {error!r}")
    if any("sources" in setting.get("power", {}) for setting in settings):
        fail("the top has power.sources, so its M7 pins are not its feed")

    # the supply that the lane's solver ran at follows from its two drop figures
    try:
        figures = json.load(open(args.lane_report))["figures"]
        lane_mw = float(figures["power_mw"])
        supply = float(figures["ir_drop_mv"]) / float(figures["ir_drop_pct"]) / 10.0
        limit_pct = float(tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"])
    except (OSError, KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        fail(f"lane power, supply or the top's limit not found: {error!r}")
    lane_amps = lane_mw / 1000.0 / supply

    dbu, resistance, insts, pins, vias, wires = read_shapes(args.shapes)
    if wires:
        fail(f"a top wire lies on a lane pin shape, which this model leaves out: {wires[0]}")

    print(f"lane power {lane_mw:.3f} mW, {lane_amps * 1000:.2f} mA on each supply net at {supply:.3f} V")
    print(f"{'lane':8} {'net':4} {'pins':>4} {'vias':>4} {'taps':>4} {'via mV':>7} {'pin mV':>7} "
          f"{'pin %':>6} {'at x, y um':>16} {'one node mV':>11}")
    lonely = sorted(set(insts) - {inst for inst, _ in pins})
    if lonely:
        fail(f"{lonely[0]} has no supply pin shapes")
    maps = {}
    worst = 0.0
    for (inst, net), pin_list in sorted(pins.items()):
        lane_vias = vias.get((inst, net), [])
        # The upper layer is held at the supply, which holds only while the top is fed over its pins there.
        unfed = [via for via in lane_vias if not via[6]]
        if unfed:
            fail(f"{inst} {net}: the via at {unfed[0][:2]} meets no block pin of the net")
        if net not in maps:
            maps[net] = read_current_map(f"{args.lane_ir}/{net}.current.csv",
                                         {pin[0] for pin in pin_list})
        total = sum(amps for _, _, amps in maps[net])
        taps = [(*place(insts[inst], x, y, dbu), amps / total * lane_amps) for x, y, amps in maps[net]]
        straps = build_straps(pin_list, lane_vias, taps, dbu)
        bare = [strap["pin"] for strap in straps if not strap["vias"]]
        if bare:
            fail(f"{inst} {net}: no via on the pin shape {bare[0]}")
        mapped = sum(amps for strap in straps for _, amps in strap["loads"])
        if abs(mapped - lane_amps) > 1e-6 * lane_amps:
            fail(f"{inst} {net}: {lane_amps - mapped:.3e} A of the current map is off the pin shapes")

        drop, offsets = solve(straps, resistance, dbu, lane_amps, at_one_node=False)
        # sign-off's model of the block, for comparison only
        node_drop, _ = solve(straps, resistance, dbu, lane_amps, at_one_node=True)
        via_peak = max(drop[offset + index] for strap, offset in zip(straps, offsets)
                       for index, _ in strap["vias"])
        peak, where = max((drop[offset + index], point(strap, index))
                          for strap, offset in zip(straps, offsets)
                          for index in range(len(strap["positions"])))
        pct = peak / supply * 100
        worst = max(worst, pct)
        print(f"{inst:8} {net:4} {len(straps):4} {len(lane_vias):4} {len(taps):4} "
              f"{via_peak * 1000:7.3f} {peak * 1000:7.3f} {pct:6.3f} "
              f"{where[0] / dbu:8.3f},{where[1] / dbu:7.3f} "
              f"{node_drop[-1] * 1000:11.3f}")

    print(f"FIGURE lane_pin_drop_pct {worst:.3f}")
    if worst > limit_pct:
        fail(f"{worst:.3f}% on the lane pin shapes, over the top's {limit_pct}%")
    print(f"PASS lane pin drop: {worst:.3f}% of the top's {limit_pct}%")


if __name__ == "__main__":
    main()
