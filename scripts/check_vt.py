#!/usr/bin/env python3
"""Share of SLVT standard cells, by count, in a netlist of kit cells."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
# Taps, fillers and decaps are physical only and not counted as cells
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)_ASAP7_75t_(L|R|SL)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"FAIL SLVT share: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/rla/final/rla.v")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{path} holds no Verilog module")

    by_flavour = Counter()
    physical = 0
    for cell, flavour, _ in INSTANCE.findall(text):
        if PHYSICAL.match(cell):
            physical += 1
        else:
            by_flavour[flavour] += 1
    cells = sum(by_flavour.values())
    if cells == 0:
        fail(f"no ASAP7 standard cell found in {path}")

    share = 100.0 * by_flavour["SL"] / cells
    print(f"cells {cells} (taps, fillers and decaps left out: {physical}): "
          + ", ".join(f"{flavour} {by_flavour[flavour]} ({100.0 * by_flavour[flavour] / cells:.1f}%)"
                      for flavour in ("L", "R", "SL")))
    figure = f"{share:.1f}% of {cells} cells are SLVT (limit {SLVT_LIMIT_PCT:.0f}%)"
    if share > SLVT_LIMIT_PCT:
        fail(figure)
    print(f"PASS SLVT share: {figure}")


if __name__ == "__main__":
    main()
