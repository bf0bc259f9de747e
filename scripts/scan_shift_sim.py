#!/usr/bin/env python3
"""Scan shift simulation of every chain of the final netlist in Icarus."""
import argparse
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
CLOCKS = ["clk_core", "clk_pkt", "clk_line", "clk_reg"]
PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.01
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Netlist
def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, not one flat netlist")

    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            if not match:
                raise CheckError(f"cannot parse the port declaration '{statement[:80]}'")
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            for name in match.group(4).split(","):
                ports[plain(name)] = (match.group(1), width)
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)", statement,
                             flags=re.S)
        if not match:
            raise CheckError(f"cannot parse the statement '{statement[:80]}'")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), flags=re.S))
        instances[plain(match.group(2))] = (match.group(1), pins)
    return text, modules[0], ports, instances


# Liberty
def liberty_cells(kit, flavour, names):
    found = {}
    lib_dir = kit / "lib" / "NLDM"
    for group in LIB_GROUPS:
        matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
        if not matches:
            raise CheckError(f"no TT Liberty of group {group} for flavour {flavour} in {lib_dir}")
        opener = gzip.open if matches[-1].suffix == ".gz" else open
        with opener(matches[-1], "rt") as handle:
            text = handle.read()
        for match in CELL_HEADER.finditer(text):
            if match.group(1) in names and match.group(1) not in found:
                found[match.group(1)] = group_body(text, match.end())
    return found


def group_body(text, start):
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.start()]
    raise CheckError("unbalanced braces in a Liberty group")


def liberty_cell(body):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = group_body(body, match.end())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        function = re.search(r"\b(?:function|state_function)\s*:\s*\"([^\"]*)\"", pin_body)
        flags = set(re.findall(r"\b(clock_gate_\w+_pin)\s*:\s*true", pin_body))
        pins[match.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None, flags)
    storage = None
    match = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if match:
        attributes = dict(re.findall(r"\b(\w+)\s*:\s*\"([^\"]*)\"", group_body(body, match.end())))
        storage = (match.group(1), match.group(2), match.group(3), attributes)
    gating = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    return pins, storage, gating.group(1) if gating else None


# Liberty gives XOR a higher precedence than AND, Verilog and Python the reverse, so a function that
# mixes them without brackets is refused rather than translated wrongly
def expression(function):
    text = re.sub(r"(\w+)\s*'", r"!\1", function)
    if "^" in text and re.search(r"[*&]", text):
        raise CheckError(f"the Liberty function '{function}' mixes XOR and AND")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise CheckError(f"cannot translate the Liberty function '{function}'")
    return text


def evaluate(function, values):
    return eval(re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(values[match.group()]), expression(function))) & 1


def port_header(name, pins, extra=""):
    inputs = [pin for pin, (direction, _, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _, _) in pins.items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    return lines + ([extra] if extra else []), outputs


# The kit's flop, latch and clock-gate models have no clock-to-output delay, so in an event simulation a flop
# behind a deeper clock buffer chain can capture its neighbour's new value. They are built from their Liberty
# function instead, with a small delay on the stored value.
def sequential_model(name, body):
    pins, storage, gating = liberty_cell(body)
    if gating:
        if not gating.startswith("latch_posedge"):
            raise CheckError(f"{name}: clock gate style {gating} is not modelled")
        enables = [pin for pin, (_, _, flags) in pins.items() if flags & {"clock_gate_enable_pin", "clock_gate_test_pin"}]
        clock = [pin for pin, (_, _, flags) in pins.items() if "clock_gate_clock_pin" in flags]
        output = [pin for pin, (_, _, flags) in pins.items() if "clock_gate_out_pin" in flags]
        if len(clock) != 1 or len(output) != 1 or not enables:
            raise CheckError(f"{name}: clock gate pins not found in Liberty")
        lines, _ = port_header(name, {pin: value for pin, value in pins.items() if value[0] in ("input", "output")},
                               "  reg open_latch;")
        lines.append(f"  always @* if (!{clock[0]}) open_latch = {' | '.join(enables)};")
        lines.append(f"  assign {output[0]} = {clock[0]} & open_latch;")
        return "\n".join(lines + ["endmodule", ""]), None

    kind, state, state_bar, attributes = storage
    if set(attributes) & {"clear", "preset"}:
        raise CheckError(f"{name}: asynchronous clear or preset is not modelled")
    lines, outputs = port_header(name, pins, f"  reg {state};\n  wire {state_bar} = ~{state};")
    if kind == "ff":
        clock = attributes["clocked_on"].strip()
        edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  always @({edge}) {state} <= #{CLOCK_TO_OUTPUT_NS} {expression(attributes['next_state'])};")
    else:
        lines.append(f"  always @* if ({expression(attributes['enable'])}) "
                     f"{state} <= #{CLOCK_TO_OUTPUT_NS} {expression(attributes['data_in'])};")
    for pin in outputs:
        lines.append(f"  assign {pin} = {expression(pins[pin][1])};")
    model = "\n".join(lines + ["endmodule", ""])
    if kind != "ff":
        return model, None

    # Scan behaviour: the output that follows SI with scan enable high, and whether it inverts
    scan = {"kind": "flop", "output": None, "inverts": None}
    if {"SI", "SE"} <= set(pins):
        for output in outputs:
            follows = []
            for bit in (0, 1):
                values = {pin: 0 for pin in pins}
                values.update(SE=1, SI=bit)
                values[state] = evaluate(attributes["next_state"], values)
                values[state_bar] = 1 - values[state]
                follows.append(evaluate(pins[output][1], values))
            if follows in ([0, 1], [1, 0]):
                scan.update(output=output, inverts=follows == [1, 0])
                break
    return model, scan


def combinational_model(name, body):
    pins, _, _ = liberty_cell(body)
    lines, outputs = port_header(name, pins)
    for pin in outputs:
        if pins[pin][1] is None:
            raise CheckError(f"{name}/{pin} has no Liberty function")
        lines.append(f"  assign {pin} = {expression(pins[pin][1])};")
    return "\n".join(lines + ["endmodule", ""])


def kit_modules(model_dir):
    modules = {}
    for file_name in KIT_MODEL_FILES:
        path = model_dir / file_name
        if not path.is_file():
            raise CheckError(f"kit cell model {path} is missing")
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", path.read_text(), flags=re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules


def compiles(texts, work):
    probe = work / "probe.v"
    probe.write_text("`timescale 1ns/1ps\n" + "\n".join(texts) + "\n")
    return subprocess.run(["iverilog", "-g2012", "-o", os.devnull, str(probe)], capture_output=True).returncode == 0


# Kit models for the combinational cells, renamed for each flavour; Liberty models for the sequential cells
# and for any kit model that Icarus does not compile
def build_models(masters, kit, work):
    kit_text = kit_modules(kit / "verilog" / "stdcell")
    by_flavour = {}
    for master in masters:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
        if not match:
            raise CheckError(f"cell {master} is neither a kit cell nor a macro with a model")
        by_flavour.setdefault(match.group(2), set()).add(master)

    models = {}
    scan = {}
    generated = []
    candidates = {}
    liberty = {}
    for flavour, names in sorted(by_flavour.items()):
        liberty.update(liberty_cells(kit, flavour, names))
    for name in sorted(masters):
        body = liberty.get(name)
        if body is not None and re.search(r"\b(ff|latch|statetable)\s*\(", body):
            models[name], info = sequential_model(name, body)
            if info:
                scan[name] = info
            generated.append(name)
            continue
        rvt = re.sub(r"_(L|SL)$", "_R", name)
        if rvt in kit_text:
            candidates[name] = re.sub(r"^module\s+\w+", f"module {name}", kit_text[rvt])
        elif body is None:
            raise CheckError(f"cell {name} has neither a kit model nor a Liberty function")
        else:
            models[name] = combinational_model(name, body)
            generated.append(name)
    if not compiles(candidates.values(), work):
        for name, text in list(candidates.items()):
            if not compiles([text], work):
                if name not in liberty:
                    raise CheckError(f"the kit model of {name} does not compile and it has no Liberty function")
                candidates[name] = combinational_model(name, liberty[name])
                generated.append(name)
    models.update(candidates)
    return models, scan, generated


# Chains, as the scan-stitch stage records them: cells in shift order, each flop or lockup latch with
# "inverted" telling whether the bit it captures is the complement of the bit shifted in at scan_in
def read_chains(path, width):
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    records = data.get("chains") if isinstance(data, dict) else None
    if not isinstance(records, list) or not records:
        raise CheckError(f"{path} has no list 'chains'")
    chains = {}
    for record in records:
        try:
            index = record["index"]
            cells = record["cells"]
            if any(cell["kind"] not in ("flop", "lockup") for cell in cells):
                raise CheckError(f"{path}: chain {index} holds a cell that is neither flop nor lockup")
            chain = {"flops": [plain(cell["name"]) for cell in cells if cell["kind"] == "flop"],
                     "inverted": [bool(cell["inverted"]) for cell in cells if cell["kind"] == "flop"],
                     "lockup": [plain(cell["name"]) for cell in cells if cell["kind"] == "lockup"],
                     "output_inverted": bool(record["output_inverted"])}
            ports = (plain(record["scan_in"]), plain(record["scan_out"]))
            count = record["flops"]
        except (KeyError, TypeError) as error:
            raise CheckError(f"{path}: a chain record cannot be read ({error!r})")
        if not isinstance(index, int) or index in chains or not 0 <= index < width:
            raise CheckError(f"{path}: chain index {index!r} is repeated or outside the {width} scan ports")
        if ports != (f"scan_in[{index}]", f"scan_out[{index}]"):
            raise CheckError(f"{path}: chain {index} runs from {ports[0]} to {ports[1]}")
        if count != len(chain["flops"]) or count == 0:
            raise CheckError(f"{path}: chain {index} counts {count} flops and lists {len(chain['flops'])}")
        chains[index] = chain
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        raise CheckError(f"{path}: no chain for scan ports {missing}")
    return chains


# Self-test edit: tie the scan input of the listed chain positions low in the copy of the netlist
def apply_cuts(text, edit_path, chains, instances):
    try:
        cuts = json.loads(edit_path.read_text())["cut"]
        targets = [(cut["chain"], cut["position"], chains[cut["chain"]]["flops"][cut["position"]]) for cut in cuts]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"cannot apply {edit_path}: {error!r}")
    for chain, position, flop in targets:
        net = instances[flop][1]["SI"]
        pattern = (r"(?<=\s)" + re.escape(verilog_name(flop).rstrip()) + r"\s*\([^;]*?\.SI\(\s*" + re.escape(net)
                   + r"\s*\)")
        text, count = re.subn(pattern, lambda match: match.group(0)[:match.group(0).rfind(".SI(")] + ".SI(1'b0)",
                              text, count=1)
        if count != 1:
            raise CheckError(f"cannot cut the scan input of {flop}")
        print(f"  edit: scan input of chain {chain} position {position} ({flop}) tied low")
    return text


# Stimulus: alternating bits, so that every flop holds a 0 and a 1, then a pseudo-random run of a different
# seed for each chain, so that a chain of the wrong length, order or port shows
def streams(chains, width):
    longest = max(len(chain["flops"]) for chain in chains.values())
    region = longest + 2
    result = {}
    for index in range(width):
        generator = random.Random(1000 + index)
        alternating = [(bit + index) % 2 for bit in range(region)]
        scrambled = [generator.randint(0, 1) for _ in range(region)]
        result[index] = alternating + scrambled + [0] * (longest + 1)
    snapshots = [longest, longest + 1, region + longest, region + longest + 1]
    return result, snapshots, len(result[0])


def testbench(top, ports, chains, probes, cycles, snapshots, width):
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction != "input":
            connections.append(f".{name}()")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode") or re.fullmatch(r"rst_\w+_n", name):
            connections.append(f".{name}({{{bits}{{1'b1}}}})")
        else:
            connections.append(f".{name}({bits}'d0)")
    lines = ["`timescale 1ns/1ps",
             "module scan_shift_tb;",
             "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] scan_in = 0;",
             f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{width - 1}:0] stream [0:{cycles - 1}];",
             "  integer cycle;",
             "  integer trace;",
             "  integer snapshot;",
             "",
             f"  {top} dut (",
             "    " + ",\n    ".join(connections),
             "  );",
             "",
             f"  always #{PERIOD_NS / 2} clock = ~clock;",
             "",
             "  task dump_flops;",
             "    begin"]
    for index in sorted(chains):
        for flop in chains[index]["flops"]:
            lines.append(f"      $fwrite(snapshot, \"%b\", dut.{verilog_name(flop)}.{probes[flop]});")
        lines.append("      $fwrite(snapshot, \"\\n\");")
    lines += ["    end",
              "  endtask",
              "",
              "  initial begin",
              "    $readmemb(\"stream.txt\", stream);",
              "    trace = $fopen(\"scan_out.txt\", \"w\");",
              "    snapshot = $fopen(\"flops.txt\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              "      $fwrite(trace, \"%b\\n\", scan_out);",
              f"      if ({' || '.join(f'cycle == {time}' for time in snapshots)})",
              "        dump_flops;",
              "      scan_in = stream[cycle];",
              "    end",
              "    $fclose(trace);",
              "    $fclose(snapshot);",
              "    $finish;",
              "  end",
              "endmodule",
              ""]
    return "\n".join(lines)


def run(args):
    netlist = Path(args.netlist)
    chains_path = Path(args.chains)
    for path in (netlist, chains_path):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    text, top, ports, instances = read_netlist(netlist)
    width = ports.get("scan_in", ("", 0))[1]
    if width == 0 or ports.get("scan_out", ("", 0))[1] != width:
        raise CheckError("the netlist has no scan_in and scan_out ports of equal width")
    missing_ports = [name for name in CLOCKS + ["scan_en", "test_mode"] if name not in ports]
    if missing_ports:
        raise CheckError(f"the netlist has no ports {missing_ports}")
    chains = read_chains(chains_path, width)

    # Models
    all_masters = {master for master, _ in instances.values()}
    macro_models = {master: Path("rtl/macros") / f"{master}.v" for master in all_masters if master.startswith("fake")}
    for master, path in macro_models.items():
        if not path.is_file():
            raise CheckError(f"macro {master} has no model {path}")
    models, scan, generated = build_models(all_masters - set(macro_models), kit, work)

    # Every flop a scan flop, on exactly one chain
    on_chain = {}
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop not in instances:
                raise CheckError(f"chain {index} flop {flop} is not in the netlist")
            if flop in on_chain:
                raise CheckError(f"flop {flop} is on chains {on_chain[flop]} and {index}")
            if scan.get(instances[flop][0], {}).get("output") is None:
                raise CheckError(f"chain {index} flop {flop} ({instances[flop][0]}) is no scan flop")
            on_chain[flop] = index
        for lockup in chain["lockup"]:
            if lockup not in instances:
                raise CheckError(f"chain {index} lockup latch {lockup} is not in the netlist")
    off_chain = sorted(name for name, (master, _) in instances.items() if master in scan and name not in on_chain)
    if off_chain:
        raise CheckError(f"{len(off_chain)} flops are on no chain, for example {off_chain[:3]}")
    probes = {flop: scan[instances[flop][0]]["output"] for flop in on_chain}

    if args.edit:
        text = apply_cuts(text, Path(args.edit), chains, instances)
    (work / "netlist.v").write_text(text)
    (work / "cells.v").write_text("`timescale 1ns/1ps\n" + "\n".join(models.values()))
    stream, snapshots, cycles = streams(chains, width)
    with open(work / "stream.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stream[index][cycle]) for index in reversed(range(width))) + "\n")
    (work / "scan_shift_tb.v").write_text(testbench(top, ports, chains, probes, cycles, snapshots, width))

    # Compile and run
    sources = [work / "cells.v", *macro_models.values(), work / "netlist.v", work / "scan_shift_tb.v"]
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp")]
                                 + [str(path) for path in sources], capture_output=True, text=True)
    (work / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        first = (compile_run.stderr.strip().splitlines() or [""])[0]
        raise CheckError(f"iverilog failed ({first}), see {work / 'compile.log'}")
    simulation = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, capture_output=True, text=True)
    (work / "simulation.log").write_text(simulation.stdout + simulation.stderr)
    if simulation.returncode != 0:
        raise CheckError(f"vvp failed, see {work / 'simulation.log'}")

    # Scan outputs against the stream, delayed by the chain length
    trace = (work / "scan_out.txt").read_text().split()
    if len(trace) != cycles or any(len(line) != width for line in trace):
        raise CheckError(f"{work / 'scan_out.txt'} has {len(trace)} lines, not {cycles} of {width} bits")
    rows = (work / "flops.txt").read_text().split("\n")
    for order, index in enumerate(sorted(chains)):
        for snapshot_index in range(len(snapshots)):
            row = rows[snapshot_index * len(chains) + order] if snapshot_index * len(chains) + order < len(rows) else ""
            if len(row) != len(chains[index]["flops"]):
                raise CheckError(f"flop snapshot {snapshot_index} of chain {index} cannot be parsed")

    failures = []
    wrong_bits = 0
    wrong_flops = 0
    held_both = 0
    for order, index in enumerate(sorted(chains)):
        chain = chains[index]
        length = len(chain["flops"])
        parity = int(chain["output_inverted"])
        wrong = [cycle for cycle in range(length, cycles)
                 if trace[cycle][width - 1 - index] != str(stream[index][cycle - length] ^ parity)]
        if wrong:
            wrong_bits += len(wrong)
            failures.append(f"chain {index}: scan_out[{index}] wrong in {len(wrong)} of {cycles - length} cycles, "
                            f"first at cycle {wrong[0]}")

        # Each flop against the bit that its position in the chain should hold
        misplaced = []
        for position, flop in enumerate(chain["flops"]):
            flip = chain["inverted"][position] ^ scan[instances[flop][0]]["inverts"]
            values = [rows[snapshot_index * len(chains) + order][position] for snapshot_index in range(len(snapshots))]
            expected = [str(stream[index][time - 1 - position] ^ flip) for time in snapshots]
            if values != expected:
                misplaced.append(position)
            elif "0" in values and "1" in values:
                held_both += 1
        if misplaced:
            wrong_flops += len(misplaced)
            failures.append(f"chain {index}: {len(misplaced)} flops hold wrong bits, first at position {misplaced[0]} "
                            f"({chain['flops'][misplaced[0]]})")
    return chains, failures, wrong_bits, wrong_flops, held_both, len(on_chain), len(generated)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/rla/final/rla.v")
    parser.add_argument("--chains", default="build/rla/scan/chains.json")
    parser.add_argument("--work", default="build/own_checks/scan_shift")
    parser.add_argument("--edit", help="JSON list of chain positions whose scan input is cut in a copy of the netlist")
    args = parser.parse_args()

    try:
        chains, failures, wrong_bits, wrong_flops, held_both, flops, generated = run(args)
    except CheckError as error:
        fail(str(error))

    for line in failures[:10]:
        print(f"  {line}")
    lengths = [len(chain["flops"]) for chain in chains.values()]
    figure = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {held_both} of {flops} flops held "
              f"0 and 1, {wrong_bits} wrong scan_out bits and {wrong_flops} misplaced flops (limit 0), "
              f"{generated} cell models from Liberty")
    if failures or held_both != flops:
        fail(figure)
    print(f"PASS scan shift: {figure}")


if __name__ == "__main__":
    main()
