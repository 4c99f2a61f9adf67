import os
import odb

build_dir = os.environ["PARASITICS_BUILD"]
out_path = os.environ["PARASITICS_GEOMETRY"]

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build_dir, "6_route.odb"))
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"]


# routed length by layer and via count by cut layer, from the wire's path encoding
def wire_figures(wire):
    lengths = {}
    vias = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if kind == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if kind == odb.dbWireDecoder.VIA else decoder.getTechVia()
            cut_boxes = [box for box in via.getBoxes() if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
            if cut_boxes:
                cut = cut_boxes[0].getTechLayer().getName()
                vias[cut] = vias.get(cut, 0) + 1
                vias[cut + "_cuts"] = vias.get(cut + "_cuts", 0) + len(cut_boxes)
            layer = decoder.getLayer().getName()
    return lengths, vias


with open(out_path, "w") as out:
    out.write("net type ndr iterms bterms slice_pins " + " ".join(layers) + " " + " ".join(cuts) + " " + " ".join(c + "_cuts" for c in cuts) + "\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        lengths, vias = ({}, {}) if wire is None else wire_figures(wire)
        iterms = net.getITerms()
        slice_pins = sum(1 for iterm in iterms if iterm.getInst().getMaster().isBlock())
        rule = net.getNonDefaultRule()
        fields = [net.getName().replace(" ", "_"), net.getSigType(), rule.getName() if rule is not None else "-",
                  str(len(iterms)), str(len(net.getBTerms())), str(slice_pins)]
        fields += ["%.3f" % (lengths.get(layer, 0) / dbu) for layer in layers]
        fields += [str(vias.get(cut, 0)) for cut in cuts]
        fields += [str(vias.get(cut + "_cuts", 0)) for cut in cuts]
        out.write(" ".join(fields) + "\n")
