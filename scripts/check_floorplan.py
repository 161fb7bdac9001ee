# ----------------------------------------------------------------------------
# check_floorplan.py    floorplan and scan targets of erigeron_roi
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
SLVT_SHARE = 0.35
CHAINS = 16
RING_CHAIN = 15
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SITE_WIDTH = 0.054
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Port groups: patterns, edge, half of the edge (or None for anywhere on it)
PIN_SIDES = [
    (["rpn_*"], "west", "north"),
    (["fill_*"], "west", "south"),
    (["pool_*"], "east", None),
    (["ring_in_*"], "west", None),
    (["ring_out_*"], "east", None),
    (["clk", "ring_clk", "rst_n", "ring_rst_n"], "west", None),
    (["scan_en", "scan_in*"], "west", None),
    (["scan_out*"], "east", None),
]

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_config(path):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"):
            odb.read_lef(database, os.path.join(lef_dir, name))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    return chip.getBlock() if chip is not None else None


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def check_settings(config):
    report(config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "settings:top_layer",
           f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, must be {TOP_SIGNAL_LAYER}")
    report(config.get("CORNER") == "WC", "settings:synthesis_corner", f"CORNER is {config.get('CORNER')}")
    vts = config.get("ASAP7_USE_VT", "").split()
    report(bool(vts) and vts[0] == "LVT" and set(vts) <= {"LVT", "SLVT"}, "settings:vt",
           f"ASAP7_USE_VT is '{' '.join(vts)}', LVT first and SLVT only besides")
    report(config.get("ADDER_MAP_FILE", None) == "", "settings:adder_map",
           f"ADDER_MAP_FILE is '{config.get('ADDER_MAP_FILE')}', must be empty")
    report(config.get("SCAN_CHAINS") == str(CHAINS), "settings:scan_chains",
           f"SCAN_CHAINS is {config.get('SCAN_CHAINS')}")
    report(abs(float(config.get("FLOORPLAN_UTILIZATION", "0")) - UTILIZATION) < 1e-9,
           "settings:utilization", f"FLOORPLAN_UTILIZATION is {config.get('FLOORPLAN_UTILIZATION')}")


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(block, stage):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline:aspect",
           f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE})")

    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"):
            cells += area
    utilization = (cells + macros) / (width * height)
    detail = (f"cells {cells:.0f} um2 and macros {macros:.0f} um2 over {width * height:.0f} um2 "
              f"is {100 * utilization:.1f}%")
    if stage == "floorplan":
        report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "outline:utilization",
               detail + f" (target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")
    else:
        print(f"INFO outline:utilization: {detail}")
    return core


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(block, core, config):
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    channel = float(config.get("BANK_CHANNEL_WIDTH", "0"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}

    banks, stores = {}, {}
    for inst in macros:
        name, master = inst.getName(), inst.getMaster().getName()
        match = re.search(r"u_bank_(\d+)", name)
        if master == "fakeram_256x64" and match:
            banks[int(match.group(1))] = inst
        elif master == "fakeregfile_64x64" and ("u_box_store" in name or "u_kept_store" in name):
            stores[name] = inst
    report(len(banks) == 8 and len(stores) == 2 and len(macros) == 10, "macros:count",
           f"{len(banks)} banks, {len(stores)} stores, {len(macros)} macros in all")

    placed = [inst.getName() for inst in macros if not inst.getPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED", "COVER"))]
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report(not placed and not outside, "macros:placed", f"unplaced {placed}, outside the core {outside}")

    names = sorted(boxes)
    touching = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report(not touching, "macros:overlap", f"overlapping pairs {touching}")

    # Mirrored pairs: even columns MY, odd columns R0, facing one shared channel
    wrong, channels = [], []
    for index, inst in sorted(banks.items()):
        want = "MY" if (index % 4) % 2 == 0 else "R0"
        if inst.getOrient() != want:
            wrong.append(f"u_bank_{index} {inst.getOrient()} (wants {want})")
    for row in (0, 1):
        for pair in (0, 1):
            west, east = banks.get(4 * row + 2 * pair), banks.get(4 * row + 2 * pair + 1)
            if west is None or east is None:
                continue
            gap = boxes[east.getName()][0] - boxes[west.getName()][2]
            channels.append(gap)
            # Macro places are snapped to the site grid, so a channel may come out one site narrower.
            if gap < channel - SITE_WIDTH:
                wrong.append(f"row {row} pair {pair} channel {gap:.2f} um (wants {channel})")
    report(not wrong, "macros:mirrored_pairs",
           f"{len(channels)} channels of {', '.join(f'{c:.2f}' for c in channels)} um; {wrong or 'all banks face their channel'}")

    # Array order: bank k in column k mod 4 and row k / 4, west to east and south to north
    order = []
    for index, inst in banks.items():
        column, row = index % 4, index // 4
        for other, other_inst in banks.items():
            if other // 4 == row and other % 4 > column and boxes[other_inst.getName()][0] <= boxes[inst.getName()][0]:
                order.append(f"u_bank_{other} not east of u_bank_{index}")
            if other % 4 == column and other // 4 > row and boxes[other_inst.getName()][1] <= boxes[inst.getName()][1]:
                order.append(f"u_bank_{other} not north of u_bank_{index}")
    report(not order, "macros:bank_order", f"{order or 'bank k = column + 4 x row'}")

    # Stores on the north edge, west of the banks, facing west
    bank_west = min((boxes[i.getName()][0] for i in banks.values()), default=core[2])
    bad = []
    for name, inst in stores.items():
        box = boxes[name]
        if abs(box[3] - core[3]) > 0.3:
            bad.append(f"{name} top at {box[3]:.2f}, core top {core[3]:.2f}")
        if box[2] > bank_west:
            bad.append(f"{name} not west of the banks")
        if inst.getOrient() != "R0":
            bad.append(f"{name} is {inst.getOrient()}")
    report(not bad, "macros:stores", f"{bad or 'both on the north edge of the west region, facing west'}")

    # Keep-out: no row and no standard cell within the halo of a macro
    intrusions = []
    for name, box in boxes.items():
        keep = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        for row in block.getRows():
            if overlaps(box_um(block, row.getBBox()), keep):
                intrusions.append(f"row {row.getName()} at {name}")
                break
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if overlaps(box_um(block, inst.getBBox()), keep):
                intrusions.append(f"cell {inst.getName()} at {name}")
                break
    report(not intrusions, "macros:halo",
           f"halo {halo_x} x {halo_y} um; {intrusions[:6] or 'no rows or cells inside'}")


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def check_pins(block):
    die = box_um(block, block.getDieArea())
    middle = (die[1] + die[3]) / 2
    wrong, unplaced, high = [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(name)
            continue
        boxes = [box for pin in pins for box in pin.getBoxes()]
        box = box_um(block, boxes[0])
        for item in boxes:
            if layer_index(item.getTechLayer().getName()) > layer_index(TOP_SIGNAL_LAYER):
                high.append(name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        edge = "west" if x - die[0] < 1 else "east" if die[2] - x < 1 else "south" if y - die[1] < 1 else "north"
        for patterns, want_edge, half in PIN_SIDES:
            if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                if edge != want_edge or (half == "north" and y < middle) or (half == "south" and y > middle):
                    wrong.append(f"{name} on {edge} at y {y:.1f} (wants {want_edge}{' ' + half if half else ''})")
                break
        else:
            wrong.append(f"{name} belongs to no interface")
    report(not unplaced, "pins:placed", f"{len(unplaced)} unplaced {unplaced[:6]}")
    report(not wrong, "pins:sides", f"{len(wrong)} misplaced {wrong[:6]}")
    report(not high, "pins:layers", f"{len(high)} above {TOP_SIGNAL_LAYER} {high[:6]}")


def check_layers(block):
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_index(layer.getName()) > layer_index(TOP_SIGNAL_LAYER):
                high.add(net.getName())
                break
    report(not high, "routing:signal_layers", f"{len(high)} signal nets above {TOP_SIGNAL_LAYER} {sorted(high)[:6]}")

    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.setdefault(net.getName(), set()).add(wire.getTechLayer().getName())
    missing = {net: sorted({"M1", "M2", "M5", "M6", "M8", "M9"} - found) for net, found in layers.items()}
    ok = set(layers) >= {"VDD", "VSS"} and not any(missing.values())
    report(ok, "grid:layers", f"supply layers {dict((n, sorted(l)) for n, l in layers.items())}")


# ----------------------------------------------------------------------------
# Cells and scan
# ----------------------------------------------------------------------------

def check_cells(block):
    logic = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    share = slvt / max(len(logic), 1)
    report(share <= SLVT_SHARE, "cells:slvt", f"{slvt} of {len(logic)} cells are SLVT ({100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f})")
    plain = [inst.getName() for inst in logic if re.match(r"DFFHQ", inst.getMaster().getName())]
    report(not plain, "scan:swapped", f"{len(plain)} flops without scan {plain[:6]}")

    # Every supply pin of every instance, macros and taps included, sits on a supply net
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report(not loose, "grid:supply_pins", f"{len(loose)} supply pins off their supply net {loose[:6]}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return ""
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
        if pin is None:
            return ""
        net = inst.findITerm(pin).getNet()
    return ""


def reached(net):
    # Everything that a net reaches across buffers: the scan flops whose SI it drives and the
    # ports. Placement repair may split a chain hop that also has functional loads with a slew
    # buffer, so a hop is a buffer tree, not a single net.
    flops, ports, nets = [], set(), [net]
    for _ in range(64):
        if not nets:
            return flops, ports
        following = []
        for current in nets:
            ports.update(bterm.getName() for bterm in current.getBTerms())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                    flops.append(inst)
                elif re.match(r"(BUF|HB)", master):
                    output = inst.findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
        nets = following
    raise RuntimeError(f"buffer tree below {net.getName()} deeper than 64 levels")


def check_chains(block, config):
    first_stage = config.get("SCAN_SYNC_FIRST_STAGE", "*sync*stage_0*")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]

    found, problems, seen = 0, [], set()
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            problems.append(f"chain {chain} has no scan ports")
            continue
        order, ends, net = [], False, scan_in.getNet()
        while net is not None:
            loads, ports = reached(net)
            if len(loads) > 1:
                problems.append(f"chain {chain} forks after {len(order)} flops to {sorted(f.getName() for f in loads)[:3]}")
                break
            if not loads:
                ends = scan_out.getName() in ports
                break
            flop = loads[0]
            if flop.getName() in seen:
                problems.append(f"chain {chain} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            order.append(flop)
            net = flop.findITerm("QN").getNet()
        if not order or not ends:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] ({len(order)} flops)")
            continue
        clocks = {clock_port(flop.findITerm("CLK")) for flop in order}
        want = "ring_clk" if chain == RING_CHAIN else "clk"
        if clocks != {want}:
            problems.append(f"chain {chain} clocked by {sorted(clocks)}, wants {want}")
        if fnmatch.fnmatchcase(order[-1].getName(), first_stage):
            problems.append(f"chain {chain} ends on first stage {order[-1].getName()}")
        found += 1
    loose = len(flops) - len(seen)
    report(found == CHAINS and not problems and loose == 0, "scan:chains",
           f"{found} of {CHAINS} chains stitched, {len(seen)} of {len(flops)} scan flops in them; {problems[:6] or 'clocks and ends as required'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=("floorplan", "place"), required=True)
    parser.add_argument("database")
    args = parser.parse_args()

    config = read_config(args.config)
    block = load(args.database)
    if block is None:
        report(False, "input", f"no design in {args.database}")
    else:
        check_settings(config)
        core = check_outline(block, args.stage)
        check_macros(block, core, config)
        check_pins(block)
        check_layers(block)
        check_cells(block)
        if args.stage == "place":
            check_chains(block, config)
    print(f"check_floorplan: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_floorplan: could not run ({type(error).__name__}: {error})")
    sys.exit(1)
