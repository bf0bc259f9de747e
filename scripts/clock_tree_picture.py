"""Draw the clock trees of a database as a PNG, each clock in colours of its own, over the die and the macros.

Run with: openroad -python -no_init -no_splash -exit scripts/clock_tree_picture.py DATABASE.odb PICTURE.png
"""
import sys

import odb

from layout_picture import BLACK, WHITE, Canvas, read_block

PIXELS_PER_UM = 5.0
DIE_COLOUR = (90, 90, 90)
MACRO_COLOUR = (170, 170, 170)
UNKNOWN_COLOUR = (170, 170, 170)

# Wire colour and the darker buffer colour of each clock
CLOCKS = {
    "clk_core": ((230, 50, 50), (120, 0, 0)),
    "clk_pkt": ((40, 110, 230), (0, 30, 120)),
    "clk_line": ((30, 170, 60), (0, 85, 20)),
    "clk_reg": ((240, 150, 0), (140, 70, 0)),
}


def signal_terms(master):
    inputs, outputs = [], []
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        if term.getIoType() == "INPUT":
            inputs.append(term.getName())
        elif term.getIoType() == "OUTPUT":
            outputs.append(term.getName())
    return inputs, outputs


def passes_clock(iterm):
    """The output pin that carries the clock on, for a buffer, an inverter or the clock input of a clock gate."""
    inst = iterm.getInst()
    inputs, outputs = signal_terms(inst.getMaster())
    if len(inputs) == 1 and len(outputs) == 1:
        return inst.findITerm(outputs[0])
    if iterm.getMTerm().getName() == "CLK" and "GCLK" in outputs:
        return inst.findITerm("GCLK")
    return None


def trace_clocks(block):
    """Each net below a clock port through buffers, inverters and clock gates, with its clock and the cells
    that drive it, roots first."""
    nets = {}
    drivers = {}
    for clock in CLOCKS:
        port = block.findBTerm(clock)
        if port is None or port.getNet() is None:
            print(f"clock_tree_picture: no port {clock}")
            continue
        queue = [port.getNet()]
        nets[port.getNet().getName()] = (port.getNet(), clock)
        while queue:
            net = queue.pop(0)
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                output = passes_clock(iterm)
                if output is None or output.getNet() is None or output.getNet().getName() in nets:
                    continue
                nets[output.getNet().getName()] = (output.getNet(), clock)
                inst = output.getInst()
                drivers[inst.getName()] = (inst, clock, output.getMTerm().getName() == "GCLK")
                queue.append(output.getNet())
    return nets, drivers


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def draw_routed(canvas, wire, colour, grow):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                canvas.box(shape.getBox(), colour, grow=grow)


def draw_flight_lines(canvas, net, colour):
    driver = None
    sinks = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = centre(bterm.getBBox())
        else:
            sinks.append(centre(bterm.getBBox()))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = centre(iterm.getBBox())
        elif iterm.isInputSignal():
            sinks.append(centre(iterm.getBBox()))
    if driver is None:
        return
    for sink in sinks:
        canvas.line(*driver, *sink, colour)


def main():
    block = read_block(sys.argv[1])
    unit = block.getDbUnitsPerMicron()
    canvas = Canvas(block, PIXELS_PER_UM)

    # Die and macros
    canvas.box(block.getDieArea(), DIE_COLOUR, filled=False)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.box(inst.getBBox(), MACRO_COLOUR, filled=False)

    # Clock nets by the port they trace back to
    nets, drivers = trace_clocks(block)
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    unknown = [net for net in clock_nets if net.getName() not in nets]
    if unknown:
        print(f"clock_tree_picture: {len(unknown)} clock nets trace back to no clock port, drawn in grey")

    # Wires at least two pixels wide. The largest tree goes first so that the small ones stay visible over it,
    # and in each tree the root goes last so that its trunk stays on top.
    grow = int(unit / PIXELS_PER_UM / 2)
    routed = 0
    sizes = {clock: sum(1 for _, owner in nets.values() if owner == clock) for clock in CLOCKS}
    order = list(unknown)
    for clock in sorted(CLOCKS, key=lambda name: -sizes[name]):
        order += [net for net, owner in reversed(list(nets.values()))
                  if owner == clock and net.getSigType() == "CLOCK"]
    for net in order:
        colour = CLOCKS[nets[net.getName()][1]][0] if net.getName() in nets else UNKNOWN_COLOUR
        wire = net.getWire()
        if wire is not None:
            draw_routed(canvas, wire, colour, grow)
            routed += 1
        else:
            draw_flight_lines(canvas, net, colour)

    # Clock buffers and inverters as dots, clock gates ringed in black
    for inst, clock, gate in sorted(drivers.values(), key=lambda driver: -sizes[driver[1]]):
        if gate:
            canvas.dot(*centre(inst.getBBox()), 3, CLOCKS[clock][1], outline=BLACK)
        else:
            canvas.dot(*centre(inst.getBBox()), 2, CLOCKS[clock][1])

    # Counts by clock
    for clock in CLOCKS:
        count = sum(1 for net in order if net.getName() in nets and nets[net.getName()][1] == clock)
        buffers = sum(1 for _, owner, gate in drivers.values() if owner == clock and not gate)
        gates = sum(1 for _, owner, gate in drivers.values() if owner == clock and gate)
        print(f"clock_tree_picture: {clock} nets {count} buffers {buffers} gates {gates}")
    print(f"clock_tree_picture: clock nets {len(clock_nets)} routed {routed} drawn as flight lines "
          f"{len(order) - routed}")

    # Legend
    entries = []
    for clock, (wire_colour, buffer_colour) in CLOCKS.items():
        entries += [(wire_colour, f"{clock} wires"), (buffer_colour, f"{clock} buffers")]
    entries += [(WHITE, "clock gate, black ring"), (MACRO_COLOUR, "macro outline"), (DIE_COLOUR, "die outline")]
    if unknown:
        entries.append((UNKNOWN_COLOUR, "clock net of no port"))
    canvas.save(sys.argv[2], entries)


if __name__ == "__main__":
    main()
