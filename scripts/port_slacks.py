"""Worst setup and hold slack of each interface of the block, from a sign-off run's timing tables.

Usage: python3 scripts/port_slacks.py SIGNOFF_OUT [MODE]

Reads SIGNOFF_OUT/timing/MODE/{SS,TT,FF}/sta.tsv (MODE func by default), whose slack rows give, for every
timed endpoint, the slack of its worst path and that path's start point. An interface's figure is the
worst slack among the endpoints that are its output ports, or whose worst path starts at one of its
input ports. An input port that is nowhere the worst start point of its endpoint is not seen, so the
figure for inputs can only be the same as or better than the true worst; the table says so. Prints a table
in reStructuredText, in ps, for doc/integration.rst. A missing file, a missing corner or an interface
with no path fails.
"""
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
INTERFACES = (
    ("Lanes (lane_* in, clk_line)", "in", r"lane_(valid|start|chan|data)(\[\d+\])?"),
    ("NP link outputs (np_* out, clk_pkt)", "out", r"np_(valid|data|chan|bundle|sop|eop|err|bytes)(\[\d+\])?"),
    ("np_ready (in, clk_pkt)", "in", r"np_ready"),
    ("Register port inputs (clk_reg)", "in", r"reg_(req|we|addr|wdata)(\[\d+\])?"),
    ("Register port outputs (clk_reg)", "out", r"reg_(ack|rdata)(\[\d+\])?"),
)


def read(path):
    worst = {}
    seen = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"port_slacks: {path}: cannot read '{line}'")
        seen = True
        side, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
        for name, direction, pattern in INTERFACES:
            pin = end if direction == "out" else start
            if re.fullmatch(pattern, pin):
                key = (name, side)
                worst[key] = min(worst.get(key, slack), slack)
    if not seen:
        sys.exit(f"port_slacks: {path} has no slack rows")
    return worst


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    tables = {}
    for corner in CORNERS:
        path = out / "timing" / mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"port_slacks: {path} is missing")
        tables[corner] = read(path)
    print(f".. list-table:: Worst slack at the ports in mode {mode} (ps), setup / hold")
    print("   :header-rows: 1\n")
    print("   * - Interface")
    for corner in CORNERS:
        print(f"     - {corner}")
    for name, _, _ in INTERFACES:
        print(f"   * - {name}")
        for corner in CORNERS:
            cells = []
            for side in ("max", "min"):
                if (name, side) not in tables[corner]:
                    sys.exit(f"port_slacks: no {side} path of {name} at {corner}")
                cells.append(f"{1000 * tables[corner][(name, side)]:+,.1f}")
            print(f"     - {' / '.join(cells)}")


if __name__ == "__main__":
    main()
