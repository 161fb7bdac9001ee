# ----------------------------------------------------------------------------
# scan_shift.py    scan chain trace and shift verdict of a netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
BITS_BEYOND_CHAIN = 100


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        top = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if top is None:
            raise SystemExit(f"scan_shift: no module in {path}")
        self.name = top.group(1)
        body = top.group(3)

        self.ports = {}
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
            self.ports[plain(name)] = (direction, msb, lsb)

        self.parent = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.join(plain(left), plain(right))

        self.master = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
        for master, name, connections in statement.findall(body):
            if master in ("input", "output", "wire", "assign", "inout"):
                continue
            name = plain(name)
            self.master[name] = master
            pins = {}
            for pin, net in connection.findall(connections):
                if net.strip():
                    pins[pin] = self.find(plain(net))
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def is_output(master, pin):
        if SCAN_FLOP.match(master):
            return pin in ("Q", "QN")
        if PASS_THROUGH.match(master):
            return pin == "Y"
        if CLOCK_GATE.match(master):
            return pin == "GCLK"
        if master.startswith("TIE"):
            return pin in ("H", "L")
        if master.startswith("fake"):
            return pin.startswith("rd_out") or pin.startswith("r0_rd_out")
        return pin in ("Y", "Q", "QN", "CON", "SN", "GCLK")

    def port_bits(self, name):
        if name not in self.ports:
            return []
        _, msb, lsb = self.ports[name]
        if msb == "":
            return [name]
        low, high = sorted((int(msb), int(lsb)))
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]

    # Scan inputs and ports reached from a net through buffers and inverters
    def reach(self, net):
        found = []
        frontier = [(self.find(net), 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in self.port_members(current):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for inst, pin in self.loads.get(current, []):
                master = self.master[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif PASS_THROUGH.match(master) and pin == "A" and "Y" in self.pins[inst]:
                    step = 1 if INVERTING.match(master) else 0
                    frontier.append((self.pins[inst]["Y"], inversions + step))
        return found

    def port_members(self, net):
        if not hasattr(self, "_port_nets"):
            self._port_nets = {}
            for name, (direction, _, _) in self.ports.items():
                if direction == "output":
                    for bit in self.port_bits(name):
                        self._port_nets.setdefault(self.find(bit), []).append(bit)
        return self._port_nets.get(net, [])

    # The top port that clocks a pin, through buffers, inverters and clock gates
    def clock_port(self, inst):
        net = self.pins[inst].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            inputs = [bit for name, (direction, _, _) in self.ports.items() if direction == "input"
                      for bit in self.port_bits(name) if self.find(bit) == net]
            if inputs:
                return inputs[0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, _ = drivers[0]
            master = self.master[driver]
            if CLOCK_GATE.match(master):
                net = self.pins[driver].get("CLK")
            elif PASS_THROUGH.match(master):
                net = self.pins[driver].get("A")
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chain(netlist, chain, limit):
    scan_out = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        hits = netlist.reach(net)
        flop_hits = [hit for hit in hits if hit[0] == "flop"]
        port_hits = [hit for hit in hits if hit[0] == "port"]
        if len(flop_hits) > 1:
            names = ", ".join(hit[1] for hit in flop_hits[:3])
            return flops, inversions, f"net after stage {len(flops)} feeds {len(flop_hits)} scan inputs ({names})"
        if flop_hits and port_hits:
            return flops, inversions, f"net after stage {len(flops)} feeds a scan input and port {port_hits[0][1]}"
        if port_hits:
            if len(port_hits) > 1 or port_hits[0][1] != scan_out:
                ports = ", ".join(hit[1] for hit in port_hits)
                return flops, inversions, f"ends on {ports}, not {scan_out}"
            if not flops:
                return flops, inversions, "scan_in reaches scan_out without a flop"
            return flops, inversions + port_hits[0][2], None
        if not flop_hits:
            return flops, inversions, f"broken after stage {len(flops)} ({flops[-1] if flops else 'scan_in'})"
        _, flop, path_inversions = flop_hits[0]
        if flop in seen or len(flops) >= limit:
            return flops, inversions, f"loops at {flop}"
        seen.add(flop)
        flops.append(flop)
        pins = netlist.pins[flop]
        if "QN" in pins:
            inversions += path_inversions + 1
            net = pins["QN"]
        elif "Q" in pins:
            inversions += path_inversions
            net = pins["Q"]
        else:
            return flops, inversions, f"{flop} drives nothing"


def read_chain_report(path):
    chains = {}
    current = None
    header = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s*$")
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = header.match(line)
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(plain(line))
        else:
            raise SystemExit(f"scan_shift: {path}:{number}: unparsed line: {line.rstrip()}")
    return chains


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    report = read_chain_report(arguments.chains) if arguments.chains else None
    count = len(inputs)
    problems = []
    if count == 0 or len(outputs) != count:
        problems.append(f"scan ports: {len(inputs)} scan_in and {len(outputs)} scan_out bits")
    if report is not None and sorted(report) != list(range(count)):
        problems.append(f"chain report lists chains {sorted(report)}, netlist has {count} scan_in bits")

    scan_flops = [name for name, master in netlist.master.items() if SCAN_FLOP.match(master)]
    chains = []
    chained = set()
    for chain in range(count):
        flops, inversions, fault = trace_chain(netlist, chain, len(scan_flops) + 1)
        chained.update(flops)
        clocks = sorted({str(netlist.clock_port(flop)) for flop in flops})
        entry = {"chain": chain, "length": len(flops), "inversions": inversions,
                 "clock": clocks[0] if len(clocks) == 1 else "/".join(clocks), "fault": fault,
                 "expected_length": len(flops)}
        if fault is None and len(clocks) != 1:
            entry["fault"] = f"flops on clocks {clocks}"
        if fault is None and entry["clock"] not in ("clk", "ring_clk"):
            entry["fault"] = f"clocked from {entry['clock']}, not from a clock port"
        if report is not None and chain in report:
            listed = report[chain]
            entry["expected_length"] = listed["length"]
            if entry["fault"] is None and [plain(flop) for flop in flops] != listed["flops"]:
                entry["fault"] = f"order differs from the chain report ({len(listed['flops'])} listed)"
            if listed["length"] != len(listed["flops"]):
                entry["fault"] = f"chain report gives length {listed['length']} for {len(listed['flops'])} flops"
        chains.append(entry)

    loose = len(scan_flops) - len(chained)
    if loose:
        problems.append(f"{loose} of {len(scan_flops)} scan flops are on no traced chain")
    result = {"netlist": arguments.netlist, "top": netlist.name, "scan_flops": len(scan_flops),
              "chains": chains, "problems": problems}
    json.dump(result, open(arguments.out, "w"), indent=1)

    # Bench settings: a chain with a broken trace is still shifted, against the report's length
    with open(arguments.plusargs, "w") as handle:
        for entry in chains:
            length = entry["expected_length"]
            invert = (entry["inversions"] + (length - entry["length"])) % 2
            ring = 1 if entry["clock"] == "ring_clk" else 0
            handle.write(f"+length{entry['chain']}={length} +invert{entry['chain']}={invert} "
                         f"+ring{entry['chain']}={ring} +bits{entry['chain']}={length + BITS_BEYOND_CHAIN}\n")
        handle.write(f"+chains={count}\n")
    for entry in chains:
        state = "traced" if entry["fault"] is None else f"TRACE FAULT: {entry['fault']}"
        print(f"trace chain {entry['chain']:2d} {entry['clock']:8s} length {entry['length']:5d} "
              f"inversions {entry['inversions']:5d}  {state}")
    for problem in problems:
        print(f"trace: {problem}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def verdict(arguments):
    traced = json.load(open(arguments.trace))
    results = {}
    finished = False
    line_format = re.compile(r"^SHIFT chain (\d+) length (\d+) bits (\d+) matched (\d+) mismatched (\d+) "
                             r"first_mismatch (-1|\d+)$")
    for line in open(arguments.log):
        line = line.rstrip()
        if line.startswith("SHIFT chain"):
            match = line_format.match(line)
            if match is None:
                raise SystemExit(f"scan_shift: unparsed bench line: {line}")
            chain, length, bits, matched, mismatched = (int(match.group(group)) for group in range(1, 6))
            results[chain] = (length, bits, matched, mismatched, match.group(6))
        elif line == "SHIFT DONE":
            finished = True

    failures = 0
    flops = 0
    for entry in traced["chains"]:
        chain = entry["chain"]
        faults = [entry["fault"]] if entry["fault"] else []
        if chain not in results:
            faults.append("no result from the bench")
            shifted = "not shifted"
        else:
            length, bits, matched, mismatched, first = results[chain]
            shifted = f"{matched} of {bits} bits out after {length} clocks"
            if length != entry["expected_length"] or matched != bits or mismatched:
                faults.append(f"{mismatched} bits wrong, first at bit {first}")
        flops += entry["length"]
        if faults:
            failures += 1
        state = "PASS" if not faults else "FAIL " + "; ".join(faults)
        print(f"chain {chain:2d}  {entry['clock']:8s}  length {entry['length']:5d}  {shifted}  {state}")

    problems = list(traced["problems"])
    if not finished:
        problems.append("the bench did not finish")
    if len(traced["chains"]) == 0:
        problems.append("no chains")
    for problem in problems:
        print(f"FAIL {problem}")
    count = len(traced["chains"])
    if failures or problems:
        print(f"SCAN SHIFT FAIL: {failures} of {count} chains failed, {len(problems)} other faults")
        return 1
    print(f"SCAN SHIFT PASS: {count} chains, {flops} of {traced['scan_flops']} scan flops shifted")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("trace")
    step.add_argument("netlist")
    step.add_argument("--chains", help="chain report of the stitching step")
    step.add_argument("--out", required=True)
    step.add_argument("--plusargs", required=True)
    step = commands.add_parser("verdict")
    step.add_argument("trace")
    step.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace(arguments)
        return 0
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
