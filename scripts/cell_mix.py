#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_mix.py    gated-flop share and SLVT share of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ============================================================================
# Cell classes of the ASAP7 library
# ============================================================================

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICGx")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILLERxp)")
SLVT = re.compile(r"_SL$")

GATED_MIN_PCT = 90.0
SLVT_MAX_PCT = 35.0


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+([^\s(;]+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise SystemExit(f"error: module {top} not found in {path}")
    body = modules[top]

    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("("):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if words[0] == "assign":
            target, source = [part.strip() for part in words[1].split("=", 1)]
            aliases[target] = source
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"error: unparsed statement in {path}: {statement[:80]}")
        cell, name, pins_text = match.groups()
        if cell in modules:
            raise SystemExit(f"error: {path} is hierarchical ({cell}); give a flat netlist")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins_text, flags=re.S):
            pins[pin.group(1)] = pin.group(2)
        instances.append((cell, name, pins))
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="erigeron_roi")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist, args.top)

    # drivers of nets
    outputs = ("Y", "GCLK", "QN", "Q", "CON", "SN")
    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (cell, name, pins)

    def source_of(net, depth=0):
        while net in aliases:
            net = aliases[net]
        if depth > 64:
            raise SystemExit(f"error: clock trace too deep at {net}")
        if net not in driver:
            return "port"
        cell, name, pins = driver[net]
        if CLOCK_GATE.match(cell):
            return "gate"
        if PASS_THROUGH.match(cell):
            return source_of(pins.get("A", ""), depth + 1)
        return "logic"

    flops = 0
    gated = 0
    cells = 0
    slvt = 0
    ungated_names = []
    for cell, name, pins in instances:
        if PHYSICAL.match(cell) or cell.startswith("fake"):
            continue
        cells += 1
        if SLVT.search(cell):
            slvt += 1
        if FLOP.match(cell):
            flops += 1
            if "CLK" not in pins:
                raise SystemExit(f"error: flop {name} ({cell}) has no CLK connection")
            if source_of(pins["CLK"]) == "gate":
                gated += 1
            else:
                ungated_names.append(name)

    if cells == 0 or flops == 0:
        raise SystemExit(f"error: no cells or no flops read from {args.netlist}")

    gated_pct = 100.0 * gated / flops
    slvt_pct = 100.0 * slvt / cells
    print(f"cells            {cells}")
    print(f"flops            {flops}")
    print(f"gated_flops      {gated}")
    print(f"gated_flops_pct  {gated_pct:.2f}   (at least {GATED_MIN_PCT})")
    print(f"slvt_cells       {slvt}")
    print(f"slvt_cells_pct   {slvt_pct:.2f}   (at most {SLVT_MAX_PCT})")
    for name in ungated_names[:20]:
        print(f"ungated          {name}")

    failed = False
    if gated_pct < GATED_MIN_PCT:
        print("FAIL gated_flops_pct")
        failed = True
    if slvt_pct > SLVT_MAX_PCT:
        print("FAIL slvt_cells_pct")
        failed = True
    if failed:
        sys.exit(1)
    print("PASS cell_mix")


if __name__ == "__main__":
    main()
