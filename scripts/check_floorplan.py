import argparse
import os
import re
import sys

import odb

UTILIZATION_TARGET = {"base": 42.0, "strip": 48.0}
# The tree, repair and antenna cells come after global placement and add up to
# 1.7 points (release-2's global placement gives 41.78 % base and 47.78 %
# strip, route-6c and strip-2c end at 43.19 % and 49.50 %). The margin is that
# growth plus the 2 points that the outline report allows at the end, rounded up.
UTILIZATION_MARGIN = 4.0
# Core width over height, the strip keeping the height and 7/8 of the width
ASPECT = 2.5
ASPECT_TOLERANCE = 0.05
STRIP_SHARE = 7 / 8
MACRO_GAP_UM = (40.0, 60.0)
ROW_ORIENTATION = {"u_phasor_ram": "R0", "u_cand_ram": "MX", "u_hyp_ram": "MX"}
SCAN_CHAINS = {"pix_clk": 6, "hclk": 2}
CHAIN_BALANCE = 0.10
TOP_SIGNAL_LAYER = "met4"

FLOP = re.compile(r"__(s?e?df\w*)_\d+$")
SCAN_FLOP = re.compile(r"__sdf[rsx]tp_\d+$")
CLOCK_PASS = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
BUFFER = re.compile(r"__(clkbuf|buf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s*[:?]?=\s*(.*?)\s*$", line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def expand_port(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_groups(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 4:
                groups.append({"side": words[0], "layer": words[1], "first": float(words[2]),
                               "last": float(words[3]), "ports": []})
            elif len(words) == 1:
                groups[-1]["ports"].extend(expand_port(words[0]))
    return groups


def load_block(args):
    for path in [args.odb or args.def_file] + args.lef:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if args.odb:
        db = odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in the database")
    return chip.getBlock()


def pin_centre(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, []
    x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes)
    y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes)
    return (x, y), sorted({box.getTechLayer().getName() for box in boxes})


def pin_side(block, point):
    die = block.getDieArea()
    x, y = point
    distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                 "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net, cache):
    key = net.getName()
    if key in cache:
        return cache[key]
    cache[key] = ""
    root = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            root = bterm.getName()
    driver = driver_of(net)
    if not root and driver is not None:
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "A" if CLOCK_PASS.search(master) else "CLK" if CLOCK_GATE.search(master) else None
        source = inst.findITerm(pin) if pin else None
        if source is not None and source.getNet() is not None:
            root = clock_root(source.getNet(), cache)
    cache[key] = root
    return root


def scan_loads(net):
    """The SCD pins and ports that a net reaches through buffers."""
    pins, ports = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports.extend(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD" and SCAN_FLOP.search(master):
                pins.append(inst)
            elif BUFFER.search(master):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return pins, ports


def check_utilization(block, outline, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            areas["macros"] += area
        elif master.getType() == "CORE_WELLTAP" or "tapvpwrvgnd" in master.getName():
            areas["taps"] += area
        elif not master.isFiller() and "decap" not in master.getName():
            areas["cells"] += area
    utilization = 100.0 * sum(areas.values()) / core_area
    target = UTILIZATION_TARGET[outline]
    report.item("utilization", abs(utilization - target) <= UTILIZATION_MARGIN,
                f"{utilization:.2f}% of {core_area / 1e6:.4f} mm2 ("
                + ", ".join(f"{kind} {area / 1e6:.4f} mm2" for kind, area in areas.items())
                + f"), target {target:g} +- {UTILIZATION_MARGIN:g}%")


def check_outline(block, outline, settings, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    share = STRIP_SHARE if outline == "strip" else 1.0
    aspect = core.dx() / core.dy()
    report.item("outline:aspect", abs(aspect - ASPECT * share) <= ASPECT_TOLERANCE,
                f"{aspect:.4f}, target {ASPECT * share:g} +- {ASPECT_TOLERANCE:g}")

    # The floorplan rounds the core up to whole sites and rows.
    rows = block.getRows()
    if not rows:
        raise RuntimeError("no rows in the design")
    site = rows[0].getSite()
    unset = [name for name in ("CORE_WIDTH_base", "CORE_HEIGHT") if name not in settings]
    if unset:
        raise RuntimeError(f"{' and '.join(unset)} not in the settings")
    width = float(settings["CORE_WIDTH_base"]) * share
    height = float(settings["CORE_HEIGHT"])
    extra_x = core.dx() - round(width * dbu)
    extra_y = core.dy() - round(height * dbu)
    report.item("outline:core", 0 <= extra_x < site.getWidth() and 0 <= extra_y < site.getHeight(),
                f"{core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, expected {width:g} x {height:g} um "
                f"({'7/8 of ' if outline == 'strip' else ''}CORE_WIDTH_base by CORE_HEIGHT) "
                f"rounded up to whole sites and rows")


def check_keepouts(block, strip_x, outline, groups, report):
    dbu = block.getDbUnitsPerMicron()
    if outline == "base":
        intruders = [inst.getName() for inst in block.getInsts()
                     if FLOP.search(inst.getMaster().getName()) and inst.getBBox().xMax() > strip_x]
        report.item("keepout:flops", not intruders,
                    f"{len(intruders)} flip-flops in the east strip (x > {strip_x / dbu:.1f} um)"
                    + (f", first {intruders[0]}" if intruders else ""))
    sides = {port: group["side"] for group in groups for port in group["ports"]}
    intruders = []
    for bterm in block.getBTerms():
        point, _ = pin_centre(bterm)
        if point and sides.get(bterm.getName()) in ("north", "south", "west") and point[0] > strip_x:
            intruders.append(bterm.getName())
    report.item("keepout:pins", not intruders,
                f"{len(intruders)} north, south or west pins in the east strip"
                + (f", first {intruders[0]}" if intruders else ""))


def check_macros(block, strip_x, report):
    dbu = block.getDbUnitsPerMicron()
    rows = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        for prefix, orientation in ROW_ORIENTATION.items():
            if name.startswith(prefix):
                rows.setdefault(orientation, []).append(inst)
                report.item(f"macro:{name}:orientation", inst.getOrient() == orientation,
                            f"{inst.getOrient()}, expected {orientation}")
        report.item(f"macro:{name}:strip", inst.getBBox().xMax() <= strip_x,
                    f"right edge at {inst.getBBox().xMax() / dbu:.1f} um")
    for orientation in ("R0", "MX"):
        row = sorted(rows.get(orientation, []), key=lambda inst: inst.getBBox().xMin())
        report.item(f"macro:row_{orientation}:count", len(row) == 4, f"{len(row)} macros, expected 4")
        for left, right in zip(row, row[1:]):
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            low, high = MACRO_GAP_UM
            report.item(f"macro:gap:{left.getName()}:{right.getName()}", low <= gap <= high,
                        f"{gap:.2f} um, expected {low:.0f} to {high:.0f}")


def check_pins(block, groups, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    listed = set()
    for index, group in enumerate(groups):
        positions = []
        wrong = []
        for port in group["ports"]:
            listed.add(port)
            bterm = block.findBTerm(port)
            point, layers = pin_centre(bterm) if bterm else (None, [])
            if point is None:
                wrong.append(f"{port} missing")
                continue
            side = pin_side(block, point)
            if side != group["side"] or layers != [group["layer"]]:
                wrong.append(f"{port} on {side} {','.join(layers)}")
            along = point[0] - core.xMin() if group["side"] in ("north", "south") else point[1] - core.yMin()
            positions.append(along / dbu)
        ordered = all(a < b for a, b in zip(positions, positions[1:]))
        span = positions and abs(positions[0] - group["first"]) <= 1.0 and abs(positions[-1] - group["last"]) <= 1.0
        detail = f"{len(group['ports'])} pins on {group['side']} {group['layer']}"
        if positions:
            detail += f" from {positions[0]:.2f} to {positions[-1]:.2f} um"
        if wrong:
            detail += f"; {len(wrong)} misplaced, first {wrong[0]}"
        if not ordered:
            detail += "; out of order"
        report.item(f"pins:group{index}:{group['side']}", not wrong and ordered and span, detail)
    unlisted = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() == "SIGNAL" and bterm.getName() not in listed]
    report.item("pins:listed", not unlisted,
                f"{len(unlisted)} ports not in the pin file" + (f", first {unlisted[0]}" if unlisted else ""))


def check_scan(block, report):
    cache = {}
    flops = [inst for inst in block.getInsts() if FLOP.search(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.search(inst.getMaster().getName())]
    report.item("scan:replaced", not plain,
                f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f", first plain {plain[0]}" if plain else ""))
    lengths = {}
    on_chain = 0
    for chain in range(sum(SCAN_CHAINS.values())):
        name = f"scan:chain{chain}"
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        net = start.getNet() if start else None
        clocks = set()
        length = 0
        last = None
        seen = set()
        ports = []
        while net is not None:
            following, ports = scan_loads(net)
            if len(following) != 1 or following[0].getName() in seen:
                break
            last = following[0]
            seen.add(last.getName())
            clock_net = last.findITerm("CLK").getNet()
            clocks.add(clock_root(clock_net, cache) if clock_net else "")
            length += 1
            net = last.findITerm("Q").getNet()
        ends_at_port = end is not None and length > 0 and end.getName() in ports
        on_chain += length
        clock = clocks.pop() if len(clocks) == 1 else None
        lengths.setdefault(clock, []).append(length)
        report.item(name, ends_at_port and clock in SCAN_CHAINS,
                    f"{length} flops on {clock or 'clocks ' + ','.join(sorted(c or '?' for c in clocks))}"
                    + ("" if ends_at_port else ", does not reach its scan_out"))
        if last is not None:
            report.item(f"{name}:end", "meta_q" not in last.getName(),
                        f"ends on {last.getName()}")
    for clock, count in SCAN_CHAINS.items():
        chains = lengths.get(clock, [])
        balanced = len(chains) == count and min(chains) > 0 and (max(chains) - min(chains)) <= CHAIN_BALANCE * max(chains)
        report.item(f"scan:{clock}", balanced,
                    f"{len(chains)} chains of {sorted(chains)}, expected {count} within {CHAIN_BALANCE:.0%}")
    report.item("scan:coverage", on_chain == len(flops), f"{on_chain} of {len(flops)} flops on a chain")


def check_layers(block, settings, report):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    setting = settings.get("MAX_ROUTING_LAYER", "")
    layer = tech.findLayer(setting)
    report.item("layers:setting", layer is not None and layer.getRoutingLevel() <= top,
                f"MAX_ROUTING_LAYER = {setting or 'unset'}, limit {TOP_SIGNAL_LAYER}")
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        name = tech.findRoutingLayer(stored).getName()
        report.item("layers:database", stored <= top, f"top routing layer {name}, limit {TOP_SIGNAL_LAYER}")
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.append(bterm.getName())
    report.item("layers:pins", not high,
                f"{len(high)} signal pins above {TOP_SIGNAL_LAYER}" + (f", first {high[0]}" if high else ""))


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--outline", required=True, choices=["base", "strip"])
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    groups = read_pin_groups(args.pins)
    block = load_block(args)
    dbu = block.getDbUnitsPerMicron()
    strip_x = block.getCoreArea().xMin() + round(float(settings["STRIP_START"]) * dbu)

    report = Report()
    check_utilization(block, args.outline, report)
    check_outline(block, args.outline, settings, report)
    check_keepouts(block, strip_x, args.outline, groups, report)
    check_macros(block, strip_x, report)
    check_pins(block, groups, report)
    check_scan(block, report)
    check_layers(block, settings, report)
    print(f"check_floorplan: {report.failures} failed" if report.failures else "check_floorplan: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"check_floorplan: could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
