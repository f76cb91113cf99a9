#!/usr/bin/env python3
"""Scan chain reports against the netlist and against the shift simulation's trace."""

import argparse
import json
import re
import sys

OWN_CHAINS = 8
LANES = 4
MARGIN = 100
MIN_OVERLAP = 32

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|D[HL]Lx)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\w*_ASAP7_75t_\w+$")
FAMILY = re.compile(r"^(\w+?)x(\d|p)\w*_ASAP7_75t_\w+$")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(
    r"(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>\S)",
    re.S,
)

HEADER = re.compile(
    r"^chain (\d+) in (\S+) out (\S+) domain (\S+) flops (\d+) lockups (\d+) inversions (\d+)$"
)
ELEMENT = re.compile(r"^  (\S+) (\S+)$")
TOTAL = re.compile(r"^total chains (\d+) flops (\d+) lockups (\d+) excluded (\d+)$")


class ParseError(Exception):
    pass


# Netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "comment":
                continue
            value = match.group(kind)
            tokens.append((kind, value))
        Reader(self, tokens, path).modules()

    def link(self):
        for module in self.modules.values():
            for instance, (master, pins) in module.instances.items():
                child = self.modules.get(master)
                for pin, net in pins.items():
                    if child is not None:
                        output = child.ports.get(pin.split("[")[0]) == "output"
                    else:
                        output = pin in CELL_OUTPUTS
                    if output and net is not None:
                        module.drivers[net] = (instance, pin)


class Reader:
    def __init__(self, netlist, tokens, path):
        self.netlist = netlist
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise ParseError(f"{self.path}: expected '{expected}', found '{token[1]}'")
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        while self.peek()[0] is not None:
            value = self.take()[1]
            if value != "module":
                raise ParseError(f"{self.path}: unexpected '{value}' outside a module")
            self.module()

    def module(self):
        module = Module(self.take()[1])
        self.netlist.modules[module.name] = module
        if self.peek()[1] == "#":
            self.skip_parameters()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.position -= 1
                    self.declaration(module, ansi=True)
                elif value != ",":
                    module.ports.setdefault(value, None)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise ParseError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module, ansi=False):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bus = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bus is not None:
                module.ranges[name] = bus
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            separator = self.peek()[1]
            if separator == ",":
                self.take()
                if ansi and self.peek()[1] in ("input", "output", "inout"):
                    return
                continue
            if ansi:
                return
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return [value]
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] != "[":
                return module.bits(value)
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        raise ParseError(f"{self.path}: unexpected '{value}' in an expression in {module.name}")

    def assignment(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise ParseError(f"{self.path}: assignment of unequal widths in {module.name}")
        for left, right in zip(target, source):
            module.drivers[left] = ("=", right)

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_parameters()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise ParseError(f"{self.path}: instance {name} connects pins by position")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def expand_pins(netlist):
    """Splits bus pins of hierarchical instances into bits, using the child's ranges."""
    for module in netlist.modules.values():
        for name, (master, pins) in module.instances.items():
            child = netlist.modules.get(master)
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and (child is None or pin not in child.ranges):
                    flat[pin] = bits[0]
                elif child is not None and pin in child.ranges:
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(bits):
                        raise ParseError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits "
                                         f"for {len(child_bits)}")
                    flat.update(zip(child_bits, bits))
                elif len(bits) == 0:
                    flat[pin] = None
                else:
                    last = len(bits) - 1
                    flat.update((f"{pin}[{last - bit}]", net) for bit, net in enumerate(bits))
            module.instances[name] = (master, flat)


def trace(module, net, stop=()):
    """Walks back from a net through buffers and inverters to its source."""
    inversions = 0
    for _ in range(10000):
        if net is None or re.match(r"^\d*'", net) or net.isdigit():
            return ("constant", net, None, inversions)
        if module.ports.get(net.split("[")[0]) == "input":
            return ("port", net, None, inversions)
        driver = module.drivers.get(net)
        if driver is None:
            return ("undriven", net, None, inversions)
        instance, pin = driver
        if instance == "=":
            net = pin
            continue
        master, pins = module.instances[instance]
        if instance in stop:
            return ("cell", instance, pin, inversions)
        if TIE.match(master):
            return ("constant", master, None, inversions)
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = pins.get("A")
            continue
        return ("cell", instance, pin, inversions)
    return ("loop", net, None, inversions)


def describe(source):
    kind, name, pin, _ = source
    if kind == "cell":
        return f"{name}/{pin}"
    return f"{kind} {name}"


# Reports

def read_report(path):
    chains = {}
    total = None
    chain = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if total is not None:
            raise ParseError(f"{where}: line after the total: '{line}'")
        match = HEADER.match(line)
        if match:
            index = int(match.group(1))
            if index in chains:
                raise ParseError(f"{where}: chain {index} listed twice")
            chain = {
                "index": index,
                "scan_in": match.group(2),
                "scan_out": match.group(3),
                "domain": match.group(4),
                "flops": int(match.group(5)),
                "lockups": int(match.group(6)),
                "inversions": int(match.group(7)),
                "elements": [],
            }
            chains[index] = chain
            continue
        match = ELEMENT.match(line)
        if match and chain is not None:
            chain["elements"].append((match.group(1).lstrip("\\"), match.group(2)))
            continue
        match = TOTAL.match(line)
        if match:
            total = tuple(int(value) for value in match.groups())
            continue
        raise ParseError(f"{where}: unparsed line '{line}'")
    if total is None:
        raise ParseError(f"{path}: no line 'total chains ...'")
    return chains, total


def report_problems(chains, total, limit):
    problems = []
    for index, chain in sorted(chains.items()):
        label = f"chain {index}"
        if index >= limit:
            problems.append(f"{label}: index beyond the {limit} scan ports")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            problems.append(f"{label}: ports {chain['scan_in']} and {chain['scan_out']} "
                            "do not match its index")
        masters = [master for _, master in chain["elements"]]
        flops = sum(1 for master in masters if SCAN_FLOP.match(master))
        lockups = sum(1 for master in masters if LATCH.match(master))
        if flops != chain["flops"]:
            problems.append(f"{label}: header says {chain['flops']} flops, {flops} listed")
        if lockups != chain["lockups"]:
            problems.append(f"{label}: header says {chain['lockups']} lockups, {lockups} listed")
    seen = set()
    for index, chain in sorted(chains.items()):
        for name, _ in chain["elements"]:
            if name in seen:
                problems.append(f"chain {index}: {name} is listed twice")
            seen.add(name)
    count, flops, lockups, _ = total
    if count != len(chains):
        problems.append(f"total says {count} chains, {len(chains)} listed")
    if flops != sum(chain["flops"] for chain in chains.values()):
        problems.append(f"total says {flops} flops, chains hold "
                        f"{sum(chain['flops'] for chain in chains.values())}")
    if lockups != sum(chain["lockups"] for chain in chains.values()):
        problems.append(f"total says {lockups} lockups, chains hold "
                        f"{sum(chain['lockups'] for chain in chains.values())}")
    return problems


# Chains in the netlist

def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def chain_problems(module, chain):
    """Follows a reported chain through the netlist.

    Returns the problems, the inversion count and the elements that the flow has resized or
    given another threshold voltage since the report was written, which is no problem.
    """
    problems = []
    resized = 0
    index = chain["index"]
    elements = chain["elements"]
    inversions = 0
    previous = None
    for position, (name, master) in enumerate(elements):
        if name not in module.instances:
            problems.append(f"{name} is not in the netlist")
            return problems, None, resized
        actual = module.instances[name][0]
        if family(actual) != family(master):
            problems.append(f"{name} is {actual} in the netlist, {master} in the report")
        elif actual != master:
            resized += 1
        if SCAN_FLOP.match(actual):
            pin = "SI"
            inversions += 1
            enable = trace(module, module.instances[name][1].get("SE"))
            if enable[:2] != ("port", "scan_en") or enable[3] % 2:
                problems.append(f"SE of {name} comes from {describe(enable)}")
        elif LATCH.match(actual):
            pin = "D"
        elif BUFFER.match(actual) or INVERTER.match(actual):
            pin = "A"
            inversions += 1 if INVERTER.match(actual) else 0
        else:
            problems.append(f"{name} ({actual}) is no scan flop, lockup, buffer or inverter")
            return problems, None, resized
        stop = {previous} if previous else set()
        source = trace(module, module.instances[name][1].get(pin), stop)
        inversions += source[3]
        if position == 0:
            if source[:2] != ("port", f"scan_in[{index}]"):
                problems.append(f"{pin} of the first element {name} comes from "
                                f"{describe(source)}, not scan_in[{index}]")
        elif source[:2] != ("cell", previous):
            problems.append(f"{pin} of {name} comes from {describe(source)}, "
                            f"the report has {previous} before it")
        previous = name
    if previous is not None:
        source = trace(module, f"scan_out[{index}]", {previous})
        inversions += source[3]
        if source[:2] != ("cell", previous):
            problems.append(f"scan_out[{index}] comes from {describe(source)}, "
                            f"the report ends on {previous}")
    else:
        problems.append("the chain lists no element")
    return problems, inversions, resized


def stitched_outputs(module, count, blocks):
    """scan_out bits that a flop, latch or hardened block drives."""
    stitched = {}
    for index in range(count):
        source = trace(module, f"scan_out[{index}]")
        if source[0] != "cell":
            continue
        master = module.instances[source[1]][0]
        if SEQUENTIAL.match(master) or master in blocks:
            stitched[index] = source
    return stitched


def lane_instances(module):
    names = sorted(name for name, (master, _) in module.instances.items() if master == "byte_lane")
    return names


def prepare(arguments):
    level = arguments.level
    netlist = Netlist()
    for path in arguments.netlist:
        netlist.read(path)
    expand_pins(netlist)
    netlist.link()
    write_cell_lists(netlist, arguments)
    if level not in netlist.modules:
        raise ParseError(f"no module {level} in {' '.join(arguments.netlist)}")
    module = netlist.modules[level]
    own_chains = len(module.bits("scan_out"))
    if level == "lobsterpot_phy":
        if arguments.lane_chains is None:
            raise ParseError("the top needs the lane's chains report (--lane-chains)")
        if "byte_lane" not in netlist.modules:
            raise ParseError("no module byte_lane: give the lane's netlist after the top's")
        own_chains = OWN_CHAINS
    width = len(module.bits("scan_out"))
    if width != len(module.bits("scan_in")):
        raise ParseError(f"{level} has {len(module.bits('scan_in'))} scan_in and {width} scan_out")

    chains, total = read_report(arguments.chains)
    failures = [f"report {arguments.chains}: {problem}"
                for problem in report_problems(chains, total, width)]
    expected = {}

    # Own chains
    resized = 0
    for index, chain in sorted(chains.items()):
        if index >= own_chains:
            continue
        problems, inversions, chain_resized = chain_problems(module, chain)
        resized += chain_resized
        if inversions is not None and inversions % 2 != chain["inversions"] % 2:
            problems.append(f"the report has {chain['inversions']} inversions, the netlist path "
                            f"{inversions}")
        expected[index] = {
            "flops": chain["flops"],
            "parity": chain["inversions"] % 2,
            "label": f"chain {index} ({chain['domain']})",
            "problems": problems,
        }

    stitched = stitched_outputs(module, own_chains, netlist.modules)
    listed = {index for index in chains if index < own_chains}
    if set(stitched) != listed:
        failures.append(f"netlist {level} drives {len(stitched)} of scan_out[{own_chains - 1}:0] "
                        f"from a chain, the report lists {len(listed)}")
    for index in sorted(set(stitched) - listed):
        expected[index] = {
            "flops": None,
            "parity": None,
            "label": "not in the report",
            "problems": [f"the netlist drives scan_out[{index}] from {describe(stitched[index])}"],
        }

    scan_flops = {name for name, (master, _) in module.instances.items()
                  if SCAN_FLOP.match(master)}
    chained = {name for chain in chains.values() for name, _ in chain["elements"]}
    loose = sorted(scan_flops - chained)
    if loose:
        failures.append(f"{len(loose)} scan flops of {level} are on no chain, "
                        f"e.g. {', '.join(loose[:3])}")
    if len(scan_flops) != total[1]:
        failures.append(f"netlist {level} has {len(scan_flops)} scan flops, "
                        f"the report's total {total[1]}")

    # Lane chains through the top
    if level == "lobsterpot_phy":
        lane_chains, lane_total = read_report(arguments.lane_chains)
        lane = netlist.modules["byte_lane"]
        lane_width = len(lane.bits("scan_out"))
        failures += [f"report {arguments.lane_chains}: {problem}"
                     for problem in report_problems(lane_chains, lane_total, lane_width)]
        lane_stitched = stitched_outputs(lane, lane_width, netlist.modules)
        if set(lane_stitched) != set(lane_chains):
            failures.append(f"netlist byte_lane drives {len(lane_stitched)} scan outputs from a "
                            f"chain, the lane report lists {len(lane_chains)}")
        lanes = lane_instances(module)
        if len(lanes) != LANES:
            failures.append(f"the top holds {len(lanes)} byte_lane instances, not {LANES}")
        for lane_index, instance in enumerate(lanes):
            pins = module.instances[instance][1]
            for chain_index in range(lane_width):
                index = own_chains + lane_index * lane_width + chain_index
                if index >= width:
                    failures.append(f"no top scan port for {instance} chain {chain_index}")
                    continue
                problems = []
                forward = trace(module, pins.get(f"scan_in[{chain_index}]"))
                if forward[:2] != ("port", f"scan_in[{index}]"):
                    problems.append(f"{instance}/scan_in[{chain_index}] comes from "
                                    f"{describe(forward)}")
                back = trace(module, f"scan_out[{index}]")
                if back[:3] != ("cell", instance, f"scan_out[{chain_index}]"):
                    problems.append(f"scan_out[{index}] comes from {describe(back)}")
                through = forward[3] + back[3]
                lane_chain = lane_chains.get(chain_index)
                report_chain = chains.get(index)
                if report_chain is not None:
                    flops = report_chain["flops"]
                    parity = report_chain["inversions"] % 2
                    domain = report_chain["domain"]
                    if lane_chain is None or lane_chain["flops"] != flops:
                        problems.append(f"the top report has {flops} flops, the lane report "
                                        f"{lane_chain['flops'] if lane_chain else 'no chain'}")
                elif lane_chain is not None:
                    flops = lane_chain["flops"]
                    parity = (lane_chain["inversions"] + through) % 2
                    domain = lane_chain["domain"]
                else:
                    if back[0] == "cell" and chain_index in lane_stitched:
                        expected[index] = {
                            "flops": None,
                            "parity": None,
                            "label": "not in either report",
                            "problems": [f"scan_out[{index}] comes from {instance}, whose "
                                         f"scan_out[{chain_index}] is stitched"],
                        }
                    continue
                expected[index] = {
                    "flops": flops,
                    "parity": parity,
                    "label": f"{instance} chain {chain_index} ({domain})",
                    "problems": problems,
                }
        for index in sorted(chains):
            if index >= own_chains and index not in expected:
                failures.append(f"chain {index} of the top report has no lane chain behind it")

    lengths = [entry["flops"] for entry in expected.values() if entry["flops"] is not None]
    setup = {
        "level": level,
        "width": width,
        "cycles": max(lengths, default=0) + MARGIN,
        "expected": {str(index): entry for index, entry in sorted(expected.items())},
        "failures": failures,
    }
    with open(arguments.out, "w") as handle:
        json.dump(setup, handle, indent=1)
    print(f"{level}: {len(module.instances)} instances, {len(chains)} chains in the report, "
          f"{resized} chain cells resized since the report, {setup['cycles']} shift cycles")
    return 0


def write_cell_lists(netlist, arguments):
    """Cells that neither a netlist nor a model file defines: Liberty cells and stubs."""
    defined = set(netlist.modules)
    for path in arguments.models:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        defined.update(re.findall(r"^`ASAP7_\w+\((\w+)", text, re.M))
    connected = {}
    for module in netlist.modules.values():
        for master, pins in module.instances.values():
            if master not in defined:
                connected[master] = connected.get(master, False) or bool(pins)
    with open(arguments.liberty_list, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(connected) if connected[name]))
    with open(arguments.stubs, "w") as handle:
        handle.write("// Cells without a pin in the netlist (taps, fill)\n")
        handle.write("".join(f"module {name}();\nendmodule\n" for name in sorted(connected)
                             if not connected[name]))


# Trace against the expectations

def judge(arguments):
    with open(arguments.setup) as handle:
        setup = json.load(handle)
    level = setup["level"]
    width = setup["width"]
    expected = {int(index): entry for index, entry in setup["expected"].items()}
    failures = list(setup["failures"])

    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    finished = False
    try:
        with open(arguments.trace) as handle:
            for line in handle:
                fields = line.split()
                if fields == ["done"]:
                    finished = True
                    break
                if len(fields) != 2 or len(fields[0]) != width or len(fields[1]) != width:
                    raise ParseError(f"{arguments.trace}: unparsed line '{line.strip()}'")
                for bit in range(width):
                    inputs[bit].append(fields[0][width - 1 - bit])
                    outputs[bit].append(fields[1][width - 1 - bit])
    except (OSError, ParseError) as error:
        failures.append(f"trace: {error}")
    cycles = len(outputs[0])
    if not finished or cycles != setup["cycles"]:
        failures.append(f"simulation stopped after {cycles} of {setup['cycles']} cycles")

    passed = 0
    failed = 0
    for index in range(width):
        entry = expected.get(index)
        stream_in = inputs[index]
        stream_out = outputs[index]
        toggles = "0" in stream_out and "1" in stream_out
        if entry is None:
            if toggles:
                print(f"FAIL  scan_out[{index}] not in the report: "
                      f"length -/{measure(stream_in, stream_out)[0]}, the output toggles")
                failed += 1
            continue
        length, parity = measure(stream_in, stream_out) if cycles else (None, None)
        problems = list(entry["problems"])
        if not toggles:
            problems.append("scan_out never toggles")
        elif length is None:
            problems.append("no shifted copy of scan_in at any length")
        if entry["flops"] is not None and (length, parity) != (entry["flops"], entry["parity"]):
            problems.append("the stream differs from the report")
        if not finished:
            problems.append("the simulation did not finish")
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict}  scan_out[{index}] {entry['label']}: "
              f"length {show(entry['flops'])}/{show(length)}, "
              f"inversion {show_parity(entry['parity'])}/{show_parity(parity)}"
              + (f"; {'; '.join(problems)}" if problems else ""))
        if problems:
            failed += 1
        else:
            passed += 1
    for failure in failures:
        print(f"FAIL  {failure}")
    others = ""
    if failures:
        others = f", {len(failures)} other check{'s' if len(failures) > 1 else ''} failed"
    print(f"scan shift {level}: {passed} chains passed, {failed} failed{others}")
    return 1 if failed or failures or not expected else 0


def measure(stream_in, stream_out):
    """Shortest delay at which scan_out repeats scan_in, and whether it inverts."""
    cycles = len(stream_out)
    ones_in = sum(1 << cycle for cycle, value in enumerate(stream_in) if value == "1")
    known_in = sum(1 << cycle for cycle, value in enumerate(stream_in) if value in "01")
    ones_out = sum(1 << cycle for cycle, value in enumerate(stream_out) if value == "1")
    known_out = sum(1 << cycle for cycle, value in enumerate(stream_out) if value in "01")
    everything = (1 << cycles) - 1
    for delay in range(cycles - MIN_OVERLAP + 1):
        window = everything & ~((1 << delay) - 1)
        if (known_out & (known_in << delay) & window) != window:
            continue
        difference = (ones_out ^ (ones_in << delay)) & window
        if difference == 0:
            return delay, 0
        if difference == window:
            return delay, 1
    return None, None


def show(value):
    return "-" if value is None else str(value)


def show_parity(value):
    return {None: "-", 0: "even", 1: "odd"}[value]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--level", required=True, choices=["byte_lane", "lobsterpot_phy"])
    command.add_argument("--chains", required=True)
    command.add_argument("--lane-chains")
    command.add_argument("--out", required=True)
    command.add_argument("--models", nargs="*", default=[])
    command.add_argument("--liberty-list", required=True)
    command.add_argument("--stubs", required=True)
    command.add_argument("netlist", nargs="+")
    command = commands.add_parser("judge")
    command.add_argument("--setup", required=True)
    command.add_argument("--trace", required=True)
    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "judge": judge}[arguments.command](arguments)
    except (OSError, ParseError, ValueError, KeyError) as error:
        print(f"FAIL  {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
