# ----------------------------------------------------------------------------
# wire_rc_routes.py    routed wire length and cuts by layer, per net
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit wire_rc_routes.py DATABASE OUT.csv

import sys

import odb

Decoder = odb.dbWireDecoder


def walk(wire, dbu):
    lengths = {}
    cuts = {}
    decoder = Decoder()
    decoder.begin(wire)
    previous = None
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            previous = None
        elif op in (Decoder.POINT, Decoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if previous and previous[2] == layer:
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y, layer)
        elif op in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if op == Decoder.VIA else decoder.getTechVia()
            cut = via_cut(via)
            cuts[cut] = cuts.get(cut, 0) + 1
            if previous:
                previous = (previous[0], previous[1], decoder.getLayer().getName())
    return {layer: value / dbu for layer, value in lengths.items()}, cuts


def via_cut(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return "unknown"


def main():
    database, out = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    vias = ["V1", "V2", "V3", "V4", "V5", "V6"]
    with open(out, "w") as handle:
        handle.write(",".join(["net"] + metals + vias) + "\n")
        for net in block.getNets():
            if net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            lengths, cuts = walk(wire, dbu)
            row = [net.getName()]
            row += ["%.3f" % lengths.get(layer, 0.0) for layer in metals]
            row += ["%d" % cuts.get(layer, 0) for layer in vias]
            handle.write(",".join(row) + "\n")


main()
