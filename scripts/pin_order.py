# ----------------------------------------------------------------------------
# pin_order.py    pin order table of erigeron_roi from its database
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

import odb

COLUMNS = ["port", "interface", "direction", "clock", "edge", "order", "layer", "x_um", "y_um"]
EDGES = ["W", "N", "E", "S"]
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def clock_domains(sdc_path, clock_ports):
    """Port name to the clocks of its port delays; a clock port to its own clock."""
    domains = {}
    with open(sdc_path) as handle:
        for line in handle:
            ports = re.findall(r"get_ports \{([^}]*)\}", line)
            if line.startswith("create_clock"):
                name = re.search(r"-name (\S+)", line).group(1)
                for port in ports:
                    domains.setdefault(port, set()).add(name)
            elif line.startswith(("set_input_delay", "set_output_delay")):
                clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
                if clock is None:
                    sys.exit(f"pin_order: port delay without a clock in {sdc_path}: {line.strip()}")
                for port in ports:
                    domains.setdefault(port, set()).add(clock.group(1))
    created = {port for port, clocks in domains.items() if port in clock_ports}
    if created != set(clock_ports):
        sys.exit(f"pin_order: clock ports {sorted(clock_ports)} of the design, {sorted(created)} in {sdc_path}")
    return domains


def interface(port):
    base = port.split("[")[0]
    return base[: base.index("_") + 1] if "_" in base else base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True, help="resolved functional-mode SDC")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        clock_ports = [clock["port"] for clock in json.load(handle)["clocks"]]
    domains = clock_domains(args.sdc, clock_ports)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Each signal port's one shape, and the edge that it touches
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            sys.exit(f"pin_order: {name} has {len(boxes)} shapes, expected one")
        box = boxes[0]
        touches = {
            "W": box.xMin() == die.xMin(),
            "E": box.xMax() == die.xMax(),
            "S": box.yMin() == die.yMin(),
            "N": box.yMax() == die.yMax(),
        }
        edges = [edge for edge, touching in touches.items() if touching]
        if len(edges) != 1:
            sys.exit(f"pin_order: {name} touches edges {edges}, expected one")
        rows.append({
            "port": name,
            "interface": interface(name),
            "direction": DIRECTIONS[bterm.getIoType()],
            "clock": "|".join(sorted(domains.get(name, ()))) or "none",
            "edge": edges[0],
            "layer": box.getTechLayer().getName(),
            "x": (box.xMin() + box.xMax()) / 2,
            "y": (box.yMin() + box.yMax()) / 2,
        })

    # West and east edges count from the north end, north and south edges from the west end
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        if edge in ("W", "E"):
            on_edge.sort(key=lambda row: (-row["y"], row["port"]))
        else:
            on_edge.sort(key=lambda row: (row["x"], row["port"]))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    with open(args.output, "w") as out:
        out.write(f"# {os.path.basename(args.output)}    pin order of {block.getName()}, "
                  f"written by scripts/pin_order.py from {os.path.basename(args.database)}\n")
        out.write(",".join(COLUMNS) + "\n")
        for row in rows:
            out.write(",".join([row["port"], row["interface"], row["direction"], row["clock"], row["edge"],
                                str(row["order"]), row["layer"], f"{row['x'] / dbu:.4f}",
                                f"{row['y'] / dbu:.4f}"]) + "\n")
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
    print(f"pin_order: {len(rows)} ports written to {args.output}, by edge {counts}")


if __name__ == "__main__":
    main()
