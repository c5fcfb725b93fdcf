#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MODELS = ROOT / "tb" / "models"

# Each level's chains: scan_in[k] to scan_out[k] on the named clock.
LEVELS = {
    "rf_partition": ["core_clk"] * 8 + ["ring_clk"],
    "cedaredge_rf": ["core_clk"] * 4 + ["ring_clk"],
}
PARTITION = "rf_partition"
PARTITION_CHAINS = {"core_clk": 2, "ring_clk": 1}

LIBERTY = [
    "AO_{vt}_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "OA_{vt}_TT_nldm_211120.lib.gz",
    "SEQ_{vt}_TT_nldm_220123.lib",
    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

# Cell classes on chains and clock paths
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7")

# Flop outputs get this delay (ns), so that a flop behind a deeper zero-delay clock tree still
# takes the old value of its neighbour.
CLOCK_TO_Q = 0.02


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited {result.returncode} (log {log}):\n  " + "\n  ".join(tail))


# CELL MODELS
def build_cell_models(work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    reads = []
    clock_gates = []
    for vt in THRESHOLDS:
        for pattern in LIBERTY:
            path = PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + pattern.format(vt=vt))
            if not path.exists():
                raise CheckError(f"missing Liberty file {path}")
            text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
            clock_gates += re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", text, re.M)
            # The clock gates have no function in the Liberty file, so read_liberty skips them.
            reads.append(f"read_liberty -ignore_miss_func {path}")
    raw = work / "liberty_cells.v"
    run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {raw}"])], work / "yosys.log", timeout)

    text = raw.read_text()
    out = ["`timescale 1ns/1ps"]
    for module in re.findall(r"^module .*?^endmodule\n", text, re.M | re.S):
        if re.search(r"always @\((posedge|negedge)|always @\*", module):
            outputs = set(re.findall(r"^\s*output (\w+);", module, re.M))
            module = re.sub(r"^(\s*)assign (\w+) =",
                            lambda m: f"{m.group(1)}assign #{CLOCK_TO_Q} {m.group(2)} ="
                            if m.group(2) in outputs else m.group(0), module, flags=re.M)
        out.append(module)
    # CLOCK GATES
    # The same latch and AND as tb/models, for every gate of the kit that tb/models lacks.
    for name in sorted(set(clock_gates)):
        if (MODELS / f"{name}.sv").exists():
            continue
        out.append(f"module {name}(CLK, ENA, SE, GCLK);\n  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
                   f"  reg enable_latch;\n  always @*\n    if (!CLK) enable_latch = ENA | SE;\n"
                   f"  assign GCLK = CLK & enable_latch;\nendmodule\n")
    models = work / "asap7_cells.v"
    models.write_text("\n".join(out))
    return models


# NETLIST PARSING
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|`[^\n]*|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, [bits])
        self.order = []
        self.widths = {}       # wire or port: (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # ([lhs bits], [rhs bits])


def bits_of(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        text = digits.rjust(width, "0")
    elif base == "h":
        text = "".join(bin(int(d, 16))[2:].zfill(4) if d not in "xXzZ" else d * 4 for d in digits).rjust(width, "0")
    else:
        text = bin(int(digits))[2:].zfill(width)
    return [f"1'b{b}" for b in text[-width:]]


def parse_netlist(path):
    tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*", "`"))]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' but found '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position]

    def span():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        token = take()
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return bits_of(token, (high, low))
            take("]")
            return [f"{token}[{high}]"]
        return bits_of(token, module.widths.get(token))

    while position < len(tokens):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while take() != ")":
                pass
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                if peek() in ("wire", "logic", "reg"):
                    take()
                width = span()
                while True:
                    name = take()
                    module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = (keyword, bits_of(name, width))
                        module.order.append(name)
                    if take() == ";":
                        break
            elif keyword == "assign":
                lhs = expression(module)
                take("=")
                rhs = expression(module)
                take(";")
                module.assigns.append((lhs, rhs))
            else:
                cell = keyword
                name = take()
                connections = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")
        modules[module.name] = module
    return modules


def model_ports(paths):
    ports = {}
    for path in paths:
        for name, body in re.findall(r"^module\s+(\w+)\s*(.*?)^endmodule", Path(path).read_text(), re.M | re.S):
            pins = {}
            for direction, width, names in re.findall(
                    r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+?)\s*[;,)\n]",
                    body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("wire", "logic", "reg"):
                        pins[pin] = direction
            ports[name] = pins
    return ports


# CHAIN TRACING
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.trace_cache = {}
        self.clock_cache = {}
        for name, module in modules.items():
            self.drivers[name] = self.index(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports[pin][0]
        if cell not in self.cells:
            raise CheckError(f"no model for cell {cell}")
        if pin not in self.cells[cell]:
            raise CheckError(f"cell {cell} has no pin {pin}")
        return self.cells[cell][pin]

    def index(self, module):
        drivers = {}
        for port, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    drivers[bit] = ("port", bit)
        for number, (cell, name, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and (cell not in self.modules or
                                                     self.modules[cell].widths.get(pin) is None) \
                        else f"{pin}[{width - 1 - offset}]"
                    if bit in drivers:
                        raise CheckError(f"{module.name}: net {bit} has two drivers")
                    drivers[bit] = ("instance", number, pin_bit)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                drivers[left] = ("assign", right)
        return drivers

    def connection(self, module, number, pin_bit):
        cell, name, connections = module.instances[number]
        if "[" in pin_bit and pin_bit.split("[")[0] in connections and pin_bit not in connections:
            pin, index = pin_bit[:-1].split("[")
            bits = connections[pin]
            msb, lsb = self.modules[cell].widths[pin] if cell in self.modules else (len(bits) - 1, 0)
            return bits[msb - int(index)] if msb >= lsb else bits[int(index) - msb]
        bits = connections.get(pin_bit)
        if not bits:
            raise CheckError(f"{module.name}: {name} ({cell}) has no net on {pin_bit}")
        return bits[0]

    # From a net back to the module input behind it, through scan flops, buffers, inverters
    # and hierarchical blocks
    def trace(self, module_name, net):
        key = (module_name, net)
        if key in self.trace_cache:
            return self.trace_cache[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        stages = []       # (instance path, clock port of this module)
        segments = []     # (instance, its scan_out bit, its scan_in bit, flops) of each block passed
        inverted = 0
        for _ in range(4 * len(module.instances) + 4):
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{module_name}: net {net} on a chain has no driver")
            if driver[0] == "port":
                result = (net, stages[::-1], segments[::-1], inverted)
                self.trace_cache[key] = result
                return result
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, number, pin_bit = driver
            cell, name, connections = module.instances[number]
            if cell in self.modules:
                entry, inner, inner_segments, inner_inverted = self.trace(cell, pin_bit)
                segments.append((name, pin_bit, entry, len(inner)))
                for path, clock in reversed(inner):
                    stages.append((f"{name}/{path}", self.clock_root(module_name, self.connection(module, number, clock))))
                inverted ^= inner_inverted
                net = self.connection(module, number, entry)
            elif SCAN_FLOP.match(cell):
                if pin_bit != "QN":
                    raise CheckError(f"{module_name}: chain leaves {name} on {pin_bit}, not QN")
                stages.append((name, self.clock_root(module_name, self.connection(module, number, "CLK"))))
                inverted ^= 1
                net = self.connection(module, number, "SI")
            elif BUFFER.match(cell):
                net = self.connection(module, number, "A")
            elif INVERTER.match(cell):
                inverted ^= 1
                net = self.connection(module, number, "A")
            else:
                raise CheckError(f"{module_name}: chain passes through {name} ({cell})")
        raise CheckError(f"{module_name}: chain through {net} loops")

    def clock_root(self, module_name, net):
        key = (module_name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        start = net
        for _ in range(256):
            driver = drivers.get(net)
            if driver is None:
                raise CheckError(f"{module_name}: clock net {net} has no driver")
            if driver[0] == "port":
                self.clock_cache[key] = net
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, number, pin_bit = driver
            cell, name, connections = module.instances[number]
            if CLOCK_GATE.match(cell):
                net = self.connection(module, number, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.connection(module, number, "A")
            else:
                raise CheckError(f"{module_name}: clock of net {start} comes from {name} ({cell})")
        raise CheckError(f"{module_name}: clock of net {start} is too deep")

    def count_sequential(self, module_name):
        flops = 0
        others = []
        for cell, name, _ in self.modules[module_name].instances:
            if cell in self.modules:
                inner_flops, inner_others = self.count_sequential(cell)
                flops += inner_flops
                others += [f"{name}/{other}" for other in inner_others]
            elif SCAN_FLOP.match(cell):
                flops += 1
            elif SEQUENTIAL.match(cell):
                others.append(f"{name} ({cell})")
        return flops, others


# TESTBENCH
def write_bench(work, module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.order:
        direction, bits = module.ports[port]
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if port in ("scan_in", "scan_out"):
            continue
        if direction == "input":
            value = "1'b1" if port in ("scan_en", "core_rst_n", "ring_rst_n") else "'0"
            lines.append(f"  logic {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections + ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]),
        "  );",
        "",
        "  // Both clocks shift at 10 ns; scan_in changes and scan_out is read while the clocks are low.",
        "  always #5 core_clk = ~core_clk;",
        "  always #5 ring_clk = ~ring_clk;",
        "",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #1;",
        '      $display("SCAN %0d %b", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "      #9;",
        "    end",
        '    $display("SCAN DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# NETLISTS FROM DATABASES
def write_netlist(odb, out, work, timeout):
    if not Path(odb).exists():
        raise CheckError(f"no database {odb}")
    script = work / f"{out.stem}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {out}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)], work / f"{out.stem}.log", timeout)
    return out


def physical_stubs(modules, cells):
    stubs = []
    for module in list(modules.values()):
        for cell, _, connections in module.instances:
            if cell not in modules and cell not in cells and not connections:
                stubs.append(cell)
    return sorted(set(stubs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", help="placed or later database of the level")
    parser.add_argument("--partition-odb", help="the hardened partition's database, for cedaredge_rf")
    parser.add_argument("--netlist", nargs="+", help="Verilog netlists in place of databases")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--extra-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve() / args.level
    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # NETLISTS
        netlists = []
        if args.netlist:
            netlists = [Path(n).resolve() for n in args.netlist]
            for netlist in netlists:
                if not netlist.exists():
                    raise CheckError(f"no netlist {netlist}")
        else:
            if not args.odb:
                raise CheckError("give --odb or --netlist")
            netlists.append(write_netlist(Path(args.odb).resolve(), work / f"{args.level}.v", work, args.timeout))
            if args.level != PARTITION:
                if not args.partition_odb:
                    raise CheckError("cedaredge_rf needs --partition-odb for the partitions' netlist")
                netlists.append(write_netlist(Path(args.partition_odb).resolve(), work / f"{PARTITION}.v", work,
                                              args.timeout))
        for netlist in netlists:
            print(f"netlist {netlist}")

        models = build_cell_models(work / "models", args.timeout)
        behavioural = [MODELS / "ICGx1_ASAP7_75t_R.sv", MODELS / "fakeram7_64x256.sv", MODELS / "fakeram_256x128.sv"]
        for model in behavioural:
            if not model.exists():
                raise CheckError(f"missing model {model}")
        cells = model_ports([models] + behavioural)

        modules = {}
        for netlist in netlists:
            for name, module in parse_netlist(netlist).items():
                if name in modules:
                    raise CheckError(f"module {name} is defined twice")
                modules[name] = module
        if args.level not in modules:
            raise CheckError(f"no module {args.level} in the netlists")
        stubs = physical_stubs(modules, cells)
        for stub in stubs:
            cells[stub] = {}
        stub_file = work / "physical_cells.v"
        stub_file.write_text("".join(f"module {stub}();\nendmodule\n" for stub in stubs))
        design = Design(modules, cells)
        top = modules[args.level]

        # CHAINS FROM THE NETLIST
        clocks = LEVELS[args.level]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in top.ports:
                raise CheckError(f"{args.level} has no port {port}")
        if len(top.ports["scan_in"][1]) != len(clocks) or len(top.ports["scan_out"][1]) != len(clocks):
            raise CheckError(f"{args.level} has {len(top.ports['scan_in'][1])} scan inputs, not {len(clocks)}")
        chains = []
        on_chains = 0
        for index, clock in enumerate(clocks):
            entry, stages, segments, inverted = design.trace(args.level, f"scan_out[{index}]")
            chain_clocks = sorted({root for _, root in stages})
            length = len(stages)
            on_chains += length
            chains.append((length, inverted))
            polarity = "inverting" if inverted else "non-inverting"
            verdict(entry == f"scan_in[{index}]",
                    f"chain {index}: scan_out[{index}] is fed from {entry} through {length} flops, {polarity}")
            verdict(chain_clocks == [clock], f"chain {index}: flops on {', '.join(chain_clocks) or 'no clock'}, "
                                             f"expected {clock}")
            if args.level != PARTITION:
                expected = []
                per_partition = PARTITION_CHAINS[clock]
                first = index * per_partition if clock == "core_clk" else 8
                for number in range(4):
                    for offset in range(per_partition):
                        expected.append((f"u_partition{number}", f"scan_out[{first + offset}]"))
                seen = [(instance, port) for instance, port, _, _ in segments]
                own = length - sum(count for *_, count in segments)
                last_partition = max((i for i, (path, _) in enumerate(stages) if "/" in path), default=-1)
                top_after = all("/" not in path for path, _ in stages[last_partition + 1:])
                own_before = any("/" not in path for path, _ in stages[:last_partition + 1])
                verdict(seen == expected and own > 0 and top_after and not own_before,
                        f"chain {index}: {len(seen)} partition chains in order, then {own} flops of the top"
                        + ("" if seen == expected else f" (found {seen})"))
        flops, others = design.count_sequential(args.level)
        verdict(on_chains == flops, f"{on_chains} of {flops} scan flops are on a chain")
        verdict(not others, f"{len(others)} flops without scan" + (f": {', '.join(others[:5])}" if others else ""))

        # SHIFT SIMULATION
        longest = max(length for length, _ in chains)
        cycles = longest + args.extra_bits + 1
        generator = random.Random(args.seed)
        pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in clocks]
        with open(work / "pattern.mem", "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(len(clocks)))) + "\n")
        bench = write_bench(work, top, len(clocks), cycles)
        sources = [str(stub_file), str(models)] + [str(m) for m in behavioural] + [str(n) for n in netlists] + [str(bench)]
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_shift_tb", "-j", "4", "--build-jobs", "4", "-Mdir", str(work / "obj"),
             "-o", "scan_shift_sim", *sources], work / "verilator.log", args.timeout)
        run([str(work / "obj" / "scan_shift_sim")], work / "sim.log", args.timeout, cwd=work)

        observed = {}
        done = False
        for line in (work / "sim.log").read_text().splitlines():
            match = re.match(r"SCAN (\d+) ([01xzXZ]+)$", line)
            if match:
                observed[int(match.group(1))] = match.group(2)[::-1]
            elif line.strip() == "SCAN DONE":
                done = True
            elif line.startswith("SCAN"):
                raise CheckError(f"unparsed simulation line: {line}")
        if not done or len(observed) != cycles:
            raise CheckError(f"simulation ended after {len(observed)} of {cycles} cycles (log {work / 'sim.log'})")

        for index, (length, inverted) in enumerate(chains):
            out = [observed[cycle][index] for cycle in range(cycles)]
            expected = [str(bit ^ inverted) for bit in pattern[index]]
            window = args.extra_bits
            matches = [lag for lag in range(cycles - window + 1)
                       if out[lag:lag + window] == expected[:window]]
            ok = out[length:length + window] == expected[:window]
            verdict(ok, f"chain {index}: {window} shifted bits leave scan_out[{index}] after {length} cycles"
                        + ("" if ok else f" (bits seen after {matches or 'no'} cycles)"))
    except CheckError as error:
        print(f"FAIL  {error}")
        failed += 1

    print(f"scan_shift_sim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
