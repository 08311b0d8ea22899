import sys

import odb
from openroad import Design, Tech

# Each chain is followed from its scan_in port through buffers and inverters to the next flop's
# scan input, and from each flop's output the same way, to its scan_out port.
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
PASSING = ("BUF", "INV", "HB")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def next_stop(net, seen):
    # the scan input or port that a chain net reaches, through buffers and inverters
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return bterm
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            return inst
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if inst.getMaster().getName().startswith(PASSING):
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found = next_stop(output.getNet(), seen)
                    if found is not None:
                        return found
    return None


chains = []
total_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
for index in range(64):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None:
        break
    flops, length, previous = 0, 0.0, None
    stop = next_stop(port.getNet(), set())
    while isinstance(stop, odb.dbInst):
        flops += 1
        if previous is not None:
            (x0, y0), (x1, y1) = centre(previous), centre(stop)
            length += abs(x1 - x0) + abs(y1 - y0)
        previous = stop
        output = stop.findITerm("QN")
        stop = next_stop(output.getNet(), set()) if output.getNet() is not None else None
        if flops > total_flops:
            sys.exit(f"FAIL chain {index} loops")
    end = stop.getName() if stop is not None else "nothing"
    chains.append((index, flops, length / micron, end))

for index, flops, length, end in chains:
    print(f"chain {index}: {flops} flops, {length / 1000:.2f} mm flop to flop, ends at {end}")
counted = sum(chain[1] for chain in chains)
print(f"{len(chains)} chains, {counted} of {total_flops} scan flops, {sum(chain[2] for chain in chains) / 1000:.1f} mm flop to flop")
broken = [chain for chain in chains if chain[3] != f"scan_out[{chain[0]}]"]
if broken or counted != total_flops:
    sys.exit("FAIL a chain does not end at its own scan_out, or a scan flop is on no chain")
