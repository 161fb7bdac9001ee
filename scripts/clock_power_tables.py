#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_power_tables.py    clock and unit power of the power runs, by branch
# ----------------------------------------------------------------------------
"""Join the clock map of scripts/clock_tree_map.tcl with the instance power tables and the
activity of the sign-off power runs, and print reStructuredText tables:

  1. standard-cell power by group and by place in the clock network (above the root gate,
     between the root gate and the unit gates, below the unit gates);
  2. power by unit (instance prefix): logic, flops and the clock below the unit's gates;
  3. each clock gate's enable duty and gated-clock rate in the full and partial runs, with the
     toggle rate of its registers' outputs, so that gates open while their registers hold are
     found.

usage: clock_power_tables.py MAP RUN_FULL RUN_PARTIAL RUN_IDLE [--gates N]

Each RUN is a sign-off power run folder with power/instances.tsv and activity/activity.tcl.
A missing file, a row that does not parse or an instance of the map absent from a power table
stops the script with an error.
"""

import argparse
import collections
import csv
import re
import sys

RUNS = ("full", "partial", "idle")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"clock_power_tables: {message}")


def opened(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"{path} unreadable: {error.strerror}")


def read_map(path):
    rows = {}
    with opened(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            # The database escapes brackets in names; the power tables do not.
            for key in ("instance", "gate", "unit_gate"):
                row[key] = row[key].replace("\\", "")
            rows[row["instance"]] = row
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_power(folder):
    path = f"{folder}/power/instances.tsv"
    power = {}
    with opened(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            except (KeyError, ValueError):
                fail(f"{path}: row does not parse: {row}")
    if not power:
        fail(f"{path}: no rows")
    return power


def read_activity(folder):
    path = f"{folder}/activity/activity.tcl"
    activity = {}
    with opened(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity rows")
    return activity


def unit_of(name, row=None):
    if row is not None and row["unit_gate"] != "-":
        name = row["unit_gate"]
    head = name.split(".")[0]
    return head if head.startswith("u_") else "(top)"


def group_of(name, cell, row):
    if row is not None:
        kind = row["kind"]
        if kind == "buffer":
            return "balancing chains" if name.startswith("clkdelay_") else "clock buffers and loads"
        if kind == "gate":
            return "clock gates"
        if kind == "register":
            return "flops"
        if kind == "macro":
            return "macros"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp")):
        return "tap, fill and decap"
    return "logic"


def place_of(row):
    if row is None:
        return None
    if row["unit_gate"] != "-":
        return "below a unit gate"
    if row["gate"] != "-":
        return "below the root gate only"
    return f"on {row['port']}, no gate"


def mw(value):
    return f"{value:.3f}"


def table(headers, rows, title=None):
    cells = [headers] + [[str(c) for c in row] for row in rows]
    widths = [max(len(r[i]) for r in cells) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = []
    if title:
        lines += [f".. table:: {title}", ""]
    pad = "   " if title else ""
    lines.append(pad + rule)
    lines.append(pad + "  ".join(h.ljust(w) for h, w in zip(headers, widths)))
    lines.append(pad + rule)
    for row in cells[1:]:
        lines.append(pad + "  ".join(c.rjust(w) if i else c.ljust(w) for i, (c, w) in enumerate(zip(row, widths))))
    lines.append(pad + rule)
    return "\n".join(lines) + "\n"


def ratio(part, full):
    return f"{100.0 * part / full:.1f}" if full > 0 else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("full")
    parser.add_argument("partial")
    parser.add_argument("idle")
    parser.add_argument("--gates", type=int, default=40)
    args = parser.parse_args()

    tree = read_map(args.map)
    power = {run: read_power(getattr(args, run)) for run in RUNS}
    activity = {run: read_activity(getattr(args, run)) for run in ("full", "partial")}
    for run in RUNS:
        missing = [name for name in tree if name not in power[run]]
        if missing:
            fail(f"{len(missing)} clock instances missing from the {run} power table, e.g. {missing[0]}")

    # 1. Group by place in the clock network
    places = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    totals = [0.0, 0.0, 0.0]
    for name, (cell, _) in power["full"].items():
        row = tree.get(name)
        group = group_of(name, cell, row)
        place = place_of(row) or "not on a clock network"
        key = (group, place)
        places[key][0] += 1
        for index, run in enumerate(RUNS):
            value = power[run].get(name, (cell, 0.0))[1]
            if group != "macros":
                places[key][index + 1] += value
                totals[index] += value
    rows = []
    for (group, place), (count, full, partial, idle) in sorted(places.items()):
        if group == "macros":
            continue
        rows.append([group, place, count, mw(full), mw(partial), mw(idle), ratio(partial, full)])
    rows.append(["standard cells", "", sum(v[0] for k, v in places.items() if k[0] != "macros"),
                 mw(totals[0]), mw(totals[1]), mw(totals[2]), ratio(totals[1], totals[0])])
    print(table(["group", "place in the clock network", "instances", "full mW", "partial mW", "idle mW",
                 "partial/full %"], rows, "Standard-cell power by group and place in the clock network"))

    # 2. By unit
    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0.0]))
    for name, (cell, _) in power["full"].items():
        row = tree.get(name)
        group = group_of(name, cell, row)
        if group in ("macros", "tap, fill and decap"):
            continue
        if group in ("clock buffers and loads", "balancing chains", "clock gates"):
            group = "clock"
        elif group == "hold buffers":
            group = "logic"
        unit = unit_of(name, row) if row is None or row["unit_gate"] != "-" else "(above the unit gates)"
        if row is not None and row["kind"] == "register":
            unit = unit_of(name)
        for index, run in enumerate(RUNS):
            units[unit][group][index] += power[run][name][1]
    rows = []
    for unit in sorted(units, key=lambda u: -sum(units[u][g][1] for g in units[u])):
        groups = units[unit]
        full = sum(groups[g][0] for g in groups)
        partial = sum(groups[g][1] for g in groups)
        rows.append([unit] + [mw(groups[g][i]) for g in ("logic", "flops", "clock") for i in (0, 1)]
                    + [mw(full), mw(partial), ratio(partial, full)])
    print(table(["unit", "logic full", "logic partial", "flops full", "flops partial", "clock full",
                 "clock partial", "total full", "total partial", "partial/full %"], rows,
                "Standard-cell power by unit, mW (clock: buffers, chains and gates below the unit's gates)"))

    # 3. Gates
    below = collections.defaultdict(lambda: {"clock": [0.0, 0.0, 0.0], "flops": [0.0, 0.0, 0.0],
                                             "registers": [], "buffers": 0})
    for name, row in tree.items():
        gate = row["gate"]
        if gate == "-":
            continue
        entry = below[gate]
        if row["kind"] in ("buffer", "gate"):
            for index, run in enumerate(RUNS):
                entry["clock"][index] += power[run][name][1]
            entry["buffers"] += row["kind"] == "buffer"
        elif row["kind"] == "register":
            for index, run in enumerate(RUNS):
                entry["flops"][index] += power[run][name][1]
            entry["registers"].append(name)

    def pin(run, inst, name):
        return activity[run].get(f"{inst}.{name}")

    def q_rate(run, registers):
        rates = []
        for register in registers:
            found = pin(run, register, "Q") or pin(run, register, "QN")
            if found is not None:
                rates.append(found[0])
        return sum(rates) / len(rates) / 1e6 if rates else 0.0

    rows = []
    gate_rows = []
    for name, row in tree.items():
        if row["kind"] != "gate":
            continue
        entry = below[name]
        duty = {}
        gclk = {}
        for run in ("full", "partial"):
            ena = pin(run, name, "ENA")
            clock = pin(run, name, "GCLK")
            if ena is None or clock is None:
                fail(f"no activity for {name} ENA or GCLK in the {run} run")
            duty[run] = ena[1]
            gclk[run] = clock[0] / 2e6
        own = power["full"][name][1], power["partial"][name][1]
        gate_rows.append((entry["clock"][1] + own[1] + entry["flops"][1], name, row, entry, duty, gclk, own))
    gate_rows.sort(key=lambda item: -item[0])
    for _, name, row, entry, duty, gclk, own in gate_rows[:args.gates]:
        registers = entry["registers"]
        rows.append([name.replace(".u_icg", ""), len(registers), entry["buffers"],
                     f"{100 * duty['full']:.1f}", f"{100 * duty['partial']:.1f}",
                     f"{gclk['full']:.0f}", f"{gclk['partial']:.0f}",
                     f"{q_rate('full', registers):.1f}", f"{q_rate('partial', registers):.1f}",
                     mw(entry["clock"][0] + own[0]), mw(entry["clock"][1] + own[1]),
                     mw(entry["flops"][0]), mw(entry["flops"][1])])
    print(table(["gate", "flops", "buffers", "duty full %", "duty partial %",
                 "MHz full", "MHz partial", "Q full", "Q partial",
                 "clock full", "clock partial", "flops full", "flops partial"], rows,
                f"The {min(args.gates, len(gate_rows))} clock gates with the most partial-load power below them"))

    # 4. Gate totals by unit: duty weighted by the power below
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for _, name, row, entry, duty, gclk, own in gate_rows:
        unit = unit_of(name)
        weight_full = entry["clock"][0] + own[0] + entry["flops"][0]
        weight_partial = entry["clock"][1] + own[1] + entry["flops"][1]
        by_unit[unit][0] += 1
        by_unit[unit][1] += weight_full
        by_unit[unit][2] += weight_partial
        by_unit[unit][3] += duty["full"] * weight_full
        by_unit[unit][4] += duty["partial"] * weight_full
    rows = []
    for unit, (count, full, partial, duty_full, duty_partial) in sorted(by_unit.items(), key=lambda i: -i[1][2]):
        rows.append([unit, count, mw(full), mw(partial), ratio(partial, full),
                     f"{100 * duty_full / full:.1f}" if full else "-",
                     f"{100 * duty_partial / full:.1f}" if full else "-"])
    print(table(["unit", "gates", "clock and flops full mW", "clock and flops partial mW", "partial/full %",
                 "enable duty full %", "enable duty partial %"], rows,
                "Clock gates by unit (duty weighted by the full-load power below each gate)"))


if __name__ == "__main__":
    main()
