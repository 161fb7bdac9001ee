# ----------------------------------------------------------------------------
# latency_gate.py    bank-pin to east-port latency from RTL and netlist traces
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

LATENCY_LIMIT = 12
INPUT_BITS = 232
STAMP_MODULO = 32
BANKS = 8
BANK_MACROS = [f"u_bank_{bank}.u_ram" for bank in range(BANKS)]
REGISTER_FILES = ["u_box_store.u_ram", "u_kept_store.u_ram"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

LINE_FORMS = {
    "I": re.compile(r"^I (\d+) ([0-9a-f]{58})$"),
    "B": re.compile(r"^B (\d+) ([0-7]) ([01xz]) ([01xz]) ([0-9a-fxzXZ]{2})$"),
    "P": re.compile(r"^P (\d+) ([01xz]) ([01xz]) ([01xz]) ([01xz]) ([0-9a-fxzXZ]{16})$"),
    "S": re.compile(r"^S (\d+) ([01xz]) ([01xz]) ([01xz]) ([0-9a-fxzXZ]{2})$"),
    "N": re.compile(r"^N (\d+) (\d+) (\d+) (\d+) (\d+) ([01]) ([01]) ([0-9a-f]{2}) ([0-9a-f]{16})$"),
    "E": re.compile(r"^E (\d+)$"),
    "ERROR": re.compile(r"^ERROR (.*)$"),
}


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------

class Trace:
    def __init__(self, path, kinds):
        self.path = path
        self.lines = defaultdict(list)
        self.end = None
        try:
            handle = open(path)
        except OSError as error:
            raise TraceError(f"{path} unreadable: {error.strerror}")
        with handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                kind = text.split(" ", 1)[0]
                form = LINE_FORMS.get(kind) if kind in kinds else None
                match = form.match(text) if form else None
                if match is None:
                    raise TraceError(f"{path}:{number}: unparsed line '{text[:80]}'")
                if kind == "E":
                    if self.end is not None:
                        raise TraceError(f"{path}:{number}: second end line")
                    self.end = int(match.group(1))
                else:
                    self.lines[kind].append((number, text, match.groups()))
        if self.end is None:
            raise TraceError(f"{path} has no end line, so the run did not finish")

    def window(self, kind, first, last):
        return [(text, groups) for _, text, groups in self.lines[kind]
                if first <= int(groups[0]) <= last]


def reset_release(trace):
    for _, _, (cycle, value) in trace.lines["I"]:
        if int(value, 16) >> (INPUT_BITS - 1) & 1:
            return int(cycle)
    raise TraceError(f"{trace.path}: rst_n never rises")


def status_changes(trace, first, last):
    state = None
    changes = []
    for _, text, groups in trace.lines["S"]:
        cycle = int(groups[0])
        value = " ".join(groups[1:])
        if cycle <= first:
            state = value
        elif cycle <= last:
            changes.append(f"S {cycle} {value}")
    if state is None:
        raise TraceError(f"{trace.path}: no port status at cycle {first}")
    return [f"S {first} {state}"] + changes


def reads_by_cycle(trace, first, last):
    reads = defaultdict(dict)
    for _, groups in trace.window("B", first, last):
        cycle, bank, enable, write, address = groups
        if enable == "1" and write == "0":
            reads[int(cycle)][int(bank)] = address
    return reads


def beat_starts(trace, first, last):
    beats = {}
    previous = None
    for _, groups in trace.window("P", first, last):
        cycle = int(groups[0])
        valid, ready = groups[1], groups[2]
        fresh = previous is None or previous[0] != cycle - 1 or previous[1] == "1"
        if valid == "1" and fresh:
            beats[cycle] = " ".join(groups[3:])
        previous = (cycle, ready)
    return beats


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def write_stimulus(arguments):
    trace = Trace(arguments.trace, {"I", "B", "P", "S", "N", "E", "ERROR"})
    if trace.lines["ERROR"]:
        for _, text, _ in trace.lines["ERROR"][:5]:
            print(f"latency_gate: {arguments.trace}: {text}")
        return 1
    last = trace.end if arguments.cycles is None else min(arguments.cycles, trace.end)
    with open(arguments.out, "w") as out:
        for _, _, (cycle, value) in trace.lines["I"]:
            if int(cycle) <= last:
                out.write(f"{cycle} {value}\n")
    with open(arguments.plusargs, "w") as out:
        out.write(f"+cycles={last}\n")
    print(f"latency_gate: stimulus of {last} cycles, {len(trace.lines['I'])} input changes")
    return 0


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?\);\s*$", re.M | re.S)


def prepare_netlist(arguments):
    text = open(arguments.netlist).read()
    if not re.search(r"^module\s+erigeron_roi\b", text, re.M):
        print(f"latency_gate: {arguments.netlist} has no module erigeron_roi")
        return 1

    # Taps, fillers and decaps have no function and no model
    removed = Counter()

    def keep(match):
        if PHYSICAL.match(match.group(1)):
            removed[match.group(1)] += 1
            return ""
        return match.group(0)

    text = INSTANCE.sub(keep, text)

    masters = {name.replace("\\", ""): master for master, name in
               re.findall(r"^\s*(fakeram_256x64|fakeregfile_64x64)\s+(\\\S+|\S+)\s*\(", text, re.M)}
    missing = [name for name in BANK_MACROS if masters.get(name) != "fakeram_256x64"]
    missing += [name for name in REGISTER_FILES if masters.get(name) != "fakeregfile_64x64"]
    if missing:
        print(f"latency_gate: {arguments.netlist} lacks the macro instances {' '.join(missing)}")
        return 1

    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"latency_gate: netlist written, {sum(removed.values())} physical cells left out")
    return 0


# One output port is cut from its driver and fed through one more flop, so the port shows
# every value one cycle late while the logic inside is unchanged.
def delay_port(arguments):
    text = open(arguments.netlist).read()
    port = arguments.port
    early = f"{port}_latency_early"
    late = f"{port}_latency_late_n"
    declaration = re.compile(rf"^(\s*output\s+{re.escape(port)}\s*;)$", re.M)
    if not declaration.search(text):
        print(f"latency_gate: {arguments.netlist} has no one-bit output {port}")
        return 1
    text, connections = re.subn(rf"\(\s*{re.escape(port)}\s*\)", f"({early})", text)
    if connections == 0:
        print(f"latency_gate: nothing drives {port} in {arguments.netlist}")
        return 1
    text = declaration.sub(rf"\1\n wire {early};\n wire {late};", text, count=1)
    cells = (f" DFFHQNx1_ASAP7_75t_R latency_bad_flop (.CLK(clk), .D({early}), .QN({late}));\n"
             f" INVx1_ASAP7_75t_R latency_bad_inverter (.A({late}), .Y({port}));\n")
    text = re.sub(r"^endmodule", cells + "endmodule", text, count=1, flags=re.M)
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"latency_gate: {port} delayed by one flop, {connections} connection moved")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def verdict(arguments):
    failures = []
    rtl = Trace(arguments.rtl, {"I", "B", "P", "S", "N", "E", "ERROR"})
    gate = Trace(arguments.gate, {"B", "P", "S", "E"})
    for _, text, _ in rtl.lines["ERROR"]:
        failures.append(f"rtl: {text}")

    first = reset_release(rtl)
    last = rtl.end if arguments.cycles is None else min(arguments.cycles, rtl.end)
    if gate.end != last:
        failures.append(f"run: the netlist run ended at cycle {gate.end}, the window at {last}")
    cut = "" if last == rtl.end else f" (cut from {rtl.end})"
    print(f"latency_gate: {arguments.name}, cycles {first} to {last}{cut} compared")

    # Event streams
    streams = {
        "bank": ([text for text, _ in rtl.window("B", first, last)],
                 [text for text, _ in gate.window("B", first, last)]),
        "east": ([text for text, _ in rtl.window("P", first, last)],
                 [text for text, _ in gate.window("P", first, last)]),
        "status": (status_changes(rtl, first, last), status_changes(gate, first, last)),
    }
    print(f"{'events':<8} {'rtl':>8} {'netlist':>8}  first difference")
    for name, (expected, actual) in streams.items():
        position = next((index for index, (left, right) in enumerate(zip(expected, actual)) if left != right),
                        None)
        if position is None and len(expected) != len(actual):
            position = min(len(expected), len(actual))
        if position is None:
            note = "none"
        else:
            left = expected[position] if position < len(expected) else "(none)"
            right = actual[position] if position < len(actual) else "(none)"
            note = f"event {position}: rtl '{left}', netlist '{right}'"
            failures.append(f"{name}: {note}")
        print(f"{name:<8} {len(expected):>8} {len(actual):>8}  {note}")

    # Bins on the RTL trace
    rtl_reads = reads_by_cycle(rtl, first, last)
    rtl_read_order = {cycle: index for index, cycle in enumerate(sorted(rtl_reads))}
    rtl_beats = beat_starts(rtl, first, last)
    rtl_beat_order = {cycle: index for index, cycle in enumerate(sorted(rtl_beats))}
    gate_reads = reads_by_cycle(gate, first, last)
    gate_read_cycles = sorted(gate_reads)
    gate_beats = beat_starts(gate, first, last)
    gate_beat_cycles = sorted(gate_beats)

    counts = Counter()
    rtl_latency = Counter()
    gate_latency = Counter()
    waited_latency = Counter()
    worst = None
    for _, text, groups in rtl.lines["N"]:
        issue_cycle, bin_cycle, issue_time, stamp, time_now = (int(value) for value in groups[:5])
        waited, arriving = groups[5] == "1", groups[6] == "1"
        need, addresses = int(groups[7], 16), groups[8]
        read_cycle, beat_cycle = issue_cycle + 1, bin_cycle + 1
        if beat_cycle > last or read_cycle < first:
            continue
        counts["traced"] += 1
        if stamp != issue_time:
            failures.append(f"rtl: bin at cycle {bin_cycle} has stamp {stamp}, its first-row issue time {issue_time}")
            continue
        if waited:
            counts["waited"] += 1
            waited_latency[bin_cycle - issue_cycle] += 1
            continue
        if not arriving:
            counts["queued"] += 1
            continue
        counts["checked"] += 1

        # The assertion's figure and the cycle count must agree
        latency = bin_cycle - issue_cycle
        if (time_now - stamp) % STAMP_MODULO != latency:
            failures.append(f"rtl: bin at cycle {bin_cycle} took {latency} cycles, its stamps differ by "
                            f"{(time_now - stamp) % STAMP_MODULO}")
        rtl_latency[latency] += 1

        # First-sample reads at the macro pins, and the fresh beat at the east port
        expected = {bank: addresses[2 * (BANKS - 1 - bank):2 * (BANKS - bank)]
                    for bank in range(BANKS) if need >> bank & 1}
        if not expected or any(rtl_reads.get(read_cycle, {}).get(bank) != address
                               for bank, address in expected.items()):
            failures.append(f"rtl: first-sample reads of the bin at cycle {bin_cycle} not at the pins in cycle "
                            f"{read_cycle}")
            continue
        if beat_cycle not in rtl_beats:
            failures.append(f"rtl: no fresh east-port beat in cycle {beat_cycle}")
            continue

        # The same read and beat, counted in order, on the netlist
        read_index, beat_index = rtl_read_order[read_cycle], rtl_beat_order[beat_cycle]
        if read_index >= len(gate_read_cycles) or beat_index >= len(gate_beat_cycles):
            failures.append(f"netlist: read {read_index} or beat {beat_index} of the bin at cycle {bin_cycle} "
                            f"never came")
            continue
        gate_read, gate_beat = gate_read_cycles[read_index], gate_beat_cycles[beat_index]
        if any(gate_reads[gate_read].get(bank) != address for bank, address in expected.items()):
            failures.append(f"netlist: read {read_index} in cycle {gate_read} differs from the RTL read in cycle "
                            f"{read_cycle}")
            continue
        if gate_beats[gate_beat] != rtl_beats[beat_cycle]:
            failures.append(f"netlist: beat {beat_index} in cycle {gate_beat} differs from the RTL beat in cycle "
                            f"{beat_cycle}")
            continue
        measured = gate_beat - gate_read
        gate_latency[measured] += 1
        if worst is None or measured > worst[0]:
            worst = (measured, gate_read, gate_beat)

    print(f"bins     {counts['traced']} traced, {counts['checked']} checked by the assertion, "
          f"{counts['waited']} waited, {counts['queued']} queued behind the output register")
    print(f"rtl      latency in cycles (bins): "
          f"{', '.join(f'{key} ({value})' for key, value in sorted(rtl_latency.items())) or 'none'}")
    print(f"netlist  latency in cycles (bins): "
          f"{', '.join(f'{key} ({value})' for key, value in sorted(gate_latency.items())) or 'none'}")
    if waited_latency:
        print(f"waited   latency in cycles (bins), not checked: "
              f"{', '.join(f'{key} ({value})' for key, value in sorted(waited_latency.items()))}")
    if worst is None:
        failures.append("bins: no bin measured on the netlist")
    else:
        print(f"worst    {worst[0]} cycles on the netlist, pins read in cycle {worst[1]}, beat in cycle {worst[2]}, "
              f"limit {LATENCY_LIMIT}")
        if worst[0] > LATENCY_LIMIT:
            failures.append(f"latency: {worst[0]} cycles over the limit of {LATENCY_LIMIT}")
        if sum(gate_latency.values()) != counts["checked"]:
            failures.append(f"bins: {sum(gate_latency.values())} of {counts['checked']} measured on the netlist")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("LATENCY GATE FAIL" if failures else "LATENCY GATE PASS")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="latency_gate.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stimulus")
    command.add_argument("trace")
    command.add_argument("--out", required=True)
    command.add_argument("--plusargs", required=True)
    command.add_argument("--cycles", type=int)
    command.set_defaults(run=write_stimulus)

    command = commands.add_parser("netlist")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=prepare_netlist)

    command = commands.add_parser("delay-port")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--port", default="pool_tvalid")
    command.set_defaults(run=delay_port)

    command = commands.add_parser("verdict")
    command.add_argument("rtl")
    command.add_argument("gate")
    command.add_argument("--name", default="run")
    command.add_argument("--cycles", type=int)
    command.set_defaults(run=verdict)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except TraceError as error:
        print(f"latency_gate: {error}")
        print("LATENCY GATE FAIL")
        return 2
    except OSError as error:
        print(f"latency_gate: {error.filename}: {error.strerror}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
