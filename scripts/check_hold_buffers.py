#!/usr/bin/env python3
"""Hold-buffer area of the routed design by clock domain, against the standard-cell area."""
import argparse
import os
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# The outline is fixed, so the limit holds for the total over all domains; the domains are reported to
# show where the buffers went
HOLD_AREA_LIMIT_PCT = 10.0


def fail(message):
    print(f"FAIL hold buffers: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/rla/final/rla.odb")
    parser.add_argument("--log-dir", default="build/own_checks/hold_buffers")
    args = parser.parse_args()

    if not shutil.which("openroad"):
        fail("openroad is not on PATH")
    if not Path(args.db).is_file():
        fail(f"{args.db} is missing")
    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", "scripts/hold_buffers.tcl"],
                         env=dict(os.environ, RLA_DB=args.db), capture_output=True, text=True)
    log = run.stdout + run.stderr
    (log_dir / "hold_buffers.log").write_text(log)
    errors = [line for line in log.splitlines() if line.startswith("error:") or "[ERROR" in line]
    if run.returncode != 0 or errors:
        fail(f"{errors[0] if errors else 'openroad exit ' + str(run.returncode)}, see {log_dir / 'hold_buffers.log'}")

    cell_area = None
    listed = None
    by_domain = defaultdict(lambda: [0, 0.0])
    by_master = defaultdict(int)
    for line in log.splitlines():
        fields = line.split()
        try:
            if line.startswith("cell_area "):
                cell_area = float(fields[2])
            elif line.startswith("hold_buffer "):
                by_domain[fields[4]][0] += 1
                by_domain[fields[4]][1] += float(fields[3])
                by_master[fields[2]] += 1
            elif line.startswith("hold_buffers "):
                listed = int(fields[1])
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {log_dir / 'hold_buffers.log'}")
    if not cell_area or listed is None:
        fail(f"no cell area or hold-buffer count in {log_dir / 'hold_buffers.log'}")
    count = sum(value[0] for value in by_domain.values())
    if count != listed:
        fail(f"{listed} hold buffers found but {count} reported")

    area = sum(value[1] for value in by_domain.values())
    width = max([len("domain")] + [len(domain) for domain in by_domain])
    print(f"{'domain':{width}} {'buffers':>8} {'area um2':>10} {'of cells':>9}")
    for domain, (number, domain_area) in sorted(by_domain.items()):
        print(f"{domain:{width}} {number:8d} {domain_area:10.2f} {100.0 * domain_area / cell_area:8.2f}%")
    print(f"{'total':{width}} {count:8d} {area:10.2f} {100.0 * area / cell_area:8.2f}%   (cell area {cell_area:.1f} um2)")
    if by_master:
        print("cells: " + ", ".join(f"{master} {number}" for master, number in sorted(by_master.items())))

    share = 100.0 * area / cell_area
    figure = f"{count} hold buffers, {area:.1f} um2, {share:.2f}% of cell area (limit {HOLD_AREA_LIMIT_PCT:.0f}%)"
    if share > HOLD_AREA_LIMIT_PCT:
        fail(figure)
    print(f"PASS hold buffers: {figure}")


if __name__ == "__main__":
    main()
