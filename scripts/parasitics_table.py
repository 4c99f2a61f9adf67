import argparse
import collections
import os
import re
import statistics

import numpy

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
CLASSES = ["H-tree", "register tree", "register leaves", "ports and spine", "signal, long", "signal, short"]
LONG_UM = 30.0


def plain(name):
    return name.replace("\\", "")


# per net: total capacitance (fF), total resistance (kohm) and the Elmore
# delay of the wire alone (wire R times downstream wire C, in ps) to each load
def read_spef(path):
    names = {}
    nets = {}
    cap_unit = res_unit = 1.0
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = plain(fields[1])
            elif key == "*D_NET":
                net = {"name": names.get(fields[1], plain(fields[1])), "cap": float(fields[2]) * cap_unit,
                       "ground": collections.defaultdict(float), "edges": [], "driver": None, "loads": []}
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES") and section is not None:
                section = key
            elif key == "*END" and section is not None:
                nets[net["name"]] = finish_net(net)
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                node = fields[1]
                drives = (key == "*I" and fields[2] == "O") or (key == "*P" and fields[2] == "I")
                if drives:
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif section == "*CAP":
                if len(fields) == 3:
                    net["ground"][fields[1]] += float(fields[2]) * cap_unit
                elif len(fields) == 4:
                    net["ground"][fields[1]] += float(fields[3]) * cap_unit
            elif section == "*RES" and len(fields) == 4:
                net["edges"].append((fields[1], fields[2], float(fields[3]) * res_unit))
    return nets


def finish_net(net):
    resistance = sum(edge[2] for edge in net["edges"])
    elmore = {}
    if net["driver"] is not None and net["edges"]:
        adjacent = collections.defaultdict(list)
        for a, b, r in net["edges"]:
            adjacent[a].append((b, r))
            adjacent[b].append((a, r))
        parent = {net["driver"]: (None, 0.0)}
        order = [net["driver"]]
        for node in order:
            for other, r in adjacent[node]:
                if other not in parent:
                    parent[other] = (node, r)
                    order.append(other)
        downstream = {node: net["ground"].get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delay = {net["driver"]: 0.0}
        for node in order[1:]:
            up, r = parent[node]
            delay[node] = delay[up] + r * downstream[node]
        elmore = {load: delay[load] for load in net["loads"] if load in delay}
    return {"cap": net["cap"], "res": resistance, "elmore": elmore, "loads": len(net["loads"])}


def read_geometry(path):
    nets = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            fields = line.split()
            row = dict(zip(header, fields))
            row["length"] = {layer: float(row[layer]) for layer in ROUTING}
            row["vias"] = {cut: int(row[cut]) for cut in CUTS}
            nets[plain(row["net"])] = row
    return nets


# guide length by layer: a box spans the gcells of one global-route segment,
# so its wire runs from the first gcell's centre to the last one's
def read_guides(path):
    boxes = collections.defaultdict(list)
    name = None
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = plain(fields[0])
            elif len(fields) == 5:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                boxes[name].append((fields[4], x2 - x1, y2 - y1))
    gcell = min(min(w, h) for items in boxes.values() for _, w, h in items)
    lengths = {}
    for name, items in boxes.items():
        per_layer = collections.defaultdict(float)
        for layer, w, h in items:
            per_layer[layer] += (max(w, h) - gcell) / 1000.0
        lengths[name] = per_layer
    return lengths, gcell / 1000.0


def read_clock(path):
    pins = {}
    with open(path) as arrivals:
        for line in arrivals:
            net, pin, direction, clock, ss, ff = line.split()
            pins[(plain(pin), clock)] = {"net": plain(net), "dir": direction, "SS": float(ss), "FF": float(ff)}
    return pins


# the H-tree is every clock net from the clock port down to a slice tap, traced
# upwards through the drivers' inputs
def read_balance(path):
    corners = {}
    with open(path) as balance:
        for line in balance:
            fields = line.split()
            values = dict(zip(fields[1::2], fields[2::2]))
            corners[fields[0]] = {key: float(value) for key, value in values.items() if key != "taps"}
    return corners


# worst slack by endpoint from report_checks -format end
def read_endpoints(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line)
            if match:
                endpoint = plain(match.group(1))
                slack = float(match.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def read_layer_rc(paths):
    rc = {}
    for path in paths:
        with open(path) as values:
            for line in values:
                match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
                if match:
                    settings = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
                    rc.setdefault(match.group(2), {}).update({k: float(v) for k, v in settings.items()})
    return rc


def classify(geometry, clock):
    loads_by_net = collections.defaultdict(list)
    driver_of = {}
    inputs_of = collections.defaultdict(list)
    for (pin, clock_name), row in clock.items():
        instance = pin.rsplit("/", 1)[0]
        if row["dir"] == "in":
            loads_by_net[row["net"]].append(pin)
            inputs_of[instance].append(row["net"])
        else:
            driver_of[row["net"]] = instance
    tree = set()
    pending = [name for name, row in geometry.items() if row["type"] == "CLOCK" and int(row["slice_pins"]) > 0]
    while pending:
        name = pending.pop()
        if name in tree:
            continue
        tree.add(name)
        pending.extend(inputs_of.get(driver_of.get(name), []))
    classes = {}
    for name, row in geometry.items():
        routed = sum(row["length"].values())
        if row["type"] == "CLOCK":
            if name in tree:
                classes[name] = "H-tree"
            elif any(pin.endswith("/CLK") for pin in loads_by_net.get(name, [])):
                classes[name] = "register leaves"
            else:
                classes[name] = "register tree"
        elif int(row["bterms"]) > 0 or int(row["slice_pins"]) > 0:
            classes[name] = "ports and spine"
        elif routed > LONG_UM:
            classes[name] = "signal, long"
        else:
            classes[name] = "signal, short"
    return classes


def ratio(a, b):
    return a / b if b else float("nan")


def class_table(classes, estimate, extracted, geometry, guides):
    rows = []
    rows.append("%-16s %6s %9s %9s %6s %9s %9s %6s %9s %9s %6s %8s %8s %6s" % (
        "class", "nets", "guide um", "route um", "detour", "C est fF", "C ext fF", "ratio",
        "R est", "R ext", "ratio", "Elm est", "Elm ext", "ratio"))
    rows.append("%-16s %6s %9s %9s %6s %9s %9s %6s %9s %9s %6s %8s %8s %6s" % (
        "", "", "", "", "", "", "", "", "ohm", "ohm", "", "ps", "ps", "med"))
    for name in CLASSES:
        members = [net for net, cls in classes.items() if cls == name and net in estimate and net in extracted]
        guide = sum(sum(guides.get(net, {}).values()) for net in members)
        routed = sum(sum(geometry[net]["length"].values()) for net in members)
        cap_est = sum(estimate[net]["cap"] for net in members)
        cap_ext = sum(extracted[net]["cap"] for net in members)
        res_est = sum(estimate[net]["res"] for net in members) * 1e3
        res_ext = sum(extracted[net]["res"] for net in members) * 1e3
        elmore_est = [max(estimate[net]["elmore"].values()) for net in members if estimate[net]["elmore"] and extracted[net]["elmore"]]
        elmore_ext = [max(extracted[net]["elmore"].values()) for net in members if estimate[net]["elmore"] and extracted[net]["elmore"]]
        ratios = [a / b for a, b in zip(elmore_est, elmore_ext) if b > 0]
        rows.append("%-16s %6d %9.0f %9.0f %6.3f %9.0f %9.0f %6.3f %9.0f %9.0f %6.3f %8.2f %8.2f %6.3f" % (
            name, len(members), guide, routed, ratio(routed, guide), cap_est, cap_ext, ratio(cap_est, cap_ext),
            res_est, res_ext, ratio(res_est, res_ext),
            sum(elmore_est) / max(len(elmore_est), 1), sum(elmore_ext) / max(len(elmore_ext), 1),
            statistics.median(ratios) if ratios else float("nan")))
    return rows


# extracted capacitance and resistance per um of routed wire by layer, and
# per via, by least squares over the nets of a set; a negative term is
# dropped and the fit repeated
def regression(members, geometry, extracted, quantity, with_vias):
    terms = ROUTING + (CUTS if with_vias else [])
    active = list(terms)
    while True:
        matrix = []
        values = []
        for net in members:
            row = geometry[net]
            matrix.append([row["length"][t] if t in ROUTING else row["vias"][t] for t in active])
            values.append(extracted[net][quantity])
        matrix = numpy.array(matrix)
        values = numpy.array(values)
        used = [i for i, t in enumerate(active) if matrix[:, i].sum() > 0]
        active = [active[i] for i in used]
        matrix = matrix[:, used]
        solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
        negative = [t for t, v in zip(active, solution) if v < 0]
        if not negative:
            fitted = matrix @ solution
            residual = numpy.sqrt(numpy.mean((values - fitted) ** 2)) / max(numpy.mean(values), 1e-12)
            return dict(zip(active, solution)), residual
        active = [t for t in active if t not in negative]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="folder of the estimate session")
    parser.add_argument("--extracted", required=True, help="folder of the extracted session")
    parser.add_argument("--spef", required=True, help="extraction of the routed top")
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lengths", help="folder of the lengths session (the estimator's length by layer)")
    parser.add_argument("--layer-rc", nargs="+", default=[], help="set_layer_rc files of the signal estimate, in order")
    parser.add_argument("--layer-rc-clock", nargs="+", help="set_layer_rc files of the clock estimate, if it has its own")
    arguments = parser.parse_args()

    estimate = read_spef(os.path.join(arguments.estimate, "estimate_SS.spef"))
    extracted = read_spef(arguments.spef)
    geometry = read_geometry(arguments.geometry)
    guides, gcell = read_guides(arguments.guides)
    clock_estimate = read_clock(os.path.join(arguments.estimate, "estimate_clock.txt"))
    clock_extracted = read_clock(os.path.join(arguments.extracted, "extracted_clock.txt"))
    classes = classify(geometry, clock_extracted)
    if not estimate or not extracted or not clock_estimate or not clock_extracted:
        raise SystemExit("parasitics table: a source holds no nets or no clock arrivals")

    missing = [net for net in classes if net not in estimate or net not in extracted]
    print("nets %d, matched by name %d, without a parasitic network in one source %d (gcell %.3f um)" % (
        len(classes), len(classes) - len(missing), len(missing), gcell))
    print()
    print("Estimate against extraction by net class (sums over the class; Elm: largest wire-only")
    print("Elmore delay of a net, mean over the class, and the median of its per-net ratio)")
    for line in class_table(classes, estimate, extracted, geometry, guides):
        print(line)
    print()

    print("Routed and guide length by layer and class (um)")
    print("%-16s %s" % ("class", " ".join("%15s" % layer for layer in ROUTING)))
    for name in CLASSES:
        members = [net for net, cls in classes.items() if cls == name]
        cells = []
        for layer in ROUTING:
            routed = sum(geometry[net]["length"][layer] for net in members)
            guide = sum(guides.get(net, {}).get(layer, 0.0) for net in members)
            cells.append("%7.0f/%-7.0f" % (guide, routed))
        print("%-16s %s" % (name, " ".join(cells)))
    if arguments.lengths:
        lengths = {}
        for layer in ROUTING:
            with open(os.path.join(arguments.lengths, "lengths_%s_SS.spef" % layer)) as spef:
                for line in spef:
                    if line.startswith("*D_NET"):
                        fields = line.split()
                        lengths.setdefault(plain(fields[1]), {})[layer] = float(fields[2])
        print()
        print("Estimator length by layer, guide wire and pin access, against the guides (um)")
        print("%-16s %s" % ("class", " ".join("%15s" % layer for layer in ROUTING[1:])))
        for name in CLASSES:
            members = [net for net, cls in classes.items() if cls == name]
            cells = []
            for layer in ROUTING[1:]:
                seen = sum(lengths.get(net, {}).get(layer, 0.0) for net in members)
                guide = sum(guides.get(net, {}).get(layer, 0.0) for net in members)
                cells.append("%7.0f/%-7.0f" % (seen, guide))
            print("%-16s %s" % (name, " ".join(cells)))
        print()
    print("%-16s %s" % ("vias", " ".join("%15s" % cut for cut in CUTS)))
    for name in CLASSES:
        members = [net for net, cls in classes.items() if cls == name]
        print("%-16s %s" % (name, " ".join("%15d" % sum(geometry[net]["vias"][cut] for net in members) for cut in CUTS)))
    print()

    rc = {"signal": read_layer_rc(arguments.layer_rc), "clock": read_layer_rc(arguments.layer_rc_clock or arguments.layer_rc)}
    print("Extracted R and C per um of routed wire by layer, least squares over nets, against the estimate's values")
    sets = {
        "signal": [net for net, cls in classes.items() if not cls.startswith(("H-tree", "register")) and net in extracted],
        "clock": [net for net, cls in classes.items() if cls.startswith(("H-tree", "register")) and net in extracted],
    }
    for set_name, members in sets.items():
        cap, cap_residual = regression(members, geometry, extracted, "cap", True)
        res, res_residual = regression(members, geometry, extracted, "res", True)
        print("%s nets %d (rms residual C %.2f, R %.2f of the mean)" % (set_name, len(members), cap_residual, res_residual))
        print("%-6s %12s %12s %12s %12s" % ("layer", "C ext fF/um", "C est fF/um", "R ext ohm/um", "R est ohm/um"))
        for term in ROUTING + CUTS:
            estimate_r = rc[set_name].get(term, {}).get("resistance", float("nan")) * 1e3
            estimate_c = rc[set_name].get(term, {}).get("capacitance", float("nan"))
            print("%-6s %12.4f %12.4f %12.2f %12.2f" % (term, cap.get(term, 0.0), estimate_c, res.get(term, 0.0) * 1e3, estimate_r))
    print()

    print("Clock arrival at SS and FF (ps), mean over the sinks, estimate / extracted")
    groups = collections.defaultdict(lambda: {"SS": [], "FF": []})
    for key, row in clock_extracted.items():
        if key not in clock_estimate or row["dir"] != "in":
            continue
        pin, clock_name = key
        if classes.get(row["net"]) == "H-tree" and int(geometry[row["net"]]["slice_pins"]) > 0 and pin.endswith("/clk"):
            group = "slice taps"
        elif pin.endswith("/CLK"):
            group = "%s registers" % clock_name
        else:
            group = "%s tree inputs" % classes.get(row["net"], "?")
        for corner in ("SS", "FF"):
            groups[group][corner].append((clock_estimate[key][corner], row[corner]))
    for group, corners in sorted(groups.items()):
        cells = []
        for corner in ("SS", "FF"):
            pairs = corners[corner]
            est = sum(p[0] for p in pairs) / len(pairs)
            ext = sum(p[1] for p in pairs) / len(pairs)
            cells.append("%s %7.1f / %7.1f (%+6.1f)" % (corner, est, ext, ext - est))
        print("%-28s %6d  %s" % (group, len(corners["SS"]), "  ".join(cells)))
    print()

    print("Clock net delay by class, driver to load at SS (ps), mean over loads")
    stage = collections.defaultdict(list)
    drivers = {}
    for (pin, clock_name), row in clock_extracted.items():
        if row["dir"] == "out":
            drivers[(row["net"], clock_name)] = pin
    for (pin, clock_name), row in clock_extracted.items():
        driver = drivers.get((row["net"], clock_name))
        if row["dir"] != "in" or driver is None:
            continue
        key, driver_key = (pin, clock_name), (driver, clock_name)
        if key not in clock_estimate or driver_key not in clock_estimate:
            continue
        est = clock_estimate[key]["SS"] - clock_estimate[driver_key]["SS"]
        ext = row["SS"] - clock_extracted[driver_key]["SS"]
        stage[classes.get(row["net"], "?")].append((est, ext))
    for name in CLASSES:
        pairs = stage.get(name)
        if pairs:
            est = sum(p[0] for p in pairs) / len(pairs)
            ext = sum(p[1] for p in pairs) / len(pairs)
            print("%-16s %6d loads  estimate %6.2f  extracted %6.2f  (%+.2f)" % (name, len(pairs), est, ext, ext - est))
    print()

    print("Balance as clock_balance.tcl measures it (ps): the top's registers against the slices' taps plus the view's latency")
    balance = {"estimate": read_balance(os.path.join(arguments.estimate, "estimate_balance.txt")),
               "extracted": read_balance(os.path.join(arguments.extracted, "extracted_balance.txt"))}
    print("%-10s %-3s %9s %9s %9s %9s %9s %9s" % ("source", "", "top mean", "tap mean", "tap slew", "view", "slices", "top-slices"))
    for corner in ("SS", "FF"):
        for source in ("estimate", "extracted"):
            row = balance[source][corner]
            print("%-10s %-3s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" % (source, corner, row["top_mean"], row["tap_mean"],
                  row["tap_slew"], row["view_mean"], row["slice_mean"], row["top_mean"] - row["slice_mean"]))
        shift = (balance["extracted"][corner]["top_mean"] - balance["extracted"][corner]["slice_mean"]) - (
            balance["estimate"][corner]["top_mean"] - balance["estimate"][corner]["slice_mean"])
        print("%-10s %-3s %59s %9.1f" % ("shift", corner, "", shift))
    print()

    for source, folder in (("estimate", arguments.estimate), ("extracted", arguments.extracted)):
        with open(os.path.join(folder, "%s_summary.txt" % source)) as summary:
            for line in summary:
                print("%-10s %s" % (source, line.strip()))
    print()
    print("Paths by endpoint (all, from the input ports, into and out of the slices): worst slack, endpoints below zero,")
    print("mean change (ps)")
    print("%-12s %-9s %9s %12s %12s %6s %6s %9s" % ("paths", "check", "endpoints", "estimate", "extracted", "est<0", "ext<0", "mean chg"))
    for group in ("all", "ports", "to_slices", "from_slices"):
        for scene, side, label in (("FF", "min", "hold FF"), ("SS", "max", "setup SS")):
            name = "%s_%s_%s_%s.txt" % ("%s", group, scene, side)
            est = read_endpoints(os.path.join(arguments.estimate, name % "estimate"))
            ext = read_endpoints(os.path.join(arguments.extracted, name % "extracted"))
            if not est or not ext:
                raise SystemExit("parasitics table: no endpoint in the %s %s report" % (group, label))
            common = [endpoint for endpoint in ext if endpoint in est]
            change = sum(ext[e] - est[e] for e in common) / max(len(common), 1)
            print("%-12s %-9s %9d %12.2f %12.2f %6d %6d %9.2f" % (group, label, len(common), min(est.values()), min(ext.values()),
                  sum(1 for v in est.values() if v < 0), sum(1 for v in ext.values() if v < 0), change))


if __name__ == "__main__":
    main()
