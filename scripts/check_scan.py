#!/usr/bin/env python3
"""Trace every scan chain of a stitched database and check its structure, optionally against chains.json."""
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    # The database module only exists inside OpenROAD's own interpreter. A crash there (an unreadable
    # database aborts the tool) leaves no verdict, so it is reported here.
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    try:
        status = subprocess.call(command)
    except OSError as error:
        print(f"FAIL scan check: cannot start openroad ({error})")
        sys.exit(1)
    if status not in (0, 1):
        print(f"FAIL scan check: openroad stopped with status {status}")
        status = 1
    sys.exit(status)

CHAIN_COUNT = 32
CLOCK_PORTS = ("clk_core", "clk_pkt", "clk_line", "clk_reg")
# clk_pkt is synchronous to clk_core, so a flop sampling the other of the two is no synchronizer
CLOCK_GROUPS = {"clk_core": "core", "clk_pkt": "core", "clk_line": "line", "clk_reg": "reg"}
# A synchronized line reset reaches the first stage through the test-mode mux and the reset gating
SYNC_GATES = 3
TRACE_STEPS = 200
SHOWN = 5

failures = []


class ChainError(Exception):
    pass


def check(passed, what, details=()):
    print(("PASS " if passed else "FAIL ") + what)
    for detail in list(details)[:SHOWN]:
        print(f"     {detail}")
    if len(details) > SHOWN:
        print(f"     and {len(details) - SHOWN} more")
    if not passed:
        failures.append(what)


def plain(name):
    return name.replace("\\", "")


def cell_type(inst):
    return re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())


def is_flop(inst):
    return cell_type(inst).startswith("SDFH")


def is_lockup(inst):
    return cell_type(inst).startswith("DLL")


def repeater(inst):
    """Return 0 for a buffer, 1 for an inverter and None for any other cell."""
    kind = cell_type(inst)
    if re.match(r"(BUF|HB)", kind):
        return 0
    if kind.startswith("INV"):
        return 1
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None
            and iterm.getNet().getSigType() not in ("POWER", "GROUND")]


def signal_outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


# Clock ports through buffers, inverters and clock gates
class ClockTracer:
    def __init__(self):
        self.roots = {}

    def root(self, net):
        key = net.getId()
        if key not in self.roots:
            self.roots[key] = self.trace(net)
        return self.roots[key]

    def trace(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        output = driver(net)
        if output is None:
            raise ChainError(f"clock net {plain(net.getName())} has no driver")
        inst = output.getInst()
        inputs = signal_inputs(inst)
        clocks = [iterm for iterm in inputs if iterm.getMTerm().getSigType() == "CLOCK"]
        if len(clocks) == 1:
            return self.root(clocks[0].getNet())
        if len(inputs) == 1 and repeater(inst) is not None:
            return self.root(inputs[0].getNet())
        raise ChainError(f"clock net {plain(net.getName())} is driven by {plain(inst.getName())} ({cell_type(inst)}), "
                         "which is no buffer, inverter or clock gate")

    def of(self, inst):
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            raise ChainError(f"{plain(inst.getName())} has no clock")
        return self.root(clock.getNet())


# Scan path: back from a chain input through buffers and inverters to the cell that feeds it
def source(net):
    inverted = 0
    for _ in range(TRACE_STEPS):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName()), inverted
        output = driver(net)
        if output is None:
            return ("open", plain(net.getName())), inverted
        inst = output.getInst()
        pin = output.getMTerm().getName()
        if is_flop(inst) and pin == "QN":
            return ("flop", plain(inst.getName())), inverted
        if is_lockup(inst) and pin == "Q":
            return ("lockup", plain(inst.getName())), inverted
        inputs = signal_inputs(inst)
        if repeater(inst) is None or len(inputs) != 1:
            return ("unexpected", f"{plain(inst.getName())} ({cell_type(inst)})"), inverted
        inverted ^= repeater(inst)
        net = inputs[0].getNet()
    return ("unexpected", f"a path of more than {TRACE_STEPS} repeaters"), inverted


def trace_chains(block, flops, lockups):
    """Return the traced chains as lists of (kind, name, inverted) with problems found on the way."""
    problems = []
    successors = {}

    def add(pin_net, cell):
        if pin_net is None:
            problems.append(f"{cell[1]} has an open scan input")
            return
        origin, inverted = source(pin_net)
        if origin[0] in ("open", "unexpected"):
            problems.append(f"scan input of {cell[1]} comes from {origin[0]} {origin[1]}")
            return
        if origin[0] == "port" and not re.fullmatch(r"scan_in\[\d+\]", origin[1]):
            problems.append(f"scan input of {cell[1]} comes from port {origin[1]}")
            return
        successors.setdefault(origin, []).append((cell, inverted))

    for name, inst in flops.items():
        add(inst.findITerm("SI").getNet(), ("flop", name))
    for name, inst in lockups.items():
        add(inst.findITerm("D").getNet(), ("lockup", name))
    for index in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_out[{index}]")
        if port is None:
            problems.append(f"no port scan_out[{index}]")
        else:
            add(port.getNet(), ("port", port.getName()))

    for origin, cells in successors.items():
        if len(cells) > 1:
            problems.append(f"{origin[0]} {origin[1]} feeds {len(cells)} chain inputs: "
                            + ", ".join(cell[1] for cell, _ in cells[:3]))

    chains = []
    for index in range(CHAIN_COUNT):
        cells = []
        chains.append(cells)
        if block.findBTerm(f"scan_in[{index}]") is None:
            problems.append(f"no port scan_in[{index}]")
            continue
        current = ("port", f"scan_in[{index}]")
        parity = 0
        while True:
            following = successors.get(current, [])
            if len(following) != 1:
                if not following:
                    problems.append(f"chain {index} stops at {current[0]} {current[1]}")
                break
            (kind, name), inverted = following[0]
            parity ^= inverted
            cells.append((kind, name, parity))
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                break
            if kind == "flop":
                parity ^= 1
            current = (kind, name)
    return chains, problems


# Synchronizer first stages. Flops are named cellN after synthesis, so a first stage is known by the net meta
# of sync_bit and reset_sync on its output, as in the stitching. Synthesis drops that name in the
# synchronizers with a reset, so the shape of a two-flop synchronizer is used as well.
def named_first_stages(flops):
    found = set()
    for name, inst in flops.items():
        net = inst.findITerm("QN").getNet()
        if net is None:
            continue
        names = [net.getName()]
        for iterm in net.getITerms():
            if iterm.isInputSignal() and repeater(iterm.getInst()) is not None:
                names += [output.getName() for output in signal_outputs(iterm.getInst())]
        if any(re.search(r"(^|\.)meta$", plain(each)) for each in names):
            found.add(name)
    return found


def cone(net, forward, limit=None):
    """Flops, ports and other endpoints within SYNC_GATES logic cells of a net, repeaters not counted.
    Going forward the scan path is left out: SI pins, lockup latches and scan_out ports. The search stops
    once more than limit endpoints are found."""
    reached = set()
    queue = [(net, 0)]
    seen = set()
    while queue and (limit is None or len(reached) <= limit):
        net, gates = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            direction = bterm.getIoType()
            if forward and direction == "OUTPUT" and not bterm.getName().startswith("scan_out"):
                reached.add(("port", bterm.getName()))
            elif not forward and direction == "INPUT":
                reached.add(("port", bterm.getName()))
        if forward:
            pins = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        else:
            pins = [iterm for iterm in [driver(net)] if iterm is not None]
        for iterm in pins:
            inst = iterm.getInst()
            if is_flop(inst):
                if not forward or iterm.getMTerm().getName() == "D":
                    reached.add(("flop", plain(inst.getName())))
                continue
            if is_lockup(inst):
                if not forward:
                    reached.add(("lockup", plain(inst.getName())))
                continue
            if inst.getMaster().isBlock() or cell_type(inst).startswith("ICG"):
                reached.add(("cell", plain(inst.getName())))
                continue
            cost = 0 if repeater(inst) is not None else 1
            if gates + cost > SYNC_GATES:
                reached.add(("deep", plain(inst.getName())))
                continue
            nets = signal_outputs(inst) if forward else [pin.getNet() for pin in signal_inputs(inst)]
            queue += [(each, gates + cost) for each in nets]
    return reached


def structural_first_stages(flops, roots):
    """A first stage samples a flop of an asynchronous clock and feeds exactly one flop of its own clock."""
    found = set()
    for name, inst in flops.items():
        net = inst.findITerm("QN").getNet()
        sinks = cone(net, forward=True, limit=1) if net is not None else set()
        if len(sinks) != 1:
            continue
        kind, other = next(iter(sinks))
        if kind != "flop" or roots[other] != roots[name]:
            continue
        group = CLOCK_GROUPS[roots[name]]
        sources = cone(inst.findITerm("D").getNet(), forward=False)
        if any(kind == "flop" and CLOCK_GROUPS[roots[other]] != group for kind, other in sources):
            found.add(name)
    return found


def compare_record(path, chains, roots):
    try:
        record = json.loads(Path(path).read_text())
        entries = sorted(record["chains"], key=lambda entry: entry["index"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"cannot read {path}: {error}"], 0
    problems = []
    if [entry["index"] for entry in entries] != list(range(CHAIN_COUNT)):
        problems.append(f"{path} holds chains {[entry['index'] for entry in entries][:8]}..., not 0 to {CHAIN_COUNT - 1}")
        return problems, 0
    cell_count = 0
    for entry, cells in zip(entries, chains):
        index = entry["index"]
        expected = [(cell["kind"], cell["name"], cell["clock"], bool(cell["inverted"])) for cell in entry["cells"]]
        traced = [(kind, name, roots.get(name), bool(inverted)) for kind, name, inverted in cells if kind != "port"]
        cell_count += len(expected)
        flop_count = sum(1 for cell in traced if cell[0] == "flop")
        if flop_count != entry["flops"]:
            problems.append(f"chain {index}: {flop_count} flops traced, {entry['flops']} recorded")
        mismatch = next((position for position, (got, want) in enumerate(zip(traced, expected)) if got != want), None)
        if mismatch is not None:
            problems.append(f"chain {index} cell {mismatch}: traced {traced[mismatch]}, recorded {expected[mismatch]}")
        elif len(traced) != len(expected):
            problems.append(f"chain {index}: {len(traced)} cells traced, {len(expected)} recorded")
        elif cells and cells[-1][0] == "port" and bool(cells[-1][2]) != bool(entry["output_inverted"]):
            problems.append(f"chain {index}: scan_out inversion differs from the record")
    return problems, cell_count


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_scan.py DATABASE.odb [chains.json]")
    path = sys.argv[1]
    record = sys.argv[2] if len(sys.argv) == 3 else None
    if not Path(path).is_file():
        check(False, f"database: cannot read {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None:
        check(False, f"database: {path} holds no design")
        sys.exit(1)

    flops = {plain(inst.getName()): inst for inst in block.getInsts() if is_flop(inst)}
    lockups = {plain(inst.getName()): inst for inst in block.getInsts() if is_lockup(inst)}
    clocks = ClockTracer()
    roots = {}
    unknown = []
    for name, inst in {**flops, **lockups}.items():
        try:
            roots[name] = clocks.of(inst)
        except ChainError as error:
            unknown.append(str(error))
            continue
        if roots[name] not in CLOCK_PORTS:
            unknown.append(f"{name} is clocked from {roots[name]}")
    check(bool(flops) and not unknown, f"clocks: {len(flops)} scan flops and {len(lockups)} lockup latches "
          f"traced to {', '.join(CLOCK_PORTS)}", unknown)
    if unknown:
        print("SKIP chains, lengths, lockup latches, chain ends and record: the clocks are not known")
        print(f"{len(failures)} failed")
        sys.exit(1)
    counts = {port: sum(1 for name in flops if roots[name] == port) for port in CLOCK_PORTS}
    print("     " + ", ".join(f"{port} {count}" for port, count in counts.items()))

    # Chains and membership
    chains, problems = trace_chains(block, flops, lockups)
    on_chain = [name for cells in chains for kind, name, _ in cells if kind == "flop"]
    repeated = len(on_chain) - len(set(on_chain))
    missing = sorted(set(flops) - set(on_chain))
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    if repeated:
        problems.append(f"{repeated} scan flops on more than one chain")
    latched = {name for cells in chains for kind, name, _ in cells if kind == "lockup"}
    if set(lockups) - latched:
        problems.append(f"{len(set(lockups) - latched)} lockup latches on no chain")
    complete = sum(1 for index, cells in enumerate(chains) if cells and cells[-1][:2] == ("port", f"scan_out[{index}]"))
    check(not problems and complete == CHAIN_COUNT,
          f"chains: {complete} of {CHAIN_COUNT} traced from scan_in to scan_out, "
          f"{len(set(on_chain))} of {len(flops)} scan flops on exactly one", problems)

    # Balance
    lengths = [sum(1 for kind, _, _ in cells if kind == "flop") for cells in chains]
    usual = Counter(lengths).most_common(1)[0][0]
    outliers = sorted((index for index, length in enumerate(lengths) if abs(length - usual) > 1),
                      key=lambda index: -abs(lengths[index] - usual))
    check(max(lengths) - min(lengths) <= 1, f"chain lengths: {min(lengths)} to {max(lengths)} flops",
          [f"chain {index}: {lengths[index]} flops, most chains {usual}" for index in outliers])

    # Lockup latches at every change of clock port, each clocked like the flop that launches into it
    problems = []
    changes = []
    for index, cells in enumerate(chains):
        previous = None
        latch = None
        for kind, name, _ in cells:
            if kind == "lockup":
                if previous is not None and roots[name] != roots[previous]:
                    problems.append(f"chain {index}: {name} is clocked from {roots[name]}, "
                                    f"the flop before it from {roots[previous]}")
                latch = name
            elif kind == "flop":
                if previous is not None and roots[name] != roots[previous]:
                    changes.append(f"{roots[previous]} to {roots[name]}")
                    if latch is None:
                        problems.append(f"chain {index}: {previous} ({roots[previous]}) feeds {name} "
                                        f"({roots[name]}) without a lockup latch")
                previous = name
                latch = None
    placed = sum(1 for cells in chains for kind, _, _ in cells if kind == "lockup")
    check(not problems, f"lockup latches: {placed} on chains, {len(changes)} changes of clock port"
          + (f" ({', '.join(changes)})" if changes else ""), problems)

    # Chain ends
    named = named_first_stages(flops)
    shaped = structural_first_stages(flops, roots)
    first_stages = named | shaped
    problems = []
    for index, cells in enumerate(chains):
        for position, (kind, name, _) in enumerate(cells):
            if kind != "flop" or name not in first_stages:
                continue
            following = cells[position + 1][0] if position + 1 < len(cells) else None
            if following == "port":
                problems.append(f"chain {index} ends at {name}")
            elif following == "lockup":
                problems.append(f"chain {index}: {name} feeds lockup latch {cells[position + 1][1]}")
    ends = sum(1 for cells in chains if len(cells) > 1 and cells[-2][1] in first_stages)
    if not first_stages:
        problems.append("no synchronizer first stage found, so the rule cannot be checked")
    check(not problems, f"chain ends: {ends} of {CHAIN_COUNT} chains end at a synchronizer first stage "
          f"({len(first_stages)} first stages, {len(named)} by the net meta, {len(shaped)} by structure)", problems)

    # Stitching record
    if record is None:
        print("SKIP chain record: no chains.json given")
    else:
        problems, cell_count = compare_record(record, chains, roots)
        if problems:
            check(False, f"chain record: traced order differs from {record} ({len(problems)} found)", problems)
        else:
            check(True, f"chain record: traced order matches {record} ({cell_count} cells)")

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


try:
    main()
except ChainError as error:
    print(f"FAIL scan check: {error}")
    sys.exit(1)
except Exception as error:
    print(f"FAIL scan check: {type(error).__name__}: {error}")
    sys.exit(1)
