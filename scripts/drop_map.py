import csv
import sys
from collections import defaultdict

TILE = 12.0


def drop_map(folder, net, volts):
    worst = defaultdict(float)
    with open(f"{folder}/{net}.voltage.csv") as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            drop = volts - voltage if net != "VSS" else voltage
            tile = (int(x // TILE), int(y // TILE))
            worst[tile] = max(worst[tile], drop)
    columns = max(tile[0] for tile in worst) + 1
    rows = max(tile[1] for tile in worst) + 1
    lines = [f"{net}: worst drop in mV on each {TILE:g} um tile, north at the top"]
    for row in range(rows - 1, -1, -1):
        lines.append(" ".join(f"{worst.get((column, row), 0.0) * 1000:3.0f}" for column in range(columns)))
    return "\n".join(lines)


if __name__ == "__main__":
    folder = sys.argv[1]
    for net in sys.argv[2:] or ["VDD", "VSS"]:
        print(drop_map(folder, net, 0.7))
        print()
