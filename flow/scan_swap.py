import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
scan_master = db.findMaster(os.environ["SCAN_FLOP"])

scan_enable = block.findBTerm("scan_en")
enable_net = scan_enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, "scan_en")
    scan_enable.connect(enable_net)

# every plain flop gets its scan twin under the same name; the asynchronous
# flops of the reset synchronizers have none and stay off the chains
swapped = 0
kept = 0
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    if master.startswith("DFFASRHQN"):
        kept += 1
        continue
    if not master.startswith("DFFHQN"):
        continue
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    inst.rename(name + "_plain")
    twin = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(enable_net)
    odb.dbInst_destroy(inst)
    swapped += 1

print(f"{swapped} flops swapped to {scan_master.getName()}, {kept} asynchronous flops kept")
odb.write_db(db, target)
