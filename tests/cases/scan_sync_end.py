# Bad input for scripts/check_scan.py: the first stage of a synchronizer into clk_core changes places
# with the last flop of another chain, so that chain ends at the synchronizer. The stage is picked by its
# shape, with the clocks taken from chains.json: its D gate samples a clk_line flop, and its output goes
# to exactly one clk_core flop, directly or through up to two gates. Run as:
# openroad -python scan_sync_end.py IN.odb chains.json OUT.odb
import json
import re
import sys

import odb

source, record, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
chains = json.load(open(record))["chains"]
clock = {cell["name"]: cell["clock"] for chain in chains for cell in chain["cells"]}


def clock_of(inst):
    return clock.get(inst.getName().replace("\\", ""))


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if outputs else None


def through_repeaters(net):
    output = driver(net)
    while output is not None and re.match(r"(BUF|INV|HB)", output.getInst().getMaster().getName()):
        net = output.getInst().findITerm("A").getNet()
        output = driver(net)
    return output


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"]


def is_first_stage(inst):
    if clock_of(inst) != "clk_core":
        return False
    gate = driver(inst.findITerm("D").getNet())
    if gate is None:
        return False
    samples_line = False
    for iterm in gate.getInst().getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            origin = through_repeaters(iterm.getNet())
            samples_line |= origin is not None and clock_of(origin.getInst()) == "clk_line"
    if not samples_line:
        return False
    following = loads(inst.findITerm("QN").getNet())
    for gates in range(3):
        if len(following) != 1:
            return False
        if following[0].getMTerm().getName() == "D":
            return clock_of(following[0].getInst()) == "clk_core"
        captures = [iterm.getNet() for iterm in following[0].getInst().getITerms()
                    if iterm.isOutputSignal() and iterm.getNet() is not None]
        following = [iterm for net in captures for iterm in loads(net)]
    return False


def chain_input(cells, position, index):
    """The pin that takes the chain from the cell at position: the next SI or D, or the scan_out path."""
    if position + 1 < len(cells):
        following = insts[cells[position + 1]["name"]]
        return following.findITerm("SI" if cells[position + 1]["kind"] == "flop" else "D")
    port = block.findBTerm(f"scan_out[{index}]")
    output = driver(port.getNet())
    return output.getInst().findITerm("A")


def first_pin(pin, net):
    """Walk back from a chain input through repeaters to the pin that sits on net."""
    while pin.getNet() != net:
        pin = driver(pin.getNet()).getInst().findITerm("A")
    return pin


def private_path(cells, position, index):
    """True when the repeaters between the cell at position and the next chain input drive nothing else,
    so that the swap moves the chain alone. A slew buffer shared with functional loads would move those
    loads too, and the planted stage would then have more than one capture flop."""
    net = insts[cells[position]["name"]].findITerm("QN").getNet()
    pin = chain_input(cells, position, index)
    while pin.getNet() != net:
        sinks = [iterm for iterm in pin.getNet().getITerms() if iterm.isInputSignal()]
        if len(sinks) + len(list(pin.getNet().getBTerms())) != 1:
            return False
        pin = driver(pin.getNet()).getInst().findITerm("A")
    return True


stage = None
for chain in chains:
    for position, cell in enumerate(chain["cells"][:-1]):
        if (cell["kind"] == "flop" and is_first_stage(insts[cell["name"]])
                and private_path(chain["cells"], position, chain["index"])):
            stage = (chain, position)
            break
    if stage:
        break
ender = next(chain for chain in chains if chain is not stage[0] and chain["cells"][-1]["clock"] == "clk_core"
             and chain["cells"][-2]["kind"] == "flop"
             and private_path(chain["cells"], len(chain["cells"]) - 1, chain["index"]))
last = (ender, len(ender["cells"]) - 1)

# Swap the scan inputs, then the pins that carry each flop's output on along its chain
moved = []
for chain, position in (stage, last):
    inst = insts[chain["cells"][position]["name"]]
    net = inst.findITerm("QN").getNet()
    moved.append((inst, first_pin(chain_input(chain["cells"], position, chain["index"]), net)))
(first, first_out), (second, second_out) = moved
first_in, second_in = first.findITerm("SI"), second.findITerm("SI")
first_net, second_net = first_in.getNet(), second_in.getNet()
for pin, net in ((first_in, second_net), (second_in, first_net),
                 (first_out, second.findITerm("QN").getNet()), (second_out, first.findITerm("QN").getNet())):
    pin.disconnect()
    pin.connect(net)
print(f"{stage[0]['cells'][stage[1]]['name']} now ends chain {ender['index']}")
odb.write_db(db, target)
