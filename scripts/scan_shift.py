#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "tb" / "scan_shift_tb.sv"

# the pattern that follows the longest chain, long enough that only one delay can match it
PATTERN_BITS = 128
SHIFT_PERIOD_NS = 40

# clock-to-output delay added to the kit's flop models, in ns. the models have zero delay, and a flop
# whose clock passes fewer buffers would otherwise update before its neighbor on the chain has sampled
CLOCK_TO_OUTPUT = "0.1"

# partition instances at the top and the first chain of each
PARTITIONS = {"agnel_ed": {"u_ch0": 0, "u_ch1": 10, "u_ch2": 20, "u_ch3": 30}, "agnel_channel": {}}
PARTITION_CHAINS = 10
SYNCHRONIZERS = ("agnel_sync", "agnel_reset_sync")
RESET_PORT = re.compile(r"^(rst_\w+_n|presetn)$")
HELD_HIGH = ("scan_en", "test_mode")


class CheckError(Exception):
    pass


REPORT = []


def log(text=""):
    REPORT.append(text)
    print(text, flush=True)


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")
    return Path(path)


def digest(path):
    return hashlib.sha1(Path(path).read_bytes()).hexdigest()[:12]


def run(command, log_path, timeout, what, cwd=None):
    start = time.time()
    with open(log_path, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} timed out after {timeout} s (log {log_path})")
        except FileNotFoundError:
            raise CheckError(f"{what}: {command[0]} not found")
    if result.returncode != 0:
        # icarus reports every timing path of the cell models that it skips
        lines = [line for line in open(log_path) if "ifnone with an edge-sensitive path" not in line]
        tail = "".join(lines[-15:])
        raise CheckError(f"{what} failed with status {result.returncode} (log {log_path})\n{tail}")
    return time.time() - start


# liberty

def read_liberty(path):
    cells = {}
    cell = pin = None
    cell_depth = pin_depth = 0
    depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match:
            cell = cells.setdefault(match[1], {})
            cell_depth = depth
        match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
        if match and cell is not None and pin is None:
            pin = cell.setdefault(match[1], {})
            pin_depth = depth
        match = re.match(r'(direction|function|state_function|clock_gate_\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if match and pin is not None:
            pin.setdefault(match[1], match[2].strip())
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


class Library:
    def __init__(self, cells):
        self.cells = cells

    def known(self, cell):
        return cell in self.cells

    def outputs(self, cell):
        return {name for name, pin in self.cells[cell].items() if pin.get("direction") == "output"}

    def is_scan_flop(self, cell):
        pins = self.cells.get(cell, {})
        return "SCD" in pins and "SCE" in pins

    def is_flop(self, cell):
        pins = self.cells.get(cell, {})
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and not self.clock_gate(cell)

    def clock_gate(self, cell):
        for name, pin in self.cells.get(cell, {}).items():
            if pin.get("clock_gate_clock_pin") == "true":
                return name
        return None

    def buffer(self, cell):
        """input pin and inversion of a single-input buffer or inverter, else None"""
        pins = self.cells.get(cell, {})
        inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
        outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return inputs[0], False
        if function == "!" + inputs[0]:
            return inputs[0], True
        return None


# structural netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        if match[1] is not None:
            yield "id", match[1]
        elif match[2] is not None:
            yield "id", match[2]
        elif match[3] is not None:
            yield "number", match[3]
        else:
            yield "punct", match[4]


def constant_bits(literal):
    if "'" not in literal:
        return [f"1'b{bit}" for bit in format(int(literal), "032b")]
    width, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(
            digit * bits_per_digit if digit.lower() in "xz" else format(int(digit, 16), f"0{bits_per_digit}b")
            for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        return [(name, self.directions[name], self.bits(name)) for name in self.ports]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise CheckError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def modules(self):
        modules = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    value = self.take()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
                span = self.range_() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((keyword, name, pins))


def read_netlist(path):
    return Parser(Path(path).read_text()).modules()


class Design:
    """flat view of a netlist with the partition netlists put in for their instances"""

    def __init__(self, modules, top, library):
        self.modules = modules
        self.library = library
        self.parent = {}
        self.cells = {}
        self.partitions = {}
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.drivers = {}
        for name, direction, bits in self.top.port_bits():
            if direction == "input":
                for bit in bits:
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit, None))
        for name, (cell, pins) in self.cells.items():
            for pin in self.library.outputs(cell):
                if pin in pins:
                    self.drivers.setdefault(self.find(pins[pin]), []).append(("cell", name, pin))
        for constant in ("1'b0", "1'b1"):
            self.drivers.setdefault(self.find(constant), []).append(("constant", constant, None))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module, prefix, binding):
        def local(net):
            if net.startswith("1'b"):
                return net
            return binding.get(net, prefix + net)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(local(target), local(source))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                inner = self.modules[cell]
                inner_binding = {}
                for port, direction, bits in inner.port_bits():
                    connected = pins.get(port, [])
                    if connected and len(connected) != len(bits):
                        raise CheckError(f"{prefix}{name}: {port} has {len(connected)} bits, {cell} has {len(bits)}")
                    for bit, net in zip(bits, connected):
                        inner_binding[bit] = local(net)
                self.partitions[prefix + name] = cell
                self.flatten(inner, f"{prefix}{name}/", inner_binding)
                continue
            if not self.library.known(cell):
                raise CheckError(f"no Liberty view of cell {cell} ({prefix}{name})")
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = local(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        flat[f"{pin}[{len(bits) - 1 - index}]"] = local(bit)
            self.cells[prefix + name] = (cell, flat)

    def driver(self, net):
        return self.drivers.get(self.find(net), [])

    def pin_net(self, cell_name, pin):
        net = self.cells[cell_name][1].get(pin)
        return None if net is None else self.find(net)

    def source(self, net):
        """first driver of a net that is not a buffer or inverter"""
        for _ in range(1000):
            drivers = self.driver(net)
            if len(drivers) != 1:
                return None
            if drivers[0][0] != "cell":
                return drivers[0]
            through = self.library.buffer(self.cells[drivers[0][1]][0])
            if through is None:
                return drivers[0]
            net = self.pin_net(drivers[0][1], through[0])
            if net is None:
                return None
        return None


# chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverted = False
        self.problems = []
        self.broken = False
        self.clock = ""
        self.level = ""
        self.simulated = None


def trace_chain(design, index):
    chain = Chain(index)
    library = design.library
    scan_in = design.find(f"scan_in[{index}]")
    net = design.find(f"scan_out[{index}]")
    load = f"scan_out[{index}]"
    seen = set()
    while net != scan_in:
        drivers = design.driver(net)
        if not drivers:
            chain.problems.append(f"broken at {load}, which is not driven")
            break
        if len(drivers) > 1:
            chain.problems.append(f"broken at {load}, which has {len(drivers)} drivers")
            break
        kind, name, pin = drivers[0]
        if kind != "cell":
            chain.problems.append(f"broken at {load}, which is driven by {kind} {name}")
            break
        cell = design.cells[name][0]
        if library.is_scan_flop(cell) and pin in ("Q", "Q_N"):
            if name in seen:
                chain.problems.append(f"loops at {name}")
                break
            seen.add(name)
            chain.flops.append(name)
            chain.inverted ^= pin == "Q_N"
            load = f"{name}/SCD"
            net = design.pin_net(name, "SCD")
        else:
            through = library.buffer(cell)
            if through is None:
                chain.problems.append(f"broken at {load}, which is driven by {cell} {name}/{pin}")
                break
            chain.inverted ^= through[1]
            load = f"{name}/{through[0]}"
            net = design.pin_net(name, through[0])
        if net is None:
            chain.problems.append(f"broken at {load}, which is unconnected")
            break
    chain.broken = bool(chain.problems)
    chain.flops.reverse()
    return chain


def clock_root(design, net, cache):
    net = design.find(net)
    if net in cache:
        return cache[net]
    cache[net] = ""
    root = ""
    drivers = design.driver(net)
    if len(drivers) == 1:
        kind, name, pin = drivers[0]
        if kind == "port":
            root = name
        elif kind == "cell":
            cell = design.cells[name][0]
            gate_clock = design.library.clock_gate(cell)
            through = design.library.buffer(cell)
            upstream = gate_clock if gate_clock else (through[0] if through else None)
            upstream_net = design.pin_net(name, upstream) if upstream else None
            if upstream_net is not None:
                root = clock_root(design, upstream_net, cache)
    cache[net] = root
    return root


def synchronizer_paths(netlist, top):
    children = {}
    module = None
    for line in open(netlist):
        match = re.match(r"^module\s+\\?(\S+?)\s*\(", line)
        if match:
            module = match[1]
            children[module] = []
            continue
        match = re.match(r"^\s+\\?(\S+)\s+\\?(\S+)\s+\($", line)
        if module and match:
            children[module].append((match[1], match[2]))
    if top not in children:
        raise CheckError(f"{netlist} has no module {top}")
    paths = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for kind, instance in children[module]:
            if kind not in children:
                continue
            path = prefix + instance
            if kind.split("$")[0] in SYNCHRONIZERS:
                paths.append(path)
            pending.append((kind, path + "/"))
    return sorted(paths)


def first_stages(design, paths):
    """synchronizer flops whose data does not come from a flop of the same synchronizer"""
    first = set()
    members = 0
    for name, (cell, pins) in design.cells.items():
        if not design.library.is_flop(cell) or "D" not in pins:
            continue
        owner = next((path for path in paths if name.startswith(path + "/")), None)
        if owner is None:
            continue
        members += 1
        source = design.source(pins["D"])
        from_same = (source is not None and source[0] == "cell" and source[1].startswith(owner + "/")
                     and design.library.is_flop(design.cells[source[1]][0]))
        if not from_same:
            first.add(name)
    return first, members


# inputs

def shift_constraints(level):
    sdc = require(PROJECT / "constraints" / f"{level}_shift.sdc", "shift constraints").read_text()
    clocks = dict(re.findall(r"create_clock\s+-name\s+(\w+)\s.*\[get_ports\s+\{?(\w+)\}?\]", sdc))
    match = re.search(r"set\s+scan_clocks\s+\{([^}]*)\}", sdc)
    if not clocks or not match:
        raise CheckError(f"constraints/{level}_shift.sdc: no clocks or no scan_clocks list")
    ports = []
    for index, clock in enumerate(match[1].split()):
        if clock not in clocks:
            raise CheckError(f"constraints/{level}_shift.sdc: chain {index} on {clock}, which is not a clock")
        ports.append(clocks[clock])
    return set(clocks.values()), ports


def netlist_from_db(db, netlist, work):
    script = work / f"write_{netlist.stem}.tcl"
    script.write_text(f"read_db {{{db}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-threads", "2", "-exit", "-no_splash", str(script)], work / f"write_{netlist.stem}.log",
        600, f"writing the netlist of {db}")
    return require(netlist, "netlist written by openroad")


def level_netlist(results, stage, db, work, name):
    """the stage's netlist from the flow, or one written from its database"""
    if db:
        return netlist_from_db(require(db, "database"), work / f"{name}.v", work)
    flow_netlist = Path(results) / f"{stage}.v"
    if flow_netlist.is_file():
        return flow_netlist
    flow_db = Path(results) / f"{stage}.odb"
    if not flow_db.is_file():
        raise CheckError(f"missing netlist: neither {flow_netlist} nor {flow_db} exists")
    return netlist_from_db(flow_db, work / f"{name}.v", work)


# simulation

def cell_models(work):
    models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    text = require(models / "sg13g2_stdcell.v", "cell models").read_text()
    text, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", rf"\1\2 #({CLOCK_TO_OUTPUT}) (", text, flags=re.M)
    if count == 0:
        raise CheckError("no flop primitive found in the kit's cell models")
    (work / "cells.v").write_text(text)
    shutil.copy(require(models / "sg13g2_udp.v", "cell primitives"), work / "udp.v")
    return [work / "cells.v", work / "udp.v"]


def macro_stubs(work, cells, library_files):
    if not cells:
        return []
    script = work / "stubs.ys"
    lines = [f"read_liberty -lib {library_files[cell]}" for cell in sorted(cells)]
    lines.append(f"write_verilog -blackboxes {work / 'stubs.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "stubs.log", 300, "writing the macro stubs")
    return [require(work / "stubs.v", "macro stubs")]


def testbench_files(work, top, clocks, chains, cycles, chain_list):
    rows = []
    for name, direction, bits in top.port_bits():
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "clk"
        elif name in HELD_HIGH or RESET_PORT.match(name):
            value = "'1"
        else:
            value = "'0"
        rows.append(f"    .{name}({value})")
    (work / "scan_shift_dut.svh").write_text(f"  {top.name} dut (\n" + ",\n".join(rows) + "\n  );\n")

    generator = random.Random(1)
    streams = {chain.index: "".join(generator.choice("01") for _ in range(cycles)) for chain in chain_list}
    with open(work / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(streams[index][cycle] for index in reversed(range(chains))) + "\n")
    return streams


def simulated_lengths(trace_path, streams, chains, cycles):
    lines = [line.strip() for line in open(trace_path) if line.strip()]
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise CheckError(f"{trace_path}: {len(lines)} lines, expected {cycles} of {chains} bits")
    results = {}
    for index, stream in streams.items():
        observed = "".join(line[chains - 1 - index] for line in lines)
        matches = []
        for delay in range(1, cycles - PATTERN_BITS + 1):
            # after edge e scan_out holds the bit driven before edge e - delay + 1
            seen = observed[delay - 1:]
            expected = stream[:cycles - delay + 1]
            if seen == expected:
                matches.append((delay, False))
            elif seen == expected.translate(str.maketrans("01", "10")):
                matches.append((delay, True))
        unknown = observed.count("x") + observed.count("z")
        results[index] = (matches, unknown)
    return results


# report

def main():
    arguments = argparse.ArgumentParser(description="scan shift simulation of every chain of a level")
    arguments.add_argument("--level", required=True, choices=sorted(PARTITIONS))
    arguments.add_argument("--stage", default="6_final")
    arguments.add_argument("--results", required=True, help="flow results of the level")
    arguments.add_argument("--partition-results", help="flow results of agnel_channel, for the top")
    arguments.add_argument("--partition-stage", help="stage of the partition netlist, the level's by default")
    arguments.add_argument("--db", help="database to take the level's netlist from instead of the stage's")
    arguments.add_argument("--out", required=True)
    arguments.add_argument("--max-length", type=int, default=320)
    arguments.add_argument("--timeout", type=int, default=1200, help="seconds for each of compile and run")
    options = arguments.parse_args()

    work = Path(options.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    failures = []
    try:
        failures = check(options, work)
    except CheckError as error:
        failures = [str(error)]
    log()
    log(f"run time {time.time() - started:.0f} s")
    for failure in failures:
        log(f"FAIL {failure}")
    log("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    (work / "scan_shift.rpt").write_text("\n".join(REPORT) + "\n")
    return 1 if failures else 0


def check(options, work):
    level = options.level
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool: {tool}")
    require(TESTBENCH, "testbench")
    clocks, scan_clocks = shift_constraints(level)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    stamp = time.time()

    # netlists
    results = Path(options.results)
    netlist = level_netlist(results, options.stage, options.db, work, level)
    hierarchy = {"": require(results / "1_2_yosys.v", "synthesized netlist")}
    modules = read_netlist(netlist)
    if level not in modules:
        raise CheckError(f"{netlist} has no module {level}")
    inputs = [netlist]
    partition_netlist = None
    if PARTITIONS[level]:
        if not options.partition_results:
            raise CheckError("the top needs --partition-results")
        partition_results = Path(options.partition_results)
        partition_stage = options.partition_stage or options.stage
        partition_netlist = level_netlist(partition_results, partition_stage, None, work, "agnel_channel")
        partition_modules = read_netlist(partition_netlist)
        if "agnel_channel" not in partition_modules:
            raise CheckError(f"{partition_netlist} has no module agnel_channel")
        modules.update(partition_modules)
        inputs.append(partition_netlist)
        for instance in PARTITIONS[level]:
            hierarchy[instance + "/"] = require(partition_results / "1_2_yosys.v", "synthesized partition netlist")
    for path in inputs:
        log(f"netlist {path} (sha1 {digest(path)})")

    # libraries
    cells = read_liberty(require(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib", "cell Liberty"))
    used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    macro_libraries = {}
    for cell in sorted(used - set(cells)):
        path = kit / "sg13g2_sram/lib" / f"{cell}_typ_1p20V_25C.lib"
        if not path.is_file():
            raise CheckError(f"no model for cell {cell}")
        macro_libraries[cell] = path
        cells.update(read_liberty(path))
    library = Library(cells)
    design = Design(modules, level, library)
    log(f"read {len(design.cells)} cells in {time.time() - stamp:.0f} s")
    if set(design.partitions) != set(PARTITIONS[level]):
        raise CheckError(f"partition instances {sorted(design.partitions)}, expected {sorted(PARTITIONS[level])}")

    # structure
    failures = []
    chain_count = len(design.top.bits("scan_in"))
    if chain_count != len(scan_clocks) or len(design.top.bits("scan_out")) != chain_count:
        raise CheckError(f"{chain_count} scan_in bits, {len(design.top.bits('scan_out'))} scan_out bits and "
                         f"{len(scan_clocks)} chains in the shift constraints")

    sync_paths = []
    for prefix, path in hierarchy.items():
        top = "agnel_channel" if prefix else level
        sync_paths += [prefix + sync for sync in synchronizer_paths(path, top)]
    first, members = first_stages(design, sync_paths)
    if not sync_paths or not first:
        raise CheckError("no synchronizer first stage found, so the chain ends cannot be checked")
    log(f"synchronizers: {len(sync_paths)} instances, {members} flops, {len(first)} first stages")

    clock_cache = {}
    chains = [trace_chain(design, index) for index in range(chain_count)]
    owner = {}
    partition_of_chain = {start + offset: name for name, start in PARTITIONS[level].items()
                          for offset in range(PARTITION_CHAINS)}
    for chain in chains:
        for flop in chain.flops:
            if flop in owner:
                chain.problems.append(f"shares {flop} with chain {owner[flop]}")
            owner.setdefault(flop, chain.index)
        roots = sorted({clock_root(design, design.cells[flop][1].get("CLK", "1'bx"), clock_cache)
                        for flop in chain.flops})
        chain.clock = ",".join(root or "?" for root in roots)
        if chain.flops and roots != [scan_clocks[chain.index]]:
            chain.problems.append(f"clocked by {chain.clock}, not {scan_clocks[chain.index]}")
        levels = sorted({next((name for name in design.partitions if flop.startswith(name + "/")), level)
                         for flop in chain.flops})
        chain.level = ",".join(levels)
        expected_level = partition_of_chain.get(chain.index, level)
        if chain.flops and levels != [expected_level]:
            chain.problems.append(f"holds flops of {chain.level}, not only of {expected_level}")
        if not chain.broken and not chain.flops:
            chain.problems.append("holds no flop")
        if len(chain.flops) > options.max_length:
            chain.problems.append(f"is {len(chain.flops)} flops long, more than {options.max_length}")
        if not chain.broken and chain.flops and chain.flops[-1] in first:
            chain.problems.append(f"ends on the synchronizer first stage {chain.flops[-1]}")

    scan_flops = [name for name, (cell, _) in design.cells.items() if library.is_scan_flop(cell)]
    plain_flops = [name for name, (cell, _) in design.cells.items()
                   if library.is_flop(cell) and not library.is_scan_flop(cell)]
    unchained = [name for name in scan_flops if name not in owner and not name.split("/")[-1].startswith("spare_")]
    log(f"scan flops: {len(scan_flops)}, on chains: {len(owner)}, flops without scan: {len(plain_flops)}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    chained_spares = [name for name in owner if name.split("/")[-1].startswith("spare_")]
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flops are on a chain, for example {chained_spares[0]}")

    # simulation
    stamp = time.time()
    depth = max([options.max_length] + [len(chain.flops) for chain in chains]) + 1
    cycles = depth + PATTERN_BITS
    sources = cell_models(work) + macro_stubs(work, set(macro_libraries), macro_libraries)
    sources += ([partition_netlist] if partition_netlist else []) + [netlist, TESTBENCH]
    streams = testbench_files(work, design.top, clocks, chain_count, cycles, chains)
    trace = work / "scan_out.txt"
    if trace.exists():
        trace.unlink()
    compile_time = run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                        "-I", str(work), f"-DSCAN_CHAINS={chain_count}", f"-DSCAN_CYCLES={cycles}",
                        f"-DSCAN_PERIOD={SHIFT_PERIOD_NS}", f'-DSCAN_STIMULUS="{work / "stimulus.txt"}"',
                        f'-DSCAN_TRACE="{trace}"'] + [str(path) for path in sources],
                       work / "compile.log", options.timeout, "compiling the shift simulation")
    run_time = run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "simulation.log", options.timeout,
                   "the shift simulation", cwd=work)
    log(f"simulation: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, compiled in {compile_time:.0f} s, "
        f"ran in {run_time:.0f} s")
    simulated = simulated_lengths(require(trace, "simulation trace"), streams, chain_count, cycles)

    for chain in chains:
        matches, unknown = simulated[chain.index]
        if len(matches) == 1:
            chain.simulated = matches[0][0]
            if not chain.broken and chain.simulated != len(chain.flops):
                chain.problems.append(f"shifts through {chain.simulated} flops, traced {len(chain.flops)}")
            if not chain.broken and matches[0][1] != chain.inverted:
                chain.problems.append("inverts in simulation but not in the netlist" if matches[0][1]
                                      else "inverts in the netlist but not in simulation")
        elif not matches:
            chain.problems.append(f"does not flush ({unknown} of {cycles} bits at scan_out unknown)")
        else:
            chain.problems.append(f"matches the pattern at {len(matches)} delays")

    # table
    log()
    log(f"{'chain':>5}  {'clock':<9} {'level':<13} {'traced':>6} {'shifted':>7}  {'last flop':<52} result")
    for chain in chains:
        traced = "-" if chain.broken else str(len(chain.flops))
        shifted = "-" if chain.simulated is None else str(chain.simulated)
        last = chain.flops[-1] if chain.flops and not chain.broken else "-"
        result = "fail" if chain.problems else "pass"
        log(f"{chain.index:>5}  {chain.clock:<9} {chain.level:<13} {traced:>6} {shifted:>7}  {last:<52} {result}")
    lengths = [len(chain.flops) for chain in chains if not chain.broken]
    if lengths:
        log(f"lengths {min(lengths)} to {max(lengths)}, limit {options.max_length}")
    for chain in chains:
        for problem in chain.problems:
            failures.append(f"chain {chain.index} {problem}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
