# run by openroad -python
import os
import sys

import odb

limit_um = 30.0
path = os.environ.get("TOP_DB", "")
# ESTIMATE=1 takes the pin-to-pin distance of a net without wires, for work on databases
# that are not routed yet
estimate = os.environ.get("ESTIMATE") == "1"


def finish(misses):
    print("FAIL" if misses else "PASS")
    sys.exit(1 if misses else 0)


if not os.path.exists(path):
    print(f"database {path!r} is missing")
    finish(1)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == "ksf_tile"), key=lambda i: i.getBBox().xMin())
if len(tiles) != 4:
    print(f"{len(tiles)} tiles found, 4 expected")
    finish(1)


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def net_length(net):
    wire = net.getWire()
    if wire is not None:
        return wire.getLength() / micron, "routed"
    if not estimate:
        return None, "unrouted"
    points = [centre(iterm) for iterm in net.getITerms()]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / micron, "estimated"


# from a tile output to the neighbour's input of the same bit, through any buffers between
def connection(source, target):
    length = 0.0
    kinds = set()
    net = source.getNet()
    for hop in range(8):
        if net is None:
            return None, "open"
        part, kind = net_length(net)
        if part is None:
            return None, kind
        length += part
        kinds.add(kind)
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if any(i.getInst() == target.getInst() and i.getMTerm().getName() == target.getMTerm().getName() for i in loads):
            return length, "estimated" if "estimated" in kinds else "routed"
        buffers = [i for i in loads if i.getInst().getMaster().getName().startswith("sg13g2_buf_")]
        if len(buffers) != 1:
            return None, "not joined"
        net = buffers[0].getInst().findITerm("X").getNet()
    return None, "not joined"


results = []
for west, east in zip(tiles, tiles[1:]):
    for source_tile, target_tile, prefix, partner in ((west, east, "down_out_", "down_in_"), (east, west, "up_out_", "up_in_")):
        for iterm in source_tile.getITerms():
            name = iterm.getMTerm().getName()
            if not name.startswith(prefix):
                continue
            target = target_tile.findITerm(partner + name[len(prefix):])
            label = f"{source_tile.getName()}/{name} -> {target_tile.getName()}/{partner + name[len(prefix):]}"
            if target is None:
                results.append((label, None, "no partner pin"))
                continue
            length, kind = connection(iterm, target)
            results.append((label, length, kind))

measured = [r for r in results if r[1] is not None]
failed = [r for r in results if r[1] is None or r[1] >= limit_um]
estimated = [r for r in measured if r[2] == "estimated"]
print(f"{len(results)} nets between neighbouring tiles, {len(measured)} measured, {len(estimated)} of them estimated without wires")
for label, length, kind in sorted(measured, key=lambda r: -r[1])[:5]:
    print(f"  {length:8.2f} um  {label}")
for label, length, kind in failed[:20]:
    print(f"  over or unmeasured: {label}: {kind}" + (f", {length:.2f} um" if length is not None else ""))
if measured:
    print(f"longest {max(r[1] for r in measured):.2f} um, limit under {limit_um:.0f} um, {len(failed)} nets fail")
finish(len(failed) or not results)
