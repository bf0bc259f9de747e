#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus: no control output may be X or Z once every reset has ended."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = {
    "clk_pkt": ["np_valid", "np_sop", "np_eop", "np_err", "np_bytes", "np_chan", "np_bundle"],
    "clk_reg": ["reg_ack"],
}
RESET_CYCLES = 8
RESETS = {"rst_core_n": "clk_core", "rst_pkt_n": "clk_pkt", "rst_line_n": "clk_line", "rst_reg_n": "clk_reg"}
WATCH_CORE_CYCLES = 1500
STATUS_ADDRESS = 0x0803

# Data inputs stay X while their qualifiers are low, so that unknown data reaching a control output shows.
# The resets start asserted, and each is released after RESET_CYCLES of its own clock.
TESTBENCH = """`timescale 1ns/1ps
module xprop_tb;
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_line = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_line_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [3:0] lane_valid = 4'd0;
  logic [3:0] lane_start = 4'd0;
  logic [39:0] lane_chan = 'x;
  logic [127:0] lane_data = 'x;
  logic np_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic np_valid;
  logic [127:0] np_data;
  logic [9:0] np_chan;
  logic np_bundle;
  logic np_sop;
  logic np_eop;
  logic np_err;
  logic [4:0] np_bytes;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] scan_out;
  logic watching = 1'b0;
@@COUNTERS@@
  int acks = 0;

  rla dut (
    .clk_core, .rst_core_n, .clk_pkt, .rst_pkt_n, .clk_line, .rst_line_n, .clk_reg, .rst_reg_n,
    .lane_valid, .lane_start, .lane_chan, .lane_data,
    .np_valid, .np_ready, .np_data, .np_chan, .np_bundle, .np_sop, .np_eop, .np_err, .np_bytes,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(32'd0), .scan_out
  );

  always #0.5882 clk_core = ~clk_core;
  always #1.1764 clk_pkt = ~clk_pkt;
  always #1.6075 clk_line = ~clk_line;
  always #10.0 clk_reg = ~clk_reg;

  always @(posedge clk_pkt) begin
    if (watching) begin
@@PKT_CHECKS@@
    end
  end

  always @(posedge clk_reg) begin
    if (watching) begin
@@REG_CHECKS@@
      if (reg_ack === 1'b1)
        acks++;
    end
  end

@@RESET_BLOCKS@@

  initial begin
    wait (rst_core_n && rst_pkt_n && rst_line_n && rst_reg_n);
    watching = 1'b1;
    $display("resets released at %0.1f ns", $realtime);
    repeat (@@WATCH@@) @(posedge clk_core);

    // One register read once the reset sweeps are over, so that reg_ack is seen to rise and fall
    @(posedge clk_reg);
    reg_addr <= 16'h@@STATUS@@;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    repeat (200) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1)
        break;
    end
    reg_req <= 1'b0;
    reg_addr <= 'x;
    repeat (20) @(posedge clk_reg);
@@REPORT@@
    $display("acks %0d end %0.1f ns", acks, $realtime);
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"FAIL x-propagation: {message}")
    sys.exit(1)


def reset_blocks():
    lines = []
    for reset, clock in RESETS.items():
        lines += ["  initial begin",
                  f"    if ($test$plusargs(\"skip_{reset}\")) begin",
                  f"      {reset} = 1'b1;",
                  f"      $display(\"reset {reset} skipped\");",
                  "    end else begin",
                  f"      repeat ({RESET_CYCLES}) @(posedge {clock});",
                  f"      {reset} <= 1'b1;",
                  "    end",
                  "  end"]
    return "\n".join(lines)


def checks(names, clock):
    lines = []
    for name in names:
        lines += [f"      if ($isunknown({name})) begin",
                  f"        if (unknown_{name} == 0)",
                  f"          first_{name} = $realtime;",
                  f"        unknown_{name}++;",
                  "      end"]
    return "\n".join(lines)


def counters():
    names = [name for group in CONTROL_OUTPUTS.values() for name in group]
    lines = [f"  int unknown_{name} = 0;\n  real first_{name} = 0.0;" for name in names]
    report = [f"    $display(\"output {name} unknown %0d first %0.1f ns\", unknown_{name}, first_{name});" for name in names]
    return "\n".join(lines), "\n".join(report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/own_checks/xprop")
    parser.add_argument("--plusargs", help="file of extra simulation plusargs, one a line")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    try:
        design = json.loads(Path("design.json").read_text())
        rtl = [Path(name) for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL list of design.json: {error}")
    macros = sorted(Path("rtl/macros").glob("*.v"))
    kit = sorted(Path("tb/kit").glob("*.sv"))
    sources = kit + macros + rtl
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or not macros or not kit:
        fail(f"sources missing: {missing or 'rtl/macros or tb/kit models'}")
    plusargs = []
    if args.plusargs:
        try:
            plusargs = [line.strip() for line in Path(args.plusargs).read_text().splitlines() if line.strip()]
        except OSError as error:
            fail(f"cannot read {args.plusargs}: {error}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    declarations, report = counters()
    bench = (TESTBENCH.replace("@@COUNTERS@@", declarations)
             .replace("@@REPORT@@", report)
             .replace("@@PKT_CHECKS@@", checks(CONTROL_OUTPUTS["clk_pkt"], "clk_pkt"))
             .replace("@@REG_CHECKS@@", checks(CONTROL_OUTPUTS["clk_reg"], "clk_reg"))
             .replace("@@RESET_BLOCKS@@", reset_blocks())
             .replace("@@WATCH@@", str(WATCH_CORE_CYCLES))
             .replace("@@STATUS@@", f"{STATUS_ADDRESS:04x}"))
    (work / "xprop_tb.sv").write_text(bench)

    # Icarus 13 has no concurrent assertions, so they are left out
    compile_run = subprocess.run(["iverilog", "-g2012", "-gno-assertions", "-Irtl", "-s", "xprop_tb",
                                  "-o", str(work / "xprop.vvp")] + [str(path) for path in sources]
                                 + [str(work / "xprop_tb.sv")], capture_output=True, text=True)
    (work / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        errors = [line for line in compile_run.stderr.splitlines() if "error" in line or "sorry: packed" in line]
        fail(f"iverilog could not compile the RTL ({len(errors)} errors, first: "
             f"{errors[0] if errors else compile_run.stderr.strip()[:200]}), see {work / 'compile.log'}")

    simulation = subprocess.run(["vvp", "-n", str(work / "xprop.vvp")] + plusargs, capture_output=True, text=True)
    log = simulation.stdout + simulation.stderr
    (work / "simulation.log").write_text(log)
    results = {}
    acks = None
    try:
        for line in log.splitlines():
            fields = line.split()
            if line.startswith("output "):
                results[fields[1]] = (int(fields[3]), float(fields[5]))
            elif line.startswith("acks "):
                acks = int(fields[1])
    except (IndexError, ValueError):
        fail(f"cannot parse '{line}' in {work / 'simulation.log'}")
    watched = [name for names in CONTROL_OUTPUTS.values() for name in names]
    if simulation.returncode != 0 or acks is None or sorted(results) != sorted(watched):
        fail(f"the simulation did not finish, see {work / 'simulation.log'}")

    for line in log.splitlines():
        if line.startswith("reset "):
            print(f"  {line}")
    for name in watched:
        count, first = results[name]
        if count:
            print(f"  {name}: X or Z in {count} samples after reset, first at {first:.1f} ns")
    unknown = sum(count for count, _ in results.values())
    figure = (f"{unknown} samples of X or Z on {len(watched)} control outputs after reset (limit 0), "
              f"STATUS read acknowledged for {acks} cycles")
    if unknown or acks == 0:
        fail(figure)
    print(f"PASS x-propagation: {figure}")


if __name__ == "__main__":
    main()
