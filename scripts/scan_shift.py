#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "asap7")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PERIOD_PS = 10000
# Flops change a little after their clock edge. With zero delay, a flop behind a clock
# gate would see its neighbor's new value at the same edge and skip a stage.
CLOCK_TO_OUTPUT_PS = 10
MARGIN_CYCLES = 200


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, **kwargs):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **kwargs)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} returned {result.returncode}, see {log}")


# CHAIN FILES

def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chain = {"index": int(words[1]), "in": fields["in"], "out": fields["out"], "flops": []}
                if "block" in words:
                    at = words.index("block")
                    chain["block"] = words[at + 1 : at + 5]
                else:
                    chain.update(clock=fields["clock"], edge=fields["edge"],
                                 length=int(fields["length"]), invert=int(fields["invert"]))
                chains.append(chain)
            else:
                chains[-1]["flops"].append(words[0])
    for chain in chains:
        if "length" in chain and chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if not chains:
        fail(f"{path} holds no chain")
    return chains


# NETLISTS

def write_netlist(odb, verilog, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {verilog}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
        os.path.join(work, "write_netlist.log"))


def module_ports(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {module} not found in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def cell_types(text):
    return set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output",
                                                                                        "inout", "wire", "assign"}


# CELL MODELS FROM LIBERTY

def liberty_expression(function):
    expression = function.strip().strip('"')
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def edge_of(expression):
    expression = expression.strip().strip('"').strip()
    match = re.fullmatch(r"(!?)\s*([A-Za-z_][A-Za-z0-9_]*)", expression)
    if not match:
        fail(f"unsupported asynchronous control {expression}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]+);", body)
    return match.group(1).strip().strip('"') if match else None


def cell_model(name, body):
    pins = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        end = body.find("pin (", match.end())
        pin_body = body[match.end() : end if end > 0 else len(body)]
        pins.append((match.group(1), attribute(pin_body, "direction"), attribute(pin_body, "function"), pin_body))
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _, _ in pins if direction == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # CLOCK GATE
    if re.search(r"clock_gating_integrated_cell\s*:", body):
        role = {}
        for pin, _, _, pin_body in pins:
            for kind in ("clock", "enable", "test", "out"):
                if re.search(rf"clock_gate_{kind}_pin\s*:\s*true", pin_body):
                    role[kind] = pin
        enable = role["enable"] + (f" | {role['test']}" if "test" in role else "")
        lines += ["  reg enabled;",
                  f"  always_latch if (!{role['clock']}) enabled = {enable};",
                  f"  assign {role['out']} = {role['clock']} & enabled;",
                  "endmodule", ""]
        return "\n".join(lines)

    # FLOP
    for state, complement, group in re.findall(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body):
        clocked_on = attribute(group, "clocked_on")
        clock = edge_of(clocked_on)
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        sensitivity = [clock]
        branches = []
        if clear:
            sensitivity.append(edge_of(clear))
            branches.append((liberty_expression(clear), "1'b0"))
        if preset:
            sensitivity.append(edge_of(preset))
            branches.append((liberty_expression(preset), "1'b1"))
        if attribute(group, "clear_preset_var1") == "H":
            branches.reverse()
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always @({' or '.join(sensitivity)})"]
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= #{CLOCK_TO_OUTPUT_PS} {value};")
            keyword = "else if"
        prefix = "    else " if branches else "    "
        lines.append(f"{prefix}{state} <= #{CLOCK_TO_OUTPUT_PS} {liberty_expression(attribute(group, 'next_state'))};")

    # LATCH
    for state, complement, group in re.findall(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body):
        enable = liberty_expression(attribute(group, "enable"))
        data = liberty_expression(attribute(group, "data_in"))
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};",
                  f"  always_latch if ({enable}) {state} = {data};"]

    for pin, direction, function, _ in pins:
        if direction == "output":
            if function is None:
                fail(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def liberty_models(cells):
    found = {}
    flavours = {cell.rsplit("_", 1)[-1] for cell in cells if "_ASAP7_75t_" in cell}
    for flavour in sorted(flavours):
        files = glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_*.lib*"))
        for path in sorted(files):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
            for number, (start, name) in enumerate(starts):
                if name in cells and name not in found:
                    end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
                    found[name] = cell_model(name, text[start:end])
    return found


# STUBS FROM LEF
# Cells without Liberty (taps) and macros get ports only. Outputs read 0.

def lef_stubs(cells):
    stubs = {}
    for path in sorted(glob.glob(os.path.join(KIT, "lef", "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name = match.group(1)
            if name not in cells or name in stubs:
                continue
            buses = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body).group(1).lower()
                base, bit = (re.fullmatch(r"(.*)\[(\d+)\]", pin).groups() if "[" in pin else (pin, None))
                entry = buses.setdefault(base, [direction, -1])
                if bit is not None:
                    entry[1] = max(entry[1], int(bit))
            lines = [f"module {name} ({', '.join(buses)});"]
            for base, (direction, top) in buses.items():
                width = f"[{top}:0] " if top >= 0 else ""
                lines.append(f"  {direction} {width}{base};")
                if direction == "output":
                    lines.append(f"  assign {base} = '0;")
            lines += ["endmodule", ""]
            stubs[name] = "\n".join(lines)
    return stubs


# BENCH
# Inputs change a tenth of a period after the falling edge and scan_out is sampled
# before the rising edge, so that flops on either edge see settled inputs.

BENCH = """`timescale 1ps/1ps
module scan_shift_bench;
{declarations}
  logic {scan_width} pattern [0:{last}];
  integer cycle;
  integer trace;

  {top} dut (
{connections}
  );

  initial begin
{settings}
    $readmemb("{pattern_file}", pattern);
    trace = $fopen("{trace_file}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      #{input_delay};
      scan_in = pattern[cycle];
      #{sample_delay};
      $fwrite(trace, "%b\\n", scan_out);
      #{input_delay};
{rise}
      #{half_period};
{fall}
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def write_bench(path, top, ports, clocks, cycles, pattern_file, trace_file):
    scan_width = next((width for direction, width, name in ports if name == "scan_in"), None)
    if scan_width is None:
        fail(f"{top} has no scan_in port")
    settings = []
    for direction, width, name in ports:
        if direction == "input" and name != "scan_in":
            value = "'1" if name in ("test_mode", "scan_en") or name.endswith("_n") else "'0"
            settings.append(f"    {name} = {value};")
    text = BENCH.format(
        declarations="\n".join(f"  logic {width} {name};" for _, width, name in ports),
        scan_width=scan_width, last=cycles - 1, top=top,
        connections=",\n".join(f"    .{name}({name})" for _, _, name in ports),
        settings="\n".join(settings), pattern_file=pattern_file, trace_file=trace_file,
        input_delay=PERIOD_PS // 10, sample_delay=PERIOD_PS * 3 // 10, half_period=PERIOD_PS // 2,
        rise="\n".join(f"      {clock} = 1'b1;" for clock in clocks),
        fall="\n".join(f"      {clock} = 1'b0;" for clock in clocks))
    with open(path, "w") as handle:
        handle.write(text)


# CHECK

def measured_shift(pattern, trace, bit, cycles):
    """Returns (length, invert) at which scan_out bit repeats scan_in bit, or None."""
    sent = [row[bit] for row in pattern]
    seen = [row[bit] for row in trace]
    for length in range(cycles - 64):
        for invert in (0, 1):
            if all(seen[j] == sent[j - length] ^ invert for j in range(length, cycles)):
                return length, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--design", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, help="chain file written by scan_stitch")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DESIGN,CHAINS",
                        help="hardened block that carries chains of the top")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cut", nargs="?", const="", default=None, metavar="FLOP",
                        help="open the SI pin of FLOP (default: the middle flop of the first chain) in a copy")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # NETLISTS AND CHAINS
    designs = [(args.top, args.design, args.chains)]
    for entry in args.block:
        name, files = entry.split("=", 1)
        design, chains = files.split(",")
        designs.append((name, design, chains))
    chains_of = {}
    texts = []
    for name, design, chain_file in designs:
        if design.endswith(".odb"):
            verilog = os.path.join(args.work, f"{name}.v")
            write_netlist(os.path.abspath(design), os.path.abspath(verilog), args.work)
            design = verilog
        with open(design) as handle:
            texts.append(handle.read())
        chains_of[name] = read_chains(chain_file)

    chains = chains_of[args.top]
    expected = {}
    clocks = set()
    for chain in chains:
        if "block" in chain:
            instance, master, pin_in, pin_out = chain["block"]
            inner = [c for c in chains_of.get(master, []) if c["in"] == pin_in and c["out"] == pin_out]
            if not inner:
                fail(f"chain {chain['index']} runs through {instance} ({master}), whose chain {pin_in} is not given")
            expected[chain["index"]] = (inner[0]["length"], inner[0]["invert"], f"{instance} {pin_in}")
            clocks.add(inner[0]["clock"])
        else:
            expected[chain["index"]] = (chain["length"], chain["invert"], chain["clock"])
            clocks.add(chain["clock"])

    # DELIBERATE CUT
    if args.cut is not None:
        flop = args.cut or chains[0]["flops"][len(chains[0]["flops"]) // 2]
        plain = flop.replace("\\", "")
        text = texts[0]
        match = re.search(r"(?:\\" + re.escape(plain) + r"|\b" + re.escape(plain) + r")\s+\(", text)
        if not match:
            fail(f"--cut: {flop} not found in the netlist")
        at = match.start()
        end = text.find(");", at)
        instance_text, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[at:end])
        if count != 1:
            fail(f"--cut: {flop} has no SI connection")
        texts[0] = text[:at] + instance_text + text[end:]
        print(f"scan_shift: SI of {flop} tied low in the copy of the netlist")

    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ps/1ps\n" + "\n".join(texts))

    # CELL MODELS
    cells = set()
    defined = set()
    for text in texts:
        cells |= cell_types(text)
        defined |= set(re.findall(r"^module\s+(\S+)", text, re.M))
    cells -= defined
    models = liberty_models(cells)
    models.update(lef_stubs(cells - set(models)))
    missing = cells - set(models)
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    cell_file = os.path.join(args.work, "cells.v")
    with open(cell_file, "w") as handle:
        handle.write("`timescale 1ps/1ps\n" + "\n".join(models[name] for name in sorted(models)))

    # PATTERN
    ports = module_ports(texts[0], args.top)
    scan_width = int(re.match(r"\[(\d+):0\]", next(w for d, w, n in ports if n == "scan_in")).group(1)) + 1
    if set(expected) != set(range(scan_width)):
        fail(f"chain file covers chains {sorted(expected)}, the ports {scan_width}")
    cycles = max(length for length, _, _ in expected.values()) + MARGIN_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    trace_file = os.path.abspath(os.path.join(args.work, "trace.txt"))
    bench = os.path.join(args.work, "bench.sv")
    write_bench(bench, args.top, ports, sorted(clocks), cycles, pattern_file, trace_file)

    # SIMULATION
    build = os.path.join(args.work, "obj")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
         "scan_shift_bench", "--Mdir", build, "-j", str(args.threads), "--x-initial", "unique",
         "-CFLAGS", "-O1", cell_file, netlist, bench], os.path.join(args.work, "verilator.log"))
    if os.path.exists(trace_file):
        os.remove(trace_file)
    run([os.path.join(build, "Vscan_shift_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        os.path.join(args.work, "simulation.log"))
    with open(trace_file) as handle:
        trace = [[int(bit) for bit in reversed(line.strip())] for line in handle if line.strip()]
    if len(trace) != cycles:
        fail(f"trace holds {len(trace)} cycles, not {cycles}")

    # CHECK
    failures = 0
    for index in sorted(expected):
        length, invert, where = expected[index]
        found = measured_shift(pattern, trace, index, cycles)
        verdict = "pass" if found == (length, invert) else "FAIL"
        failures += verdict == "FAIL"
        seen = f"{found[0]} cycles, invert {found[1]}" if found else "no shift"
        print(f"scan_shift: chain {index:2d} ({where}) length {length} invert {invert}: measured {seen}: {verdict}")
    print(f"scan_shift: {len(expected)} chains, {cycles} shift cycles, {time.time() - start:.0f} s")
    if failures:
        fail(f"{failures} of {len(expected)} chains")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
