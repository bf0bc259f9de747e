#!/usr/bin/env python3
"""The early (min) timing model of the block, from two models that write_timing_model wrote of it.

write_timing_model gives each output one delay arc, taken from max analysis. The views stage therefore
writes the model twice: once with the early-derated cell libraries for min analysis and the late ones for
max (the late model, whose checks serve both analyses), and once with the early libraries for both. The
second model's delay arcs still come from max analysis, which takes the worst arc and slew at each pin, so
the stage also writes, for each output, how much its max arrival exceeds its min arrival in that session
(rise and fall). The early model is the late model with every delay table taken from the second model and
lowered by that difference; its timing checks stay those of the late model.

Both models come from the same netlist, so they must agree line for line except in their values and the
library name; any other difference stops the script, as does an output without its difference.

usage: early_model.py LATE_MODEL EARLY_DELAYS_MODEL SHIFTS LIBRARY_NAME OUTPUT
  SHIFTS  lines of 'port rise_ps fall_ps', max less min arrival at each output in the second session
"""
import re
import sys

from liberty_values import map_quoted_numbers

# Timing types of delay arcs; every other timing type is a check
DELAY_TYPES = {'combinational', 'combinational_rise', 'combinational_fall', 'rising_edge', 'falling_edge',
               'three_state_enable', 'three_state_disable', 'preset', 'clear'}
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\)\s*\{\s*)$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(')


def shift_values(line, shift):
    """Lower every number of a values line by shift."""
    return map_quoted_numbers(line, lambda value: '%.5f' % (value - shift))


def merge(late_lines, early_lines, name, shifts):
    if len(late_lines) != len(early_lines):
        raise ValueError('the models have %d and %d lines' % (len(late_lines), len(early_lines)))
    out = []
    depth = 0
    timing_depth = None  # brace depth at which the current timing() group opened
    delay_arc = False
    named = False
    taken = 0
    pin = None
    table = None
    arcs = {}  # delay arcs by pin
    for number, (late, early) in enumerate(zip(late_lines, early_lines), 1):
        library = LIBRARY.match(late)
        if library and not named:
            if not LIBRARY.match(early):
                raise ValueError('line %d: library statements differ' % number)
            out.append(library.group(1) + name + library.group(3))
            named = True
            depth += 1
            continue
        if re.match(r'^\s*values\s*\(', late):
            if not re.match(r'^\s*values\s*\(', early):
                raise ValueError('line %d: values in one model only' % number)
            if timing_depth is not None and delay_arc:
                if pin not in shifts:
                    raise ValueError('line %d: no shift for output %s' % (number, pin))
                if table == 'cell_rise':
                    early = shift_values(early, shifts[pin][0])
                elif table == 'cell_fall':
                    early = shift_values(early, shifts[pin][1])
                out.append(early)
                taken += 1
            else:
                out.append(late)
            continue
        if late != early:
            raise ValueError('line %d differs: %r against %r' % (number, late.strip(), early.strip()))
        match = PIN.match(late)
        if match:
            pin = match.group(1)
        match = TABLE.match(late)
        if match:
            table = match.group(1)
        if re.match(r'^\s*timing\s*\(\s*\)\s*\{', late):
            timing_depth = depth
            delay_arc = False
        match = TIMING_TYPE.match(late)
        if match and timing_depth is not None:
            delay_arc = match.group(1) in DELAY_TYPES
            if delay_arc:
                arcs[pin] = arcs.get(pin, 0) + 1
                if arcs[pin] > 1:
                    raise ValueError('line %d: output %s has more than one delay arc' % (number, pin))
        depth += late.count('{') - late.count('}')
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
            delay_arc = False
        out.append(late)
    if not named:
        raise ValueError('no library statement')
    if depth != 0:
        raise ValueError('unbalanced braces')
    if not taken:
        raise ValueError('no delay arc found')
    return out, taken


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    late_path, early_path, shifts_path, name, target = sys.argv[1:]
    shifts = {}
    with open(shifts_path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit('early_model.py: %s line %d is not port rise fall' % (shifts_path, number))
            rise, fall = float(fields[1]), float(fields[2])
            if min(rise, fall) < 0:
                sys.exit('early_model.py: %s has its min arrival after its max' % fields[0])
            shifts[fields[0]] = (rise, fall)
    with open(late_path) as file:
        late = file.readlines()
    with open(early_path) as file:
        early = file.readlines()
    try:
        lines, taken = merge(late, early, name, shifts)
    except ValueError as error:
        sys.exit('early_model.py: %s' % error)
    with open(target, 'w') as file:
        file.writelines(lines)
    print('early model %s: %d delay tables from %s, lowered by %.1f to %.1f ps' % (
        target, taken, early_path, min(min(v) for v in shifts.values()), max(max(v) for v in shifts.values())))


if __name__ == '__main__':
    main()
