import argparse
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
TAPS_PER_RAIL = 5


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"FAIL {path} gives no distance units")
    scale = float(units.group(1))
    pins = read_pins(text, scale, path)
    straps = read_straps(text, scale, path)
    return pins, straps


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL {path} has no {name} section")
    return match.group(1)


# SUPPLY PINS
# A pin may hold several ports, each a shape placed at a point; the taps are squares, so orientation is ignored.
def read_pins(text, scale, path):
    pins = {rail: [] for rail in RAILS}
    for statement in section(text, "PINS", path).split(";"):
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        if not net or net.group(1) not in RAILS:
            continue
        for port in re.split(r"\+\s*PORT", statement):
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not layer or not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            pins[net.group(1)].append((layer.group(1), (x + box[0]) / scale, (y + box[1]) / scale,
                                       (x + box[2]) / scale, (y + box[3]) / scale))
    return pins


# STRAPS
# Special wires are read as segments between two points, widened by half their width across and not lengthened,
# since special wiring ends flush with its points.
def read_straps(text, scale, path):
    straps = {rail: [] for rail in RAILS}
    for statement in section(text, "SPECIALNETS", path).split(";"):
        name = re.match(r"\s*-\s*(\S+)", statement)
        if not name or name.group(1) not in RAILS:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^()]*)((?:\(\s*[-\d*\s]+\)\s*)+)", statement):
            layer, width = wire.group(1), int(wire.group(2))
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire.group(4))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    across_x = width / 2 if x == previous[0] else 0
                    across_y = width / 2 if y == previous[1] else 0
                    straps[name.group(1)].append((layer, (min(x, previous[0]) - across_x) / scale,
                                                  (min(y, previous[1]) - across_y) / scale,
                                                  (max(x, previous[0]) + across_x) / scale,
                                                  (max(y, previous[1]) + across_y) / scale))
                previous = (x, y)
    return straps


def inside(point, shapes, layer):
    x, y = point
    return [shape for shape in shapes if shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]


def main():
    parser = argparse.ArgumentParser(description="hold the supply taps of the limits to the layout")
    parser.add_argument("limits", help="the limits file with [power] sources")
    parser.add_argument("def_file", help="the routed layout")
    parser.add_argument("taps", help="the feed points, written for the drop analysis")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    pins, straps = read_def(arguments.def_file)

    failed = False
    lines = ["[power]"]
    for rail in RAILS:
        points = sources.get(rail, [])
        if len(points) != TAPS_PER_RAIL:
            print(f"FAIL {rail}: {len(points)} taps in {arguments.limits}, {TAPS_PER_RAIL} wanted")
            failed = True
        if not straps[rail]:
            print(f"FAIL {rail}: no special wiring in {arguments.def_file}")
            failed = True
        other = [net for net in RAILS if net != rail][0]
        for layer, x, y in points:
            problems = []
            if not inside((x, y), straps[rail], layer):
                problems.append(f"on no {rail} strap of {layer}")
            if not inside((x, y), pins[rail], layer):
                problems.append(f"on no {rail} pin shape of {layer}")
            if inside((x, y), straps[other], layer):
                problems.append(f"on a {other} strap")
            if problems:
                print(f"FAIL {rail} tap {layer} ({x:.2f}, {y:.2f}) is " + " and ".join(problems))
                failed = True
            else:
                print(f"tap {rail} {layer} ({x:.2f}, {y:.2f}) on its strap and supply pin")
        lines.append(f"sources.{rail} = [" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points) + "]")

    print(f"FIGURE supply pin shapes VDD {len(pins['VDD'])} VSS {len(pins['VSS'])}")
    if failed:
        print("FAIL power taps")
        sys.exit(1)
    with open(arguments.taps, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("PASS power taps")


if __name__ == "__main__":
    main()
