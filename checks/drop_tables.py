#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")


def total_power(log, rail):
    with open(log) as file:
        text = file.read()
    match = re.search(r"Net\s*:\s*%s\s.*?Total power\s*:\s*([0-9.eE+-]+)\s*W" % rail, text, re.S)
    if not match:
        sys.exit(f"{log} gives no total power for {rail}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drop_dir", help="folder of the drop check, with LOAD_RAIL.csv and LOAD.log")
    parser.add_argument("output_dir")
    parser.add_argument("--loads", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--scale", type=float, required=True, help="load factor that the limit applies at")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--full-scale-mv", type=float, required=True, help="drop drawn red in the maps")
    parser.add_argument("--tile", type=float, default=100.0, help="um")
    arguments = parser.parse_args()
    os.makedirs(arguments.output_dir, exist_ok=True)

    summary = []
    for load in arguments.loads:
        log = os.path.join(arguments.drop_dir, f"{load}.log")
        for rail in RAILS:
            nominal = arguments.supply if rail == "VDD" else 0.0
            voltages = os.path.join(arguments.drop_dir, f"{load}_{rail}.csv")
            if not os.path.isfile(voltages):
                sys.exit(f"no pin voltages at {voltages}")

            # PIN VOLTAGES
            points = []
            with open(voltages, newline="") as file:
                for row in csv.DictReader(file):
                    points.append((float(row["X location"]), float(row["Y location"]),
                                   abs(nominal - float(row["Voltage"])) * 1000.0))
            if not points:
                sys.exit(f"{voltages} holds no pin voltages")
            worst_x, worst_y, worst = max(points, key=lambda point: point[2])
            average = sum(point[2] for point in points) / len(points)
            percent = 100.0 * arguments.scale * worst / 1000.0 / arguments.supply
            judged = load != "func"
            summary.append({
                "load": load, "rail": rail,
                "power_mW": "%.2f" % (1000.0 * total_power(log, rail)),
                "pins": len(points),
                "worst_mV": "%.2f" % worst,
                "average_mV": "%.2f" % average,
                "worst_x_um": "%.1f" % worst_x, "worst_y_um": "%.1f" % worst_y,
                "scaled_worst_mV": "%.2f" % (arguments.scale * worst),
                "scaled_worst_pct": "%.3f" % percent,
                "limit_pct": "%g" % arguments.limit,
                "map_red_mV": "%.2f" % arguments.full_scale_mv,
                "result": ("pass" if percent <= arguments.limit else "fail") if judged else "recorded",
            })

            # TILES
            # Worst drop at the load in each tile, north row first, as the maps show it.
            columns = math.ceil(max(point[0] for point in points) / arguments.tile)
            rows = math.ceil(max(point[1] for point in points) / arguments.tile)
            tiles = [[None] * columns for _ in range(rows)]
            for x, y, drop in points:
                column = min(int(x / arguments.tile), columns - 1)
                row = min(int(y / arguments.tile), rows - 1)
                if tiles[row][column] is None or drop > tiles[row][column]:
                    tiles[row][column] = drop
            with open(os.path.join(arguments.output_dir, f"{load}_{rail}_tiles.csv"), "w", newline="") as file:
                writer = csv.writer(file)
                writer.writerow(["y_um / x_um"] + ["%g" % (column * arguments.tile) for column in range(columns)])
                for row in reversed(range(rows)):
                    writer.writerow(["%g" % (row * arguments.tile)] +
                                    ["" if drop is None else "%.2f" % drop for drop in tiles[row]])

    with open(os.path.join(arguments.output_dir, "drop_summary.csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(summary[0]))
        writer.writeheader()
        writer.writerows(summary)
    print("load    rail  power mW  worst mV  at %gx  %% of supply  result" % arguments.scale)
    for entry in summary:
        print("%-7s %-4s  %8s  %8s  %6s  %11s  %s" % (entry["load"], entry["rail"], entry["power_mW"], entry["worst_mV"],
                                                       entry["scaled_worst_mV"], entry["scaled_worst_pct"], entry["result"]))


if __name__ == "__main__":
    main()
