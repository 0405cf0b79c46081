#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

DBU = 1000


def microns(value):
    return round(float(value) * DBU)


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer:
                pitches[layer] = float(words[1])
    return pitches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract with every used layer blocked over the die")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    pitches = layer_pitches(arguments.tech_lef)
    with open(arguments.abstract) as file:
        lines = file.read().splitlines()

    # PIN SHAPES
    pin_shapes = {}
    obstructions = {}
    section = None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and section is None:
            section = "pin"
        elif words[0] == "OBS" and section is None:
            section = "obs"
            obs_start = number
        elif words[0] == "END" and section == "pin" and len(words) == 2 and line.startswith("  END"):
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
            obs_end = number
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            box = db.Box(*[microns(value) for value in words[1:5]])
            target = pin_shapes if section == "pin" else obstructions
            target.setdefault(layer, db.Region()).insert(box)
    if obs_start is None or obs_end is None:
        sys.exit(f"{arguments.abstract} has no obstructions")

    # OBSTRUCTIONS
    # Every pin is cut out of its layer's blockage with one routing pitch around it, so that the parent's router
    # can reach it. A blockage over the pins leaves them without an access point.
    blocks = ["  OBS"]
    for layer, region in obstructions.items():
        if layer in pin_shapes:
            if layer not in pitches:
                sys.exit(f"no pitch for {layer} in {arguments.tech_lef}")
            clearance = microns(pitches[layer])
            region = region - pin_shapes[layer].sized(clearance)
        blocks.append(f"    LAYER {layer} ;")
        rectangles = sorted(region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each(),
                            key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
        for polygon in rectangles:
            box = polygon.bbox()
            if not polygon.is_box():
                sys.exit(f"a blockage piece on {layer} is not a rectangle: {polygon}")
            blocks.append("     RECT  %g %g %g %g ;" % (box.left / DBU, box.bottom / DBU, box.right / DBU, box.top / DBU))
        print(f"{layer}: {len(rectangles)} blockage rectangles, {pin_shapes.get(layer, db.Region()).count()} pin shapes cut out")
    blocks.append("  END")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines[:obs_start] + blocks + lines[obs_end + 1:]) + "\n")


if __name__ == "__main__":
    main()
