#!/usr/bin/env python3
import math
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb is only importable inside OpenROAD's own interpreter
    sys.exit(subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]]).returncode)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UTILIZATION_PCT = 54.0
ASPECT = 1.6
SENSOR_DISTANCE_UM = 20.0
KEEP_OUT_UM = 3.0
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SOUTH_LAYERS = {"M5", "M7"}

# south edge, west to east, as frozen by the neighbours
SOUTH = """
itlb_req_valid itlb_req_ready itlb_req_va itlb_req_asid itlb_req_id
itlb_rsp_valid itlb_rsp_id itlb_rsp_ra itlb_rsp_ra_par itlb_rsp_attr itlb_rsp_attr_par itlb_rsp_status
dtlb_req_valid dtlb_req_ready dtlb_req_va dtlb_req_asid dtlb_req_id
dtlb_rsp_valid dtlb_rsp_id dtlb_rsp_ra dtlb_rsp_ra_par dtlb_rsp_attr dtlb_rsp_attr_par dtlb_rsp_status
hint_req_valid hint_req_ready hint_req_vpn hint_req_pages hint_req_asid
hint_rsp_valid hint_rsp_ready hint_rsp_frame hint_rsp_frame_par hint_rsp_status
l2_req_valid l2_req_ready l2_req_addr l2_req_addr_par l2_req_id
l2_rsp_valid l2_rsp_id l2_rsp_data l2_rsp_data_par l2_rsp_err
""".split()

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")


def microns(value):
    return value / units


def area(box):
    return microns(box.xMax() - box.xMin()) * microns(box.yMax() - box.yMin())


def bounds(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def load(path):
    global units
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    return block


def finish(name):
    print(f"{name} check {'passed' if all(results) else 'FAILED'}: {sum(results)} of {len(results)} items")
    sys.exit(0 if all(results) else 1)


def check_outline(block, finished=False):
    die, core = block.getDieArea(), block.getCoreArea()
    used = sum(microns(i.getMaster().getWidth()) * microns(i.getMaster().getHeight()) for i in block.getInsts()
               if i.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
    utilization = 100.0 * used / area(core)
    # The outline leaves room for the clock tree and hold buffers, so before them the block may
    # only lie under the target.
    if finished:
        report("utilization", abs(utilization - UTILIZATION_PCT) <= 1.0, f"{utilization:.1f}% of the core (target {UTILIZATION_PCT:.0f} +- 1)")
    else:
        report("utilization", utilization <= UTILIZATION_PCT + 1.0, f"{utilization:.1f}% of the core before the clock tree (the finished block {UTILIZATION_PCT:.0f} +- 1)")
    aspect = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    report("aspect", abs(aspect - ASPECT) <= 0.01 * ASPECT, f"{microns(die.xMax() - die.xMin()):.2f} x {microns(die.yMax() - die.yMin()):.2f} um, {aspect:.3f} to 1")


def check_arrays(block):
    # west side mirrored, east side upright, data below tags
    # (a slice is named u_slice_<s> or, from a generate loop, g_slice[<s>].u_slice)
    arrays = {}
    for instance in block.getInsts():
        name = re.sub(r"^u_translate\.g_slice\\?\[(\d)\\?\]\.u_slice\.", r"u_translate.u_slice_\1.", instance.getName())
        if re.fullmatch(r"u_translate\.u_slice_\d\.u_(tag|data)_\d\.u_ram|u_walk\.u_walk_cache\.u_(tag|data)\.u_ram", name):
            arrays[name] = instance
    wrong = []
    for name, instance in sorted(arrays.items()):
        west = name.endswith("_0.u_ram") or name == "u_walk.u_walk_cache.u_tag.u_ram"
        if instance.getOrient() != ("MY" if west else "R0"):
            wrong.append(f"{instance.getName()} is {instance.getOrient()}")
    for slice_number in range(4):
        for kind in ("tag", "data"):
            west = arrays.get(f"u_translate.u_slice_{slice_number}.u_{kind}_0.u_ram")
            east = arrays.get(f"u_translate.u_slice_{slice_number}.u_{kind}_1.u_ram")
            if not west or not east:
                wrong.append(f"slice {slice_number} lacks a {kind} array")
            elif west.getBBox().xMax() >= east.getBBox().xMin():
                wrong.append(f"slice {slice_number} {kind} arrays are not west and east of a channel")
        tag = arrays.get(f"u_translate.u_slice_{slice_number}.u_tag_0.u_ram")
        data = arrays.get(f"u_translate.u_slice_{slice_number}.u_data_0.u_ram")
        if tag and data and data.getBBox().yMax() > tag.getBBox().yMin():
            wrong.append(f"slice {slice_number} data arrays are not below its tag arrays")
    report("macro orientation", len(arrays) == 18 and not wrong, f"{len(arrays)} arrays; " + ("; ".join(wrong) if wrong else "west MY, east R0, data row below tag row"))


def check_sensor_position(block):
    die, box = block.getDieArea(), block.findInst("u_sensor").getBBox()
    distance = math.hypot(microns((box.xMin() + box.xMax() - die.xMin() - die.xMax()) / 2), microns((box.yMin() + box.yMax() - die.yMin() - die.yMax()) / 2))
    report("sensor position", distance <= SENSOR_DISTANCE_UM, f"{distance:.1f} um from the die centre")


def check_keep_out(block):
    sensor = block.findInst("u_sensor")
    box = sensor.getBBox()
    margin = int(KEEP_OUT_UM * units)
    keep_out = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    instances = block.getInsts()
    intruders = [i.getName() for i in instances if i != sensor and i.isPlaced() and overlaps(bounds(i.getBBox()), keep_out)]
    rows = block.getRows()
    row_lines = {row.getBBox().yMin() for row in rows}
    crossing = [row.getName() for row in rows if overlaps(bounds(row.getBBox()), keep_out)]
    # A global placement is not yet on rows, and its cells may still lie over the keep-out until
    # legalization moves them. It is judged by the rows, which are the only places left to them.
    legal = all(i.getLocation()[1] in row_lines for i in instances if i.isPlaced() and not i.getMaster().isBlock())
    if legal:
        report("sensor keep-out", not intruders and not crossing, f"{len(intruders)} cells and {len(crossing)} rows within {KEEP_OUT_UM} um" + (f": {', '.join(intruders[:5])}" if intruders else ""))
    else:
        report("sensor keep-out", not crossing, f"not legalized yet, so judged by its rows: {len(crossing)} rows within {KEEP_OUT_UM} um ({len(intruders)} cells of the global placement lie there for legalization to move)")


def check_blockage(block):
    box = block.findInst("u_sensor").getBBox()
    blocked = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.xMin() <= box.xMin() and shape.yMin() <= box.yMin() and shape.xMax() >= box.xMax() and shape.yMax() >= box.yMax():
            blocked.add(shape.getTechLayer().getName())
    missing = sorted({"M1", "M2", "M3", "M4"} - blocked)
    report("sensor routing blockage", not missing, "M1 to M4 blocked over the sensor" if not missing else f"no blockage on {', '.join(missing)}")


def check_pins(block):
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(bpin, shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        pins[bterm.getName()] = shapes[0] if shapes else None

    def bits(name):
        found = [(int(m.group(1)), pin) for pin in pins for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if m]
        return [pin for _, pin in sorted(found)] or ([name] if name in pins else [])

    south = [pin for signal in SOUTH for pin in bits(signal)]
    unplaced = [name for name, shape in pins.items() if shape is None]
    off_edge = [name for name in south if pins[name] and pins[name][1].yMin() != die.yMin()]
    off_layer = [name for name in south if pins[name] and pins[name][1].getTechLayer().getName() not in SOUTH_LAYERS]
    xs = [pins[name][1].xMin() for name in south if pins[name]]
    out_of_order = sum(1 for a, b in zip(xs, xs[1:]) if b <= a)
    report("south pins", len(south) == 592 and not unplaced and not off_edge and not off_layer and not out_of_order,
           f"{len(south)} pins, {len(off_edge)} off the south edge, {len(off_layer)} off M5 and M7, {out_of_order} out of order")
    north = [name for name in pins if name not in set(south)]
    off_north = [name for name in north if pins[name] and pins[name][1].yMax() != die.yMax()]
    report("north pins", not off_north and not unplaced, f"{len(north)} pins, {len(off_north)} off the north edge" + (f": {', '.join(off_north[:5])}" if off_north else ""))
    layers = [name for name, shape in pins.items() if shape and shape[1].getTechLayer().getName() not in PIN_LAYERS]
    report("pin layers", not layers, f"{len(layers)} signal pins outside M4 to M7")


def check_layer_settings():
    with open(os.path.join(ROOT, "flow", "config.mk")) as file:
        settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(\S*)", file.read(), re.M))
    bottom, top = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    report("routing layers", top == "M7" and re.fullmatch(r"M[1-7]", bottom) is not None, f"signals from {bottom or 'unset'} to {top or 'unset'}")


def check_scan(block):
    flops = [i for i in block.getInsts() if i.getMaster().isSequential() and not i.getMaster().isBlock() and not i.getMaster().getName().startswith("ICG")]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("SDF")]
    report("scan flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops" + (f"; not: {', '.join(plain[:5])}" if plain else ""))


if __name__ == "__main__":
    block = load(sys.argv[1])
    check_outline(block)
    check_arrays(block)
    check_sensor_position(block)
    check_keep_out(block)
    check_blockage(block)
    check_pins(block)
    check_layer_settings()
    check_scan(block)
    finish("floorplan")
