# ----------------------------------------------------------------------------
# scan_break.py    netlist copy with one scan chain broken
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("broken")
parser.add_argument("--chain", type=int, default=5)
arguments = parser.parse_args()

netlist = scan_shift.Netlist(arguments.netlist)
flops, _, fault = scan_shift.trace_chain(netlist, arguments.chain, 100000)
if fault is not None or len(flops) < 4:
    raise SystemExit(f"scan_break: chain {arguments.chain} does not trace cleanly ({fault})")

# The middle flop's scan input is moved onto the net of its predecessor's scan input, so the
# predecessor drops out and the chain shifts one stage short.
text = open(arguments.netlist).read()


def statement(name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\S+\s+" + escaped + r"\s*\((.*?)\);", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"scan_break: no instance {name}")
    return match


middle = len(flops) // 2
victim = statement(flops[middle])
wrong_net = re.search(r"\.SI\(([^()]*)\)", statement(flops[middle - 1]).group(1)).group(1)
old_pins = victim.group(1)
new_pins, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({wrong_net})", old_pins)
if count != 1:
    raise SystemExit(f"scan_break: {flops[middle]} has {count} SI connections")
start, end = victim.span(1)
open(arguments.broken, "w").write(text[:start] + new_pins + text[end:])
print(f"scan_break: chain {arguments.chain} stage {middle} ({flops[middle]}) SI moved to {wrong_net.strip()}, "
      f"the net of stage {middle - 1}")
