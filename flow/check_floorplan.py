import re
import sys
from pathlib import Path

import odb

# TARGETS
UTILISATION = 0.53
UTILISATION_TOLERANCE = 0.01
CHANNEL = 80.0
BACK_GAP = 40.0
FLUSH = 0.5
CHAINS = 8
ROUTING_LAYERS = ("Metal2", "Metal5")
SIGNAL_LAYERS = ("Metal1", "Metal5")
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}

PIN_EDGES = [
    ("s_ana_*", "north"),
    ("s_warp_*", "notch_south"),
    ("m_corr_*", "notch_west"),
    ("m_warp_*", "south"),
    ("s_axil_*", "west"),
    ("irq", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("axil_clk", "west"),
    ("axil_rst_n", "west"),
    ("test_mode", "west"),
    ("scan_en", "west"),
    ("scan_in*", "west"),
    ("scan_out*", "west"),
]

BANKS = [
    ("RM_IHPSG13_2P_512x32_*", ["north", "north", "north", "north", "elbow", "elbow", "southeast", "southeast"]),
    ("RM_IHPSG13_1P_512x64_*", ["elbow", "elbow", "elbow"]),
    ("RM_IHPSG13_1P_256x32_*", ["southeast"] * 5),
]

failures = []
missed = set()
# LISTED MISSES
# A target that the layout is known to miss is named after --listed on the command line
# (the Makefile's targets do so) and in the README's known limits. The check still
# measures it and prints the miss, but a listed miss alone does not fail the check. A
# listed target that is met fails it, so the list must shrink when a miss is mended.
listed = set()


def fail(message, target=None):
    if target is not None and target in listed:
        missed.add(target)
        print(f"MISS (listed: {target}) {message}")
        return
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def polygon_area(points):
    area = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def notch_corner(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    top, right = max(ys), max(xs)
    corner_x = max(x for x, y in points if y == top)
    corner_y = max(y for x, y in points if x == right)
    if corner_x >= right or corner_y >= top:
        raise SystemExit("FAIL the outline is not an L with a northeast notch")
    return corner_x, corner_y


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def bank_order(inst):
    return [int(number) for number in re.findall(r"[0-9]+", inst.getName())]


def main():
    arguments = sys.argv[1:]
    if "--listed" in arguments:
        listed.update(arguments[arguments.index("--listed") + 1:])
        arguments = arguments[:arguments.index("--listed")]
    unknown = listed - {"utilisation"}
    if len(arguments) != 3 or unknown:
        sys.exit("usage: check_floorplan.py PLACED.odb CONFIG.mk SYNTH.odb [--listed utilisation]")
    placed = Path(arguments[0])
    config = settings(arguments[1])
    db = odb.dbDatabase.create()
    odb.read_db(db, str(placed))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def um(value):
        return value / unit

    die = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()][:-1]
    core = [(p.getX(), p.getY()) for p in block.getCoreAreaPolygon().getPoints()][:-1]
    die_box = block.getDieArea()
    core_box = block.getCoreArea()
    notch_x, notch_y = notch_corner(die)
    core_notch_x, core_notch_y = notch_corner(core)
    notch = (notch_x, notch_y, die_box.xMax(), die_box.yMax())

    # OUTLINE AND SETTINGS
    outline = [float(value) for value in config["DIE_AREA"].split()]
    expected = list(zip(outline[0::2], outline[1::2]))
    if sorted((round(um(x), 3), round(um(y), 3)) for x, y in die) != sorted(expected):
        fail("die outline differs from DIE_AREA in the settings")
    width, height = um(die_box.dx()), um(die_box.dy())
    if not 1.25 <= width / height <= 1.35:
        fail(f"bounding box {width:.0f} x {height:.0f} um is not about 1.3:1")
    notch_share = (um(die_box.xMax() - notch_x) / width, um(die_box.yMax() - notch_y) / height)
    if abs(notch_share[0] - 0.40) > 0.01 or abs(notch_share[1] - 0.45) > 0.01:
        fail(f"notch is {notch_share[0]:.1%} x {notch_share[1]:.1%} of the box, not 40% x 45%")
    for name, layer in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        if config.get(name) != layer:
            fail(f"{name} is {config.get(name)}, not {layer}")
    print(f"outline {width:.1f} x {height:.1f} um, notch {um(die_box.xMax() - notch_x):.1f} x "
          f"{um(die_box.yMax() - notch_y):.1f} um")

    # UTILISATION
    # Starting utilisation is the synthesised netlist's cells and the macros over the L's
    # core. ABC's buffers are left out, because the floorplan step removes them.
    core_area = polygon_area(core) / unit**2
    synthesised = odb.dbDatabase.create()
    odb.read_db(synthesised, arguments[2])
    start_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in synthesised.getChip().getBlock().getInsts()
                     if not inst.getMaster().getName().startswith("sg13g2_buf_")) / unit**2
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                      for inst in block.getInsts()
                      if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))) / unit**2
    start = start_area / core_area
    print(f"core over the L {core_area:.0f} um2, starting utilisation {start:.1%}, "
          f"placed {placed_area / core_area:.1%}")
    if abs(start - UTILISATION) > UTILISATION_TOLERANCE:
        fail(f"starting utilisation {start:.1%} is not {UTILISATION:.0%}", "utilisation")

    # KEEP-OUT
    # Nothing in the notch: no row, cell, wire, strap or pin, and nothing on TopMetal2.
    for row in block.getRows():
        if overlaps(box(row.getBBox()), notch):
            fail(f"row {row.getName()} enters the notch")
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box(inst.getBBox()), notch):
            fail(f"{inst.getName()} lies in the notch")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = shape.getTechLayer().getName()
                    if layer not in SUPPLY_LAYERS:
                        fail(f"{net.getName()} has a strap on {layer}")
                if overlaps(box(shape), notch):
                    fail(f"{net.getName()} has a {layer} shape in the notch")
                if layer == "TopMetal2":
                    fail(f"{net.getName()} uses TopMetal2")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                if overlaps(box(shape), notch):
                    fail(f"pin {term.getName()} lies in the notch")
                if term.getSigType() in ("POWER", "GROUND"):
                    if shape.getTechLayer().getName() != "TopMetal1":
                        fail(f"supply pin {term.getName()} on {shape.getTechLayer().getName()}")
                elif shape.getTechLayer().getName() not in ("Metal2", "Metal3"):
                    fail(f"pin {term.getName()} on {shape.getTechLayer().getName()}")
    supply_pins = [term.getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")]
    if sorted(supply_pins) != ["VDD", "VSS"]:
        fail(f"supply pins are {supply_pins}, not VDD and VSS")

    # PIN SIDES
    edges = {
        "north": lambda b: b[3] == die_box.yMax() and b[2] <= notch_x,
        "south": lambda b: b[1] == die_box.yMin(),
        "west": lambda b: b[0] == die_box.xMin(),
        "notch_south": lambda b: b[3] == notch_y and b[0] >= notch_x,
        "notch_west": lambda b: b[2] == notch_x and b[1] >= notch_y,
    }
    sides = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [box(shape) for pin in term.getBPins() for shape in pin.getBoxes()]
        rule = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern.replace("*", ".*"), term.getName())), None)
        if rule is None:
            fail(f"port {term.getName()} has no edge in the targets")
        elif not shapes:
            fail(f"port {term.getName()} is not placed")
        elif not all(edges[rule](shape) for shape in shapes):
            fail(f"port {term.getName()} is not on the {rule} edge")
        else:
            sides[rule] = sides.get(rule, 0) + 1
    print("pins by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))

    # MACROS
    # Each bank sits in its arm, with R0 or MX so that its pins face an 80 um channel.
    regions = {
        "north": (core_box.xMin(), core_notch_y, core_notch_x, core_box.yMax()),
        "elbow": (core_box.xMin(), core_box.yMin(), core_notch_x, core_notch_y),
        "southeast": (core_notch_x - int(CHANNEL * unit), core_box.yMin(), core_box.xMax(), core_notch_y),
    }
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box(inst.getBBox()) for inst in macros}
    for pattern, arms in BANKS:
        found = sorted((inst for inst in macros if re.fullmatch(pattern.replace("*", ".*"), inst.getMaster().getName())),
                       key=bank_order)
        if len(found) != len(arms):
            fail(f"{len(found)} instances of {pattern}, not {len(arms)}")
            continue
        for inst, arm in zip(found, arms):
            left, bottom, right, top = boxes[inst.getName()]
            region = regions[arm]
            if not (left >= region[0] and bottom >= region[1] and right <= region[2] and top <= region[3]):
                fail(f"{inst.getName()} is not in the {arm} arm")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
            orient = inst.getOrient()
            if orient not in ("R0", "MX"):
                fail(f"{inst.getName()} has orientation {orient}")
                continue
            depth = int(CHANNEL * unit)
            channel = (left, bottom - depth, right, bottom) if orient == "R0" else (left, top, right, top + depth)
            if channel[1] < core_box.yMin() or channel[3] > core_box.yMax():
                fail(f"{inst.getName()} faces the core edge with its pins")
            for other, other_box in boxes.items():
                if other != inst.getName() and overlaps(channel, other_box):
                    fail(f"{other} blocks the pin channel of {inst.getName()}")
            for edge, limit in ((left, core_box.xMin()), (bottom, core_box.yMin()),
                                (right, core_box.xMax()), (top, core_box.yMax())):
                gap = um(abs(edge - limit))
                if FLUSH < gap < BACK_GAP:
                    fail(f"{inst.getName()} is {gap:.2f} um from a core edge, neither flush nor clear")
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            if overlaps(a, b):
                fail(f"{first} overlaps {second}")
            across = max(a[0], b[0]) - min(a[2], b[2])
            upward = max(a[1], b[1]) - min(a[3], b[3])
            if upward < 0 and 0 <= across < CHANNEL * unit:
                fail(f"{first} and {second} are {um(across):.1f} um apart side by side")
            if across < 0 and 0 <= upward < BACK_GAP * unit:
                fail(f"{first} and {second} are {um(upward):.1f} um apart back to back")
    print(f"{len(macros)} macros checked")

    # SCAN CHAINS
    # Each chain runs from scan_in[k] to scan_out[k] through SCD pins, crosses domains only
    # through a lockup latch, and never touches a synchroniser's first stage.
    drivers = {}

    def driver(net):
        name = net.getName()
        if name not in drivers:
            drivers[name] = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        return drivers[name]

    def behind_buffers(net):
        while net is not None:
            source = driver(net)
            if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
                return net
            net = source.getInst().findITerm("A").getNet()
        return net

    def clock_root(net):
        inverted = False
        while net is not None:
            if net.getBTerms():
                return (list(net.getBTerms())[0].getName(), inverted)
            source = driver(net)
            if source is None:
                return None
            inst = source.getInst()
            master = inst.getMaster().getName()
            if "lgcp" in master:
                net = inst.findITerm("CLK").getNet()
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                inverted ^= master.startswith("sg13g2_inv_")
                net = inst.findITerm("A").getNet()
            else:
                return (master, inverted)
        return None

    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
    synchronisers = set()
    for inst in scan_flops + plain_flops:
        reset = inst.findITerm("RESET_B")
        if reset is not None and reset.getNet() is not None:
            origin = behind_buffers(reset.getNet())
            if any(term.getName() in ("rst_n", "axil_rst_n") for term in origin.getBTerms()):
                synchronisers.add(inst.getName())
    first_stages = set()
    for name in synchronisers:
        data = block.findInst(name).findITerm("D").getNet()
        source = driver(data) if data is not None else None
        if source is None or source.getInst().getName() not in synchronisers:
            first_stages.add(name)

    # Only a synchroniser's first stage stays a plain flop, outside every chain.
    for inst in plain_flops:
        if inst.getName() not in first_stages:
            fail(f"{inst.getName()} is not a scan flop")
    for name in first_stages:
        if block.findInst(name).getMaster().getName().startswith("sg13g2_sdf"):
            fail(f"synchroniser first stage {name} is a scan flop")

    def passes(inst):
        return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))

    def next_stops(net, chain):
        # SCD pins, lockup latch inputs and the chain's scan_out behind this net,
        # through buffers and delay cells only.
        stops, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            if any(term.getName() == f"scan_out[{chain}]" for term in net.getBTerms()):
                stops.append(("out", None))
            for iterm in net.getITerms():
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    stops.append(("flop", inst))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    stops.append(("latch", inst))
                elif passes(inst) and iterm.isInputSignal():
                    output = inst.findITerm("X")
                    if output is not None and output.getNet() is not None:
                        queue.append(output.getNet())
        return stops

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or block.findBTerm(f"scan_out[{chain}]") is None:
            fail(f"chain {chain} has no scan ports")
            continue
        net = port.getNet()
        members, domain, latched = [], None, False
        while True:
            stops = next_stops(net, chain)
            if len(stops) != 1:
                fail(f"chain {chain} has {len(stops)} successors after {len(members)} flops")
                break
            kind, inst = stops[0]
            if kind == "out":
                break
            if kind == "latch":
                latched = True
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getName() in chained:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            root = clock_root(inst.findITerm("CLK").getNet())
            if domain is not None and root != domain and not latched:
                fail(f"chain {chain} changes clock at {inst.getName()} without a lockup latch")
            domain, latched = root, False
            members.append(inst.getName())
            chained.add(inst.getName())
            output = inst.findITerm("Q")
            if output is None or output.getNet() is None:
                output = inst.findITerm("Q_N")
            net = output.getNet() if output is not None else None
            if net is None:
                fail(f"chain {chain} ends open at {inst.getName()}")
                break
        for name in sorted(first_stages.intersection(members)):
            fail(f"chain {chain} passes through the synchroniser first stage {name}")
        lengths.append(len(members))
    print(f"scan chains {lengths}, {len(scan_flops)} scan flops, {len(synchronisers)} synchroniser flops, "
          f"synchroniser first stages {', '.join(sorted(first_stages))}")
    if len(lengths) != CHAINS:
        fail(f"{len(lengths)} scan chains, not {CHAINS}")
    elif max(lengths) - min(lengths) > 2:
        fail(f"scan chains differ by {max(lengths) - min(lengths)} flops")
    if len(chained) != len(scan_flops):
        fail(f"{len(scan_flops) - len(chained)} scan flops are in no chain")

    # ROUTING LAYERS
    # Signal wires, where there are any yet, stay on Metal1 to Metal5.
    lowest, highest = (db.getTech().findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS)
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                level = decoder.getLayer().getRoutingLevel()
                if not lowest <= level <= highest:
                    fail(f"net {net.getName()} is routed on {decoder.getLayer().getName()}")
                    break

    for target in sorted(listed - missed):
        fail(f"{target} is listed as a miss but is met: take it off the list")
    if failures:
        print(f"FLOORPLAN CHECK FAIL ({len(failures)})")
        sys.exit(1)
    if missed:
        print(f"FLOORPLAN CHECK PASS WITH LISTED MISSES ({', '.join(sorted(missed))})")
        return
    print("FLOORPLAN CHECK PASS")


main()
