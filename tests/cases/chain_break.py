# ----------------------------------------------------------------------------
# chain_break.py    placed database copy with one scan chain forked
# ----------------------------------------------------------------------------
# Run under openroad -python. The scan input of a flop in the middle of the chain is moved onto
# the net that feeds its predecessor's scan input, so two flops share one scan hop and the chain
# no longer reaches its scan_out port along one path. check_floorplan must fail scan:chains on it.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("broken")
parser.add_argument("--chain", type=int, default=5)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()

loads = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        net = inst.findITerm("SI").getNet()
        if net is not None:
            loads.setdefault(net.getName(), []).append(inst)

# Walk the chain over hops that are plain nets (one SI load) and take the middle of that run
order = []
net = block.findBTerm(f"scan_in[{arguments.chain}]").getNet()
for _ in range(100000):
    buffers = [i for i in net.getITerms() if i.isInputSignal() and i.getInst().getMaster().getName().startswith("BUF")]
    if net.getName() not in loads and len(buffers) == 1:
        net = buffers[0].getInst().findITerm("Y").getNet()
        continue
    if len(loads.get(net.getName(), [])) != 1:
        break
    order.append(loads[net.getName()][0])
    net = order[-1].findITerm("QN").getNet()
if len(order) < 4:
    sys.exit(f"chain_break: chain {arguments.chain} has only {len(order)} flops on plain hops")

middle = len(order) // 2
victim, predecessor = order[middle], order[middle - 1]
wrong = predecessor.findITerm("SI").getNet()
pin = victim.findITerm("SI")
pin.disconnect()
pin.connect(wrong)
odb.write_db(db, arguments.broken)
print(f"chain_break: chain {arguments.chain} stage {middle} ({victim.getName()}) SI moved to {wrong.getName()}, "
      f"the net of stage {middle - 1}")
