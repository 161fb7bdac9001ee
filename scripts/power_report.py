#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py    hand-off power report from the sign-off power runs
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratios import IDLE_LIMIT_PCT, PARTIAL_LIMIT_PCT  # noqa: E402

RUNS = (("workload", "full load"), ("partial", "partial load"), ("idle", "idle"))
SUPPLY_NETS = ("VDD", "VSS")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# ============================================================================
# Instance groups
# ============================================================================

FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICGx")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

GROUPS = (
    ("logic", "logic"),
    ("flops", "flops"),
    ("clock_tree", "clock tree buffers and loads (clk*)"),
    ("balancing", "balancing chains (clkdelay_*)"),
    ("clock_gates", "clock gates (ICG)"),
    ("hold", "hold buffers (hold*)"),
    ("physical", "tap, fill and decap cells"),
)

# Hold repair may find nothing to mend, and fill comes late, so only these groups may be empty
MAY_BE_EMPTY = ("hold", "physical")


def group_of(name, cell):
    if FLOP_CELL.match(cell):
        return "flops"
    if CLOCK_GATE_CELL.match(cell):
        return "clock_gates"
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if name.startswith("clkdelay_"):
        return "balancing"
    if name.startswith("clk"):
        return "clock_tree"
    if re.match(r"hold\d+$", name):
        return "hold"
    return "logic"


# ============================================================================
# Registers for operand isolation
# ============================================================================

# Flops keep their RTL names in the netlist (u_crossbar.slot_neighbor[5]$_DFF_P_). The crossbar's
# neighbor words are named after the output port they drive, slot_neighbor[256 slot + 64 neighbor + 8 lane + bit].
SUFFIX = r"(\[\d+\])?\$\w+$"


def isolation_groups():
    groups = []
    for slot in (0, 1):
        groups.append((f"crossbar slot {slot} neighbor words (horizontal multiplier A)",
                       lambda name, slot=slot: (match := re.match(r"^u_crossbar\.slot_neighbor\[(\d+)\]\$\w+$", name))
                       and int(match[1]) // 256 == slot))
        groups.append((f"crossbar slot {slot} column fractions (horizontal multiplier B)",
                       re.compile(rf"^u_crossbar\.g_slot\[{slot}\]\.g_lane\[\d+\]\.lane_fraction_x{SUFFIX}").match))
    for slot in (0, 1):
        groups.append((f"lerp slot {slot} vertical multiplier inputs",
                       re.compile(rf"^u_lerp_slot_{slot}\.g_lane\[\d+\]\.(top_value|bottom_value|fraction_y_horizontal)"
                                  rf"{SUFFIX}").match))
    for stage in range(1, 7):
        groups.append((f"IoU stage {stage}", re.compile(rf"^u_nms\.u_iou\.[a-z][a-z0-9_]*_{stage}{SUFFIX}").match))
    for stage in range(1, 6):
        extra = "|box_write_address" if stage == 5 else ""
        groups.append((f"box decode stage {stage}",
                       re.compile(rf"^u_box_decode\.([a-z][a-z0-9_]*_{stage}{extra}){SUFFIX}").match))
    return groups


# ============================================================================
# Reading
# ============================================================================

class Missing(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Missing(f"{where}: '{text}' is not finite")
    return value


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path} unreadable ({error})") from None


def check_of(report, name, path):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict):
        raise Missing(f"{path} has no {name} check")
    return check


def figure_of(check, name, path):
    value = check.get("figures", {}).get(name, {})
    value = value.get("value") if isinstance(value, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise Missing(f"{path} lacks the figure {name}")
    return float(value)


def layout_of(report, path):
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if len(layouts) != 1:
        raise Missing(f"{path} names {len(layouts)} databases among its inputs, not one")
    return next(iter(layouts.items()))


def macro_estimates(config_path):
    """[power.macro_mw] and the [[macro]] names, over the configuration and its includes."""
    estimates, macros, pending = {}, set(), [config_path]
    while pending:
        path = pending.pop()
        try:
            with open(path, "rb") as stream:
                data = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Missing(f"{path} unreadable ({error})") from None
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
        estimates |= data.get("power", {}).get("macro_mw", {})
        macros |= {entry["name"] for entry in data.get("macro", []) if "name" in entry}
    if not estimates:
        raise Missing(f"{config_path} and its includes give no [power.macro_mw]")
    return estimates, macros | estimates.keys()


# Power check status as power_ratios.py takes it: a failing pending/* row alone still measured power.
def power_check(report, path):
    check = check_of(report, "power", path)
    status = check.get("status")
    failed = [item for item in check.get("items", []) if item.get("status") != "pass"]
    if status != "pass" and not (status == "fail" and failed and all(item.get("name", "").startswith("pending/") for item in failed)):
        reasons = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in failed) or "no failed item listed"
        raise Missing(f"{path}: the power check is {status}, not pass ({reasons})")
    return check


def read_instances(path, macros):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Missing(f"{path} unreadable ({error})") from None
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise Missing(f"{path}: the header is not {' '.join(TSV_HEADER)}")
    rows = []
    for number_of_line, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TSV_HEADER):
            raise Missing(f"{path} line {number_of_line} unparsed: {line[:100]}")
        name, cell = fields[:2]
        watts = [number(field, f"{path} line {number_of_line}") for field in fields[2:]]
        group = "macro" if cell in macros else group_of(name, cell)
        rows.append((name, cell, group, *watts))
    if not rows:
        raise Missing(f"{path} lists no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{(instance, pin): transitions per second}, from the annotation script that the power check ran."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Missing(f"{path} unreadable ({error}); the activity per pin is not accessible") from None
    rates = {}
    for number_of_line, line in enumerate(lines, 1):
        if not line.strip():
            continue
        # The annotation commands follow the last value.
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Missing(f"{path} line {number_of_line} unparsed: {line[:100]}")
        pin = re.sub(r"\\(.)", r"\1", match[1])
        instance, _, pin_name = pin.rpartition(".")
        rates[(instance, pin_name)] = number(match[2], f"{path} line {number_of_line}")
    else:
        raise Missing(f"{path} ends before its annotation commands, so it may be cut short")
    if not rates:
        raise Missing(f"{path} holds no activity value")
    return rates


def read_cell_mix(netlist):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_mix.py")
    if not os.path.isfile(netlist):
        raise Missing(f"{netlist} (routed netlist) not found")
    result = subprocess.run([sys.executable, script, netlist], capture_output=True, text=True)
    values, limits, verdict = {}, {}, None
    for line in result.stdout.splitlines():
        if match := re.match(r"^(cells|flops|gated_flops|slvt_cells)\s+(\d+)$", line):
            values[match[1]] = int(match[2])
        elif match := re.match(r"^(gated_flops_pct|slvt_cells_pct)\s+(\S+)\s+\((at least|at most) (\S+)\)$", line):
            values[match[1]] = number(match[2], "cell_mix")
            limits[match[1]] = (match[3], number(match[4], "cell_mix"))
        elif line in ("PASS cell_mix", "FAIL gated_flops_pct", "FAIL slvt_cells_pct"):
            verdict = "fail" if line.startswith("FAIL") or verdict == "fail" else "pass"
        elif not line.startswith("ungated "):
            raise Missing(f"cell_mix.py printed an unparsed line: {line[:100]}")
    wanted = ("cells", "flops", "gated_flops", "gated_flops_pct", "slvt_cells", "slvt_cells_pct")
    missing = [name for name in wanted if name not in values]
    if missing or verdict is None:
        raise Missing(f"cell_mix.py on {netlist} gave no {', '.join(missing) or 'verdict'} "
                      f"(exit {result.returncode}: {result.stderr.strip()[:200]})")
    return values, limits


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.sections = 0
        self.missing = []
        self.misses = []

    def add(self, *lines):
        self.lines += lines

    def section(self, title):
        self.sections += 1
        heading = f"{self.sections}. {title}"
        self.add("", heading, "=" * len(heading), "")

    def table(self, header, rows, aligns):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]

        def line(cells):
            return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                             for cell, width, align in zip(cells, widths, aligns)).rstrip()

        rule = "  ".join("=" * width for width in widths)
        self.add(rule, line(header), rule, *(line(row) for row in rows), rule, "")

    def unavailable(self, error):
        self.missing.append(str(error))
        self.add(f"Not available: {error}.", "")


# Below a microwatt three decimals would read as a zero
def milliwatts(watts):
    value = watts * 1e3
    return f"{value:.1e}" if 0 < abs(value) < 0.001 else f"{value:.3f}"


def power_sections(report, runs, estimates):
    report.section("Power by group")
    report.add("The table gives each group's power in mW, from the instance table of each power run.",
               "Macros are the fake SRAM models' Liberty power plus the per-instance estimates of",
               "[power.macro_mw] in the sign-off configuration, so the macro rows and the block total",
               "are estimates. The standard-cell rows are the timer's figures.", "")
    counts = {group: sum(1 for row in runs["workload"]["rows"] if row[2] == group) for group, _ in GROUPS}
    rows = []
    for group, label in GROUPS:
        if counts[group] == 0:
            if group not in MAY_BE_EMPTY:
                raise Missing(f"no instance of the group '{label}' in {runs['workload']['tsv']}")
            rows.append((label, 0, *("none" for _ in RUNS)))
            continue
        rows.append((label, counts[group], *(milliwatts(runs[run]["groups"][group]) for run, _ in RUNS)))
    cells = sum(counts.values())
    rows.append(("standard cells", cells, *(milliwatts(runs[run]["cells"]) for run, _ in RUNS)))
    macro_count = sum(1 for row in runs["workload"]["rows"] if row[2] == "macro")
    rows.append(("macros, Liberty", macro_count, *(milliwatts(runs[run]["groups"]["macro"]) for run, _ in RUNS)))
    rows.append(("macros, estimate", macro_count, *(milliwatts(runs[run]["estimate"]) for run, _ in RUNS)))
    rows.append(("block total", cells + macro_count, *(f"{runs[run]['power_mw']:.3f}" for run, _ in RUNS)))
    report.table(("group", "instances", *(label for _, label in RUNS)), rows, "lrrrr")

    report.add("The macro estimates, added to each instance in every run, are:", "")
    report.table(("macro", "instances", "mW each"),
                 [(name, sum(1 for row in runs["workload"]["rows"] if row[1] == name), f"{value:.3f}")
                  for name, value in sorted(estimates.items())], "lrr")

    report.add("Leakage is part of the figures above. By group, in mW:", "")
    rows = [(label, *(milliwatts(runs[run]["leakage"][group]) for run, _ in RUNS))
            for group, label in (*GROUPS, ("macro", "macros, Liberty")) if counts.get(group, macro_count)]
    report.table(("group", *(label for _, label in RUNS)), rows, "lrrr")


def ratio_section(report, runs):
    report.section("Power ratios")
    report.add("Idle and partial-load standard-cell power are held to a share of full-load standard-cell",
               "power (macros excluded):", "")
    rows = []
    full = runs["workload"]["cells"]
    if full <= 0:
        raise Missing(f"{runs['workload']['tsv']} gives no standard-cell power at full load")
    for run, label, limit in (("partial", "partial load", PARTIAL_LIMIT_PCT), ("idle", "idle", IDLE_LIMIT_PCT)):
        ratio = 100.0 * runs[run]["cells"] / full
        verdict = "pass" if ratio <= limit else "FAIL"
        if verdict != "pass":
            report.misses.append(f"{label} ratio {ratio:.1f}% (limit {limit:.0f}%)")
        rows.append((label, milliwatts(runs[run]["cells"]), milliwatts(full), f"{ratio:.1f}", f"{limit:.0f}", verdict))
    report.table(("run", "cells mW", "full load mW", "ratio %", "limit %", "result"), rows, "lrrrrl")


def cell_mix_section(report, netlist):
    report.section("Cell mix")
    try:
        values, limits = read_cell_mix(netlist)
    except Missing as error:
        report.unavailable(error)
        return
    report.add(f"From scripts/cell_mix.py on the routed netlist of the hand-off views ({netlist}):", "")
    rows = []
    for name, label, count, total in (("gated_flops_pct", "gated flops", "gated_flops", "flops"),
                                      ("slvt_cells_pct", "SLVT cells", "slvt_cells", "cells")):
        words, limit = limits[name]
        met = values[name] >= limit if words == "at least" else values[name] <= limit
        if not met:
            report.misses.append(f"{label} {values[name]:.2f}% ({words} {limit:g}%)")
        rows.append((label, f"{values[count]} of {values[total]}", f"{values[name]:.2f}", f"{words} {limit:g}",
                     "pass" if met else "FAIL"))
    report.table(("share", "count", "%", "limit %", "result"), rows, "lrrll")


def signoff_section(report, path, layout):
    report.section("Whole sign-off run")
    if path is None:
        report.add("No whole sign-off run report was given, so IR drop and slack are not reported here.", "")
        return
    try:
        data = read_json(path)
        name, digest = layout_of(data, path)
        if (name, digest) != layout:
            raise Missing(f"{path} is of {name} ({digest[:12]}), not of the power runs' {layout[0]} ({layout[1][:12]})")
        ir = check_of(data, "ir", path)
        drops = {}
        for item in ir.get("items", []):
            if not item.get("name", "").startswith("drop/"):
                continue
            match = re.match(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+)", item.get("text", ""))
            if not match:
                raise Missing(f"{path}: ir item {item.get('name')} unparsed: {item.get('text', '')[:100]}")
            drops[item["name"][5:]] = (number(match[1], path), number(match[2], path), number(match[3], path), match[4])
        if lacking := [net for net in SUPPLY_NETS if net not in drops]:
            raise Missing(f"{path}: the ir check gives no drop for {', '.join(lacking)} (status {ir.get('status')})")
        slack = check_of(data, "slack", path)
        worst = {}
        for key in slack.get("figures", {}):
            if match := re.match(r"^(setup|hold)_slack_(\w+?)_(\w+)_ns$", key):
                worst[(match[2], match[3], match[1])] = figure_of(slack, key, path)
        if not any(side == "setup" for _, _, side in worst) or not any(side == "hold" for _, _, side in worst):
            raise Missing(f"{path}: the slack check lists no setup or no hold figure (status {slack.get('status')})")
    except Missing as error:
        report.unavailable(error)
        return

    report.add(f"From {path}, verdict {data.get('verdict')}, on the same database as the power runs.", "")
    report.add("Static IR drop at the full-load power:", "")
    rows = []
    for net, (share, limit, drop, where) in sorted(drops.items()):
        if share > limit:
            report.misses.append(f"IR drop {net} {share:.2f}% (limit {limit:g}%)")
        rows.append((net, f"{share:.2f}", f"{drop:.1f}", f"{limit:g}", where, "pass" if share <= limit else "FAIL"))
    report.table(("net", "drop %", "drop mV", "limit %", "worst instance", "result"), rows, "lrrrll")

    report.add("Worst slack of each mode and corner, in ps:", "")
    rows = []
    for mode, corner in sorted({(mode, corner) for mode, corner, _ in worst}):
        values = [worst.get((mode, corner, side)) for side in ("setup", "hold")]
        rows.append((mode, corner, *("n/a" if value is None else f"{value * 1e3:+.1f}" for value in values)))
        if any(value is not None and value < 0 for value in values):
            report.misses.append(f"negative slack in {mode} at {corner}")
    report.table(("mode", "corner", "setup", "hold"), rows, "llrr")
    failed = [item for item in slack.get("items", []) if item.get("status") != "pass"]
    if failed:
        report.add("The slack check's failed items, as the run lists them:", "")
        report.add(*(f"- {item.get('name')}: {item.get('text')}" + (" (pending)" if "pending" in item else "")
                     for item in failed), "")


def isolation_section(report, runs):
    report.section("Operand isolation")
    report.add("Toggles of the Q or QN pin of each register bit, as annotated by each power run",
               "(activity/activity.tcl, transitions per second over the run's window, times the window).",
               "A gated register that is isolated should stay near zero while idle.", "")
    groups = isolation_groups()
    activity = {}
    for run, _ in RUNS:
        try:
            activity[run] = read_activity(runs[run]["activity"])
        except Missing as error:
            report.unavailable(error)
            return
    flops = [(row[0], row[1]) for row in runs["workload"]["rows"] if row[2] == "flops"]
    rows = []
    for label, matches in groups:
        members = [(name, cell) for name, cell in flops if matches(name)]
        if not members:
            raise Missing(f"no flop of '{label}' in {runs['workload']['tsv']}")
        cells = [label, len(members)]
        for run, _ in RUNS:
            total = 0.0
            for name, _cell in members:
                pins = [activity[run][(name, pin)] for pin in ("QN", "Q") if (name, pin) in activity[run]]
                if not pins:
                    raise Missing(f"{runs[run]['activity']} has no Q or QN activity for {name}")
                total += pins[0]
            window = runs[run]["window_ns"] * 1e-9
            cells += [f"{round(total * window):d}", f"{total / len(members) * 1e-6:.2f}"]
        rows.append(cells)
    windows = ", ".join(f"{label} {runs[run]['window_ns']:g} ns" for run, label in RUNS)
    report.add(f"Counts are over each run's window ({windows}).",
               "The rate is the mean per register bit, in millions of transitions per second (at 1 GHz,",
               "1000 would be a toggle in every cycle).", "")
    report.table(("registers", "bits", "full toggles", "full rate", "partial toggles", "partial rate",
                  "idle toggles", "idle rate"), rows, "lrrrrrrr")


def read_run(run, folder, macros, estimates, layout):
    path = os.path.join(folder, "report.json")
    data = read_json(path)
    check = power_check(data, path)
    this_layout = layout_of(data, path)
    if layout and this_layout != layout:
        raise Missing(f"{path} is of {this_layout[0]} ({this_layout[1][:12]}), not of {layout[0]} ({layout[1][:12]})")
    tsv = os.path.join(folder, "power", "instances.tsv")
    rows = read_instances(tsv, macros)
    entry = {"tsv": tsv, "rows": rows, "activity": os.path.join(folder, "activity", "activity.tcl"),
             "layout": this_layout, "power_mw": figure_of(check, "power_mw", path),
             "macro_mw": figure_of(check, "macro_power_mw", path), "window_ns": figure_of(check, "workload_ns", path)}
    entry["groups"] = {group: sum(row[6] for row in rows if row[2] == group) for group, _ in (*GROUPS, ("macro", ""))}
    entry["leakage"] = {group: sum(row[5] for row in rows if row[2] == group) for group, _ in (*GROUPS, ("macro", ""))}
    entry["cells"] = sum(row[6] for row in rows if row[2] != "macro")
    entry["estimate"] = sum(estimates.get(row[1], 0.0) for row in rows if row[2] == "macro") / 1e3
    unknown = sorted({row[1] for row in rows if row[2] == "macro"} - estimates.keys())
    if unknown:
        raise Missing(f"{tsv}: macros {', '.join(unknown)} have no estimate in [power.macro_mw]")

    # The instance table and the figures must be one run's
    listed = 1e3 * (entry["cells"] + entry["groups"]["macro"] + entry["estimate"])
    macro = 1e3 * (entry["groups"]["macro"] + entry["estimate"])
    for name, value, reported in (("power_mw", listed, entry["power_mw"]), ("macro_power_mw", macro, entry["macro_mw"])):
        if not math.isclose(value, reported, rel_tol=1e-4, abs_tol=1e-6):
            raise Missing(f"{tsv} adds up to {value:.4f} mW, but {path} gives {name} {reported:.4f}")
    item = next((item for item in check.get("items", []) if item.get("name") == "total"), {})
    match = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
    if not match:
        raise Missing(f"{path}: the power item 'total' does not name the bench run")
    entry["bench"] = match.groups()
    if not re.search(rf"\b{run}\b", entry["bench"][0]):
        raise Missing(f"{path} is of the bench run {entry['bench'][0]}, which is not the {run} run")
    entry["notes"] = check.get("notes", [])
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="folder of the full-load power run")
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--config", default="signoff/erigeron_roi.toml")
    parser.add_argument("--netlist", required=True, help="routed netlist of the hand-off views, for cell_mix.py")
    parser.add_argument("--signoff-report", help="report.json of the whole sign-off run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folders = {"workload": arguments.workload, "partial": arguments.partial, "idle": arguments.idle}

    report = Report()
    runs, layout = {}, None
    try:
        if len({os.path.realpath(folder) for folder in folders.values()}) != len(folders):
            raise Missing("the three runs must come from three folders")
        estimates, macros = macro_estimates(arguments.config)
        for run, _ in RUNS:
            runs[run] = read_run(run, folders[run], macros, estimates, layout)
            layout = runs[run]["layout"]
    except Missing as error:
        report.missing.append(str(error))

    title = "erigeron_roi power report"
    report.add(".. Generated by scripts/power_report.py from the sign-off power runs; do not edit.", "",
               "=" * len(title), title, "=" * len(title), "")
    body = Report()
    if len(runs) == len(RUNS):
        body.section("Runs")
        body.add(f"Each run is the sign-off power check on {layout[0]} (sha256 {layout[1][:12]}), at corner",
                 f"{runs['workload']['bench'][2]} in mode {runs['workload']['bench'][1]}, with the activity of a bench run"
                 " simulated on the database's netlist:", "")
        body.table(("run", "bench run", "window ns", "folder"),
                   [(label, runs[run]["bench"][0], f"{runs[run]['window_ns']:g}", folders[run]) for run, label in RUNS],
                   "llrl")
        try:
            power_sections(body, runs, estimates)
            ratio_section(body, runs)
        except Missing as error:
            body.unavailable(error)
    else:
        body.add("The power by group, the ratios, the whole run's figures and the toggle counts need all",
                 "three power runs, so they are left out.", "")
    cell_mix_section(body, arguments.netlist)
    if len(runs) == len(RUNS):
        signoff_section(body, arguments.signoff_report, layout)
        try:
            isolation_section(body, runs)
        except Missing as error:
            body.unavailable(error)
        notes = sorted({note for run, _ in RUNS for note in runs[run]["notes"]})
        if notes:
            body.section("Notes of the power check")
            body.add(*(f"- {note}" for note in notes), "")

    missing = report.missing + body.missing
    if missing:
        report.add("INCOMPLETE: this report lacks figures that could not be read:", "")
        report.add(*(f"- {error}" for error in missing), "")
    elif body.misses:
        report.add("Limits missed: " + "; ".join(body.misses) + ".", "")
    else:
        report.add("Every limit in this report is met.", "")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(report.lines + body.lines).rstrip() + "\n")

    for error in missing:
        print(f"ERROR {error}")
    for miss in body.misses:
        print(f"MISS {miss}")
    if missing:
        print(f"POWER REPORT INCOMPLETE: {len(missing)} input(s) missing or unparsed, see {arguments.out}")
        return 2
    if body.misses:
        print(f"POWER REPORT WRITTEN, {len(body.misses)} limit(s) missed: {arguments.out}")
        return 1
    print(f"POWER REPORT WRITTEN: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
