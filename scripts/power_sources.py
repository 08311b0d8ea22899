import sys

import odb

# Each supply rail has bump sites on a 40 um pitch, the VSS sites half a pitch off the VDD sites in
# both directions. The lattice starts from the VDD_SNS site over the sensor's own M9 strap, which
# takes the place of a VDD site. A bump's pad is 16 um wide, so every M9 strap of the bump's net
# under the pad is fed, at points 2 um apart along it. The lattice is the chip's, so a site whose
# pad straddles the die's edge feeds the straps under its part of the pad.
PITCH = 40.0
PAD = 16.0
ALONG = (-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0)


def straps(block, name, units):
    found = []
    for wire in block.findNet(name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                found.append(tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def points(site_x, site_y, strips):
    fed = []
    for left, bottom, right, top in strips:
        middle = round((left + right) / 2, 3)
        if abs(middle - site_x) > PAD / 2:
            continue
        for offset in ALONG:
            y = round(site_y + offset, 3)
            if bottom <= y <= top:
                fed.append(["M9", middle, y])
    return fed


def main(path, output):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / units
    height = die.yMax() / units

    sensor_strap = straps(block, "VDD_SNS", units)
    if len(sensor_strap) != 1:
        sys.exit(f"expected one VDD_SNS strap on M9, found {len(sensor_strap)}")
    left, bottom, right, top = sensor_strap[0]
    origin_x = round((left + right) / 2, 3)
    origin_y = round((bottom + top) / 2, 3)
    sources = {"VDD_SNS": points(origin_x, origin_y, sensor_strap)}
    sources["VDD"], sources["VSS"] = [], []
    for name, shift in (("VDD", 0.0), ("VSS", PITCH / 2)):
        strips = straps(block, name, units)
        first_x = (origin_x + shift) % PITCH
        first_y = (origin_y + shift) % PITCH
        x = first_x - PITCH
        while x < width + PAD / 2:
            y = first_y - PITCH
            while y < height + PAD / 2:
                centre = abs(x - origin_x) < 1e-6 and abs(y - origin_y) < 1e-6
                if x > -PAD / 2 and y > -PAD / 2 and not centre:
                    sources[name] += points(x, y, strips)
                y += PITCH
            x += PITCH

    lines = ["# bump feed points, written by scripts/power_sources.py from the final database", "[power]"]
    for name, fed in sources.items():
        if not fed:
            sys.exit(f"no feed point found for {name}")
        listed = ", ".join(f'["M9", {x:g}, {y:g}]' for _, x, y in fed)
        lines.append(f"sources.{name} = [{listed}]")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
