#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter

# A binding table sits next to each rectification netlist, for example
#   {"inputs": {"old_data": {"d": "prdata[{bit}]$_SDFF_PN0_"}, "psel": {"port": "psel"},
#               "info": {"qn": "u_apb_regs.error_info[{bit}]$_SDFF_PP0_"}, "spare": {"const": 0}},
#    "outputs": {"new_data": "prdata[{bit}]$_SDFF_PN0_"}}
# A key names a port or one bit of it (data[3]), and {bit} is that bit's index.
# An input takes a register's QN (qn), its inverse (q), the net now on its D pin (d),
# a top-level port or a constant. An output drives the D pin of an existing register.
# An output that only buffers its own register's d binding is left out.

CONST0 = "'0"
CONST1 = "'1"
FLOP_PREFIXES = ("DFFHQN", "SDFH")
TIE_VALUES = {"TIEHI": CONST1, "TIELO": CONST0}
SCAN_FLOP = "SDFHx1_ASAP7_75t_{vt}"
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
TIE_CELLS = {CONST0: ("TIELOx1_ASAP7_75t_L", "L"), CONST1: ("TIEHIx1_ASAP7_75t_L", "H")}


def fail(message):
    sys.exit("netlist_patch: error: " + message)


# kit pin directions

def liberty_files():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib.gz")
        files += glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_*.lib")
    if len(files) != 15:
        fail(f"expected 15 SS Liberty files in {lib_dir}, found {len(files)}")
    return sorted(files)


def read_liberty(files):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = {"pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                stripped = line.strip()
                if stripped.startswith("direction") and pin is not None:
                    cell["pins"][pin] = stripped.split(":")[1].strip(" ;")
                elif stripped.startswith("function") and pin is not None:
                    cell.setdefault("functions", {})[pin] = re.sub(r"[\s\"]", "", stripped.split(":", 1)[1]).rstrip(";")
                elif re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", stripped):
                    cell["sequential"] = True
    return cells


# structural verilog

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])", re.S)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [CONST1 if value >> i & 1 else CONST0 for i in reversed(range(32))]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["'x"] * width
    value = int(digits, base)
    return [CONST1 if value >> i & 1 else CONST0 for i in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.first_instance = None
        self.end = None
        self.parse()

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            if match.lastindex is None:
                continue
            kind = match.lastindex
            text = match.group(kind)
            yield kind, (text[1:] if kind == 1 else text), match.start(), match.end()

    def parse(self):
        tokens = list(self.tokens())
        position = 0
        count = len(tokens)

        def statement_end(start):
            index = start
            while tokens[index][1] != ";" or tokens[index][0] != 4:
                index += 1
            return index

        while position < count and tokens[position][1] != "module":
            position += 1
        self.name = tokens[position + 1][1]
        position = statement_end(position) + 1
        while position < count:
            kind, word, start, _ = tokens[position]
            if word == "endmodule" and kind == 2:
                self.end = start
                break
            stop = statement_end(position)
            body = tokens[position:stop]
            if kind == 2 and word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self.parse_declaration(body)
            elif kind == 2 and word == "assign":
                self.parse_assign(body)
            else:
                self.parse_instance(body, start, tokens[stop][3])
            position = stop + 1
        if self.end is None:
            fail(f"{self.path}: no endmodule")

    def parse_range(self, body, index):
        msb = int(body[index + 1][1])
        lsb = int(body[index + 3][1])
        return (msb, lsb), index + 5

    def parse_declaration(self, body):
        direction = body[0][1]
        index = 1
        if index < len(body) and body[index][1] in ("wire", "reg", "logic"):
            index += 1
        bounds = None
        if index < len(body) and body[index][1] == "[":
            bounds, index = self.parse_range(body, index)
        for token in body[index:]:
            if token[1] == ",":
                continue
            name = token[1]
            if bounds is not None:
                self.vectors[name] = bounds
            if direction in ("input", "output", "inout"):
                if name not in self.ports:
                    self.port_order.append(name)
                self.ports[name] = direction

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def parse_expression(self, body, index):
        kind, word = body[index][0], body[index][1]
        if word == "{":
            bits = []
            index += 1
            while body[index][1] != "}":
                if body[index][1] == ",":
                    index += 1
                    continue
                part, index = self.parse_expression(body, index)
                bits += part
            return bits, index + 1
        if kind == 3:
            return constant_bits(word), index + 1
        if kind not in (1, 2):
            fail(f"{self.path}: unexpected '{word}' in a connection")
        index += 1
        if index < len(body) and body[index][1] == "[":
            first = int(body[index + 1][1])
            if body[index + 2][1] == ":":
                last = int(body[index + 3][1])
                step = -1 if first >= last else 1
                return [f"{word}[{i}]" for i in range(first, last + step, step)], index + 5
            return [f"{word}[{first}]"], index + 3
        return self.bits_of(word), index

    def parse_assign(self, body):
        equals = [i for i, token in enumerate(body) if token[1] == "="][0]
        left, _ = self.parse_expression(body, 1)
        right, _ = self.parse_expression(body, equals + 1)
        if len(left) != len(right):
            fail(f"{self.path}: assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def parse_instance(self, body, start, stop):
        master = body[0][1]
        index = 1
        if body[index][1] == "#":
            depth = 0
            index += 1
            while True:
                if body[index][1] == "(":
                    depth += 1
                elif body[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        name = body[index][1]
        index += 2
        pins = {}
        while index < len(body) and body[index][1] != ")":
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != ".":
                fail(f"{self.path}: instance {name} uses ordered connections")
            pin = body[index + 1][1]
            index += 3
            if body[index][1] == ")":
                pins[pin] = []
            else:
                pins[pin], index = self.parse_expression(body, index)
            index += 1
        if self.first_instance is None:
            self.first_instance = start
        self.instances[name] = {"master": master, "pins": pins, "span": (start, stop)}

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {net}")
        return net

    def port_bits(self, direction):
        bits = []
        for port in self.port_order:
            if self.ports[port] == direction:
                bits += self.bits_of(port)
        return bits


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - k}]", net) for k, net in enumerate(nets)]


class Design:
    def __init__(self, path, library):
        self.netlist = Netlist(path)
        self.library = library
        self.drivers = {}
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        self.net_names = set()
        netlist = self.netlist
        for bit in netlist.port_bits("input"):
            self.drivers[bit] = ("port", bit)
        macro_pins = []
        for name, instance in netlist.instances.items():
            master = instance["master"]
            cell = library.get(master)
            bits = []
            for pin, nets in instance["pins"].items():
                bits += pin_bits(pin, [netlist.resolve(net) for net in nets])
            instance["bits"] = dict(bits)
            self.net_names.update(net for _, net in bits)
            if cell is None:
                self.macros[name] = instance
                macro_pins += [(name, pin, net) for pin, net in bits]
                continue
            if master.startswith(FLOP_PREFIXES):
                self.registers[name] = instance
            elif cell["sequential"] and master.startswith("ICG"):
                self.clock_gates[name] = instance
            elif cell["sequential"]:
                fail(f"{path}: {name} is a {master}, which the patch cannot handle")
            for pin, net in bits:
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "output" and net not in (CONST0, CONST1):
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        # a macro pin is taken as an output when nothing else drives its net
        self.macro_inputs = {}
        self.macro_outputs = {}
        for name, pin, net in macro_pins:
            if net in (CONST0, CONST1, "'x") or net in self.drivers:
                self.macro_inputs[(name, pin)] = net
        for name, pin, net in macro_pins:
            if (name, pin) not in self.macro_inputs:
                self.macro_outputs[(name, pin)] = net
                self.drivers[net] = (name, pin)

    def rename(self, old, new):
        instance = self.netlist.instances.pop(old)
        self.netlist.instances[new] = instance
        self.registers[new] = self.registers.pop(old)
        for pin, net in instance["bits"].items():
            if self.drivers.get(net) == (old, pin):
                self.drivers[net] = (new, pin)

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance]["bits"].get(pin)

    def clock_port(self, register):
        net = self.pin_net(register, "CLK")
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"{self.netlist.path}: clock of {register} is undriven")
            if driver[0] == "port":
                return driver[1]
            master = self.netlist.instances[driver[0]]["master"]
            if not master.startswith("BUF"):
                fail(f"{self.netlist.path}: clock of {register} passes through {master} {driver[0]}")
            net = self.pin_net(driver[0], "A")


# random simulation for functional matching

VECTORS = 1024
ALL_ONES = (1 << VECTORS) - 1
# functions with fewer ones or zeros than this collide too often to match by simulation
RARE = VECTORS // 100


def compile_function(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_~&|^() ]+", text):
        fail(f"Liberty function {function} is not understood")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    if not set(names) <= set(pins):
        fail(f"Liberty function {function} names pins outside {sorted(pins)}")
    return names, eval(f"lambda {', '.join(names)}: ({text}) & {ALL_ONES}")


class Simulation:
    def __init__(self, seed=1):
        self.seed = seed
        self.words = {}
        self.functions = {}

    # seeded by name, so the values do not depend on the order of evaluation
    def word(self, key):
        if key not in self.words:
            self.words[key] = random.Random(f"{self.seed}:{key}").getrandbits(VECTORS)
        return self.words[key]

    def function(self, design, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = design.library[master]
            function = cell.get("functions", {}).get(pin)
            if function is None or cell["sequential"]:
                self.functions[key] = None
            elif function in ("0", "1"):
                self.functions[key] = ([], lambda: 0 if function == "0" else ALL_ONES)
            else:
                self.functions[key] = compile_function(function, cell["pins"])
        return self.functions[key]

    # values and logic depths of every net, with registers, ports, slice
    # outputs and clock gates as the boundary
    def run(self, design):
        boundary = {}
        for bit in design.netlist.port_bits("input"):
            boundary[bit] = "i:" + bit
        for name, instance in design.registers.items():
            if instance["bits"].get("QN"):
                boundary[instance["bits"]["QN"]] = "q:" + name
        for (name, pin), net in design.macro_outputs.items():
            boundary[net] = "m:" + name + "/" + pin
        values = {CONST0: 0, CONST1: ALL_ONES, "'x": self.word(("fresh", design.netlist.path, "'x"))}
        depths = dict.fromkeys(values, 0)
        instances = design.netlist.instances
        in_progress = set()
        for net in design.net_names:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                compiled = None
                if current in boundary:
                    key = boundary[current]
                else:
                    key = ("fresh", design.netlist.path, current)
                    driver = design.drivers.get(current)
                    if driver is not None and driver[0] != "port":
                        instance = instances[driver[0]]
                        compiled = self.function(design, instance["master"], driver[1])
                if compiled is None:
                    values[current] = self.word(key)
                    depths[current] = 0
                    stack.pop()
                    continue
                names, evaluate = compiled
                inputs = [instance["bits"].get(name, "'x") for name in names]
                waiting = [input_net for input_net in inputs if input_net not in values]
                if waiting:
                    if current in in_progress:
                        fail(f"{design.netlist.path}: combinational loop through {current}")
                    in_progress.add(current)
                    stack.extend(waiting)
                    continue
                in_progress.discard(current)
                values[current] = evaluate(*(values[input_net] for input_net in inputs))
                depths[current] = 1 + max((depths[input_net] for input_net in inputs), default=-1)
                stack.pop()
        return values, depths


# formal comparison with yosys

def cut_inputs(design):
    cuts = {}
    for bit in design.netlist.port_bits("input"):
        cuts[bit] = "i:" + bit
    for name, instance in design.registers.items():
        if instance["bits"].get("QN"):
            cuts[instance["bits"]["QN"]] = "q:" + name
    for (name, pin), net in design.macro_outputs.items():
        cuts[net] = "m:" + name + "/" + pin
    for name, instance in design.clock_gates.items():
        cuts[instance["bits"]["GCLK"]] = "m:" + name + "/GCLK"
    return cuts


def comparison_points(design):
    points = {}
    netlist = design.netlist
    for bit in netlist.port_bits("output"):
        points["o:" + bit] = netlist.resolve(bit)
    for name, instance in design.registers.items():
        points["d:" + name] = instance["bits"]["D"]
        points["c:" + name] = instance["bits"]["CLK"]
    for (name, pin), net in design.macro_inputs.items():
        points["n:" + name + "/" + pin] = net
    for name, instance in design.clock_gates.items():
        for pin in ("CLK", "ENA", "SE"):
            points["n:" + name + "/" + pin] = instance["bits"][pin]
    return points


# Nets of both designs are keyed by cell function and input keys, so that equal
# keys are equal functions and only the rest goes to the SAT proof.
class Structure:
    def __init__(self):
        self.table = {}

    def keys(self, design):
        cuts = cut_inputs(design)
        keys = {}
        table = self.table

        def key(net):
            if net in keys:
                return keys[net]
            if net in (CONST0, CONST1):
                result = table.setdefault(("const", net), len(table))
            elif net in cuts:
                result = table.setdefault(("input", cuts[net]), len(table))
            else:
                driver = design.drivers.get(net)
                if driver is None:
                    result = table.setdefault(("undriven", id(design), net), len(table))
                else:
                    instance = design.netlist.instances[driver[0]]
                    cell = design.library[instance["master"]]
                    function = cell.get("functions", {}).get(driver[1])
                    if function is None:
                        fail(f"{design.netlist.path}: {instance['master']}/{driver[1]} has no function")
                    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
                    if function in ("0", "1"):
                        result = key(CONST1 if function == "1" else CONST0)
                    elif function in inputs:
                        result = key(instance["bits"][function])
                    else:
                        signature = tuple((pin, key(instance["bits"].get(pin, "'x"))) for pin in inputs)
                        result = table.setdefault((function, signature), len(table))
            keys[net] = result
            return result

        return key


def cone(design, nets):
    cuts = cut_inputs(design)
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in cuts or net.startswith("'"):
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        cells.add(driver[0])
        stack.extend(design.netlist.instances[driver[0]]["bits"].values())
    return cells


def comparison_module(design, module_name, inputs, points, prefix):
    outputs = sorted(points)
    lines = [f"module {module_name} ("]
    lines.append(",\n".join("  " + escape(port) for port in inputs + outputs))
    lines.append(");")
    lines += ["  input " + escape(port) + ";" for port in inputs]
    lines += ["  output " + escape(port) + ";" for port in outputs]
    names = {}

    def wire(net):
        if net == CONST0:
            return "1'b0"
        if net == CONST1:
            return "1'b1"
        if net == "'x":
            return "1'bx"
        if net not in names:
            names[net] = escape(prefix + net)
            lines.append(f"  wire {names[net]};")
        return names[net]

    for net, port in cut_inputs(design).items():
        lines.append(f"  assign {wire(net)} = {escape(port)};")
    for name in sorted(cone(design, points.values())):
        instance = design.netlist.instances[name]
        master = instance["master"]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in instance["bits"].items())
        lines.append(f"  {master} {escape(prefix + 'cell:' + name)} ({connections});")
    for port in outputs:
        lines.append(f"  assign {escape(port)} = {wire(points[port])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# registers are paired by name and cut at QN, so each D, clock pin, macro
# input and output port is compared as a function of ports and register states
def compare(gold, gate, work_dir):
    gold_points = comparison_points(gold)
    gate_points = comparison_points(gate)
    common = sorted(set(gold_points) & set(gate_points))
    structure = Structure()
    gold_key = structure.keys(gold)
    gate_key = structure.keys(gate)
    candidates = [point for point in common if gold_key(gold_points[point]) != gate_key(gate_points[point])]
    only_gold = sorted(set(gold_points) - set(gate_points))
    only_gate = sorted(set(gate_points) - set(gold_points))
    print(f"comparison: {len(common)} points, {len(common) - len(candidates)} equal by structure, "
          f"{len(candidates)} left for SAT")
    if not candidates:
        return [], only_gold, only_gate, len(common)

    differing = prove_points(gold, gate, {p: gold_points[p] for p in candidates},
                             {p: gate_points[p] for p in candidates}, work_dir)
    return differing, only_gold, only_gate, len(common)


# the points of two designs, as functions of their ports and register states
def prove_points(gold, gate, gold_points, gate_points, work_dir):
    if not gold_points:
        return []
    os.makedirs(work_dir, exist_ok=True)
    inputs = sorted(set(cut_inputs(gold).values()) | set(cut_inputs(gate).values()))

    def write_source(path, points):
        with open(path, "w") as handle:
            handle.write(comparison_module(gold, "gold", inputs, {p: gold_points[p] for p in points}, "g:"))
            handle.write(comparison_module(gate, "gate", inputs, {p: gate_points[p] for p in points}, "n:"))
        return path

    points = sorted(gold_points)
    source = write_source(os.path.join(work_dir, "compare.v"), points)
    unproven = sweep(source, inputs, points, work_dir)
    print(f"comparison: {len(points) - len(unproven)} points proven equal by SAT sweeping, "
          f"{len(unproven)} for single proofs")
    if not unproven:
        return []
    return sorted(prove_apart(write_source(os.path.join(work_dir, "prove.v"), unproven), unproven, work_dir))


def liberty_commands():
    return "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files() if "_SEQ_" not in path)


def run_yosys(script, log, what):
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"yosys {what} failed, see {log}: {result.stderr.strip()[-400:]}")
    with open(log) as handle:
        return handle.read()


# One miter with an exclusive-or output per point goes to ABC's SAT sweeping
# (&fraig), which merges only nodes that it proves equal, so an output that
# comes back as constant 0 is a proof. Every other point gets its own proof.
def sweep(source, inputs, points, work_dir):
    miter = os.path.join(work_dir, "sweep_miter.v")
    with open(miter, "w") as handle:
        handle.write("module miter (\n")
        handle.write(",\n".join("  " + escape(port) for port in inputs + [f"point_{i}" for i in range(len(points))]))
        handle.write(");\n")
        handle.writelines(f"  input {escape(port)};\n" for port in inputs)
        connections = ", ".join(f".{escape(port)}({escape(port)})" for port in inputs)
        for side in ("gold", "gate"):
            handle.writelines(f"  wire {escape(side + '_' + point)};\n" for point in points)
            outputs = ", ".join(f".{escape(point)}({escape(side + '_' + point)})" for point in points)
            handle.write(f"  {side} {side}_side ({connections}, {outputs});\n")
        for index, point in enumerate(points):
            handle.write(f"  output point_{index};\n")
            handle.write(f"  assign point_{index} = {escape('gold_' + point)} ^ {escape('gate_' + point)};\n")
        handle.write("endmodule\n")
    aiger = os.path.join(work_dir, "sweep_miter.aig")
    aiger_map = os.path.join(work_dir, "sweep_miter.map")
    script = os.path.join(work_dir, "sweep.ys")
    with open(script, "w") as handle:
        handle.write(liberty_commands())
        handle.write(f"read_verilog {source}\nread_verilog {miter}\nhierarchy -check -top miter\nflatten\n")
        handle.write("check -assert -noinit\nopt_clean -purge\ntechmap\naigmap\n")
        handle.write(f"write_aiger -map {aiger_map} {aiger}\n")
    run_yosys(script, os.path.join(work_dir, "sweep_yosys.log"), "miter")

    swept = os.path.join(work_dir, "sweep_swept.aig")
    log = os.path.join(work_dir, "sweep_abc.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys-abc", "-c", f"&r {aiger}; &ps; &fraig; &ps; &w {swept}"],
                                stdout=handle, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(swept):
        fail(f"ABC sweep failed, see {log}")

    order = {}
    with open(aiger_map) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[1])] = fields[3]
    literals = aiger_outputs(swept)
    if len(literals) != len(points) or sorted(order) != list(range(len(points))):
        fail(f"{swept}: {len(literals)} outputs for {len(points)} points")
    unproven = []
    for index, literal in enumerate(literals):
        match = re.fullmatch(r"point_(\d+)", order[index])
        if match is None:
            fail(f"{aiger_map}: unexpected output {order[index]}")
        if literal != 0:
            unproven.append(points[int(match.group(1))])
    return sorted(unproven)


def aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or len(header) < 6:
            fail(f"{path}: not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(outputs)]


# each point left by the sweep gets its own SAT proof on a miter of the points
# left, so a point is reported different only with a model
def prove_apart(source, points, work_dir):
    script = os.path.join(work_dir, "prove.ys")
    with open(script, "w") as handle:
        handle.write(liberty_commands())
        handle.write(f"read_verilog {source}\nhierarchy -check\nflatten\n")
        handle.write("miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n")
        for point in points:
            handle.write(f"sat -set-def-inputs -prove {escape('gold_' + point)} {escape('gate_' + point)} miter\n")
    log = os.path.join(work_dir, "prove.log")
    verdicts = re.findall(r"SAT proof finished - (no model found|model found)", run_yosys(script, log, "proof"))
    if len(verdicts) != len(points):
        fail(f"{log}: {len(verdicts)} verdicts for {len(points)} points")
    return [point for point, verdict in zip(points, verdicts) if verdict == "model found"]


# Nets of the patched synthesis are bound to routed nets of equal simulated
# value. Clock nets, scan-only nets and rare functions are never candidates.
class Matcher:
    def __init__(self, source, routed):
        self.source = source
        simulation = Simulation()
        self.values, _ = simulation.run(source)
        routed_values, depths = simulation.run(routed)
        clock = clock_nets(routed)
        functional = functional_nets(routed)
        self.table = {}
        for net, value in routed_values.items():
            if net.startswith("'") or net in clock or net not in functional or self.rare(value):
                continue
            self.table.setdefault(value, []).append(net)
        for nets in self.table.values():
            nets.sort(key=lambda net: (depths[net], net))
        self.depths = depths
        self.rejected = set()
        self.start()

    def start(self):
        self.bound = {}
        self.rare_count = 0

    @staticmethod
    def rare(value):
        ones = value.bit_count()
        return min(ones, VECTORS - ones) < RARE

    def find(self, source, net):
        if source is not self.source:
            return None
        value = self.values[net]
        if self.rare(value):
            self.rare_count += 1
            return None
        for routed_net in self.table.get(value, []):
            if (net, routed_net) not in self.rejected:
                self.bound[net] = routed_net
                return routed_net
        return None


def clock_nets(design):
    nets = set()
    stack = []
    for instance in design.registers.values():
        stack.append(instance["bits"].get("CLK"))
    for instance in design.clock_gates.values():
        stack += [instance["bits"].get("CLK"), instance["bits"].get("GCLK")]
    stack += [net for (name, pin), net in design.macro_inputs.items() if pin.lower() == "clk"]
    while stack:
        net = stack.pop()
        if net is None or net in nets or net.startswith("'"):
            continue
        nets.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in design.macros:
            continue
        instance = design.netlist.instances[driver[0]]
        if driver[0] in design.clock_gates:
            stack.append(instance["bits"].get("CLK"))
        elif instance["master"].startswith(("BUF", "INV", "CKINV", "HB")):
            stack.append(instance["bits"].get("A"))
    return nets


# a net is functional when it reaches a register D, a clock-gate enable, a
# slice input or an output port other than scan_out
def functional_nets(design):
    loads = {}
    for name, instance in design.netlist.instances.items():
        cell = design.library.get(instance["master"])
        for pin, net in instance["bits"].items():
            if cell is None:
                if (name, pin) in design.macro_inputs:
                    loads.setdefault(net, []).append((name, pin))
            elif cell["pins"].get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    outputs = {design.netlist.resolve(bit) for bit in design.netlist.port_bits("output")
               if not bit.startswith("scan_out")}
    functional = set()
    stack = list(outputs)
    for net, pins in loads.items():
        for name, pin in pins:
            if name in design.macros or (name in design.registers and pin == "D") \
                    or (name in design.clock_gates and pin == "ENA"):
                stack.append(net)
    inputs_of = {}
    for net, pins in loads.items():
        for name, pin in pins:
            inputs_of.setdefault(name, []).append(net)
    while stack:
        net = stack.pop()
        if net in functional:
            continue
        functional.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in design.macros \
                or driver[0] in design.registers or driver[0] in design.clock_gates:
            continue
        stack += inputs_of.get(driver[0], [])
    return functional


# patch construction

class Patch:
    def __init__(self, routed):
        self.routed = routed
        self.cells = []
        self.nets = []
        self.reconnect = []
        self.registers = {}
        self.memo = {}
        self.ties = {}
        self.matcher = None

    def new_net(self):
        name = f"eco_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return {"new": name}

    def add_cell(self, master, kind):
        cell = {"name": f"eco_{sum(1 for c in self.cells if c['kind'] == 'logic') + 1}",
                "master": master, "pins": {}, "kind": kind}
        self.cells.append(cell)
        return cell

    def routed_net(self, instance, pin):
        if instance not in self.routed.netlist.instances:
            fail(f"{instance} is not in the routed netlist")
        net = self.routed.pin_net(instance, pin)
        if net is None or net.startswith("'"):
            fail(f"{instance}/{pin} has no net in the routed netlist")
        return {"net": net}

    def port_net(self, bit):
        if bit not in self.routed.netlist.ports and bit.split("[")[0] not in self.routed.netlist.ports:
            fail(f"port {bit} is not in the routed netlist")
        return {"net": bit}

    def constant(self, value):
        if value not in self.ties:
            tie_master, tie_pin = TIE_CELLS[value]
            existing = sorted(name for name, instance in self.routed.netlist.instances.items()
                              if instance["master"].startswith(tie_master[:5]))
            if existing:
                self.ties[value] = self.routed_net(existing[0], tie_pin)
            else:
                cell = self.add_cell(tie_master, "logic")
                self.ties[value] = cell["pins"][tie_pin] = self.new_net()
        return self.ties[value]

    def register(self, source, name):
        if name not in self.registers:
            instance = source.netlist.instances[name]
            vt = instance["master"].rsplit("_", 1)[1]
            # synchronizer flops stay DFFHQN, as the scan script leaves them
            master = instance["master"] if "u_sync" in name else SCAN_FLOP.format(vt=vt)
            entry = {"name": name, "master": master, "pins": {}, "kind": "register",
                     "clock": source.clock_port(name)}
            self.cells.append(entry)
            self.registers[name] = entry
            entry["pins"]["QN"] = self.new_net()
            entry["pins"]["D"] = self.reference(source, instance["bits"]["D"], None)
        return self.registers[name]

    def reference(self, source, net, boundary):
        key = (id(source), net)
        if key in self.memo:
            return self.memo[key]
        if net in (CONST0, CONST1):
            return self.constant(net)
        if boundary is not None and net in boundary:
            return boundary[net]
        driver = source.drivers.get(net)
        if driver is None:
            fail(f"{source.netlist.path}: net {net} is undriven")
        instance_name, pin = driver
        if instance_name == "port":
            if boundary is not None:
                fail(f"{source.netlist.path}: input {pin} has no binding")
            result = self.port_net(pin)
        elif instance_name in source.macros:
            result = self.routed_net(instance_name, pin)
        elif instance_name in source.registers:
            if boundary is not None:
                fail(f"{source.netlist.path}: rectification netlists must hold no registers ({instance_name})")
            if instance_name in self.old_registers:
                result = self.routed_net(instance_name, "QN")
            else:
                result = self.register(source, instance_name)["pins"]["QN"]
        elif instance_name in source.clock_gates:
            fail(f"{source.netlist.path}: the cone reaches clock gate {instance_name}")
        else:
            instance = source.netlist.instances[instance_name]
            tie = TIE_VALUES.get(instance["master"][:5])
            bound = self.matcher.find(source, net) if self.matcher and tie is None else None
            if tie is not None:
                result = self.constant(tie)
            elif bound is not None:
                result = {"net": bound}
            else:
                result = self.copy_gate(source, instance_name, boundary)[pin]
        self.memo[key] = result
        return result

    def copy_gate(self, source, name, boundary):
        instance = source.netlist.instances[name]
        cell = self.add_cell(instance["master"], "logic")
        outputs = {}
        directions = source.library[instance["master"]]["pins"]
        for pin, net in instance["bits"].items():
            if directions[pin] == "output":
                outputs[pin] = cell["pins"][pin] = self.new_net()
                self.memo[(id(source), net)] = outputs[pin]
        for pin, net in instance["bits"].items():
            if directions[pin] != "output":
                cell["pins"][pin] = self.reference(source, net, boundary)
        return outputs

    def bind(self, binding, where):
        if "const" in binding:
            return self.constant(CONST1 if binding["const"] else CONST0)
        if "port" in binding:
            return self.port_net(binding["port"])
        for key in ("qn", "q", "d"):
            if key in binding:
                register = binding[key]
                break
        else:
            fail(f"{where}: binding {binding} has no known key")
        if register in self.registers:
            pins = self.registers[register]["pins"]
        elif register in self.old_registers:
            pins = {"QN": self.routed_net(register, "QN"), "D": self.routed_net(register, "D")}
        else:
            fail(f"{where}: register {register} is neither old nor new")
        if key == "d":
            return pins["D"]
        if key == "qn":
            return pins["QN"]
        inverter = self.add_cell(INVERTER, "logic")
        inverter["pins"]["A"] = pins["QN"]
        inverter["pins"]["Y"] = self.new_net()
        return inverter["pins"]["Y"]

    def add_module(self, module, table_path):
        with open(table_path) as handle:
            table = json.load(handle)
        netlist = module.netlist

        def expand(section):
            bits = {}
            for key, value in table.get(section, {}).items():
                port = key.split("[")[0]
                if port not in netlist.ports:
                    fail(f"{table_path}: {module.netlist.name} has no port {port}")
                for bit in ([key] if "[" in key else netlist.bits_of(port)):
                    index = bit[len(port) + 1:-1] if "[" in bit else ""
                    text = json.dumps(value).replace("{bit}", index)
                    if bit in bits:
                        fail(f"{table_path}: {bit} is bound twice")
                    bits[bit] = json.loads(text)
            return bits

        inputs = expand("inputs")
        outputs = expand("outputs")
        boundary = {}
        for bit in netlist.port_bits("input"):
            if bit not in inputs:
                fail(f"{table_path}: input {bit} has no binding")
            boundary[bit] = self.bind(inputs[bit], table_path)
        for bit in netlist.port_bits("output"):
            if bit not in outputs:
                fail(f"{table_path}: output {bit} drives no register")
            register = outputs[bit]
            if register not in self.old_registers:
                fail(f"{table_path}: {bit} drives {register}, which is not a release register")
            if any(entry["inst"] == register for entry in self.reconnect):
                fail(f"{table_path}: {register} is reconnected twice")
            # an output that only buffers its register's own D input is left out
            source = netlist.resolve(bit)
            while source in module.drivers and module.drivers[source][0] != "port":
                instance_name, pin = module.drivers[source]
                instance = netlist.instances[instance_name]
                function = module.library[instance["master"]].get("functions", {}).get(pin)
                if function not in instance["bits"]:
                    break
                source = instance["bits"][function]
            if module.drivers.get(source, ("",))[0] == "port" and inputs.get(source) == {"d": register}:
                continue
            net = self.reference(module, netlist.resolve(bit), boundary)
            self.reconnect.append({"inst": register, "pin": "D", "net": net})
        return outputs


# patched netlist for the check

def write_verilog(routed, patch, path):
    netlist = routed.netlist
    text = netlist.text

    def net_text(reference):
        if "new" in reference:
            return reference["new"]
        return escape(reference["net"])

    edits = []
    for entry in patch.reconnect:
        instance = netlist.instances[entry["inst"]]
        pins = dict(instance["pins"])
        pins["D"] = None
        connections = []
        for pin, nets in pins.items():
            if pin == "D":
                connections.append(f".D({net_text(entry['net'])})")
            elif len(nets) == 1:
                connections.append(f".{pin}({escape(nets[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(escape(net) for net in nets)}}})")
        start, stop = instance["span"]
        edits.append((start, stop, f"{instance['master']} {escape(entry['inst'])} ({', '.join(connections)});"))
    declarations = "".join(f" wire {name};\n" for name in patch.nets)
    edits.append((netlist.first_instance, netlist.first_instance, declarations))
    body = []
    for cell in patch.cells:
        connections = [f".{pin}({net_text(reference)})" for pin, reference in cell["pins"].items()]
        if cell["kind"] == "register":
            connections.append(f".CLK({escape(cell['clock'])})")
            if cell["master"].startswith("SDFH"):
                connections += [".SE(1'b0)", ".SI(1'b0)"]
        body.append(f" {cell['master']} {escape(cell['name'])} ({', '.join(connections)});\n")
    edits.append((netlist.end, netlist.end, "".join(body)))
    edits.sort(key=lambda edit: edit[0])
    pieces = []
    cursor = 0
    for start, stop, replacement in edits:
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = stop
    pieces.append(text[cursor:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


# a register whose flop type changed keeps its RTL name with another suffix,
# so it is paired with the register of the same RTL name in the other netlist
def pair_registers(reference, other):
    def rtl_name(name):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)

    reference_only = {}
    for name in set(reference.registers) - set(other.registers):
        reference_only.setdefault(rtl_name(name), []).append(name)
    for name in sorted(set(other.registers) - set(reference.registers)):
        partners = reference_only.get(rtl_name(name), [])
        if len(partners) == 1 and partners[0] not in other.registers:
            print(f"  finding: {name} is paired with {partners[0]}")
            other.rename(name, partners[0])


def report_bindings(patch):
    matcher = patch.matcher
    routed = patch.routed
    print(f"matching: {len(matcher.bound)} nets of the patched synthesis bound to routed nets, "
          f"{matcher.rare_count} rare functions copied")
    for net, routed_net in sorted(matcher.bound.items(), key=lambda item: item[1]):
        driver = routed.drivers.get(routed_net, ("?", "?"))
        master = routed.netlist.instances[driver[0]]["master"] if driver[0] in routed.netlist.instances else driver[0]
        print(f"  bound: {net} to {routed_net} ({driver[0]}/{driver[1]} {master}, depth {matcher.depths[routed_net]})")


def gained_loads(patch):
    loads = Counter()
    for cell in patch.cells:
        for reference in cell["pins"].values():
            if "net" in reference:
                loads[reference["net"]] += 1
    for entry in patch.reconnect:
        if "net" in entry["net"]:
            loads[entry["net"]["net"]] += 1
    return loads


# A routed net that would gain more than a few loads drives them through one
# new buffer, so that its own paths see a single added pin.
def isolate_loads(patch, limit=4):
    for net, count in sorted(gained_loads(patch).items()):
        if count <= limit:
            continue
        buffer = patch.add_cell(BUFFER, "logic")
        buffer["pins"]["A"] = {"net": net}
        output = buffer["pins"]["Y"] = patch.new_net()
        for cell in patch.cells:
            if cell is buffer:
                continue
            for pin, reference in cell["pins"].items():
                if reference.get("net") == net:
                    cell["pins"][pin] = output
        for entry in patch.reconnect:
            if entry["net"].get("net") == net:
                entry["net"] = output
        print(f"  finding: {count} new loads of {net} moved behind buffer {buffer['name']}")


# command line

def report_comparison(differing, only_gold, only_gate, count, ignore):
    ignored = [point for point in differing if any(fnmatch.fnmatchcase(point, p) for p in ignore)]
    failing = [point for point in differing if point not in ignored]
    print(f"compared {count} points, {len(differing)} differ ({len(ignored)} of them ignored)")
    for point in failing:
        print(f"  differs: {point}")
    for point in ignored:
        print(f"  differs, ignored: {point}")
    for point in only_gold:
        print(f"  only in the first netlist: {point}")
    for point in only_gate:
        print(f"  only in the second netlist: {point}")
    return failing


def build(arguments, library, work_dir):
    release = Design(arguments.release_synth, library)
    eco = Design(arguments.eco_synth, library)
    routed = Design(arguments.routed, library)

    pair_registers(release, eco)
    differing, only_release, only_eco, count = compare(release, eco, work_dir)
    changed = sorted(point[2:] for point in differing if point.startswith("d:"))
    other = [point for point in differing if not point.startswith("d:")]
    print(f"synthesis comparison: {count} points, {len(changed)} registers changed")
    for point in other:
        print(f"  finding: {point} differs")
    removed = sorted(point[2:] for point in only_release if point.startswith("d:"))
    for name in removed:
        print(f"  finding: register {name} is gone from the patched synthesis")
    missing = sorted(set(release.registers) - set(routed.registers))
    if missing:
        fail(f"{len(missing)} release registers are not in the routed netlist, first {missing[0]}")

    # equal simulated values are no proof, so every binding is proven and the
    # patch is built again without the ones that fail
    matcher = Matcher(eco, routed)
    for attempt in range(1, 9):
        matcher.start()
        patch = Patch(routed)
        patch.old_registers = set(release.registers)
        patch.matcher = matcher
        for name in sorted(set(eco.registers) - patch.old_registers):
            patch.register(eco, name)
        bindings = sorted(matcher.bound)
        wrong = prove_points(eco, routed, {"b:" + net: net for net in bindings},
                             {"b:" + net: matcher.bound[net] for net in bindings},
                             os.path.join(work_dir, f"bindings_{attempt}"))
        if not wrong:
            break
        for point in wrong:
            print(f"  finding: binding of {point[2:]} to {matcher.bound[point[2:]]} is disproved")
            matcher.rejected.add((point[2:], matcher.bound[point[2:]]))
    else:
        fail("bindings still disproved after 8 attempts")
    report_bindings(patch)
    isolate_loads(patch)
    for module_path, table_path in arguments.module or []:
        patch.add_module(Design(module_path, library), table_path)

    reconnected = {entry["inst"] for entry in patch.reconnect}
    unpatched = sorted(set(changed) - reconnected)
    for name in sorted(reconnected - set(changed)):
        print(f"  warning: {name} is reconnected but its function did not change")

    logic = [cell for cell in patch.cells if cell["kind"] == "logic"]
    loads = gained_loads(patch)
    print(f"routed nets that gain loads: {len(loads)}, {sum(loads.values())} loads in all")
    for net, count in loads.most_common():
        print(f"  gains {count}: {net}")
    result = {
        "cells": patch.cells,
        "reconnect": patch.reconnect,
        "nets": patch.nets,
        "summary": {
            "registers_new": len(patch.registers),
            "logic_new": len(logic),
            "by_master": dict(sorted(Counter(cell["master"] for cell in patch.cells).items())),
            "changed_registers": changed,
        },
    }
    print(json.dumps(result["summary"], indent=2))
    if unpatched and not arguments.allow_unpatched:
        fail(f"{len(unpatched)} changed registers have no rectification: {', '.join(unpatched[:8])}")
    if other and not arguments.allow_unpatched:
        fail(f"{len(other)} points other than register inputs changed")
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    if arguments.write_verilog:
        write_verilog(routed, patch, arguments.write_verilog)
        print(f"patched netlist: {arguments.write_verilog}")


def main():
    parser = argparse.ArgumentParser(description="functional netlist patch of the top's ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch", help="compute the patch")
    patch.add_argument("--release-synth", required=True)
    patch.add_argument("--eco-synth", required=True)
    patch.add_argument("--routed", required=True)
    patch.add_argument("--module", nargs=2, action="append", metavar=("NETLIST", "TABLE"))
    patch.add_argument("--write-verilog")
    patch.add_argument("--allow-unpatched", action="store_true")
    patch.add_argument("--work-dir")
    patch.add_argument("output")
    check = commands.add_parser("compare", help="compare two netlists register by register")
    check.add_argument("first")
    check.add_argument("second")
    check.add_argument("--ignore", action="append", default=[], metavar="PATTERN")
    check.add_argument("--work-dir")
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    library = read_liberty(liberty_files())
    work_dir = arguments.work_dir or tempfile.mkdtemp(prefix="netlist_patch_")
    os.makedirs(work_dir, exist_ok=True)
    if arguments.command == "patch":
        build(arguments, library, work_dir)
        return
    first = Design(arguments.first, library)
    second = Design(arguments.second, library)
    pair_registers(first, second)
    differing, only_first, only_second, count = compare(first, second, work_dir)
    failing = report_comparison(differing, only_first, only_second, count, arguments.ignore)
    unpaired = [point for point in only_first + only_second if point.startswith(("d:", "c:"))]
    if failing or unpaired:
        print("COMPARE FAIL")
        sys.exit(1)
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
