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
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")

# the kit's Liberty has no function for the clock gate, and its SRAM models are wrong or empty
OWN_MODELS = ("ICGx1_ASAP7_75t_R.v", "fakeram_256x64.v", "fakeram7_128x64.v")

TIME_LIMIT = 3600


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "comment":
            tokens.append(match.group(kind))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self):
        bits = {}
        for port in self.ports:
            for bit in self.bits(port):
                bits[bit] = self.directions.get(port, "input")
        return bits


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, keyword):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.take()
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            if width is not None:
                module.ranges[name] = width
            while self.peek() == "[":
                while self.take() != "]":
                    pass
            if self.peek() == "=":
                while self.peek() not in (",", ";"):
                    self.take()
            if self.take() == ";":
                return

    def modules(self, structural):
        result = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.header(module)
            self.body(module, structural)
            result[module.name] = module
        return result

    def header(self, module):
        if self.peek() == "#":
            self.take("#")
            self.balanced()
        if self.peek() == "(":
            self.take("(")
            keyword = None
            width = None
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    keyword = token
                    while self.peek() in ("wire", "reg", "logic", "signed"):
                        self.take()
                    width = self.range()
                elif token == ",":
                    continue
                else:
                    if token not in module.ports:
                        module.ports.append(token)
                    if keyword is not None:
                        module.directions[token] = keyword
                        if width is not None:
                            module.ranges[token] = width
            self.take(")")
        self.take(";")

    def balanced(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def body(self, module, structural):
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return
            if token in DIRECTIONS or token in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, self.take())
            elif not structural:
                self.take()
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take("#")
            self.balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # an expression is kept as a list of net references, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        if re.match(r"\d*'", token):
            return [("const", token)]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [("net", f"{token}[{i}]") for i in range(first, second + step, step)]
            self.take("]")
            return [("net", f"{token}[{first}]")]
        return [("bus", token)]


def read_modules(path, structural):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    return Parser(tokenize(text)).modules(structural)


class Level:
    """one netlist module with its connectivity, all pins expanded to bits"""

    def __init__(self, module, masters):
        self.module = module
        self.name = module.name
        self.parent = {}
        self.port_bits = module.port_bits()
        self.instances = []
        self.loads = {}
        self.drivers = {}
        for left, right in module.assigns:
            left_bits = self.resolve(left)
            right_bits = self.resolve(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{self.name}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)
        for master, name, pins in module.instances:
            if master not in masters:
                raise NetlistError(f"{self.name}: no model for cell {master} ({name})")
            definition = masters[master]
            connections = {}
            for pin, expression in pins.items():
                pin_bits = definition.bits(pin)
                nets = self.resolve(expression)
                if not nets:
                    continue
                if len(nets) != len(pin_bits):
                    raise NetlistError(f"{self.name}: {name}.{pin} has {len(nets)} bits, {master} has {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    connections[pin_bit] = self.find(net)
            self.instances.append((master, name, connections))
        self.by_name = {}
        for index, (master, name, connections) in enumerate(self.instances):
            self.by_name[name] = index
            definition = masters[master]
            for pin, net in connections.items():
                base = pin.split("[")[0]
                direction = definition.directions.get(base, "input")
                if direction == "output":
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.port_net = {bit: self.find(bit) for bit in self.port_bits}
        self.output_ports = {}
        self.input_ports = {}
        for bit, direction in self.port_bits.items():
            if direction == "output":
                self.output_ports.setdefault(self.port_net[bit], []).append(bit)
            else:
                self.input_ports[self.port_net[bit]] = bit

    def resolve(self, expression):
        nets = []
        for kind, value in expression:
            if kind == "bus":
                nets.extend(self.module.bits(value))
            else:
                nets.append(value)
        return nets

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            # keep a port name as the representative
            if a in self.port_bits:
                self.parent[b] = a
            else:
                self.parent[a] = b


def is_flop(master):
    return re.match(r"(SDF|DFF)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


class Scope:
    """a placed copy of a level: the top itself, or one partition instance inside it"""

    def __init__(self, level, parent=None, instance=None):
        self.level = level
        self.parent = parent
        self.instance = instance
        self.path = "" if parent is None else parent.name(instance)

    def name(self, instance_name):
        return f"{self.path}/{instance_name}" if self.path else instance_name


class Design:
    def __init__(self, top, levels, masters):
        self.top = top
        self.levels = levels
        self.masters = masters
        self.children = {}
        self.root_cache = {}

    def child(self, scope, index):
        key = (scope.path, index)
        if key not in self.children:
            master, name, connections = scope.level.instances[index]
            self.children[key] = Scope(self.levels[master], scope, name)
        return self.children[key]

    def instance_connections(self, scope):
        parent = scope.parent
        index = parent.level.by_name[scope.instance]
        return parent.level.instances[index][2]

    # the next chain element behind a net, through buffers and inverters
    def successors(self, scope, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in scope.level.output_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for index, pin in scope.level.loads.get(current, []):
                master, name, connections = scope.level.instances[index]
                if master in self.levels:
                    if pin.startswith("scan_in["):
                        found.append(("enter", (index, pin), parity))
                elif is_scan_flop(master) and pin == "SI":
                    found.append(("flop", index, parity))
                elif is_buffer(master) and pin == "A":
                    output = connections.get("Y")
                    if output is not None:
                        pending.append((output, parity ^ is_inverter(master)))
        return found

    def trace(self, chain):
        scope = Scope(self.top)
        net = self.top.port_net.get(f"scan_in[{chain}]")
        if net is None:
            return {"error": "no such scan input"}
        flops = []
        visited = set()
        parity = 0
        while True:
            found = self.successors(scope, net)
            last = flops[-1][1] if flops else f"scan_in[{chain}]"
            if not found:
                return {"error": f"broken after {last}", "flops": flops, "parity": parity}
            if len(found) > 1:
                return {"error": f"forks after {last}", "flops": flops, "parity": parity}
            kind, what, inverted = found[0]
            parity ^= inverted
            if kind == "flop":
                master, name, connections = scope.level.instances[what]
                if (scope.path, what) in visited:
                    return {"error": f"loops at {scope.name(name)}", "flops": flops, "parity": parity}
                visited.add((scope.path, what))
                flops.append((scope, scope.name(name), what))
                parity ^= 1
                net = connections.get("QN")
                if net is None:
                    return {"error": f"{scope.name(name)} has no QN", "flops": flops, "parity": parity}
            elif kind == "enter":
                index, pin = what
                scope = self.child(scope, index)
                net = scope.level.port_net[pin]
            elif scope.parent is None:
                return {"end": what, "flops": flops, "parity": parity}
            else:
                net = self.instance_connections(scope).get(what)
                scope = scope.parent
                if net is None:
                    return {"error": f"{what} of {scope.path or 'top'} is open", "flops": flops, "parity": parity}

    # the top port that a net comes from, through buffers, inverters and clock gates
    def port_root(self, scope, net):
        key = (scope.path, net)
        if key in self.root_cache:
            return self.root_cache[key]
        root = None
        current_scope, current = scope, net
        # The routed top's scan enable alone passes 41 buffers on its way across the die, so the bound only guards
        # against a loop.
        for _ in range(4096):
            if current in current_scope.level.input_ports:
                port = current_scope.level.input_ports[current]
                if current_scope.parent is None:
                    root = port
                    break
                current = self.instance_connections(current_scope).get(port)
                current_scope = current_scope.parent
                if current is None:
                    break
                continue
            driver = current_scope.level.drivers.get(current)
            if driver is None:
                break
            master, name, connections = current_scope.level.instances[driver[0]]
            if master.startswith("ICG"):
                current = connections.get("CLK")
            elif is_buffer(master):
                current = connections.get("A")
            else:
                break
        self.root_cache[key] = root
        return root

    def flop_clock(self, scope, index):
        return self.port_root(scope, scope.level.instances[index][2].get("CLK"))

    # the flop that drives a D pin through buffers and inverters alone, with its scope
    def source_flop(self, scope, net):
        for _ in range(4096):
            if net is None:
                return None
            if net in scope.level.input_ports:
                if scope.parent is None:
                    return None
                net = self.instance_connections(scope).get(scope.level.input_ports[net])
                scope = scope.parent
                continue
            driver = scope.level.drivers.get(net)
            if driver is None:
                return None
            master, name, connections = scope.level.instances[driver[0]]
            if master in self.levels:
                child = self.child(scope, driver[0])
                net = child.level.port_net[driver[1]]
                scope = child
            elif is_flop(master):
                return scope, driver[0]
            elif is_buffer(master):
                net = connections.get("A")
            else:
                return None
        return None

    def scan_flops(self, scope=None):
        scope = scope or Scope(self.top)
        for index, (master, name, connections) in enumerate(scope.level.instances):
            if master in self.levels:
                yield from self.scan_flops(self.child(scope, index))
            elif is_scan_flop(master):
                yield scope, index, scope.name(name)


def cell_models(build, platform, log):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib.gz"))
        libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    for library in libraries:
        if not os.path.exists(library):
            raise NetlistError(f"missing Liberty file {library}")
    digest = hashlib.sha1("\n".join(libraries).encode()).hexdigest()[:12]
    models = os.path.join(build, f"asap7_cells_{digest}.v")
    if not os.path.exists(models):
        # Liberty functions only: the clock gate's state table is left out, and comes from sim/
        script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
        script += f"write_verilog -noattr {models}.part"
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise NetlistError("yosys could not write the cell models from Liberty")
        os.replace(models + ".part", models)
    return models


def patterns(chains, traces, margin, seed):
    lengths = {chain: len(traces[chain]["flops"]) for chain in chains if "end" in traces[chain]}
    longest = max(lengths.values(), default=0)
    cycles = 2 * longest + margin + 1
    generator = random.Random(seed)
    stimulus = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    expected = {}
    for chain, length in lengths.items():
        inverted = traces[chain]["parity"]
        expected[chain] = {t: stimulus[chain][t - length] ^ inverted for t in range(length, 2 * length + margin)}
    return cycles, stimulus, expected


def write_bench(path, top, chains, cycles, stimulus, expected):
    width = max(chains) + 1
    digits = (width + 3) // 4
    with open(path + ".stimulus", "w") as handle:
        for t in range(cycles):
            handle.write(f"{sum(stimulus[c][t] << c for c in chains):0{digits}x}\n")
    with open(path + ".expected", "w") as handle:
        for t in range(cycles):
            handle.write(f"{sum(expected.get(c, {}).get(t, 0) << c for c in chains):0{digits}x}\n")
    with open(path + ".compared", "w") as handle:
        for t in range(cycles):
            handle.write(f"{sum((t in expected.get(c, {})) << c for c in chains):0{digits}x}\n")

    connections = []
    for port in top.module.ports:
        direction = top.module.directions.get(port)
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port.startswith("clk"):
            connections.append(f".{port}(clock)")
        elif port.startswith("rst"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    joined = ",\n    ".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_flush_tb;
  localparam integer WIDTH = {width};
  localparam integer CYCLES = {cycles};
  reg clock = 1'b0;
  reg [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  reg [WIDTH-1:0] stimulus [0:CYCLES-1];
  reg [WIDTH-1:0] expected [0:CYCLES-1];
  reg [WIDTH-1:0] compared [0:CYCLES-1];
  integer misses [0:WIDTH-1];
  integer first [0:WIDTH-1];
  integer t;
  integer c;

  {top.name} dut (
    {joined}
  );

  // shift period 10 ns
  always #5 clock = ~clock;

  initial begin
    $readmemh("{path}.stimulus", stimulus);
    $readmemh("{path}.expected", expected);
    $readmemh("{path}.compared", compared);
    for (c = 0; c < WIDTH; c = c + 1) begin
      misses[c] = 0;
      first[c] = -1;
    end
    for (t = 0; t < CYCLES; t = t + 1) begin
      @(negedge clock);
      for (c = 0; c < WIDTH; c = c + 1) begin
        if (compared[t][c] && scan_out[c] !== expected[t][c]) begin
          if (misses[c] == 0)
            first[c] = t;
          misses[c] = misses[c] + 1;
        end
      end
      scan_in = stimulus[t];
    end
    for (c = 0; c < WIDTH; c = c + 1)
      $display("SHIFT chain %0d misses %0d first %0d", c, misses[c], first[c]);
    $display("SHIFT done");
    $finish;
  end
endmodule
""")


def run(command, log):
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    try:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{command[0]} ran past {TIME_LIMIT} s")


def simulate(arguments, work, sources, partitions, log):
    bench = os.path.join(work, "scan_flush_tb.sv")
    binary_dir = os.path.join(work, "obj")
    if arguments.simulator == "verilator":
        if os.path.isdir(binary_dir):
            shutil.rmtree(binary_dir)

        # A partition is built once as a block of its own for all its copies. Flattened, the top took Verilator
        # over 15 minutes before any C++ was written.
        config = os.path.join(work, "scan_flush.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for name in partitions:
                handle.write(f'hier_block -module "{name}"\n')
        hierarchy = ["--hierarchical"] if partitions else []

        # the blocks and the top are compiled side by side, each with its own jobs
        jobs = max(1, arguments.threads // 2) if partitions else arguments.threads
        command = ["verilator", "--binary", "--timing", *hierarchy, "-j", str(jobs), "--top-module", "scan_flush_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "-O3",
                   "-CFLAGS", "-O1", "-Mdir", binary_dir, "-o", "scan_flush", config, bench] + sources
        if run(command, log) != 0:
            raise NetlistError("verilator failed, see " + log.name)
        command = [os.path.join(binary_dir, "scan_flush"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        image = os.path.join(work, "scan_flush.vvp")
        if run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", bench] + sources, log) != 0:
            raise NetlistError("iverilog failed, see " + log.name)
        command = ["vvp", "-n", image]
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"the simulation ran past {TIME_LIMIT} s")
    log.write(result.stdout)
    if result.returncode != 0 or "SHIFT done" not in result.stdout:
        raise NetlistError(f"simulation did not finish, see {log.name}")
    outcome = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SHIFT chain (\d+) misses (\d+) first (-?\d+)", line)
        if match:
            outcome[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return outcome


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of a level and shift a pattern through it")
    parser.add_argument("netlist", help="netlist of the level, from write_verilog")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition placed in it")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="check structure, no simulation")
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.partition = [os.path.abspath(path) for path in arguments.partition]
    arguments.build = os.path.abspath(arguments.build)

    platform = platform_dir()
    started = time.time()
    try:
        failed = check(arguments, platform)
    except NetlistError as error:
        print(f"scan flush: cannot run: {error}")
        print("SCAN FLUSH FAIL")
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("SCAN FLUSH FAIL")
        return 2
    print(f"scan flush: {time.time() - started:.0f} s")
    return 1 if failed else 0


def load(netlist, partitions, build, platform, work, log):
    for path in [netlist] + partitions:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
    top_modules = read_modules(netlist, structural=True)
    if len(top_modules) != 1:
        raise NetlistError(f"{netlist} holds {len(top_modules)} modules, one expected")
    top_module = next(iter(top_modules.values()))
    level_modules = {}
    for path in partitions:
        level_modules.update(read_modules(path, structural=True))

    models = cell_models(build, platform, log)
    own_models = [os.path.join(ROOT, "sim", name) for name in OWN_MODELS]
    masters = {}
    for path in [models] + own_models:
        masters.update(read_modules(path, structural=False))
    masters.update(level_modules)

    # cells without a function or a signal pin (taps, fill, decap) get an empty model
    physical = os.path.join(work, "physical_cells.v")
    empty = set()
    for module in [top_module] + list(level_modules.values()):
        for master, name, pins in module.instances:
            if master not in masters and not pins:
                empty.add(master)
    with open(physical, "w") as handle:
        for master in sorted(empty):
            handle.write(f"module {master};\nendmodule\n")
            masters[master] = Module(master)

    levels = {name: Level(module, masters) for name, module in level_modules.items()}
    top = Level(top_module, masters)
    return Design(top, levels, masters), [models, physical] + own_models


def check(arguments, platform):
    tools = ["yosys"]
    if not arguments.trace_only:
        tools += ["verilator"] if arguments.simulator == "verilator" else ["iverilog", "vvp"]
    for tool in tools:
        if shutil.which(tool) is None:
            raise NetlistError(f"{tool} is not installed")
    stem = re.sub(r"\.v(\.gz)?$", "", os.path.basename(arguments.netlist))
    work = os.path.join(arguments.build, stem)
    os.makedirs(work, exist_ok=True)
    log = open(os.path.join(work, "scan_flush.log"), "w")
    design, models = load(arguments.netlist, arguments.partition, arguments.build, platform, work, log)
    top = design.top

    chains = sorted(int(bit[len("scan_in["):-1]) for bit in top.port_bits if bit.startswith("scan_in["))
    if not chains:
        raise NetlistError(f"{top.name} has no scan_in port")

    traces = {}
    failed = False
    chained = set()
    for chain in chains:
        trace = design.trace(chain)
        traces[chain] = trace
        for scope, name, index in trace.get("flops", []):
            chained.add(name)
        problems = []
        if "error" in trace:
            problems.append(trace["error"])
        elif trace["end"] != f"scan_out[{chain}]":
            problems.append(f"ends at {trace['end']}")
        clocks = sorted({str(design.flop_clock(scope, index)) for scope, name, index in trace.get("flops", [])})
        trace["clocks"] = clocks
        if len(clocks) > 1:
            problems.append("mixes clocks " + ", ".join(clocks))
        if trace.get("flops") and "end" in trace:
            scope, name, index = trace["flops"][-1]
            source = design.source_flop(scope, scope.level.instances[index][2].get("D"))
            if source is not None and design.flop_clock(*source) != design.flop_clock(scope, index):
                problems.append(f"ends on synchronizer first stage {name}")
        unshifted = [name for scope, name, index in trace.get("flops", [])
                     if design.port_root(scope, scope.level.instances[index][2].get("SE")) != "scan_en"]
        if unshifted:
            problems.append(f"SE of {unshifted[0]}" + (f" and {len(unshifted) - 1} more" if len(unshifted) > 1 else "")
                            + " not on scan_en")
        trace["problems"] = problems

    unchained = [name for scope, index, name in design.scan_flops()
                 if name not in chained and not name.split("/")[-1].startswith("spare")]

    outcome = {}
    if not arguments.trace_only:
        cycles, stimulus, expected = patterns(chains, traces, arguments.margin, arguments.seed)
        bench = os.path.join(work, "scan_flush_tb.sv")
        write_bench(bench, top, chains, cycles, stimulus, expected)
        sources = models + [arguments.netlist] + arguments.partition
        log.write(f"{cycles} shift cycles\n")
        started = time.time()
        outcome = simulate(arguments, work, sources, list(design.levels), log)
        print(f"shift simulation ({arguments.simulator}): {cycles} cycles at 10 ns, {time.time() - started:.0f} s")

    for chain in chains:
        trace = traces[chain]
        problems = list(trace["problems"])
        if not arguments.trace_only and "end" in trace:
            misses, first = outcome.get(chain, (None, None))
            if misses is None:
                problems.append("not simulated")
            elif misses:
                problems.append(f"{misses} of {len(trace['flops']) + arguments.margin} bits wrong, first at cycle {first}")
        verdict = "MISS" if problems else "PASS"
        failed |= bool(problems)
        clock = trace["clocks"][0] if len(trace["clocks"]) == 1 else "-"
        detail = f"  {'; '.join(problems)}" if problems else ""
        print(f"chain {chain:2d}  length {len(trace.get('flops', [])):5d}  parity {trace.get('parity', 0)}  "
              f"{clock:9s} {verdict}{detail}")

    total = sum(1 for _ in design.scan_flops())
    print(f"scan flops {total}, on chains {len(chained)}, left off {len(unchained)} (spares aside)")
    if unchained:
        failed = True
        print("MISS flops on no chain: " + ", ".join(unchained[:5]) + (" ..." if len(unchained) > 5 else ""))
    print("SCAN FLUSH " + ("FAIL" if failed else "PASS"))
    log.close()
    return failed


if __name__ == "__main__":
    sys.exit(main())
