#!/usr/bin/env python3
"""Check a placed database (or a DEF) and the flow settings against the floorplan and scan targets."""
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # The database module only exists inside OpenROAD's own interpreter
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    sys.exit(subprocess.call(command))

ROOT = Path(__file__).resolve().parent.parent
UTILIZATION_PCT = 53.0
MONITOR_RING_UM = 10.0
MONITOR_SLICE_SHARE_PCT = 75.0
EDGE_TOLERANCE_UM = 0.1
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}  # R180 is MX and MY together; a quarter turn is refused
PIN_SIDES = {
    "west": [r"lane_\w+", r"clk_line", r"rst_line_n"],
    "east": [r"np_\w+", r"rst_pkt_n"],
    "north": [r"reg_\w+", r"clk_reg", r"rst_reg_n"],
    "south": [r"clk_core", r"clk_pkt", r"rst_core_n", r"scan_\w+", r"test_mode"],
}

failures = []
listed_failures = []
LISTED = set()


def check(passed, what, item=None):
    """A failing item named with --listed is printed and counted apart; it stays a miss."""
    if not passed and item in LISTED:
        print("FAIL (listed) " + what)
        listed_failures.append(what)
        return
    print(("PASS " if passed else "FAIL ") + what)
    if not passed:
        failures.append(what)


def read_settings():
    settings = {}
    for name in ("design", "floorplan"):
        for line in (ROOT / f"flow/settings/{name}.tcl").read_text().splitlines():
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def load(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
        return db.getChip().getBlock()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    odb.read_lef(db, str(platform / "asap7_tech_1x_201209.lef"))
    for flavour in settings["vt_flavours"]:
        odb.read_lef(db, str(platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_32x46", "fakeram7_128x64", "fakeram7_256x32"):
        odb.read_lef(db, str(platform / f"{macro}.lef"))
    odb.read_def(db.getTech(), path)
    return db.getChip().getBlock()


def overlaps(box, rect):
    return box.xMin() < rect[2] and rect[0] < box.xMax() and box.yMin() < rect[3] and rect[1] < box.yMax()


def main():
    arguments = sys.argv[1:]
    while len(arguments) > 2 and arguments[-2] == "--listed":
        LISTED.add(arguments[-1])
        arguments = arguments[:-2]
    if len(arguments) != 1 or not LISTED <= {"utilization"}:
        sys.exit("usage: check_floorplan.py DATABASE.odb|DESIGN.def [--listed utilization]")
    sys.argv[1:] = arguments
    settings = read_settings()
    limits = tomllib.loads((ROOT / "signoff/rla.limits.toml").read_text())
    block = load(sys.argv[1], settings)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    um = lambda value: value / dbu

    # Outline, shape and utilization
    width, height = (float(value) for value in settings["die_size_um"])
    check(abs(um(die.dx()) - width) <= 0.001 and abs(um(die.dy()) - height) <= 0.001,
          f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um is the fixed outline {width:.3f} x {height:.3f} um")
    die_area = um(die.dx()) * um(die.dy())
    goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
    check("die_area_um2" in goals and die_area <= goals["die_area_um2"]["max"],
          f"die area {die_area:.0f} um2 within the outline goal of {goals.get('die_area_um2', {}).get('max')} um2")
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() in ("CORE", "CORE_WELLTAP"):
            cells += area
    core_area = um(core.dx()) * um(core.dy())
    utilization = 100.0 * (cells + macros) / core_area
    check(utilization <= UTILIZATION_PCT, f"utilization {utilization:.2f}% at most {UTILIZATION_PCT:.1f}%",
          "utilization")
    aspect = core.dx() / core.dy()
    check(abs(aspect - 1.2) <= 0.02, f"core aspect {aspect:.3f} is 1.2:1")

    # Keep-out
    size = float(settings["keepout_size_um"][0])
    check(size == 25.0, f"keep-out size in the settings is {size} um")
    centre_x = core.xMin() + core.dx() / 3.0
    centre_y = core.yMin() + core.dy() / 2.0
    half = size * dbu / 2.0
    keepout = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    tolerance = EDGE_TOLERANCE_UM * dbu
    matches = lambda box: all(abs(a - b) <= tolerance for a, b in
                              zip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), keepout))
    check(any(matches(blockage.getBBox()) and not blockage.isSoft() for blockage in block.getBlockages()),
          f"placement blockage of {size} um centred at ({um(centre_x):.2f}, {um(centre_y):.2f})")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if matches(obstruction.getBBox()) and obstruction.getBBox().getTechLayer() is not None}
    for layer in ("M1", "M2", "M3", "M4"):
        check(layer in blocked, f"routing blockage on {layer} over the keep-out")
    intruders = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), keepout)]
    check(not intruders, f"no cell inside the keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
    check(not rows, f"no row inside the keep-out ({len(rows)} found)")
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in ("M1", "M2", "M3", "M4") and overlaps(box, keepout):
                    wires.add(box.getTechLayer().getName())
    check(not wires, f"no supply wire on M1 to M4 inside the keep-out ({', '.join(sorted(wires)) or 'none'})")

    # The slices surround the monitor: their share of the cell area within the ring around the keep-out
    ring = MONITOR_RING_UM * dbu
    outer = (keepout[0] - ring, keepout[1] - ring, keepout[2] + ring, keepout[3] + ring)
    ring_area = slice_area = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() != "CORE":
            continue
        box = inst.getBBox()
        if not overlaps(box, outer):
            continue
        overlap = (min(box.xMax(), outer[2]) - max(box.xMin(), outer[0])) * (min(box.yMax(), outer[3]) - max(box.yMin(), outer[1]))
        ring_area += overlap
        if re.match(r"g_slice\\?\[\d\\?\]\.", inst.getName()):
            slice_area += overlap
    share = 100.0 * slice_area / ring_area if ring_area else 0.0
    check(ring_area > 0 and share >= MONITOR_SLICE_SHARE_PCT,
          f"slices hold {share:.1f}% of the cell area within {MONITOR_RING_UM:.0f} um of the keep-out "
          f"(at least {MONITOR_SLICE_SHARE_PCT:.0f}%)")

    # Pin sides
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            distance = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            sides[bterm.getName()] = (min(distance, key=distance.get), box)
    wrong = []
    for name, (side, box) in sides.items():
        expected = [want for want, patterns in PIN_SIDES.items()
                    if any(re.fullmatch(pattern + r"(\[\d+\])?", name) for pattern in patterns)]
        if expected != [side]:
            wrong.append(f"{name} on {side}")
    check(len(sides) > 0 and not wrong, f"pin sides ({len(wrong)} wrong{': ' + ', '.join(wrong[:4]) if wrong else ''})")
    for side, pattern in (("west", "lane_"), ("east", "np_")):
        centres = [(box.yMin() + box.yMax()) / 2 for name, (_, box) in sides.items() if name.startswith(pattern)]
        third = core.dy() / 3.0
        inside = centres and all(core.yMin() + third <= y <= core.yMin() + 2 * third for y in centres)
        check(bool(inside), f"{pattern}* pins in the middle third of the {side} edge")
    for clock, group, axis in (("clk_line", "lane_", 1), ("clk_reg", "reg_", 0)):
        position = lambda box: (box.xMin(), box.yMin())[axis]
        others = [position(box) for name, (_, box) in sides.items() if name.startswith(group)]
        inside = clock in sides and others and min(others) < position(sides[clock][1]) < max(others)
        check(bool(inside), f"{clock} among the {group}* pins")
    if "clk_core" in sides and "clk_pkt" in sides:
        core_x = (sides["clk_core"][1].xMin() + sides["clk_core"][1].xMax()) / 2
        pkt_x = (sides["clk_pkt"][1].xMin() + sides["clk_pkt"][1].xMax()) / 2
        middle = (die.xMin() + die.xMax()) / 2
        check(abs(core_x - middle) <= 10 * dbu and abs(pkt_x - core_x) <= 5 * dbu,
              "clk_core at the middle of the south edge and clk_pkt beside it")

    # Macros
    placed = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(placed) == 23, f"{len(placed)} macros of 23")
    limit = float(settings["ctx_west_limit_um"][0]) * dbu
    gap = round(float(settings["state_gap_um"][0]) * dbu)
    corners = lambda box: (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    on_edge = [corners(inst.getBBox()) for inst in placed if abs(inst.getBBox().yMax() - core.yMax()) <= tolerance
               or abs(inst.getBBox().yMin() - core.yMin()) <= tolerance]
    problems = []
    for inst in placed:
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        if inst.getOrient() not in ALLOWED_ORIENTATIONS:
            problems.append(f"{name} rotated ({inst.getOrient()})")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"{name} not fixed")
        # A second macro of a column stands the settings' state gap below or above the one on the edge
        stacked = any(abs(edge[1] - box.yMax() - gap) <= tolerance or abs(box.yMin() - edge[3] - gap) <= tolerance
                      for edge in on_edge if edge[0] == box.xMin())
        if re.search(r"u_ctx_|u_bank|u_slot|u_bundle_ram", name) and corners(box) not in on_edge and not stacked:
            problems.append(f"{name} not flush with the north or south edge")
        if re.search(r"u_ctx_|u_lane_fifo", name) and box.xMax() - core.xMin() > limit:
            problems.append(f"{name} beyond {um(limit):.0f} um from the west edge")
        if re.search(r"u_bank|u_slot|u_bundle_ram", name) and box.xMin() < core.xMin() + core.dx() / 2:
            problems.append(f"{name} outside the east half")
    check(not problems, "macros fixed, unrotated and where the floorplan puts them" +
          "".join(f"\n     {problem}" for problem in problems))

    # Routing layers
    top = limits["routing"]["top_layer"]
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(top).getRoutingLevel()
    for key in ("signal_layers", "clock_layers"):
        levels = [tech.findLayer(layer).getRoutingLevel() for layer in settings[key]]
        check(min(levels) >= 1 and max(levels) == top_level, f"{key} {'-'.join(settings[key])} within M1 to {top}")
    high = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > top_level]
    check(not high, f"no pin above {top}")

    # Scan
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check(bool(flops) and not plain, f"{len(flops)} flops, {len(plain)} without scan")
    enable = block.findBTerm(settings["scan_enable_port"][0])
    reached = set()
    nets = [enable.getNet()] if enable else []
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("BUF"):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                nets.extend(term.getNet() for term in output if term.getNet())
            elif iterm.getMTerm().getName() == "SE":
                reached.add(iterm.getInst().getName())
    missing = [inst.getName() for inst in flops if inst.getName() not in reached]
    check(bool(flops) and not missing, f"scan enable reaches every scan flop ({len(missing)} missed)")
    for port in ("scan_in", "scan_out"):
        count = sum(1 for bterm in block.getBTerms() if re.fullmatch(port + r"\[\d+\]", bterm.getName()))
        check(count == 32, f"{count} {port} ports of 32")

    print(f"{len(failures)} failed" + (f", {len(listed_failures)} listed" if LISTED else ""))
    sys.exit(1 if failures else 0)


main()
