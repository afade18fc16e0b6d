#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

WIDTHS = {"data": 256, "ctrl": 8}
STAGES = 2
# Paths are followed a little past the wanted depth, so that a third stage shows.
DEEPEST = STAGES + 2


def fail(message):
    print(f"passthru_stages: FAIL {message}")
    sys.exit(1)


# CELLS FROM LIBERTY
# Each cell's input and output pins, and for a flop the inputs of its next state in the
# functional mode (scan enable low).

def read_cells(kit_lib):
    cells = {}
    paths = sorted(glob.glob(os.path.join(kit_lib, "asap7sc7p5t_*_TT_*.lib")))
    if not paths:
        fail(f"no Liberty in {kit_lib}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = dict(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", body))
            cell = {"inputs": {pin for pin, way in pins.items() if way == "input"},
                    "outputs": {pin for pin, way in pins.items() if way == "output"},
                    "kind": "logic"}
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]*)\"", body)
            if re.search(r"clock_gating_integrated_cell", body):
                cell["kind"] = "gate"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            elif flop:
                cell["kind"] = "flop"
                cell["data"] = set(re.findall(r"[A-Za-z_]\w*", flop.group(1))) - {"SE", "SI"}
            cells[name] = cell
    return cells


# NETLIST

def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {top} not found in {path}")
    body = re.sub(r"//.*", "", match.group(1))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    for master, name, connections in re.findall(
            r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = [bit.strip() for bit in net.strip().strip("{}").split(",") if bit.strip()]
        instances.append((master, name.strip(), pins))
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
        instances.append(("assign", f"assign {left}", {"A": [right.strip()], "Y": [left.strip()]}))
    return ports, instances


def build_graph(instances, cells):
    """Edges between nets: (to net, stage increment), and the masters that stop a trace."""
    forward = collections.defaultdict(list)
    backward = collections.defaultdict(list)
    stops = collections.defaultdict(list)
    assign_cell = {"inputs": {"A"}, "outputs": {"Y"}, "kind": "logic"}
    for master, name, pins in instances:
        cell = assign_cell if master == "assign" else cells.get(master)
        if cell is None or cell["kind"] in ("gate", "latch"):
            for bits in pins.values():
                for net in bits:
                    stops[net].append(f"{name} ({master})")
            continue
        sources = cell["data"] if cell["kind"] == "flop" else cell["inputs"]
        step = 1 if cell["kind"] == "flop" else 0
        for source in sources:
            for input_net in pins.get(source, []):
                for output in cell["outputs"]:
                    for output_net in pins.get(output, []):
                        forward[input_net].append((output_net, step))
                        backward[output_net].append((input_net, step))
    return forward, backward, stops


def reach(start, edges, stops):
    """Every net reached from start with the register stages passed, and the stops met."""
    seen = {(start, 0)}
    pending = [(start, 0)]
    met = set()
    while pending:
        net, stages = pending.pop()
        met.update(stops.get(net, []))
        for other, step in edges.get(net, []):
            state = (other, stages + step)
            if state[1] <= DEEPEST and state not in seen:
                seen.add(state)
                pending.append(state)
    found = collections.defaultdict(set)
    for net, stages in seen:
        found[net].add(stages)
    return found, met


def main():
    parser = argparse.ArgumentParser(description="Register stages of the pass-through in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vd_top")
    parser.add_argument("--kit-lib", default=os.environ.get("KIT_LIB", "build/kit/lib"))
    args = parser.parse_args()

    cells = read_cells(args.kit_lib)
    ports, instances = read_netlist(args.netlist, args.top)
    forward, backward, stops = build_graph(instances, cells)
    inputs = sorted(port for port, way in ports.items() if way == "input")
    # The last flop of a scan chain also drives its scan_out, which only shift mode reads.
    outputs = sorted(port for port, way in ports.items() if way == "output" and not port.startswith("scan_out"))

    # TRACE
    # Forward from each sbw_in bit, every output it reaches must be its own sbw_out bit,
    # behind exactly two registers on every path. Backward from that bit, every input in
    # its fan-in must be the same sbw_in bit, again two registers away.
    failures = []
    checked = 0
    for bus, width in WIDTHS.items():
        for bit in range(width):
            source = f"sbw_in_{bus}[{bit}]"
            target = f"sbw_out_{bus}[{bit}]"
            if source not in ports or target not in ports:
                failures.append(f"{source} or {target} is not a port")
                continue
            ahead, met_ahead = reach(source, forward, stops)
            behind, met_behind = reach(target, backward, stops)
            reached = {port: ahead[port] for port in outputs if port in ahead}
            feeding = {port: behind[port] for port in inputs if port in behind}
            if reached != {target: {STAGES}}:
                failures.append(f"{source} reaches {dict(sorted(reached.items()))}")
            elif feeding != {source: {STAGES}}:
                failures.append(f"{target} is fed by {dict(sorted(feeding.items()))}")
            elif met_ahead or met_behind:
                failures.append(f"{source} meets {sorted(met_ahead | met_behind)[0]}")
            checked += 1
    for failure in failures[:10]:
        print(f"passthru_stages: {failure}")
    if not checked or failures:
        fail(f"{len(failures)} of {sum(WIDTHS.values())} pass-through bits")
    print(f"passthru_stages: PASS, {checked} bits from sbw_in_* to sbw_out_* through exactly {STAGES} registers")


if __name__ == "__main__":
    main()
