#!/usr/bin/env python3
"""Insertion delay, skew per domain and the clk_core to clk_pkt difference, at every corner."""
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk_core", "clk_pkt", "clk_line", "clk_reg"]
INSERTION_LIMIT_PS = 350.0
INSERTION_CLOCKS = ["clk_core", "clk_pkt"]
PAIR_LIMIT_PS = 40.0
SKEW_LIMIT_PS = 80.0
# A port that still reaches this many pins directly has no tree
UNBUILT_FANOUT = 64


def fail(message):
    print(f"FAIL clocks: {message}")
    sys.exit(1)


def report(corner, database, spef, log_dir):
    environment = dict(os.environ, RLA_CORNER=corner, RLA_DB=database, RLA_SPEF=spef)
    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", "scripts/clock_report.tcl"],
                         env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    log_file = log_dir / f"{corner}.log"
    log_file.write_text(log)
    errors = [line for line in log.splitlines() if line.startswith("error:") or "[ERROR" in line]
    if run.returncode != 0 or errors:
        fail(f"clock report at {corner} failed ({errors[0] if errors else 'exit ' + str(run.returncode)}), "
             f"see {log_file}")

    parasitics = None
    clocks = {}
    macro_latency = {}
    leads = {}
    for line in log.splitlines():
        fields = line.split()
        try:
            if line.startswith("parasitics "):
                parasitics = line.split(None, 1)[1]
            elif line.startswith("port_fanout ") and int(fields[2]) >= UNBUILT_FANOUT:
                fail(f"{fields[1]} drives {fields[2]} pins straight from its port at {corner}: no clock tree")
            elif line.startswith("latency "):
                clocks[fields[1]] = {"pins": int(fields[3]), "macros": int(fields[4]), "mean": float(fields[5]),
                                     "min": float(fields[6]), "max": float(fields[7])}
            elif line.startswith("macro_latency "):
                macro_latency[fields[1]] = {"pins": int(fields[3]), "min": float(fields[4]), "max": float(fields[5])}
            elif line.startswith("macro_lead "):
                leads.setdefault(fields[1], []).append((float(fields[5]), fields[2], int(fields[4])))
        except (IndexError, ValueError):
            fail(f"cannot parse '{line}' in {log_file}")
    missing = [name for name in CLOCKS if name not in clocks]
    if missing or parasitics is None:
        fail(f"no latency for {missing or 'any clock'} at {corner}, see {log_file}")
    for name, clock in clocks.items():
        if clock["macros"] and (name not in macro_latency or len(leads.get(name, [])) != clock["macros"]):
            fail(f"no SRAM clock latency or lead for {name} at {corner}, see {log_file}")
        clock["macro"] = macro_latency.get(name)
        clock["leads"] = sorted(leads.get(name, []))
    return parasitics, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/rla/final/rla.odb")
    parser.add_argument("--spef", default="build/rla/final/rla.spef",
                        help="extracted parasitics, or 'placement' to estimate them on a database after CTS")
    parser.add_argument("--log-dir", default="build/own_checks/clocks")
    args = parser.parse_args()

    if not shutil.which("openroad"):
        fail("openroad is not on PATH")
    for path in [args.db] + ([] if args.spef == "placement" else [args.spef]):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    latency = {}
    for corner in CORNERS:
        parasitics, latency[corner] = report(corner, args.db, "" if args.spef == "placement" else args.spef, log_dir)

    # Skew is the spread of arrivals over a domain's register clock pins. The SRAM clock pins are tapped ahead
    # of the registers that drive their inputs on purpose, so they are judged apart: each SRAM's lead is the
    # mean clock latency of those registers less its own, and must not be negative.
    print(f"parasitics: {parasitics}")
    print(f"{'clock':10} {'corner':6} {'regs':>6} {'mean':>7} {'min':>7} {'max':>7} {'skew':>6} "
          f"{'srams':>5} {'sram_min':>8} {'sram_max':>8} {'lead_min':>8}  (ps)")
    failures = []
    for name in CLOCKS:
        for corner in CORNERS:
            clock = latency[corner][name]
            skew = clock["max"] - clock["min"]
            macro = clock["macro"]
            if macro:
                lead, worst, _ = clock["leads"][0]
                sram = f"{clock['macros']:5d} {macro['min']:8.1f} {macro['max']:8.1f} {lead:8.1f}"
            else:
                sram = f"{0:5d} {'-':>8} {'-':>8} {'-':>8}"
            print(f"{name:10} {corner:6} {clock['pins']:6d} {clock['mean']:7.1f} "
                  f"{clock['min']:7.1f} {clock['max']:7.1f} {skew:6.1f} {sram}")
            for lead, sram_name, drivers in clock["leads"]:
                if lead < 0:
                    failures.append(f"{name} SRAM {sram_name} clocked {-lead:.1f} ps after the mean of the "
                                    f"{drivers} registers that drive it, at {corner}")
            if name in INSERTION_CLOCKS and clock["max"] > INSERTION_LIMIT_PS:
                failures.append(f"{name} insertion delay {clock['max']:.1f} ps at {corner} "
                                f"(limit {INSERTION_LIMIT_PS:.0f})")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"{name} skew {skew:.1f} ps at {corner} (limit {SKEW_LIMIT_PS:.0f})")

    # The two insertion delays are compared by their means
    pairs = {corner: abs(latency[corner]["clk_core"]["mean"] - latency[corner]["clk_pkt"]["mean"]) for corner in CORNERS}
    for corner, difference in pairs.items():
        print(f"clk_core to clk_pkt mean difference at {corner}: {difference:.1f} ps")
        if difference > PAIR_LIMIT_PS:
            failures.append(f"clk_core and clk_pkt differ by {difference:.1f} ps at {corner} (limit {PAIR_LIMIT_PS:.0f})")

    worst_insertion = max(latency[corner][name]["max"] for name in INSERTION_CLOCKS for corner in CORNERS)
    worst_skew = max(clock["max"] - clock["min"] for corner in CORNERS for clock in latency[corner].values())
    worst_lead = min(clock["leads"][0][0] for corner in CORNERS for clock in latency[corner].values()
                     if clock["leads"])
    figure = (f"insertion {worst_insertion:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}), skew {worst_skew:.1f} ps "
              f"(limit {SKEW_LIMIT_PS:.0f}), clk_core to clk_pkt {max(pairs.values()):.1f} ps "
              f"(limit {PAIR_LIMIT_PS:.0f}), SRAM lead at least {worst_lead:.1f} ps (limit 0)")
    for line in failures:
        print(f"  {line}")
    if failures:
        fail(figure)
    print(f"PASS clocks: {figure}")


if __name__ == "__main__":
    main()
