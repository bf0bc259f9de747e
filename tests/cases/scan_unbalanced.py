# Bad input for scripts/check_scan.py: chains 5 and 20 exchange their tails, so that one chain loses 200
# flops to the other. Two SI nets are swapped, and so are the inputs of the two scan_out buffers, which keeps
# each chain ending at its own scan_out. Run as:
# openroad -python scan_unbalanced.py IN.odb chains.json OUT.odb
import json
import sys

import odb

source, record, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
chains = {chain["index"]: [cell["name"] for cell in chain["cells"] if cell["kind"] == "flop"]
          for chain in json.load(open(record))["chains"]}


def swap(first, second):
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)


def output_buffer(index):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    return next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())


swap(insts[chains[5][100]].findITerm("SI"), insts[chains[20][300]].findITerm("SI"))
swap(output_buffer(5).findITerm("A"), output_buffer(20).findITerm("A"))
print(f"swapped the scan inputs of {chains[5][100]} and {chains[20][300]} and the scan_out 5 and 20 buffers")
odb.write_db(db, target)
