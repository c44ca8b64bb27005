#!/usr/bin/env python3
"""Worst static drop in the area that each supply feed point serves.

Reads the voltage maps that the sign-off command's drop analysis leaves in
its output folder (ir/VDD.voltage.csv, ir/VSS.voltage.csv) and the feed
points of [power] sources in the sign-off configuration, gives every node to
the nearest feed point of its net, and prints the worst drop for each point.
This groups the sign-off's own figures for the integration notes; it judges
nothing.

    python3 scripts/ir_by_feed.py build/signoff/full/ir signoff/tcon_od.toml
"""
import csv
import math
import sys
import tomllib

SUPPLY_V = 1.2


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, config = sys.argv[1], sys.argv[2]
    with open(config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    names = ["south-west", "south-east", "north-west", "north-east", "centre"]
    worst_all = {}
    for net in ("VDD", "VSS"):
        points = sources[net]
        worst = [0.0] * len(points)
        nodes = 0
        with open(f"{folder}/{net}.voltage.csv", newline="") as handle:
            for row in csv.DictReader(handle):
                x, y = float(row["X location"]), float(row["Y location"])
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if net == "VDD" else volts
                near = min(range(len(points)),
                           key=lambda i: math.hypot(points[i][1] - x, points[i][2] - y))
                worst[near] = max(worst[near], drop)
                nodes += 1
        if nodes == 0:
            sys.exit(f"{folder}/{net}.voltage.csv has no nodes")
        worst_all[net] = worst
    print(f"{'feed point':12} {'VDD at (um)':>20} {'drop (mV)':>10} {'VSS at (um)':>20} {'drop (mV)':>10}")
    for i, name in enumerate(names):
        vdd, vss = sources["VDD"][i], sources["VSS"][i]
        print(f"{name:12} {vdd[1]:>9.2f},{vdd[2]:>9.2f} {1000 * worst_all['VDD'][i]:>10.2f} "
              f"{vss[1]:>9.2f},{vss[2]:>9.2f} {1000 * worst_all['VSS'][i]:>10.2f}")


if __name__ == "__main__":
    main()
