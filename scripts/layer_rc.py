import argparse
import os
import re

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]


def parse_args():
    parser = argparse.ArgumentParser(description="Fit the flow's parasitic estimates to extracted parasitics.")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="extracted SPEF of one flow corner, such as slow=ss.spef")
    parser.add_argument("--global-routing", required=True, metavar="DIR",
                        help="per-layer probe of the global-route estimate (scripts/layer_rc_probe.tcl)")
    parser.add_argument("--placement", required=True, metavar="DIR",
                        help="Steiner probe of the placement estimate and its clock net list")
    parser.add_argument("--via", action="append", required=True, metavar="CUT=OHMS",
                        help="cut resistance that the extraction sets")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--odb", help="routed database, to compare the estimator's lengths with")
    parser.add_argument("--tcl", help="layer RC script to write")
    parser.add_argument("--source", default="", help="run named in the written script")
    return parser.parse_args()


def net_key(name):
    return name.replace("\\", "")


# ROUTED WIRES
def routed_nets(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    via_cuts = {}
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        row = np.zeros(len(LAYERS) + len(CUTS))
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            x, y = path.point.x(), path.point.y()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    if via.getName() not in via_cuts:
                        cuts = [b.getTechLayer().getName() for b in via.getBoxes()
                                if b.getTechLayer() and b.getTechLayer().getType() == "CUT"]
                        via_cuts[via.getName()] = (cuts[0], len(cuts))
                    cut, count = via_cuts[via.getName()]
                    row[len(LAYERS) + CUTS.index(cut)] += 1
                else:
                    layer = shape.layer.getName()
                    row[LAYERS.index(layer)] += (abs(shape.point.x() - x) + abs(shape.point.y() - y)) / unit
                x, y = shape.point.x(), shape.point.y()
        nets[net_key(net.getName())] = row
    multi = {name: count for name, (cut, count) in via_cuts.items() if count > 1}
    return nets, multi


# EXTRACTED PARASITICS
def read_spef(path):
    units = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section == "names" and re.fullmatch(r"\*\d+", head):
                names[head] = net_key(words[1])
            elif section == "res" and head.isdigit():
                nets[net][1] += float(words[3]) * units["*R_UNIT"]
            elif head in ("*C_UNIT", "*R_UNIT"):
                scale = {"FF": 1e-3, "PF": 1.0, "OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
                units[head] = float(words[1]) * scale
            elif head == "*D_NET":
                net = names.get(words[1], net_key(words[1]))
                nets[net] = [float(words[2]) * units["*C_UNIT"], 0.0]
            elif head.startswith("*"):
                section = {"*NAME_MAP": "names", "*RES": "res"}.get(head)
    return nets, units


# NON-NEGATIVE LEAST SQUARES
# Lawson and Hanson's active-set method on column-scaled data. The layer fits
# are unweighted, so the long nets set the values. Weighted by relative error,
# the fit on the estimator's lengths scaled every layer down to answer the
# surplus met1 of its short nets, and came out at 44 % of the extracted
# capacitance.
def nnls(a, b):
    scale = np.where(a.any(axis=0), np.sqrt((a * a).sum(axis=0)), 1.0)
    a = a / scale
    x = np.zeros(a.shape[1])
    free = np.zeros(a.shape[1], dtype=bool)
    usable = a.any(axis=0)
    for _ in range(3 * a.shape[1]):
        gradient = a.T @ (b - a @ x)
        candidates = usable & ~free & (gradient > 1e-12 * np.abs(gradient).max())
        if not candidates.any():
            break
        free[np.argmax(np.where(candidates, gradient, -np.inf))] = True
        while True:
            trial = np.zeros_like(x)
            trial[free] = np.linalg.lstsq(a[:, free], b, rcond=None)[0]
            if (trial[free] > 0).all():
                x = trial
                break
            shrink = free & (trial <= 0)
            alpha = np.min(x[shrink] / (x[shrink] - trial[shrink]))
            x = x + alpha * (trial - x)
            free &= x > 1e-15
            x[~free] = 0.0
    return x / scale


def spread(estimate, extracted):
    ratio = estimate / extracted
    error = np.abs(ratio - 1)
    longest = extracted > np.percentile(extracted, 90)
    return (f"sum {estimate.sum() / extracted.sum():.3f}, median ratio {np.median(ratio):.3f}, "
            f"|error| median {100 * np.median(error):.1f} % 90th percentile {100 * np.percentile(error, 90):.1f} %, "
            f"longest tenth median ratio {np.median(ratio[longest]):.3f} |error| {100 * np.median(error[longest]):.1f} %")


def platform_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if match:
            options = dict(re.findall(r"-(capacitance|resistance)\s+(\S+)", match.group(3)))
            values[match.group(2)] = {key: float(value) for key, value in options.items()}
    return values


# ESTIMATOR PROBES
# The probe writes one SPEF per flow corner with the same unit values, so the
# slow one serves.
def global_routing_lengths(directory):
    rows = {}
    for i, layer in enumerate(LAYERS):
        nets, units = read_spef(os.path.join(directory, f"{layer}_slow.spef"))
        for name, (cap, res) in nets.items():
            row = rows.setdefault(name, np.zeros(len(LAYERS) + len(CUTS)))
            row[i] = cap
            if i < len(CUTS):
                row[len(LAYERS) + i] = res
    return rows


def placement_lengths(directory):
    nets, units = read_spef(os.path.join(directory, "steiner_slow.spef"))
    clocks = {net_key(line.split()[0]) for line in open(os.path.join(directory, "clock_nets.txt")) if line.strip()}
    return {name: cap for name, (cap, res) in nets.items()}, clocks


def main():
    args = parse_args()
    grt = global_routing_lengths(args.global_routing)
    steiner, clocks = placement_lengths(args.placement)
    via = np.zeros(len(CUTS))
    for item in args.via:
        cut, ohms = item.split("=", 1)
        via[CUTS.index(cut)] = float(ohms) * 1e-3
    total = np.array(list(grt.values())).sum(axis=0)
    print(f"global-route estimate: {len(grt)} nets, placement estimate: {len(steiner)} nets, {len(clocks)} clock nets")
    print("estimated length (um): " + ", ".join(f"{layer} {total[i]:.0f}" for i, layer in enumerate(LAYERS)))
    print("estimated vias: " + ", ".join(f"{cut} {total[len(LAYERS) + i]:.0f}" for i, cut in enumerate(CUTS)))
    if args.odb:
        wires, multi = routed_nets(args.odb)
        routed = np.array(list(wires.values())).sum(axis=0)
        print(f"routed: {len(wires)} nets, vias of more than one cut: {multi or 'none'}")
        print("estimated / routed: " + ", ".join(f"{name} {total[i] / routed[i]:.3f}"
                                                for i, name in enumerate(LAYERS + CUTS) if routed[i] > 0))

    layers = total[:len(LAYERS)] > 0
    fits = {}
    for item in args.spef:
        corner, path = item.split("=", 1)
        extracted, units = read_spef(path)
        common = sorted(name for name in extracted if name in grt and name in steiner and extracted[name][1] > 0)
        print(f"\n{corner}: {path}\n  units: C {units['*C_UNIT']} pF, R {units['*R_UNIT']} kohm; "
              f"{len(extracted)} D_NETs, {len(common)} in both estimates")
        # A SPEF of another layout would match few nets and fit nonsense.
        if len(common) < 0.95 * len(extracted):
            raise SystemExit(f"{path}: only {len(common)} of {len(extracted)} nets found in the estimates")
        rows = np.array([grt[name] for name in common])
        length = np.array([steiner[name] for name in common])
        cap = np.array([extracted[name][0] for name in common])
        res = np.array([extracted[name][1] for name in common])
        clock = np.array([name in clocks for name in common])
        wire = rows[:, :len(LAYERS)]
        vias = rows[:, len(LAYERS):] @ via

        # Layer RC on the global-route lengths, with the cuts held
        layer_c = np.zeros(len(LAYERS))
        layer_r = np.zeros(len(LAYERS))
        layer_c[layers] = nnls(wire[:, layers], cap)
        layer_r[layers] = nnls(wire[:, layers], res - vias)
        clock_c = nnls(wire[clock][:, layers], cap[clock])
        clock_r = nnls(wire[clock][:, layers], res[clock] - vias[clock])
        print("  clock nets alone would give C " + " ".join(f"{1e3 * value:.4f}" for value in clock_c)
              + " fF/um, R " + " ".join(f"{1e3 * value:.4f}" for value in clock_r) + " ohm/um")

        # Wire RC per Steiner micron, the extracted total over the Steiner total
        signal_rc = (res[~clock].sum() / length[~clock].sum(), cap[~clock].sum() / length[~clock].sum())
        clock_rc = (res[clock].sum() / length[clock].sum(), cap[clock].sum() / length[clock].sum())

        for group, nets in (("signal", ~clock), ("clock", clock)):
            per_micron = signal_rc if group == "signal" else clock_rc
            print(f"  {group} nets ({nets.sum()}), estimate against extraction:")
            print(f"    global route C: {spread(wire[nets] @ layer_c, cap[nets])}")
            print(f"    global route R: {spread(wire[nets] @ layer_r + vias[nets], res[nets])}")
            print(f"    placement C:    {spread(length[nets] * per_micron[1], cap[nets])}")
            print(f"    placement R:    {spread(length[nets] * per_micron[0], res[nets])}")
        fits[corner] = {"c": layer_c, "r": layer_r, "signal": signal_rc, "clock": clock_rc,
                        "name": os.path.basename(path).split(".")[0]}

    platform = platform_values(args.platform)
    corners = list(fits)
    print("\nlayer    platform C     platform R   " + "".join(f"  {c} C (pF/um)  {c} R (kohm/um)" for c in corners))
    for i, layer in enumerate(LAYERS):
        own = platform.get(layer, {})
        line = f"{layer:6} {own.get('capacitance', 0):11.4e} {own.get('resistance', 0):11.4e}"
        for corner in corners:
            line += f"   {fits[corner]['c'][i]:11.4e}   {fits[corner]['r'][i]:11.4e}"
        print(line + ("" if layers[i] else "   (no wires)"))
    for i, cut in enumerate(CUTS):
        print(f"{cut:6} {'':11} {platform.get(cut, {}).get('resistance', 0):11.4e}   held at {via[i]:.4e}")
    for corner in corners:
        for group in ("signal", "clock"):
            r, c = fits[corner][group]
            print(f"set_wire_rc {corner} {group}: {r:.4e} kohm/um, {c:.4e} pF/um")

    if args.tcl:
        write_tcl(args.tcl, args.source, fits, layers, via, platform)


# FLOW SCRIPT
def write_tcl(path, source, fits, layers, via, platform):
    spefs = ", ".join(f"{fit['name']} for {corner}" for corner, fit in fits.items())
    lines = [f"# Generated by scripts/layer_rc.py from the sign-off SPEF of {source} ({spefs}).",
             "# Fitted on the estimators' own lengths, not on the routed wires. The cuts are as extracted.",
             "# Clock nets at placement take met3's values, as in the platform: one fitted value cannot serve",
             "# both the trunk and the short leaves, and it put the pix_clk arrivals 0.57 ns late.", ""]
    for corner, fit in fits.items():
        lines.append(f"# {corner.upper()}")
        for i, layer in enumerate(LAYERS):
            cap, res = (fit["c"][i], fit["r"][i]) if layers[i] else \
                (platform[layer]["capacitance"], platform[layer]["resistance"])
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -capacitance {cap:.4e} -resistance {res:.4e}")
        for i, cut in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {via[i]:.4e}")
        res, cap = fit["signal"]
        lines.append(f"set_wire_rc -corner {corner} -signal -resistance {res:.4e} -capacitance {cap:.4e}")
        lines.append(f"set_wire_rc -corner {corner} -clock -layer met3")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"\nwrote {path}")


main()
