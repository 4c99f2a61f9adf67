#!/usr/bin/env python3
import argparse
import bisect
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KIT_LIBERTY = ["asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
               "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
               "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_GATE_MODEL = "scripts/ICGx1_ASAP7_75t_R.v"
SRAM_MODEL = "sim/fakeregfile_128x64.sv"
TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.=:]))""", re.VERBOSE)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def cell_kind(master):
    return KIT_SUFFIX.sub("", master)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net


class Parser:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.lines = [m.start() for m in re.finditer("\n", text)]
        self.tokens = []
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                raise NetlistError(f"{path}:{self.line(position)}: cannot read '{text[position:position + 40].strip()}'")
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value, match.start(kind)))
            position = match.end()
        self.index = 0

    def line(self, position):
        return bisect.bisect_left(self.lines, position) + 1

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, len(self.tokens))

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{self.line(token[2])}: '{expected}' expected, found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, position = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{self.line(position)}: a name expected, found '{value}'")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # a net, a bit of a bus, a constant or a concatenation, as bits from the msb
    def expression(self, module):
        kind, value, position = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            width = int(value.split("'")[0] or 1)
            digits = value.split("'")[1].lower().lstrip("s")
            if digits[0] != "b" or len(digits) - 1 != width:
                raise NetlistError(f"{self.path}:{self.line(position)}: constant {value} is not written bit by bit")
            return [f"1'b{bit}" for bit in digits[1:]]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            bit = self.take()[1]
            self.take("]")
            return [f"{name}[{bit}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.identifier())
            self.take("(")
            while self.peek()[1] != ")":
                module.order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        kind, value, position = self.peek()
        if value in ("input", "output", "inout", "wire"):
            self.take()
            span = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.identifier()
                if span:
                    module.ranges[name] = span
                if value != "wire":
                    module.ports[name] = value
                if self.take()[1] == ";":
                    return
        if value == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}:{self.line(position)}: assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.aliases[module.find(target)] = module.find(source)
            return
        if kind in ("name", "escaped"):
            master = self.identifier()
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))
            return
        raise NetlistError(f"{self.path}:{self.line(position)}: cannot read a statement that starts with '{value}'")


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads = {}
            for number, (master, name, pins) in enumerate(module.instances):
                for pin, bits in pins.items():
                    for bit_name, net in self.pin_bits(master, pin, bits):
                        loads.setdefault(module.find(net), []).append((number, bit_name))
            self.loads[module.name] = loads

    def pin_bits(self, master, pin, bits):
        if master in self.modules:
            width = self.modules[master].bits(pin)
            if len(width) != len(bits):
                raise NetlistError(f"{len(bits)} bits on {master}.{pin}, which has {len(width)}")
            return list(zip(width, bits))
        if len(bits) > 1:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            return list(zip(names, bits))
        return [(pin, bits[0])] if bits else []

    def net_of(self, module, number, bit_name):
        master, name, pins = module.instances[number]
        for candidate, net in self.pin_bits(master, bit_name.split("[")[0], pins.get(bit_name.split("[")[0], [])):
            if candidate == bit_name:
                return module.find(net)
        return None

    # the chain's next element seen from a net, through buffers and inverters
    def successors(self, module, net, inversions, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in module.ports:
            for bit in module.bits(port):
                if module.ports[port] == "output" and module.find(bit) == net and bit.startswith("scan_out"):
                    found.append(("port", bit, inversions))
        for number, bit_name in self.loads[module.name].get(net, []):
            master = module.instances[number][0]
            kind = cell_kind(master)
            if master in self.modules:
                if bit_name.startswith("scan_in"):
                    found.append(("block", (number, bit_name), inversions))
            elif kind.startswith("SDF") and bit_name == "SI":
                found.append(("flop", number, inversions))
            elif re.match(r"(BUF|HB|INV|CKINV)", kind) and bit_name == "A":
                output = self.net_of(module, number, "Y")
                if output is not None:
                    inverting = 1 if re.match(r"(INV|CKINV)", kind) else 0
                    found += self.successors(module, output, inversions + inverting, seen)
        return found

    # flops and inversions from scan_in[index] to scan_out[index] of a module
    def trace(self, module_name, index):
        module = self.modules[module_name]
        net = module.find(f"scan_in[{index}]")
        length = 0
        inversions = 0
        visited = set()
        while True:
            found = self.successors(module, net, 0, set())
            if not found:
                raise NetlistError(f"{module_name} chain {index} stops at net {net} after {length} flops")
            if len(found) > 1:
                raise NetlistError(f"{module_name} chain {index} forks at net {net} after {length} flops")
            kind, where, through = found[0]
            inversions += through
            if kind == "port":
                if where != f"scan_out[{index}]":
                    raise NetlistError(f"{module_name} chain {index} ends at {where}")
                return length, inversions
            if kind == "flop":
                if where in visited:
                    raise NetlistError(f"{module_name} chain {index} loops at {module.instances[where][1]}")
                visited.add(where)
                length += 1
                inversions += 1
                net = self.net_of(module, where, "QN")
                if net is None:
                    raise NetlistError(f"{module.instances[where][1]} on chain {index} drives nothing from QN")
                continue
            number, bit_name = where
            block = module.instances[number][0]
            inner = int(re.search(r"\[(\d+)\]", bit_name).group(1))
            block_length, block_inversions = self.trace(block, inner)
            length += block_length
            inversions += block_inversions
            net = self.net_of(module, number, f"scan_out[{inner}]")
            if net is None:
                raise NetlistError(f"{module.instances[number][1]}/scan_out[{inner}] drives nothing")

    def flops(self, module_name):
        module = self.modules[module_name]
        count = 0
        for master, name, pins in module.instances:
            if master in self.modules:
                count += self.flops(master)
            elif cell_kind(master).startswith("SDF"):
                count += 1
        return count

    def masters(self):
        used = set()
        for module in self.modules.values():
            used.update(master for master, name, pins in module.instances if master not in self.modules)
        return used


# the kit ships models of its R flavour only, with the primitives that every
# cell uses, so the other flavours are renamed copies without the primitives
def cell_models(masters, work):
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    files = []
    defined = set()
    flavours = {KIT_SUFFIX.search(master).group(1) for master in masters if KIT_SUFFIX.search(master)}
    for flavour in ["R"] + sorted(flavours - {"R"}):
        for model in KIT_MODELS:
            source = kit / model
            if not source.is_file():
                fail(f"cell model {source} does not exist")
            text = source.read_text()
            if flavour == "R":
                files.append(str(source))
            else:
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                target = work / f"{flavour}_{model}"
                target.write_text(text)
                files.append(str(target))
            defined.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, flags=re.M))
    if "fakeregfile_128x64" in masters:
        files.append(SRAM_MODEL)
        defined.add("fakeregfile_128x64")
    missing = sorted(masters - defined)
    if missing:
        fail(f"no simulation model for {', '.join(missing[:5])}")
    return files


# Verilator turns the kit's sequential UDPs into blocking assignments, which
# race along a chain, so the cells are written from their Liberty functions by
# Yosys instead. Liberty gives the clock gate a statetable and no function, so
# every ICG takes the project's own latch model under its own name.
def liberty_models(masters, work):
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"
    files = []
    defined = set()
    cells = sorted(master for master in masters if KIT_SUFFIX.search(master) and not master.startswith("ICG"))
    flavours = sorted({KIT_SUFFIX.search(master).group(1) for master in cells})
    script = []
    for flavour in flavours:
        for name in KIT_LIBERTY:
            source = kit / name.format(vt=THRESHOLDS[flavour])
            if not source.is_file():
                fail(f"Liberty file {source} does not exist")
            script.append(f"read_liberty -ignore_miss_func {source}")
    target = work / "cells.v"
    target.unlink(missing_ok=True)
    if cells:
        script += ["select " + " ".join(cells), f"write_verilog -noattr -selected {target}"]
        (work / "cells.ys").write_text("\n".join(script) + "\n")
        with open(work / "cells.log", "w") as log:
            status = subprocess.run(["yosys", "-s", str(work / "cells.ys")], stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0 or not target.is_file():
            fail(f"the cell models could not be written from Liberty, see {work}/cells.log")
        files.append(str(target))
        defined.update(re.findall(r"^module\s+(\S+?)\s*\(", target.read_text(), flags=re.M))

    clock_gate = Path(CLOCK_GATE_MODEL).read_text()
    for master in sorted(master for master in masters if re.match(r"ICGx\w+_ASAP7_75t_(L|R|SL)$", master)):
        target = work / f"{master}.v"
        target.write_text(re.sub(r"\bICGx1_ASAP7_75t_R\b", master, clock_gate))
        files.append(str(target))
        defined.add(master)
    if "fakeregfile_128x64" in masters:
        files.append(SRAM_MODEL)
        defined.add("fakeregfile_128x64")
    missing = sorted(masters - defined)
    if missing:
        fail(f"no simulation model for {', '.join(missing[:5])}")
    return files


def bench(module, clocks, chains, cycles, period, work):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port in module.order:
        direction = module.ports[port]
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{port};")
        connections.append(f"    .{port}({port})")
    width = max(chains) + 1
    half = period / 2
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{work}/pattern.mem\", pattern);",
    ]
    for port in module.order:
        if module.ports[port] == "input":
            value = "'1" if port in ("scan_en", "test_mode") else "'0"
            lines.append(f"    {port} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1;",
        f"      scan_in[{width - 1}:0] = pattern[cycle];",
        f"      #{half - 2};",
        "      $display(\"out %0d %b\", cycle, scan_out);",
        "      #1;",
        *[f"      {clock} = 1'b1;" for clock in clocks],
        f"      #{half};",
        *[f"      {clock} = 1'b0;" for clock in clocks],
        "    end",
        "    $display(\"done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = work / "scan_shift_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="flush a random pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("block")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of hardened blocks that the netlist instantiates")
    parser.add_argument("--clocks", default="clk pclk")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=14400)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs for Verilator")
    options = parser.parse_args()

    tools = ("iverilog", "vvp") if options.simulator == "icarus" else ("verilator", "yosys", "make")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in [options.netlist] + options.blocks:
        if not os.path.isfile(path):
            fail(f"netlist {path} does not exist")
    work = Path(options.work) / options.block
    work.mkdir(parents=True, exist_ok=True)

    # netlists and chains
    modules = {}
    try:
        for path in [options.netlist] + options.blocks:
            modules.update(Parser(path).modules())
        if options.block not in modules:
            fail(f"{options.netlist} has no module {options.block}")
        design = Design(modules)
    except NetlistError as error:
        fail(str(error))
    top = modules[options.block]
    for master, name, pins in top.instances:
        if master in modules:
            continue
        if not KIT_SUFFIX.search(master) and master != "fakeregfile_128x64":
            fail(f"{name} is a {master}, which is neither a kit cell nor a given block")
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail(f"{options.block} has no scan_in and scan_out ports")
    chains = [int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in top.bits("scan_in")]
    chains.sort()
    if [int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in top.bits("scan_out")] != sorted(chains, reverse=True):
        fail("scan_in and scan_out differ in width")
    clocks = [clock for clock in options.clocks.split() if top.ports.get(clock) == "input"]
    if not clocks:
        fail(f"none of the clocks {options.clocks} is an input of {options.block}")

    expected = {}
    for chain in chains:
        try:
            length, inversions = design.trace(options.block, chain)
            expected[chain] = (length, inversions % 2)
            print(f"scan_shift: chain {chain}: {length} flops in the netlist, "
                  f"{'inverting' if inversions % 2 else 'not inverting'}")
        except NetlistError as error:
            print(f"scan_shift: chain {chain}: {error}")
    total = design.flops(options.block)
    traced = sum(length for length, polarity in expected.values())
    print(f"scan_shift: {total} scan flops in {options.block}, {traced} on traced chains")
    # a flop whose scan input loops back to itself drops out of its chain, which
    # then traces shorter and still shifts
    untraced = total - traced
    if untraced:
        print(f"scan_shift: {untraced} scan flops on no traced chain")

    # random pattern of chain length plus margin, then as many fill bits to flush it out
    longest = max([length for length, polarity in expected.values()] + [0])
    if len(expected) < len(chains):
        longest = max(longest, total)
    cycles = 2 * longest + 2 * options.margin
    generator = random.Random(options.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    with open(work / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(patterns[chain][cycle]) if chain in patterns else "0"
                                 for chain in reversed(range(max(chains) + 1))) + "\n")

    # simulation
    testbench = bench(top, clocks, chains, cycles, 10, work.resolve())
    if options.simulator == "icarus":
        models = cell_models(design.masters(), work)
        binary = work / "scan_shift.vvp"
        compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), str(testbench),
                           options.netlist] + options.blocks + models
        runs = {"": ["vvp", "-n", str(binary)]}
    else:
        models = liberty_models(design.masters(), work)
        build = work / "verilator"
        (build / "scan_shift").unlink(missing_ok=True)

        # a net with two drivers is x in Icarus but takes one driver's value in
        # Verilator, so it stops the compile. The model runs for under a
        # minute, so its C++ is compiled unoptimized, in a third of the time
        # that -Os takes.
        compile_command = ["verilator", "--binary", "--timing", "-j", str(options.jobs), "--Mdir", str(build),
                           "-o", "scan_shift", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
                           "-MAKEFLAGS", "OPT_FAST=-O0", "--x-assign", "unique", "--x-initial", "unique",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-MULTIDRIVEN",
                           str(testbench), options.netlist] + options.blocks + models
        runs = {f" with unset state at {value}": [str(build / "scan_shift"), f"+verilator+rand+reset+{value}"]
                for value in (0, 1)}

    # each tool in a session of its own, so that a time-out ends its children too
    with open(work / "compile.log", "w") as log:
        compiler = subprocess.Popen(compile_command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = compiler.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(compiler.pid, signal.SIGKILL)
            compiler.wait()
            fail(f"the compilation ran past {options.timeout} s")
    if status != 0:
        print((work / "compile.log").read_text()[-3000:])
        fail(f"compilation failed, see {work}/compile.log")

    # Verilator has two states only, so the model runs once with every unset
    # flop, latch and undriven net at 0 and once at 1, and a chain passes only
    # if its pattern comes out right in both, as it must through an x in Icarus
    logs = {label: work / f"run{index if len(runs) > 1 else ''}.log" for index, label in enumerate(runs)}
    processes = {}
    for label, command in runs.items():
        with open(logs[label], "w") as log:
            try:
                processes[label] = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                    start_new_session=True)
            except OSError as error:
                fail(f"the simulation{label} could not start: {error}")
    deadline = time.monotonic() + options.timeout
    for process in processes.values():
        try:
            process.wait(timeout=max(0.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            for other in processes.values():
                if other.poll() is None:
                    os.killpg(other.pid, signal.SIGKILL)
                    other.wait()
            fail(f"the simulation ran past {options.timeout} s")
    for label, process in processes.items():
        if process.returncode != 0:
            fail(f"the simulation{label} ended with status {process.returncode}, see {logs[label]}")

    samples = {}
    for label in runs:
        samples[label] = {}
        finished = False
        for line in logs[label].read_text().splitlines():
            if line.startswith("out "):
                cycle, bits = line.split()[1:]
                samples[label][int(cycle)] = bits
            elif line == "done":
                finished = True
        if not finished or len(samples[label]) != cycles:
            fail(f"the simulation{label} gave {len(samples[label])} of {cycles} samples, see {logs[label]}")

    # the pattern against each scan_out, at the traced length and polarity
    failures = 0
    width = max(chains) + 1
    pattern_length = cycles - longest - options.margin
    for chain in chains:
        pattern = "".join(str(bit) for bit in patterns[chain][:pattern_length])
        flipped = pattern.translate(str.maketrans("01", "10"))
        verdicts = []
        for label in runs:
            seen = "".join(samples[label][cycle][width - 1 - chain] for cycle in range(cycles))
            straight_at = seen.find(pattern, 1)
            inverted_at = seen.find(flipped, 1)
            if chain not in expected:
                found = f"after {straight_at} cycles" if straight_at > 0 else \
                    f"inverted after {inverted_at} cycles" if inverted_at > 0 else "nowhere"
                verdicts.append(f"FAIL{label}, no traced chain, the pattern emerges {found}")
                continue
            length, polarity = expected[chain]
            at = inverted_at if polarity else straight_at
            if at == length:
                continue
            unknown = seen[length:length + len(pattern)].count("x") + seen[length:length + len(pattern)].count("z")
            if straight_at > 0 or inverted_at > 0:
                found = f"after {straight_at} cycles" if straight_at > 0 else f"inverted after {inverted_at} cycles"
            else:
                found = f"nowhere ({unknown} unknown bits where it was expected)"
            verdicts.append(f"FAIL{label}, expected after {length} cycles"
                            f"{' inverted' if polarity else ''}, the pattern emerges {found}")
        if not verdicts:
            length, polarity = expected[chain]
            print(f"scan_shift: chain {chain}: PASS, {len(pattern)} bits emerge after exactly {length} cycles"
                  f"{', inverted' if polarity else ''}")
            continue
        failures += 1
        for verdict in verdicts:
            print(f"scan_shift: chain {chain}: {verdict}")

    print(f"scan_shift: {options.block}: {len(chains)} chains, {failures} failed")
    passed = failures == 0 and untraced == 0
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
