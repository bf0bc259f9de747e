#!/usr/bin/env python3
"""Compare endpoint slacks on global-route estimates with those on extracted parasitics, corner by corner.

Usage: route_estimate_delta.py DIR  (reads DIR/estimate_CORNER.txt and DIR/extracted_CORNER.txt)
"""
import math
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
NEAR_PS = 60.0


def read(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"unparsed line in {path}: {line}")
        hold, setup = (float(value) for value in fields[1:])
        slacks[fields[0]] = (hold, setup)
    if not slacks:
        sys.exit(f"no endpoint in {path}")
    return slacks


def quantile(values, fraction):
    if not values:
        return math.nan
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(math.ceil(fraction * len(ordered))) - 1)]


def main():
    folder = Path(sys.argv[1])
    print(f"{'corner':6} {'endpoints':>9} {'near':>6} {'hold est-ext p50':>17} {'p95':>7} {'p99':>7} {'max':>7}"
          f" {'setup est-ext p50':>18} {'p99':>7}")
    for corner in CORNERS:
        estimate = read(folder / f"estimate_{corner}.txt")
        extracted = read(folder / f"extracted_{corner}.txt")
        common = sorted(set(estimate) & set(extracted))
        if len(common) < 0.99 * len(extracted):
            sys.exit(f"{corner}: only {len(common)} of {len(extracted)} endpoints in both")
        near = [pin for pin in common if extracted[pin][0] < NEAR_PS and math.isfinite(estimate[pin][0])]
        hold = [estimate[pin][0] - extracted[pin][0] for pin in near]
        setup = [estimate[pin][1] - extracted[pin][1] for pin in common
                 if extracted[pin][1] < 200.0 and math.isfinite(estimate[pin][1])]
        print(f"{corner:6} {len(common):9d} {len(near):6d} {quantile(hold, 0.5):17.1f} {quantile(hold, 0.95):7.1f}"
              f" {quantile(hold, 0.99):7.1f} {max(hold, default=math.nan):7.1f} {quantile(setup, 0.5):18.1f} {quantile(setup, 0.99):7.1f}")


main()
