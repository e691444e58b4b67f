#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist: trace them, and judge a shift run."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def tokens(text):
    for token in TOKEN.findall(COMMENTS.sub(" ", text)):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Netlist:
    def __init__(self, path, top):
        with open(path) as file:
            text = file.read()
        self.modules = {}
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", COMMENTS.sub(" ", text), re.S):
            self.modules[match.group(1).lstrip("\\")] = match.group(2)
        if top not in self.modules:
            raise SystemExit(f"scan_chains: no module {top} in {path}")
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.assigns = {}
        for statement in statements(self.modules[top]):
            self.read_statement(statement)

    def read_statement(self, statement):
        if not statement or statement[0] == "(":
            return
        keyword = statement[0]
        if keyword in ("input", "output"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = abs(high - low) + 1
                names = names[5:]
            target = self.inputs if keyword == "input" else self.outputs
            for name in names:
                if name != ",":
                    target[name] = width
            return
        if keyword in ("wire", "inout", "reg", "supply0", "supply1"):
            return
        if keyword == "assign":
            equal = statement.index("=")
            self.assigns["".join(statement[1:equal])] = "".join(statement[equal + 1:])
            return
        master, name = statement[0], statement[1]
        pins = {}
        position = 2
        while position < len(statement) and statement[position] != "(":
            position += 1
        body = statement[position + 1:-1]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(body):
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                if end > start:
                    pins[pin] = "".join(body[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)


def read_models(paths):
    outputs = {}
    for path in paths:
        with open(path) as file:
            text = COMMENTS.sub(" ", file.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            direction = None
            depth = 0
            for token in tokens(match.group(2)):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif direction == "output" and depth == 0 and re.match(r"[A-Za-z_]", token) \
                        and token not in ("reg", "wire", "logic", "signed"):
                    names.add(token)
            outputs[match.group(1)] = names
    return outputs


def trace(arguments):
    netlist = Netlist(arguments.netlist, arguments.top)
    outputs = read_models(arguments.models)
    problems = []

    # Models for cells that the libraries leave out
    clock_gate_model = next((name for name in outputs if CLOCK_GATE.match(name)), None)
    stubs = []
    masters = {}
    for name, (master, pins) in netlist.instances.items():
        masters.setdefault(master, []).append(pins)
    for master, uses in sorted(masters.items()):
        if master in outputs:
            continue
        if CLOCK_GATE.match(master) and clock_gate_model:
            stubs.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  {clock_gate_model} gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         "endmodule\n")
            outputs[master] = {"GCLK"}
        elif all(not pins for pins in uses):
            stubs.append(f"module {master} ();\nendmodule\n")
            outputs[master] = set()
        else:
            problems.append(f"no model for {master} ({len(uses)} instances)")
    with open(arguments.stubs, "w") as file:
        file.write("// Models of cells without a function in the Liberty\n\n")
        file.write("\n".join(stubs))

    # Drivers
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name

    def port_bits(ports, base):
        width = ports.get(base, 0)
        return [f"{base}[{bit}]" for bit in range(width)] if width > 1 else ([base] if width else [])

    scan_in = port_bits(netlist.inputs, "scan_in")
    scan_out = port_bits(netlist.outputs, "scan_out")
    if not scan_in or len(scan_in) != len(scan_out):
        problems.append(f"scan ports: {len(scan_in)} scan_in and {len(scan_out)} scan_out")
    input_ports = set()
    for port in netlist.inputs:
        input_ports.update(port_bits(netlist.inputs, port))

    # Clock of a flop, traced back to a port
    clock_of = {}

    def clock_root(start):
        if start in clock_of:
            return clock_of[start]
        net = start
        inverted = False
        for _ in range(1000):
            if net in input_ports:
                root = net
                break
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            name = driver.get(net)
            if name is None:
                root = "undriven"
                break
            master, pins = netlist.instances[name]
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                net = pins.get("A")
                inverted = not inverted
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                root = master
                break
        else:
            root = "loop"
        clock_of[start] = ("~" if inverted else "") + root
        return clock_of[start]

    # Chains, traced back from scan_out
    chains = []
    on_chain = set()
    for chain, (first, last) in enumerate(zip(scan_in, scan_out)):
        net = last
        flops = []
        inversions = 0
        status = "ok"
        visited = set()
        while net != first:
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net in input_ports:
                status = f"reaches {net}"
                break
            name = driver.get(net)
            if name is None:
                status = f"net {net} has no driver"
                break
            if name in visited:
                status = f"loops at {name}"
                break
            visited.add(name)
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master):
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A", "")
            elif BUFFER.match(master):
                net = pins.get("A", "")
            else:
                status = f"stops at {master} {name}"
                break
        clocks = sorted({clock_root(netlist.instances[name][1].get("CLK", "")) for name in flops})
        if len(clocks) > 1:
            status = "mixes " + " ".join(clocks) if status == "ok" else status
        on_chain.update(flops)
        clock = clocks[0] if len(clocks) == 1 else ("none" if not clocks else "mixed")
        chains.append([chain, clock, len(flops), inversions, status])

    registers = [name for name, (master, _) in netlist.instances.items() if REGISTER.match(master)]
    off_chain = [name for name in registers if name not in on_chain]

    with open(arguments.chains, "w") as file:
        json.dump({
            "registers": len(registers),
            "on_chain": len(on_chain),
            "off_chain": [f"{name} ({netlist.instances[name][0]})" for name in off_chain[:5]],
            "problems": problems,
            "chains": chains,
        }, file, indent=1)

    mask = sum(1 << chain for chain, clock, *_ in chains if clock == "ev_clk")
    print(f"chains={len(chains)} ev_chains={mask:x} problems={len(problems)}")
    for problem in problems:
        print(f"scan_chains: {problem}", file=sys.stderr)
    return 1 if problems else 0


def report(arguments):
    with open(arguments.chains) as file:
        traced = json.load(file)
    problems = traced["problems"]

    shifted = {}
    try:
        with open(arguments.result) as file:
            for line in file:
                chain, kind, delay = line.split()
                shifted[int(chain)] = (kind, int(delay))
    except OSError:
        problems.append(f"no simulation result in {arguments.result}")

    print(f"{'chain':>5}  {'clock':<8}  {'flops':>5}  result")
    passed = 0
    chains = traced["chains"]
    for chain, clock, flop_count, inversions, status in chains:
        kind, delay = shifted.get(chain, ("missing", -1))
        if kind == "missing":
            result = "FAIL, not simulated"
        elif kind == "none":
            result = "FAIL, the pattern never comes out"
        elif kind == "inverted":
            result = f"FAIL, the pattern comes out inverted after {delay} cycles"
        elif status != "ok":
            result = f"FAIL, shifts {delay} cycles"
        elif delay != flop_count:
            result = f"FAIL, delay {delay} against {flop_count} SDFH cells traced"
        elif inversions % 2:
            result = f"FAIL, the trace has {inversions} inversions but the pattern comes out straight"
        elif clock not in ("core_clk", "ev_clk"):
            result = f"FAIL, clocked from {clock}"
        else:
            result = "pass"
            passed += 1
        if status != "ok":
            result += f", and the netlist trace {status}"
        flops = str(delay) if delay >= 0 else "-"
        print(f"{chain:>5}  {clock:<8}  {flops:>5}  {result}")

    registers, on_chain = traced["registers"], traced["on_chain"]
    verdict = bool(chains) and passed == len(chains) and not problems and registers == on_chain
    for problem in problems:
        print(f"problem: {problem}")
    if registers != on_chain:
        print(f"{registers - on_chain} registers on no chain, such as {', '.join(traced['off_chain'])}")
    print(f"scan shift: {passed} of {len(chains)} chains pass, {on_chain} of {registers} registers on chains: "
          f"{'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("--top", default="bolero_spt")
    trace_command.add_argument("--models", nargs="+", required=True)
    trace_command.add_argument("--stubs", required=True)
    trace_command.add_argument("--chains", required=True)
    report_command = commands.add_parser("report")
    report_command.add_argument("chains")
    report_command.add_argument("result")
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())
