#!/usr/bin/env python3
"""Cell area of flow databases by unit and by class, and the register banks that load under an enable.

usage: area_table.py STAGE=DATABASE.odb ... [--banks STAGE]

Each STAGE names one database, for example synth=build/rla/floorplan/rla.odb (the synthesized netlist
with its macros and taps, before scan), place=build/rla/place/rla.odb and final=build/rla/final/rla.odb.
A cell inserted by a later stage is counted in the unit of the first synthesized cell found upstream of it;
a placement repair buffer in the final database is one whose name the place database also holds.

Classes:
  flops            every flop; 'of which scan' is the area of the scan twin over its plain flop
  feedback mux     for a flop that loads under an enable, the cells whose outputs serve only its D input
                   (the fan-out-free cone of D), when that cone reads the flop's own output
  clock gates      ICG cells
  logic            every other synthesized cell (sizing after synthesis included)
  repair           buffers added by placement repair and port buffering
  later repair     buffers added by repair after placement (global route, ECO)
  hold             hold buffers (repair_timing -hold)
  clock tree       buffers and inverters on clock nets
  scan             scan-in and scan-out buffers and lockup latches
  ties             tie cells
Taps, fillers and macros are reported apart and are not cell area.
"""
import os
import re
import subprocess
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    # The database module only exists inside OpenROAD's own interpreter
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    sys.exit(subprocess.call(command))

UNITS = ["lane_fifo", "distributor", "slice", "page_store", "resequencer", "np_tx", "reg_port", "regs"]
UNIT_PATTERN = re.compile(r"^((g_[a-z_]+\[[0-9]+\]\.)?u_(" + "|".join(UNITS) + r"))\.")
ENABLE_FLOP = re.compile(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_[A-Z0-9]+_")
FLOP_KIND = re.compile(r"\$_([A-Z]+)_[A-Z0-9]+_")
CLASSES = ["flops", "of which scan", "feedback mux", "clock gates", "logic", "repair", "later repair", "hold",
           "scan", "ties", "clock tree"]
CLOCK_PORTS = ["clk_core", "clk_pkt", "clk_line", "clk_reg"]


def usage():
    sys.exit("usage: area_table.py STAGE=DATABASE.odb ... [--banks STAGE]")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"error: cannot read {path}")
    return db.getChip().getBlock()


def clean(name):
    return name.replace("\\", "")


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_inverter_or_buffer(master):
    return master.startswith(("INV", "BUF", "HB"))


class Stage:
    def __init__(self, name, path, earlier_names):
        self.name = name
        self.block = read(path)
        self.dbu = self.block.getDbUnitsPerMicron()
        self.earlier_names = earlier_names
        self.area_of_master = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            self.area_of_master[master.getName()] = self.area(master)
        self.db_masters = {}
        for lib in self.block.getDataBase().getLibs():
            for master in lib.getMasters():
                self.db_masters[master.getName()] = master

    def area(self, master):
        return master.getWidth() * master.getHeight() / self.dbu / self.dbu

    def plain_twin_area(self, master):
        """Area of the plain flop whose scan twin this is (SDFHxN to DFFHQNxN)."""
        name = master.getName()
        match = re.match(r"SDFHx(\d)_ASAP7_75t_(\w+)$", name)
        if not match:
            return None
        twin = self.db_masters.get(f"DFFHQNx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        return None if twin is None else self.area(twin)


def synthesized_unit(name):
    match = UNIT_PATTERN.match(name)
    return match.group(1) if match else None


def unit_key(unit):
    """Lanes and slices are summed over their copies."""
    return re.sub(r"\[[0-9]+\]", "[*]", unit)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def analyse(stage):
    block = stage.block
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    clock_by_domain = defaultdict(float)
    clock_count = defaultdict(int)
    macro_area = 0.0
    tap_area = 0.0
    banks = defaultdict(lambda: [0, 0, 0.0])  # register -> flops, flops with a feedback mux found, mux area
    kind_of = {}
    unit_of = {}

    insts = list(block.getInsts())
    # Synthesized cells carry their unit in their name; the rest belong to the unit upstream of them
    for inst in insts:
        unit_of[inst.getName()] = synthesized_unit(clean(inst.getName()))

    def upstream_unit(inst, depth=0):
        name = inst.getName()
        if unit_of.get(name):
            return unit_of[name]
        if depth > 60:
            return None
        for net in input_nets(inst):
            source = driver(net)
            if source is not None and source.getName() != name:
                found = upstream_unit(source, depth + 1)
                if found:
                    return found
        # Driven from a port or a macro: take a load's unit
        net = output_net(inst)
        if net is not None:
            for iterm in net.getITerms():
                if iterm.isInputSignal() and unit_of.get(iterm.getInst().getName()):
                    return unit_of[iterm.getInst().getName()]
        return None

    def clock_domain(inst, depth=0):
        for net in input_nets(inst):
            for bterm in net.getBTerms():
                if bterm.getName() in CLOCK_PORTS:
                    return bterm.getName()
            source = driver(net)
            if source is not None and depth < 60:
                found = clock_domain(source, depth + 1)
                if found:
                    return found
        return None

    # Feedback multiplexers of enable flops
    mux_cells = {}
    for inst in insts:
        name = clean(inst.getName())
        master = inst.getMaster().getName()
        if not is_flop(master) or not ENABLE_FLOP.search(name):
            continue
        register = re.sub(r"\[[0-9]+\]", "", re.sub(r"\$_.*$", "", name))
        register = unit_key(register) if UNIT_PATTERN.match(register) else register
        bank = banks[register]
        bank[0] += 1
        q_net = inst.findITerm("QN").getNet() if inst.findITerm("QN") else None
        d_term = inst.findITerm("D")
        if q_net is None or d_term is None or d_term.getNet() is None:
            continue
        # The fan-out-free cone of D: every cell whose output serves only this D, through the cone
        cone = {}
        source = driver(d_term.getNet())
        if source is None or is_flop(source.getMaster().getName()) or source.getMaster().isBlock():
            continue
        cone[source.getName()] = source
        grown = True
        while grown and len(cone) < 64:
            grown = False
            for cell in list(cone.values()):
                for net in input_nets(cell):
                    candidate = driver(net)
                    if candidate is None or candidate.getName() in cone:
                        continue
                    candidate_master = candidate.getMaster()
                    if is_flop(candidate_master.getName()) or candidate_master.isBlock() \
                            or candidate_master.getName().startswith(("ICG", "TIE")):
                        continue
                    loads = [i.getInst().getName() for i in net.getITerms() if i.isInputSignal()]
                    if net.getBTerms() or any(load not in cone for load in loads):
                        continue
                    cone[candidate.getName()] = candidate
                    grown = True
        if not any(net.getName() == q_net.getName() for cell in cone.values() for net in input_nets(cell)):
            continue
        bank[1] += 1
        for cell_name, cell in cone.items():
            if cell_name not in mux_cells:
                mux_cells[cell_name] = inst
                bank[2] += stage.area(cell.getMaster())

    for inst in insts:
        master = inst.getMaster()
        master_name = master.getName()
        area = stage.area(master)
        name = clean(inst.getName())
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() == "CORE_WELLTAP":
            tap_area += area
            continue
        if master.getType() == "CORE_SPACER" or master_name.startswith(("FILLER", "DECAP")):
            continue
        unit = unit_of[inst.getName()]
        if master_name.startswith("TIE"):
            kind = "ties"
        elif master_name.startswith("ICG"):
            kind = "clock gates"
        elif is_flop(master_name):
            kind = "flops"
        elif name.startswith(("scan_in_buffer_", "scan_out_buffer_", "scan_lockup_")) or master_name.startswith("DLL"):
            kind = "scan"
        elif name.startswith("hold"):
            kind = "hold"
        elif (output_net(inst) is not None and output_net(inst).getSigType() == "CLOCK") or \
                name.startswith(("clkbuf", "clkload", "clock_", "delaybuf")):
            kind = "clock tree"
        elif inst.getName() in mux_cells:
            kind = "feedback mux"
        elif unit is not None or (stage.earlier_names is None and not is_inverter_or_buffer(master_name)):
            kind = "logic"
        elif stage.earlier_names is None or inst.getName() in stage.earlier_names:
            kind = "repair"
        else:
            kind = "later repair"
        if kind == "clock tree":
            domain = clock_domain(inst) or "unknown"
            clock_by_domain[domain] += area
            clock_count[domain] += 1
            continue
        if unit is None:
            unit = upstream_unit(inst) or "top"
        key = unit_key(unit)
        by_unit[key][kind] += area
        counts[key][kind] += 1
        if kind == "flops":
            twin = stage.plain_twin_area(master)
            if twin is not None:
                by_unit[key]["of which scan"] += area - twin
                counts[key]["of which scan"] += 1
    return by_unit, counts, clock_by_domain, clock_count, macro_area, tap_area, banks, block


def main():
    arguments = sys.argv[1:]
    banks_stage = None
    if "--banks" in arguments:
        index = arguments.index("--banks")
        if index + 1 >= len(arguments):
            usage()
        banks_stage = arguments[index + 1]
        del arguments[index:index + 2]
    if not arguments or any("=" not in a for a in arguments):
        usage()
    earlier = None
    place_names = None
    for argument in arguments:
        stage_name, path = argument.split("=", 1)
        stage = Stage(stage_name, path, earlier)
        by_unit, counts, clocks, clock_count, macro_area, tap_area, banks, block = analyse(stage)
        if stage_name == "place":
            place_names = {inst.getName() for inst in block.getInsts()}
        earlier = place_names
        core = block.getCoreArea()
        core_area = core.dx() * core.dy() / stage.dbu / stage.dbu
        print(f"== {stage_name}: {path}")
        header = f"{'unit':<26}" + "".join(f"{c:>14}" for c in CLASSES[:-1]) + f"{'total':>12}"
        print(header)
        totals = defaultdict(float)
        for unit in sorted(by_unit):
            row = by_unit[unit]
            total = sum(v for k, v in row.items() if k != "of which scan")
            print(f"{unit:<26}" + "".join(f"{row[c]:14.1f}" for c in CLASSES[:-1]) + f"{total:12.1f}")
            for c in CLASSES[:-1]:
                totals[c] += row[c]
        cell_total = sum(v for k, v in totals.items() if k != "of which scan")
        print(f"{'all units':<26}" + "".join(f"{totals[c]:14.1f}" for c in CLASSES[:-1]) + f"{cell_total:12.1f}")
        flop_count = sum(counts[u]["flops"] for u in counts)
        scan_count = sum(counts[u]["of which scan"] for u in counts)
        print(f"flops {flop_count}, of which scan twins {scan_count}")
        for domain in sorted(clocks):
            print(f"clock tree {domain:<10} {clock_count[domain]:6d} cells {clocks[domain]:10.1f} um2")
        clock_total = sum(clocks.values())
        cells = cell_total + clock_total
        print(f"cell area {cells:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, "
              f"core {core_area:.1f} um2, utilization {100.0 * (cells + tap_area + macro_area) / core_area:.2f}%")
        if stage_name == banks_stage:
            print(f"== register banks that load under an enable ({stage_name})")
            print(f"{'register':<64}{'flops':>8}{'with mux':>10}{'mux um2':>10}")
            for register, (flops, found, mux) in sorted(banks.items(), key=lambda item: -item[1][0]):
                print(f"{register:<64}{flops:8d}{found:10d}{mux:10.1f}")
        print()


main()
