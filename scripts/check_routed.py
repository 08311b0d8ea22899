#!/usr/bin/env python3
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb is only importable inside OpenROAD's own interpreter
    sys.exit(subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]]).returncode)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan
from check_floorplan import report

SLVT_SHARE_PCT = 35.0
SENSOR_CLEAR_LAYERS = {"M1", "M2", "M3", "M4"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}


def wire_shapes(net):
    """(metal layers, box) of each segment, patch and via of the net's routed and special wires."""
    for special in net.getSWires():
        for shape in special.getWires():
            via = shape.getTechVia() or shape.getBlockVia() if shape.isVia() else None
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via else {shape.getTechLayer().getName()}
            yield layers, floorplan.bounds(shape)
    wire = net.getWire()
    if wire is None:
        return
    code = odb.dbWireDecoder
    decoder = code()
    decoder.begin(wire)
    point, virtual = None, False
    while (opcode := decoder.next()) != code.END_DECODE:
        if opcode in (code.PATH, code.JUNCTION, code.SHORT, code.VWIRE):
            point, virtual = None, opcode == code.VWIRE
        elif opcode in (code.POINT, code.POINT_EXT):
            x, y = (decoder.getPoint() if opcode == code.POINT else decoder.getPoint_ext())[:2]
            if point is not None and point != (x, y) and not virtual:
                layer = decoder.getLayer()
                half = layer.getWidth() // 2
                yield {layer.getName()}, (min(x, point[0]) - half, min(y, point[1]) - half, max(x, point[0]) + half, max(y, point[1]) + half)
            point = (x, y)
        elif opcode in (code.TECH_VIA, code.VIA) and point is not None:
            via = decoder.getTechVia() if opcode == code.TECH_VIA else decoder.getVia()
            box = via.getBBox()
            yield {via.getBottomLayer().getName(), via.getTopLayer().getName()}, (point[0] + box.xMin(), point[1] + box.yMin(), point[0] + box.xMax(), point[1] + box.yMax())
        elif opcode == code.RECT and point is not None:
            # The Python binding of getRect cannot return the patch's offsets, so a patch
            # is taken as a square of one track pitch on each side of its point.
            pitch = decoder.getLayer().getPitch()
            yield {decoder.getLayer().getName()}, (point[0] - pitch, point[1] - pitch, point[0] + pitch, point[1] + pitch)


if not os.path.isfile(sys.argv[1]):
    sys.exit(f"FAIL  database: {sys.argv[1]} is missing")
block = floorplan.load(sys.argv[1])

# outline
floorplan.check_outline(block, finished=True)

# threshold voltage mix
# Fill, decap and tap cells carry no logic, so they are left out of the count.
cells = [i.getMaster().getName() for i in block.getInsts()
         if not i.getMaster().isBlock() and i.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")]
slvt = sum(1 for name in cells if name.endswith("_SL"))
share = 100.0 * slvt / len(cells) if cells else 100.0
report("slvt share", bool(cells) and share <= SLVT_SHARE_PCT, f"{slvt} of {len(cells)} cells, {share:.1f}% (at most {SLVT_SHARE_PCT:.0f})")

# sensor placement
floorplan.check_sensor_position(block)
floorplan.check_keep_out(block)

# routed wires
sensor = floorplan.bounds(block.findInst("u_sensor").getBBox())
signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
connecting = [net for net in signal_nets if net.getITermCount() + net.getBTermCount() > 1]
unrouted = [net.getName() for net in connecting if net.getWire() is None and not net.getSWires()]
over_sensor, above_top = {}, {}
for net in signal_nets:
    for layers, box in wire_shapes(net):
        if layers & SENSOR_CLEAR_LAYERS and floorplan.overlaps(box, sensor):
            over_sensor.setdefault(net.getName(), sorted(layers & SENSOR_CLEAR_LAYERS))
        if layers - SIGNAL_LAYERS:
            above_top.setdefault(net.getName(), sorted(layers - SIGNAL_LAYERS))
routed = len(connecting) - len(unrouted)
if not routed:
    report("signal wires", False, f"not routed: none of {len(connecting)} signal nets has a wire")
    report("sensor area wires", False, "not routed, so M1 to M4 over the sensor cannot be judged")
    report("signal wire layers", False, "not routed, so the layers of signal wires cannot be judged")
else:
    report("signal wires", not unrouted, f"{routed} of {len(connecting)} signal nets routed" + (f"; not routed: {', '.join(unrouted[:5])}" if unrouted else ""))
    report("sensor area wires", not over_sensor, f"{len(over_sensor)} signal nets on M1 to M4 over the sensor"
           + (": " + ", ".join(f"{name} ({' '.join(layers)})" for name, layers in list(over_sensor.items())[:5]) if over_sensor else ""))
    report("signal wire layers", not above_top, f"{len(above_top)} signal nets above M7"
           + (": " + ", ".join(f"{name} ({' '.join(layers)})" for name, layers in list(above_top.items())[:5]) if above_top else ""))

# pins
floorplan.check_pins(block)

floorplan.finish("routed")
