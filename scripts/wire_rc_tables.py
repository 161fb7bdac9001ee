# ----------------------------------------------------------------------------
# wire_rc_tables.py    tables of the wire parasitics comparison
# ----------------------------------------------------------------------------
# Usage: wire_rc_tables.py OUT ROUTED.spef GRT.sdc, on the folder that wire_rc_compare.sh fills.

import csv
import os
import re
import statistics
import sys

import numpy

METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
VIEWS = ["platform", "wire_rc", "extracted"]
LABELS = {"platform": "estimate, setRC.tcl", "wire_rc": "estimate, wire_rc.tcl", "extracted": "extracted"}


def name(text):
    return text.replace("\\", "")


def read_spef(path):
    """Per net: wire capacitance (fF, coupling included) and summed resistance (ohm)."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                cap_unit = {"PF": 1000.0, "FF": 1.0}[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_unit = {"OHM": 1.0, "KOHM": 1000.0}[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split()
                names[key] = value
            elif line.startswith("*D_NET"):
                parts = line.split()
                current = [float(parts[2]) * cap_unit, 0.0]
                nets[name(names.get(parts[1], parts[1]))] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or (section == "map" and line.startswith("*")):
                section = None
            elif section == "res":
                parts = line.split()
                if len(parts) >= 4:
                    current[1] += float(parts[3]) * res_unit
    if not nets or cap_unit is None or res_unit is None:
        sys.exit("wire_rc: no nets or units in %s" % path)
    return nets


def read_csv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def summary(folder):
    return {row["figure"]: row["value"] for row in read_csv(os.path.join(folder, "summary.csv"))}


def clocks(folder):
    found = {}
    for row in read_csv(os.path.join(folder, "clock.csv")):
        found[row["register"]] = (row["clock"], float(row["late"]), float(row["early"]))
    return found


def ends(folder):
    found = {}
    for row in read_csv(os.path.join(folder, "ends.csv")):
        try:
            setup, hold = float(row["setup"]), float(row["hold"])
        except ValueError:
            continue
        found[row["end"]] = (setup if abs(setup) < 1e6 else None, hold if abs(hold) < 1e6 else None)
    return found


def table(title, header, rows):
    """An RST simple table."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print("\n" + title + "\n")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def least_squares(matrix, target):
    return numpy.linalg.lstsq(matrix, target, rcond=None)[0]


def rules_resistance():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/rcx_patterns.rules")
    found = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line)
        if match:
            found["M" + match.group(1)] = float(lines[index + 2].split()[-1]) * 1000.0
    return found


def layer_rc(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+)(.*)", line)
            if match:
                values = dict(re.findall(r"-(resistance|capacitance) (\S+)", match.group(2)))
                found[match.group(1)] = (float(values.get("resistance", "nan")) * 1000.0,
                                         float(values.get("capacitance", "nan")))
    return found


def clock_table(out, prefix, corner, title):
    views = {view: clocks(os.path.join(out, "%s%s_%s" % (prefix, view, corner))) for view in VIEWS}
    rows = []
    for clock in ["clk", "ring_clk"]:
        registers = [key for key, value in views["extracted"].items() if value[0] == clock]
        truth = [views["extracted"][key][1] for key in registers]
        for view in VIEWS:
            values = [views[view][key][1] for key in registers]
            errors = [value - reference for value, reference in zip(values, truth)]
            mean = statistics.mean(values)
            if view == "extracted":
                error = ["-", "-", "-", "-"]
            else:
                error = ["%+.1f (%+.1f%%)" % (statistics.mean(errors), 100.0 * statistics.mean(errors) / statistics.mean(truth)),
                         "%+.1f" % min(errors), "%+.1f" % max(errors), "%.1f" % statistics.pstdev(errors)]
            rows.append([clock, LABELS[view], len(values), "%.1f" % mean, "%.1f" % min(values),
                         "%.1f" % max(values)] + error)
    table(title, ["Clock", "Parasitics", "Registers", "Mean", "Min", "Max", "Error mean", "Error min",
                  "Error max", "Error sd"], rows)


def slack_table(out, prefix, corners, title):
    rows = []
    for corner in corners:
        for view in VIEWS:
            figures = summary(os.path.join(out, "%s%s_%s" % (prefix, view, corner)))
            rows.append([corner, LABELS[view], "%+.1f" % float(figures["setup_wns"]),
                         figures["setup_ends"], "%+.1f" % float(figures["hold_wns"]), figures["hold_ends"]])
    table(title, ["Corners", "Parasitics", "Setup WNS", "Setup ends", "Hold WNS", "Hold ends"], rows)


def error_table(out, prefix, cases, title):
    rows = []
    for check, corner in cases:
        index = 0 if check == "setup" else 1
        truth = ends(os.path.join(out, "%sextracted_%s" % (prefix, corner)))
        for view in ["platform", "wire_rc"]:
            estimate = ends(os.path.join(out, "%s%s_%s" % (prefix, view, corner)))
            keys = [key for key, value in truth.items()
                    if value[index] is not None and value[index] < 30.0
                    and key in estimate and estimate[key][index] is not None]
            errors = sorted(estimate[key][index] - truth[key][index] for key in keys)
            if not errors:
                sys.exit("wire_rc: no %s ends under 30 ps in %s%s" % (check, prefix, corner))
            count = len(errors)
            rows.append([check, corner, LABELS[view], count, "%+.1f" % statistics.mean(errors),
                         "%.1f" % statistics.pstdev(errors), "%+.1f" % errors[int(0.05 * count)],
                         "%+.1f" % errors[min(count - 1, int(0.95 * count))],
                         sum(1 for error in errors if abs(error) > 5.0)])
    table(title, ["Check", "Corners", "Parasitics", "Ends", "Mean", "Sd", "5%", "95%", "Over 5 ps"], rows)


def main():
    out, routed_spef, written_sdc = sys.argv[1], sys.argv[2], sys.argv[3]

    # Netlists
    cells = {}
    for view in ["platform", "extracted"]:
        with open(os.path.join(out, "%s_slow" % view, "cells.txt")) as handle:
            cells[view] = sorted(handle.read().splitlines())
    table("Cells without fill, tap and decap cells in the two databases.",
          ["Database", "Cells", "Same as global route"],
          [["global route", len(cells["platform"]), "-"],
           ["detailed route", len(cells["extracted"]), "yes" if cells["platform"] == cells["extracted"] else "NO"]])

    # Nets, parasitics and geometry
    nets = {name(row["net"]): row for row in read_csv(os.path.join(out, "platform_slow", "nets.csv"))}
    routed = {name(row["net"]): row for row in read_csv(os.path.join(out, "routed.csv"))}
    extracted = read_spef(routed_spef)
    before = read_spef(os.path.join(out, "platform_slow", "estimate.spef"))
    after = read_spef(os.path.join(out, "wire_rc_slow", "estimate.spef"))
    split = {layer: read_spef(os.path.join(out, "layers", layer + ".spef")) for layer in METALS + CUTS}
    names = [net for net in nets if net in extracted and net in before and net in after]
    missing = len(nets) - len(names)
    if missing:
        sys.exit("wire_rc: %d nets lack parasitics in one of the views" % missing)

    routed_length = numpy.array([[float(routed[net][layer]) if net in routed else 0.0 for layer in METALS] for net in names])
    routed_cuts = numpy.array([[float(routed[net][cut]) if net in routed else 0.0 for cut in CUTS] for net in names])
    estimated_length = numpy.array([[split[layer][net][0] for layer in METALS] for net in names])
    estimated_cuts = numpy.array([[split[cut][net][1] / 1000.0 for cut in CUTS] for net in names])
    extracted_c = numpy.array([extracted[net][0] for net in names])
    extracted_r = numpy.array([extracted[net][1] for net in names])
    pins = numpy.array([[float(nets[net]["pins"])] for net in names])
    clock = numpy.array([nets[net]["type"] == "CLOCK" for net in names])
    spaced = numpy.array([bool(nets[net]["rule"]) for net in names])

    rows = []
    for index, layer in enumerate(METALS):
        rows.append([layer, "%.0f" % routed_length[:, index].sum(), "%.0f" % estimated_length[:, index].sum(),
                     "%.2f" % (estimated_length[:, index].sum() / routed_length[:, index].sum())])
    for index, cut in enumerate(CUTS):
        rows.append([cut, "%.0f" % routed_cuts[:, index].sum(), "%.0f" % estimated_cuts[:, index].sum(),
                     "%.2f" % (estimated_cuts[:, index].sum() / routed_cuts[:, index].sum())])
    table("Wire length (um) and cuts by layer, detailed route against the global-route estimate.",
          ["Layer", "Routed", "Estimated", "Ratio"], rows)

    # Per-layer values
    platform = layer_rc(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/setRC.tcl"))
    chosen = layer_rc(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "wire_rc.tcl"))
    rules = rules_resistance()
    resistance_fit = least_squares(numpy.hstack([routed_length, routed_cuts]), extracted_r)
    capacitance = numpy.hstack([routed_length, pins])
    all_fit = least_squares(capacitance, extracted_c)
    signal_fit = least_squares(capacitance[~clock], extracted_c[~clock])
    spaced_fit = least_squares(capacitance[spaced], extracted_c[spaced])
    spaced_length = routed_length[spaced].sum(axis=0)
    rows = []
    for index, layer in enumerate(METALS):
        spaced_value = "%.3f" % spaced_fit[index] if spaced_length[index] >= 500.0 else "-"
        rows.append([layer, "%.1f" % platform[layer][0], "%.1f" % rules[layer], "%.1f" % resistance_fit[index],
                     "%.1f" % chosen[layer][0], "%.3f" % platform[layer][1], "%.3f" % all_fit[index],
                     "%.3f" % signal_fit[index], spaced_value, "%.3f" % chosen[layer][1]])
    table("Resistance (ohm/um) and capacitance (fF/um) by layer. Fits are least squares of the "
          "extracted net totals over routed length and cuts (resistance) or routed length and pins "
          "(capacitance), over %d nets, %d of them double-spaced clock nets (shown where they have "
          "500 um or more)." % (len(names), spaced.sum()),
          ["Layer", "R setRC", "R rules", "R fit", "R wire_rc", "C setRC", "C fit all", "C fit signal",
           "C fit spaced", "C wire_rc"], rows)
    print("\nCut resistance of the same fit (ohm): " +
          ", ".join("%s %.1f" % (cut, resistance_fit[len(METALS) + index]) for index, cut in enumerate(CUTS)))
    print("Capacitance per pin of the same fits (fF): all %.4f, signal %.4f, spaced %.4f"
          % (all_fit[-1], signal_fit[-1], spaced_fit[-1]))

    # Net totals by class and dominant routed layer
    groups = {}
    for position, net in enumerate(names):
        kind = "signal" if not clock[position] else ("clock, spaced" if spaced[position] else "clock")
        lengths = routed_length[position]
        layer = METALS[int(numpy.argmax(lengths))] if lengths.sum() > 0 else "none"
        for key in [(kind, layer), (kind, "all")]:
            total = groups.setdefault(key, numpy.zeros(7))
            total += [1, before[net][0], after[net][0], extracted[net][0], before[net][1], after[net][1], extracted[net][1]]
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], key[1] == "all", key[1])):
        total = groups[key]
        if total[0] < 10 and key[1] != "all":
            continue
        rows.append([key[0], key[1], "%d" % total[0],
                     "%.2f" % (total[1] / 1000), "%.2f" % (total[2] / 1000), "%.2f" % (total[3] / 1000),
                     "%.2f" % (total[1] / total[3]), "%.2f" % (total[2] / total[3]),
                     "%.0f" % (total[4] / 1000), "%.0f" % (total[5] / 1000), "%.0f" % (total[6] / 1000),
                     "%.2f" % (total[4] / total[6]), "%.2f" % (total[5] / total[6])])
    table("Wire capacitance (pF) and resistance (kohm) summed over nets, by class and dominant routed "
          "layer (groups of 10 nets or more).",
          ["Nets", "Layer", "Count", "C before", "C after", "C extracted", "Before/ext", "After/ext",
           "R before", "R after", "R extracted", "Before/ext", "After/ext"], rows)

    # Timing
    clock_table(out, "", "slow", "Clock arrival (ps) at every register clock pin, slow corner.")
    clock_table(out, "", "fast", "Clock arrival (ps) at every register clock pin, fast corner.")
    slack_table(out, "", ["slow", "fast", "both"], "Worst slack (ps) and failing ends, one corner a session or both together.")
    error_table(out, "", [("setup", "slow"), ("hold", "slow"), ("hold", "fast"), ("hold", "both")],
                "Slack error (ps, estimate less extracted) at every end with under 30 ps extracted.")

    rows = []
    for folder, order in [("extracted_both", "after the SPEF"), ("extracted_sdc_first", "before the SPEF")]:
        figures = summary(os.path.join(out, folder))
        rows.append([order, "%+.1f" % float(figures["setup_wns"]), figures["setup_ends"],
                     "%+.1f" % float(figures["hold_wns"]), figures["hold_ends"]])
    table("Extracted, both corners: the SDC read after or before the SPEF.",
          ["SDC read", "Setup WNS", "Setup ends", "Hold WNS", "Hold ends"], rows)

    # Port budgets of the written SDC
    slack_table(out, "", ["written"], "Worst slack (ps) and failing ends with the global-route stage's SDC, both corners.")
    with open(written_sdc) as handle:
        written = sorted(set(name(pin) for pin in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", handle.read())))
    rows = []
    for view in VIEWS:
        arrivals = {name(key): value for key, value in clocks(os.path.join(out, "%s_slow" % view)).items()}
        for pin in written:
            register = name(pin).rsplit("/", 1)[0]
            clock, late = arrivals[register][0], arrivals[register][1]
            mean = statistics.mean(value[1] for value in arrivals.values() if value[0] == clock)
            rows.append([LABELS[view], clock, register, "%+.1f" % (late - mean)])
    table("Reference registers of the stage SDC's port budgets: late arrival less the mean of the "
          "clock's registers (ps), slow corner.", ["Parasitics", "Clock", "Register", "Offset"], rows)

    if os.path.isdir(os.path.join(out, "check_extracted_slow")):
        clock_table(out, "check_", "slow", "Second build: clock arrival (ps), slow corner.")
        slack_table(out, "check_", ["slow", "both"], "Second build: worst slack (ps) and failing ends.")
        error_table(out, "check_", [("setup", "slow"), ("hold", "slow"), ("hold", "both")],
                    "Second build: slack error (ps) at ends with under 30 ps extracted.")


main()
