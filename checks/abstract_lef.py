#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
TOLERANCE = 0.005


def read_abstract(path):
    pins = {}
    obstructions = []
    size = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and not in_obs:
                pin = {"direction": "", "use": "", "ports": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "PORT" and pin is not None:
                pin["ports"].append([])
            elif words[0] == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions.append((layer, box))
                elif pin is not None and pin["ports"]:
                    pin["ports"][-1].append((layer, box))
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return size, pins, obstructions


def read_floorplan(settings):
    sides = {}
    layers = {}
    with open(settings) as file:
        for line in file:
            match = re.match(r"\s*set\s+(west|east|south|north)_pins\s+\{(.*)\}", line)
            if match:
                sides[match.group(1)] = match.group(2).split()
            match = re.match(r"\s*set\s+pin_layer_(horizontal|vertical)\s+(\S+)", line)
            if match:
                layers[match.group(1)] = match.group(2)
    if not sides or len(layers) != 2:
        sys.exit(f"{settings} does not give the pin sides and layers")
    edge_layers = {"west": layers["horizontal"], "east": layers["horizontal"],
                   "south": layers["vertical"], "north": layers["vertical"]}
    return sides, edge_layers


def read_die(def_file):
    units = 1000
    with open(def_file) as file:
        for line in file:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return (x1 - x0, y1 - y0)
            units_match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units_match:
                units = int(units_match.group(1))
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"{def_file} gives no die area")


def read_taps(toml_file):
    taps = {}
    with open(toml_file) as file:
        for line in file:
            match = re.match(r"\s*sources\.(\w+)\s*=\s*(.*)$", line)
            if match:
                points = re.findall(r'\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]', match.group(2))
                taps[match.group(1)] = sorted((layer, float(x), float(y)) for layer, x, y in points)
    return taps


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) < TOLERANCE:
        edges.append("west")
    if abs(x1 - width) < TOLERANCE:
        edges.append("east")
    if abs(y0) < TOLERANCE:
        edges.append("south")
    if abs(y1 - height) < TOLERANCE:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's DEF, for its die and pin count")
    parser.add_argument("--settings", required=True, help="floorplan settings that give the pin sides")
    parser.add_argument("--taps", required=True, help="the grid's supply taps")
    parser.add_argument("--pins", required=True, help="pin table to write")
    arguments = parser.parse_args()

    faults = []
    size, pins, obstructions = read_abstract(arguments.abstract)
    die = read_die(arguments.def_file)
    sides, edge_layers = read_floorplan(arguments.settings)
    taps = read_taps(arguments.taps)

    # OUTLINE
    if size is None or abs(size[0] - die[0]) > TOLERANCE or abs(size[1] - die[1]) > TOLERANCE:
        faults.append(f"outline {size} differs from the die {die}")
    width, height = size or die
    print(f"outline {width:g} x {height:g} um")

    # SIGNAL PINS
    rows = []
    per_side = Counter()
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        if len(shapes) != 1:
            faults.append(f"pin {name} has {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        edge = edge_of(box, width, height)
        base = name.split("[")[0]
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        if wanted and edge != wanted[0]:
            faults.append(f"pin {name} is on the {edge} edge, the floorplan puts it {wanted[0]}")
        if edge in edge_layers and layer != edge_layers[edge]:
            faults.append(f"pin {name} is on {layer}, the {edge} edge uses {edge_layers[edge]}")
        per_side[(edge, layer, pin["direction"])] += 1
        rows.append([name, pin["direction"], pin["use"] or "SIGNAL", edge, layer, *("%g" % value for value in box)])

    # SUPPLY PINS
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            faults.append(f"{net} is no pin of the abstract")
            continue
        if pin["use"] != use:
            faults.append(f"{net} is USE {pin['use']}, not {use}")
        shapes = [shape for port in pin["ports"] for shape in port]
        centres = sorted((layer, round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)) for layer, box in shapes)
        on_layer = [centre for centre in centres if centre[0] == SUPPLY_LAYER]
        print(f"{net}: {len(pin['ports'])} ports, {len(on_layer)} {SUPPLY_LAYER} taps")
        if len(on_layer) != 5 or len(shapes) != 5:
            faults.append(f"{net} has {len(on_layer)} {SUPPLY_LAYER} taps and {len(shapes)} shapes, not 5")
        expected = taps.get(net, [])
        if not expected:
            faults.append(f"{arguments.taps} gives no taps for {net}")

        def near(first, second):
            return first[0] == second[0] and abs(first[1] - second[1]) < TOLERANCE and abs(first[2] - second[2]) < TOLERANCE

        for tap in expected:
            if not any(near(tap, centre) for centre in on_layer):
                faults.append(f"{net} has no pin on the grid tap at ({tap[1]:g}, {tap[2]:g})")
        for centre in on_layer:
            if not any(near(tap, centre) for tap in expected):
                faults.append(f"{net} pin at ({centre[1]:g}, {centre[2]:g}) is on no grid tap")
        for layer, box in shapes:
            rows.append([net, pin["direction"], use, edge_of(box, width, height), layer, *("%g" % value for value in box)])

    # OBSTRUCTIONS
    blocked = {layer for layer, _ in obstructions}
    for layer in BLOCKED_LAYERS:
        if layer not in blocked:
            faults.append(f"no blockage on {layer}")
    covered = 0
    for name, pin in pins.items():
        for layer, box in (shape for port in pin["ports"] for shape in port):
            if any(layer == obs_layer and overlaps(box, obs_box) for obs_layer, obs_box in obstructions):
                covered += 1
                if covered <= 5:
                    faults.append(f"a blockage on {layer} covers pin {name}")
    if covered > 5:
        faults.append(f"blockages cover {covered - 5} more pin shapes")

    # PIN COUNT
    with open(arguments.def_file) as file:
        for line in file:
            match = re.match(r"PINS\s+(\d+)", line)
            if match:
                if int(match.group(1)) != len(pins):
                    faults.append(f"the DEF has {match.group(1)} pins, the abstract {len(pins)}")
                break

    with open(arguments.pins, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["pin", "direction", "use", "edge", "layer", "x_min", "y_min", "x_max", "y_max"])
        writer.writerows(rows)
    for (edge, layer, direction), count in sorted(per_side.items()):
        print(f"{edge:6} {layer:9} {direction:7} {count:4d} pins")
    print(f"{len(obstructions)} blockage rectangles on {', '.join(sorted(blocked))}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS abstract")


if __name__ == "__main__":
    main()
