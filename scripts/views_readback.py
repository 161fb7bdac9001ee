# ----------------------------------------------------------------------------
# views_readback.py    reads the hand-off views back and compares them
# ----------------------------------------------------------------------------

import csv
import json
import os
import re
import subprocess
import sys

import odb

FOLDER = os.environ["FLOW_VIEWS_DIR"]
DESIGN = os.environ["DESIGN_NAME"]
PIN_ORDER = os.environ["FLOW_VIEWS_PIN_ORDER"]
CHECKS = os.environ.get("FLOW_VIEWS_CHECKS", "all")
THREADS = os.environ.get("NUM_CORES", "1")
WORK = os.path.join(FOLDER, "work", "readback")
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
LIBRARIES = {
    "slow": os.environ["SLOW_LIB_FILES"].split(),
    "typical": (os.environ["TC_NLDM_LIB_FILES"] + " " + os.environ["ADDITIONAL_LIBS"]).split(),
    "fast": os.environ["FAST_LIB_FILES"].split(),
}
MACRO_LIBRARIES = set(os.environ["ADDITIONAL_LIBS"].split())
SLACK_TOLERANCE_PS = 1.0

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def report_list(name, problems, passed):
    for problem in problems[:20]:
        report(False, name, problem)
    if len(problems) > 20:
        report(False, name, f"and {len(problems) - 20} more")
    if not problems:
        report(True, name, passed)


def view(suffix):
    return os.path.join(FOLDER, DESIGN + suffix)


def run_tool(command, script_text, stem, arguments=(), suffix=".tcl"):
    """Runs a tool on a script of its own; returns its output, or None after a failure."""
    script = os.path.join(WORK, stem + suffix)
    with open(script, "w") as handle:
        handle.write(script_text)
    result = subprocess.run(command + [script, *arguments], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    with open(os.path.join(WORK, stem + ".log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        report(False, stem, f"{command[0]} exited with {result.returncode}: {tail}")
        return None
    return result.stdout


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def union_area(boxes):
    """Area covered by a list of boxes, by slabs between their y edges."""
    cuts = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top)
        covered, reach = 0, None
        for left, right in spans:
            if reach is None or left > reach:
                covered += right - left
                reach = right
            elif right > reach:
                covered += right - reach
                reach = right
        area += covered * (top - bottom)
    return area


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_abstract():
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.environ["TECH_LEF"])
    odb.read_lef(database, view(".lef"))
    master = database.findMaster(DESIGN)
    if master is None:
        sys.exit(f"FAIL lef: no macro {DESIGN} in {view('.lef')}")
    pins = {}
    for mterm in master.getMTerms():
        shapes = [(box.getTechLayer().getName(), box_of(box))
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        pins[mterm.getName()] = {"signal": mterm.getSigType(), "direction": mterm.getIoType(), "shapes": shapes}
    obstructions = {}
    for box in master.getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(box_of(box))
    return database, master, pins, obstructions


def interface(port):
    base = port.split("[")[0]
    return base[: base.index("_") + 1] if "_" in base else base


def check_pin_order(database, master, pins):
    dbu = database.getTech().getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    with open(os.environ["FLOW_VIEWS_DESIGN"]) as handle:
        clocks = {clock["port"] for clock in json.load(handle)["clocks"]}
    with open(PIN_ORDER) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))

    problems = []
    signal = {name for name, pin in pins.items() if pin["signal"] not in ("POWER", "GROUND")}
    listed = [row["port"] for row in rows]
    for name in sorted(signal - set(listed)):
        problems.append(f"{name} is in the LEF but not in the pin order")
    for name in sorted(set(listed) - signal):
        problems.append(f"{name} is in the pin order but is no signal pin of the LEF")
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        problems.append(f"{name} is listed more than once")

    for row in rows:
        name = row["port"]
        if name not in signal:
            continue
        pin = pins[name]
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes in the LEF, expected one")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        touches = [edge for edge, touching in
                   (("W", x0 == 0), ("E", x1 == width), ("S", y0 == 0), ("N", y1 == height)) if touching]
        listed_centre = (round(2 * float(row["x_um"]) * dbu), round(2 * float(row["y_um"]) * dbu))
        if listed_centre != (x0 + x1, y0 + y1):
            problems.append(f"{name} at ({row['x_um']}, {row['y_um']}) in the pin order, "
                            f"({(x0 + x1) / 2 / dbu:.4f}, {(y0 + y1) / 2 / dbu:.4f}) in the LEF")
        if row["layer"] != layer:
            problems.append(f"{name} on {row['layer']} in the pin order, {layer} in the LEF")
        if touches != [row["edge"]]:
            problems.append(f"{name} on edge {row['edge']} in the pin order, touches {touches} in the LEF")
        if row["direction"] != pin["direction"].lower():
            problems.append(f"{name} is {row['direction']} in the pin order, {pin['direction']} in the LEF")
        if row["interface"] != interface(name):
            problems.append(f"{name} has interface {row['interface']}, expected {interface(name)}")
        if row["clock"] != "none" and not set(row["clock"].split("|")) <= clocks:
            problems.append(f"{name} has clock {row['clock']}, which is no clock port of the design")

    # The order column against the listed positions
    for edge in ("W", "E", "N", "S"):
        on_edge = [row for row in rows if row["edge"] == edge]
        if edge in ("W", "E"):
            on_edge.sort(key=lambda row: (-float(row["y_um"]), row["port"]))
        else:
            on_edge.sort(key=lambda row: (float(row["x_um"]), row["port"]))
        for order, row in enumerate(on_edge, 1):
            if int(row["order"]) != order:
                problems.append(f"{row['port']} is number {row['order']} on edge {edge}, its position makes it {order}")

    report_list("pins", problems, f"{len(rows)} ports of the pin order match the LEF in name, direction, "
                                  f"edge, order, layer and centre")


def check_abstract(database, master, pins, obstructions):
    tech = database.getTech()
    problems = []

    # Obstructions keep the layer's spacing from each pin on its layer
    for name, pin in pins.items():
        for layer, shape in pin["shapes"]:
            spacing = tech.findLayer(layer).getSpacing()
            for box in obstructions.get(layer, []):
                if gap(shape, box) < spacing:
                    problems.append(f"an obstruction on {layer} lies {gap(shape, box)} dbu from pin {name}, "
                                    f"spacing {spacing}")
                    break

    report_list("lef", problems, "obstructions keep the layer's spacing from every pin")


def check_against_database(master, pins, obstructions):
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["FLOW_VIEWS_DATABASE"])
    block = database.getChip().getBlock()
    tech = database.getTech()
    top = tech.findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel()
    problems = []

    die = block.getDieArea()
    if (die.xMin(), die.yMin(), die.xMax(), die.yMax()) != (0, 0, master.getWidth(), master.getHeight()):
        problems.append(f"die {box_of(die)}, LEF size {master.getWidth()} by {master.getHeight()}")

    # Obstructions cover the core on every layer up to the top routing layer
    core = box_of(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING" or layer.getRoutingLevel() > top:
            continue
        clipped = [(max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
                   for box in obstructions.get(layer.getName(), []) if overlap(box, core)]
        if union_area(clipped) != core_area:
            problems.append(f"obstructions cover {union_area(clipped) / core_area:.4%} of the core on {layer.getName()}")

    # Pins as placed
    for bterm in block.getBTerms():
        placed = sorted((box.getTechLayer().getName(), box_of(box))
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        name = bterm.getName()
        if name not in pins:
            problems.append(f"port {name} has no pin in the LEF")
        elif sorted(pins[name]["shapes"]) != placed:
            problems.append(f"pin {name} differs from the database's port shapes")

    # Supply shapes above the top routing layer: pins, or inside an obstruction
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                layer = sbox.getTechLayer()
                if layer.getRoutingLevel() <= top:
                    continue
                shape = box_of(sbox)
                holders = [box for owner, box in pins.get(net.getName(), {"shapes": []})["shapes"]
                           if owner == layer.getName()] + obstructions.get(layer.getName(), [])
                if not any(h[0] <= shape[0] and h[1] <= shape[1] and h[2] >= shape[2] and h[3] >= shape[3]
                           for h in holders):
                    problems.append(f"{net.getName()} shape {shape} on {layer.getName()} is neither pin nor "
                                    f"obstruction in the LEF")
    upper = sorted({layer for layer in obstructions if tech.findLayer(layer).getType() == "ROUTING"
                    and tech.findLayer(layer).getRoutingLevel() > top})
    supply = sorted({layer for pin in pins.values() if pin["signal"] in ("POWER", "GROUND")
                     for layer, box in pin["shapes"]})
    report_list("lef_layout", problems, f"LEF size, {len(pins)} pins, obstructions over the whole core up to "
                f"{os.environ['MAX_ROUTING_LAYER']} and the supply shapes above it"
                f" match {os.path.basename(os.environ['FLOW_VIEWS_DATABASE'])} "
                f"(supply pins on {supply}, obstructions above the routing layers on {upper})")


# ----------------------------------------------------------------------------
# Timing model as a macro
# ----------------------------------------------------------------------------

def top_verilog(pins):
    """A top that connects every signal pin of the block to a port of its own name, one input through a buffer."""
    buses = {}
    for name, pin in pins.items():
        if pin["signal"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": pin["direction"].lower(), "bits": []})["bits"].append(index)
    lines = [f"module views_top ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        bits = buses[base]["bits"]
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        lines.append(f"  {buses[base]['direction']} {width}{base};")
    lines.append("  wire rpn_tvalid_buffered;")
    lines.append("  BUFx2_ASAP7_75t_L u_buffer (.A(rpn_tvalid), .Y(rpn_tvalid_buffered));")
    connections = [f".{base}({'rpn_tvalid_buffered' if base == 'rpn_tvalid' else base})" for base in sorted(buses)]
    lines.append(f"  {DESIGN} u_block ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def macro_script(with_lef):
    lines = [f"define_corners {' '.join(CORNERS)}"]
    for corner in CORNERS:
        for library in [name for name in LIBRARIES[corner] if name not in MACRO_LIBRARIES] + [view(f"_{corner}.lib")]:
            lines.append(f"read_liberty -corner {corner} {library}")
    if with_lef:
        lines.append(f"read_lef {os.environ['TECH_LEF']}")
        for lef in [os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
            lines.append(f"read_lef {lef}")
        lines.append(f"read_lef {view('.lef')}")
    lines += [
        f"read_verilog {os.path.join(WORK, 'views_top.v')}",
        "link_design views_top",
        "create_clock -name clk -period 1000 [get_ports clk]",
        "create_clock -name ring_clk -period 5000 [get_ports ring_clk]",
        "set_input_delay 100 -clock clk [get_ports rpn_tvalid]",
        "set_output_delay 100 -clock clk [get_ports pool_tvalid]",
        "foreach pin [get_pins u_block/*] { puts \"block_pin [get_full_name $pin] [get_property $pin direction]\" }",
    ]
    for corner in CORNERS:
        for side in ("max", "min"):
            for kind, ends in (("in", "-from [get_ports rpn_tvalid] -to [get_pins u_block/rpn_tvalid]"),
                               ("out", "-from [get_pins u_block/clk] -to [get_ports pool_tvalid]")):
                lines.append(f"foreach path [find_timing_paths {ends} -path_delay {side} -scenes {corner}] {{")
                lines.append(f"    puts \"path {kind} {corner} {side} [get_full_name [get_property $path startpoint]] "
                             "[get_full_name [get_property $path endpoint]] [get_property $path slack]\"")
                lines.append("}")
    return "\n".join(lines) + "\n"


def read_paths(tool, output):
    """Start, end and slack in ps of each timed path that one tool's session printed."""
    found = {}
    for kind, corner, side, start, end, slack in re.findall(r"^path (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                            output, re.M):
        found[(kind, corner, side)] = (start, end, float(slack))
    for corner in CORNERS:
        for side in ("max", "min"):
            for kind in ("in", "out"):
                if (kind, corner, side) not in found:
                    report(False, f"macro_{tool}", f"no timed path {kind} of the block, {side} at {corner}")
    return found


def check_supply_pins(pins):
    supplies = {name: pin["signal"] for name, pin in pins.items() if pin["signal"] in ("POWER", "GROUND")}
    for corner in CORNERS:
        with open(view(f"_{corner}.lib")) as handle:
            text = handle.read()
        found = dict(re.findall(r'pg_pin\("?(\w+)"?\)\s*\{\s*pg_type\s*:\s*primary_(power|ground)', text))
        expected = {name: signal.lower() for name, signal in supplies.items()}
        report(found == expected, f"liberty_{corner}_supplies", f"pg_pins {found}, LEF supply pins {expected}")


def check_macro(pins):
    with open(os.path.join(WORK, "views_top.v"), "w") as handle:
        handle.write(top_verilog(pins))
    results = {}
    for tool, command in (("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS]),
                          ("sta", ["sta", "-no_init", "-no_splash", "-exit", "-threads", THREADS])):
        output = run_tool(command, macro_script(tool == "openroad"), f"macro_{tool}")
        if output is None:
            continue
        warnings = [line for line in output.splitlines()
                    if re.match(r"^\[?(Warning|WARNING|Error|ERROR)", line)
                    and not re.search(r"(STA-| )1212\b", line)]
        report(not warnings, f"macro_{tool}", f"{len(warnings)} warnings or errors in the session"
               + (f", first: {warnings[0]}" if warnings else ""))

        # The linked block's pins against the LEF's
        linked = {}
        for line in output.splitlines():
            if line.startswith("block_pin "):
                _, name, direction = line.split()
                linked[name.split("/", 1)[1]] = direction
        signal = {name: pin["direction"].lower() for name, pin in pins.items()
                  if pin["signal"] not in ("POWER", "GROUND")}
        problems = [f"{name} is {linked.get(name, 'missing')} in the Liberty, {direction} in the LEF"
                    for name, direction in sorted(signal.items()) if linked.get(name) != direction]
        problems += [f"{name} is in the Liberty but not in the LEF" for name in sorted(set(linked) - set(signal))]
        report_list(f"liberty_{tool}", problems, f"the linked block has the LEF's {len(signal)} signal pins "
                    f"with their directions")

        found = read_paths(tool, output)
        results[tool] = found
        for (kind, corner, side), (start, end, slack) in sorted(found.items()):
            print(f"{tool} {corner} {side} {kind}: {start} to {end}, slack {slack:.3f} ps")

    if "openroad" in results and "sta" in results:
        differing = [f"{key}: {results['openroad'][key][2]:.3f} in OpenROAD, {results['sta'].get(key, (0, 0, None))[2]} in OpenSTA"
                     for key in results["openroad"]
                     if key not in results["sta"] or abs(results["openroad"][key][2] - results["sta"][key][2]) > 0.001]
        report_list("macro_tools", differing, f"{len(results['openroad'])} port paths through the block give "
                    "equal slack in OpenROAD and OpenSTA")
        paths = [key for key in results["openroad"] if key in results["sta"]]
        report(len(paths) == 2 * 2 * len(CORNERS), "macro_paths",
               f"{len(paths)} of {2 * 2 * len(CORNERS)} paths (into and out of the block, setup and hold, "
               "each corner) are timed")


# ----------------------------------------------------------------------------
# Resolved SDC in a fresh OpenSTA
# ----------------------------------------------------------------------------

def check_sdc(mode):
    sdc = view(f"_{mode}.sdc")
    with open(sdc) as handle:
        text = handle.read()
    helpers = sorted({word for word in re.findall(r"\b(source|at_mean_arrival|mean_clock_arrival|clock_arrival|"
                                                 r"clock_tree_built|env|signoff)\b", text)})
    report(not helpers, f"sdc_{mode}_text", f"{os.path.basename(sdc)} names {helpers or 'no helper, variable or file'}")

    lines = [f"define_corners {' '.join(CORNERS)}"]
    for corner in CORNERS:
        for library in LIBRARIES[corner]:
            lines.append(f"read_liberty -corner {corner} {library}")
    lines += [f"read_verilog {view('.v')}", f"link_design {DESIGN}"]
    for corner in CORNERS:
        lines.append(f"read_spef -corner {corner} {view(f'_{corner}.spef')}")
    lines += [
        "puts \"readback: sdc begins\"",
        f"read_sdc {sdc}",
        "puts \"readback: sdc ends\"",
        "puts \"helpers [llength [info commands at_mean_arrival]] [namespace exists ::clock_arrival]\"",
    ]
    for corner in CORNERS:
        for side in ("max", "min"):
            lines.append(f"puts \"slack {corner} {side} [sta::worst_slack -corner {corner} -{side}]\"")
    output = run_tool(["sta", "-no_init", "-no_splash", "-exit", "-threads", THREADS], "\n".join(lines) + "\n",
                      f"sdc_{mode}")
    if output is None:
        return

    inside = output.split("readback: sdc begins", 1)[-1].split("readback: sdc ends", 1)[0]
    messages = [line for line in inside.splitlines() if line.strip()]
    report(not messages and "readback: sdc ends" in output, f"sdc_{mode}_read",
           f"{len(messages)} messages while reading the SDC" + (f", first: {messages[0]}" if messages else ""))
    report("helpers 0 0" in output, f"sdc_{mode}_helpers", "no sign-off helper is defined after reading")

    expected = {}
    with open(os.path.join(FOLDER, "work", f"{mode}_slacks.txt")) as handle:
        for line in handle:
            corner, side, slack = line.split()
            expected[(corner, side)] = float(slack)
    problems = []
    worst = 0.0
    for corner, side, slack in re.findall(r"^slack (\S+) (\S+) (\S+)$", output, re.M):
        difference = abs(float(slack) - expected.pop((corner, side)))
        worst = max(worst, difference)
        print(f"sdc {mode} {corner} {side}: {float(slack):.3f} ps written, original within {difference:.3f} ps")
        if difference > SLACK_TOLERANCE_PS:
            problems.append(f"{corner} {side} slack {slack} ps, {difference:.3f} ps from the original SDC's")
    problems += [f"{corner} {side} slack not reported" for corner, side in sorted(expected)]
    report_list(f"sdc_{mode}_slack", problems, f"worst setup and hold slack at each corner within "
                f"{worst:.3f} ps of the original SDC's (limit {SLACK_TOLERANCE_PS} ps)")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

GDS_SCRIPT = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print("tops", " ".join(tops))
top = layout.top_cells()[0]
box = top.bbox()
print("box", round(box.left * layout.dbu * 1e6), round(box.bottom * layout.dbu * 1e6),
      round(box.right * layout.dbu * 1e6), round(box.top * layout.dbu * 1e6))
for cell in layout.each_cell():
    if cell.is_empty():
        print("empty", cell.name)
"""


def check_gds(master, database):
    output = run_tool([os.environ.get("PYTHON_EXE", "python3")], GDS_SCRIPT, "gds_read",
                      [view(".gds")], ".py")
    if output is None:
        return
    tops = re.search(r"^tops (.*)$", output, re.M)
    box = re.search(r"^box (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", output, re.M)
    if tops is None or box is None:
        report(False, "gds_read", "KLayout gave no top cell or outline")
        return
    tops = tops.group(1).split()
    left, bottom, right, top = (int(value) for value in box.groups())
    empty = sorted(re.findall(r"^empty (\S+)$", output, re.M))
    report(tops == [DESIGN], "gds_top", f"top cells {tops}")
    # The GDS is compared in picometres, the LEF in its database units
    scale = 1e6 / database.getTech().getDbUnitsPerMicron()
    width, height = round(master.getWidth() * scale), round(master.getHeight() * scale)
    inside = left >= 0 and bottom >= 0 and right <= width and top <= height
    report(inside, "gds_outline", f"layout ({left / 1e6}, {bottom / 1e6}) to ({right / 1e6}, {top / 1e6}) um, "
           f"LEF size {width / 1e6} by {height / 1e6} um")
    with open(os.environ["FLOW_VIEWS_DESIGN"]) as handle:
        macros = set(json.load(handle)["macros"])
    report(set(empty) <= macros, "gds_cells", f"empty cells {empty}, macros {sorted(macros)}")


def main():
    os.makedirs(WORK, exist_ok=True)
    database, master, pins, obstructions = read_abstract()
    check_pin_order(database, master, pins)
    if CHECKS == "all":
        check_abstract(database, master, pins, obstructions)
        check_against_database(master, pins, obstructions)
        check_supply_pins(pins)
        check_macro(pins)
        for mode in MODES:
            check_sdc(mode)
        check_gds(master, database)
    if failures:
        print(f"views: readback failed: {', '.join(sorted(set(failures)))}")
        sys.exit(1)
    print(f"views: readback passed ({CHECKS})")


if __name__ == "__main__":
    main()
