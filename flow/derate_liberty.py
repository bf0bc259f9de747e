#!/usr/bin/env python3
"""Run-time copy of a Liberty file with its cell delays scaled by an on-chip-variation derate.

write_timing_model leaves set_timing_derate out, so the views stage times the block for its models with
libraries whose delays carry the derate: one copy scaled by the early factor for min analysis and one by the
late factor for max analysis. Only the values of cell_rise and cell_fall tables change; transitions, timing
checks, capacitances and power stay as the kit gives them, as set_timing_derate -cell_delay leaves them.

usage: derate_liberty.py FACTOR SUFFIX INPUT OUTPUT
  FACTOR  the derate, for example 0.95 or 1.05
  SUFFIX  appended to the library's name, so that both copies can be loaded in one session
  INPUT   a Liberty file, gzipped or not; OUTPUT is written uncompressed
"""
import gzip
import re
import sys

from liberty_values import map_quoted_numbers

DELAY_GROUP = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\))')


def scale_quoted(line, factor):
    """Scale every number of a values line by factor."""
    return map_quoted_numbers(line, lambda value: '%.6g' % (value * factor))


def derate(lines, factor, suffix):
    """Yield the lines with every value of a cell_rise or cell_fall table scaled by factor."""
    named = False
    depth = 0          # brace depth inside a delay table group, 0 outside one
    in_values = False  # inside the values ( ... ) attribute of a delay table
    scaled = 0
    for line in lines:
        if not named:
            match = LIBRARY.match(line)
            if match:
                line = LIBRARY.sub(lambda m: m.group(1) + m.group(2) + suffix + m.group(3), line, count=1)
                named = True
        if depth == 0 and DELAY_GROUP.match(line):
            depth = line.count('{') - line.count('}')
            if depth <= 0:
                raise ValueError('delay table group opened and closed on one line: %s' % line.strip())
            yield line
            continue
        if depth > 0:
            if not in_values and re.match(r'^\s*values\s*\(', line):
                in_values = True
            if in_values:
                line = scale_quoted(line, factor)
                scaled += 1
                if ')' in line.split('"')[-1]:
                    in_values = False
            depth += line.count('{') - line.count('}')
            if depth <= 0:
                depth = 0
                in_values = False
        yield line
    if not named:
        raise ValueError('no library statement')
    if depth or in_values:
        raise ValueError('file ends inside a delay table')
    if not scaled:
        raise ValueError('no cell_rise or cell_fall values found')


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    factor_text, suffix, source, target = sys.argv[1:]
    factor = float(factor_text)
    if not 0.5 < factor < 1.5:
        sys.exit('derate %s is outside 0.5 to 1.5' % factor_text)
    opener = gzip.open if source.endswith('.gz') else open
    with opener(source, 'rt') as lines, open(target, 'w') as out:
        for line in derate(lines, factor, suffix):
            out.write(line)


if __name__ == '__main__':
    main()
