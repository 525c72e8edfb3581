#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tests" / "scan_flush_tb.sv"
DEFAULT_ODB = REPO / "build" / "mistley_frm" / "final.odb"
TOP = "mistley_frm"
CHAINS = 8
THREADS = 4
NETLIST_LIMIT_S = 300
COMPILE_LIMIT_S = 300
SIMULATION_LIMIT_S = 300
BENCH_PORTS = ("clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB"}

HELP = """\
Writes a Verilog netlist from a stitched database with OpenROAD, leaving out
the physical-only cells (tap, fill, decap and antenna diodes, which have no
signal output). It traces each chain from scan_in[N] through the scan flops'
SCD pins, and any buffers or inverters, to scan_out[N], and fails when a chain
forks, breaks or ends on another scan_out, when a chain mixes clocks, or when
a flop is on no chain. Icarus Verilog then simulates the netlist with the
kit's cell models and the SRAM models in shift mode (test_mode and scan_en
high, both resets inactive, both clocks at 50 ns), shifts a pseudo-random
pattern through all eight chains at once for twice the longest chain, and
checks that each scan_out gives the pattern back exactly its traced length
later, bit for bit, with no unknown bit once the chain is full.

Fault, to see the check fail:
  --break-chain N   a copy of the netlist takes the scan input of the flop in
                    the middle of chain N from one stitch earlier, so that the
                    flop before it leaves the chain. The copy is traced, and
                    simulated against the lengths traced on the good netlist.
"""


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run_limited(command, limit, what, cwd=None):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=limit, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {limit} s")


def kit_folder():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    folder = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    for name in ("primitives.v", "sky130_fd_sc_hd.v"):
        if not (folder / name).is_file():
            fail(f"kit model {folder / name} not found (set PDK_ROOT)")
    return folder


def sram_models():
    models = sorted((REPO / "tb" / "models").glob("*.v"))
    if not models:
        fail("no SRAM models in tb/models")
    return models


def write_netlist(odb, folder):
    if shutil.which("openroad") is None:
        fail("openroad not found on PATH")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{TOP}.v"
    if netlist.exists():
        netlist.unlink()
    script = folder / "write_netlist.tcl"
    script.write_text(f"""\
read_db {{{odb}}}

# Collect masters without a signal output
foreach library [[ord::get_db] getLibs] {{
    foreach master [$library getMasters] {{
        set outputs 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {{POWER GROUND}}}} {{
                incr outputs
            }}
        }}
        if {{$outputs == 0}} {{
            set left_out([$master getName]) 0
        }}
    }}
}}

# Count the instances left out
set total 0
foreach inst [[ord::get_db_block] getInsts] {{
    incr total
    set name [[$inst getMaster] getName]
    if {{[info exists left_out($name)]}} {{
        incr left_out($name)
    }}
}}
puts "netlist: $total instances in the database"
foreach name [lsort [array names left_out]] {{
    if {{$left_out($name) > 0}} {{
        puts "netlist: leaving out $left_out($name) of $name"
    }}
}}

write_verilog -remove_cells [array names left_out] {{{netlist}}}
""")
    print(f"scan: writing the netlist of {odb}")
    started = time.time()
    result = run_limited(["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(script)],
                         NETLIST_LIMIT_S, "netlist writing")
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("netlist:") or "ERROR" in line:
            print(line)
    if result.returncode != 0 or not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"openroad exited with {result.returncode} and wrote no netlist")
    print(f"scan: netlist written in {time.time() - started:.0f} s, {netlist.stat().st_size // 1024} KB")
    return netlist


class Cell:
    def __init__(self, name, inputs, outputs, primitives):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.scan = "SCD" in inputs
        self.sequential = any("udp_dff" in kind for kind in primitives)
        self.latch = any("udp_dlatch" in kind for kind in primitives)
        self.clock_gate = "GCLK" in outputs and "CLK" in inputs
        self.clock_pin = "CLK_N" if "CLK_N" in inputs else "CLK"

        # A cell of one input whose model is only buf and not gates passes its
        # input on, inverted for an odd count of not gates
        self.buffer = len(inputs) == 1 and len(outputs) == 1 and set(primitives) <= {"buf", "not"}
        self.inverting = self.buffer and primitives.count("not") % 2 == 1


def read_cells(files):
    module = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]?\s*$",
                             re.M)
    ansi = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    primitive = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:`UNIT_DELAY\s+|#\S+\s+)?[A-Za-z_][\w$]*\s*\(", re.M)
    cells = {}
    for path in files:
        text = path.read_text(errors="replace")

        # Take each cell from its first model without power pins
        for match in module.finditer(text):
            name, header, body = match.groups()
            ports = {}
            for direction, names in declaration.findall(body):
                for port in names.replace(" ", "").split(","):
                    if port:
                        ports[port] = direction
            for direction, port in ansi.findall(header):
                ports[port] = direction
            if POWER_PINS & set(ports):
                continue
            kinds = primitive.findall(body)
            inputs = [port for port, direction in ports.items() if direction == "input"]
            outputs = [port for port, direction in ports.items() if direction == "output"]
            cells.setdefault(name, Cell(name, inputs, outputs, kinds))
    return cells


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][\w]+|\d+|\S))", re.S)

    def __init__(self, path):
        self.text = path.read_text()
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def tokens(self):
        for match in self.TOKEN.finditer(self.text):
            token = match.group(1)
            if token is not None:
                yield token, match.start(1)

    def parse(self):
        # Split the top module into statements at each semicolon
        statement = []
        start = None
        in_module = False
        for token, offset in self.tokens():
            if token == "endmodule":
                in_module = False
                statement = []
                continue
            if not statement:
                start = offset
            statement.append(token)
            if token == ";":
                if statement[0] == "module":
                    if statement[1] != TOP:
                        fail(f"netlist holds module {statement[1]}, not {TOP}")
                    in_module = True
                elif in_module:
                    self.statement(statement, (start, offset + 1))
                statement = []

    def statement(self, tokens, span):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = None
            index = 1
            if tokens[1] == "[":
                width = int(tokens[2]) - int(tokens[4]) + 1
                if tokens[4] != "0":
                    fail(f"port {tokens[6]} does not end at bit 0")
                index = 6
            for name in tokens[index:-1]:
                if name != ",":
                    self.ports[name] = (keyword, width)
        elif keyword == "wire":
            return
        elif keyword == "assign":
            if len(tokens) != 5 or tokens[2] != "=":
                fail(f"unparsed assign: {' '.join(tokens)}")
            self.assigns.append((self.net(tokens[1]), self.net(tokens[3])))
        else:
            self.instance(tokens, span)

    @staticmethod
    def net(token):
        # An escaped simple name is the same name unescaped
        if token.startswith("\\"):
            if re.fullmatch(r"[A-Za-z_][\w$]*", token[1:]):
                return token[1:]
            return token
        return re.sub(r"\s+", "", token)

    def instance(self, tokens, span):
        if len(tokens) < 4 or tokens[2] != "(":
            fail(f"unparsed statement: {' '.join(tokens[:8])}")
        cell, name = tokens[0], tokens[1].removeprefix("\\")
        pins = {}
        index = 3
        while tokens[index] == ".":
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                fail(f"unparsed connection of {name}")
            index += 3
            nets = []
            depth = 0
            while not (tokens[index] == ")" and depth == 0):
                token = tokens[index]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token != ",":
                    nets.append(self.net(token))
                index += 1
            pins[pin] = nets
            index += 1
            if tokens[index] == ",":
                index += 1
        if tokens[index:] != [")", ";"]:
            fail(f"unparsed connections of {name}")
        self.instances[name] = Instance(cell, name, pins, span)


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            left = self.find(left)
            right = self.find(right)
            if left != right:
                self.alias[left] = right
        self.loads = {}
        self.drivers = {}
        self.out_ports = {}

        # Attach ports to their nets
        for port, (direction, width) in netlist.ports.items():
            bits = [port] if width is None else [f"{port}[{bit}]" for bit in range(width)]
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.out_ports.setdefault(net, []).append(bit)

        # Attach cell pins to their nets
        missing = set()
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                missing.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                for net in nets:
                    net = self.find(net)
                    if pin in cell.outputs:
                        self.drivers.setdefault(net, []).append((instance, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        if missing:
            fail(f"no model for cells {', '.join(sorted(missing))}")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1 or "'" in nets[0]:
            return None
        return self.find(nets[0])


class Tracer:
    def __init__(self, design):
        self.design = design
        self.problems = []
        self.roots = {}

    def follow(self, starts):
        # Walk nets through buffers and inverters to scan inputs and scan outputs
        design = self.design
        found = []
        stack = [(net, inverted, 0) for net, inverted in starts]
        seen = set()
        while stack:
            net, inverted, buffers = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                names = ", ".join(f"{driver if driver == 'port' else driver.name} {pin}" for driver, pin in drivers)
                self.problems.append(f"scan path net {net} has {len(drivers)} drivers ({names})")
            for port in design.out_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted, buffers))
            for instance, pin in design.loads.get(net, []):
                cell = design.cells[instance.cell]
                if cell.scan and pin == "SCD":
                    found.append(("flop", instance, inverted, buffers))
                elif cell.buffer:
                    stack.append((design.pin_net(instance, cell.outputs[0]), inverted != cell.inverting, buffers + 1))
        return found

    def clock_root(self, instance):
        # Walk the clock back through buffers, inverters and clock gates to a port
        design = self.design
        net = design.pin_net(instance, design.cells[instance.cell].clock_pin)
        visited = []
        root = None
        for _ in range(256):
            if net is None:
                break
            if net in self.roots:
                root = self.roots[net]
                break
            visited.append(net)
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                break
            driver, pin = drivers[0]
            if driver == "port":
                root = pin
                break
            cell = design.cells[driver.cell]
            if cell.buffer:
                net = design.pin_net(driver, cell.inputs[0])
            elif cell.clock_gate:
                net = design.pin_net(driver, "CLK")
            else:
                break
        for net in visited:
            self.roots[net] = root
        return root

    def trace(self, number):
        # Follow one chain to its end, and keep what is wrong on the way
        design = self.design
        flops = []
        on_chain = set()
        buffers = 0
        problems = []
        starts = [(design.find(f"scan_in[{number}]"), False)]
        while True:
            self.problems = []
            found = self.follow(starts)
            where = f"after {flops[-1].name}" if flops else f"at scan_in[{number}]"
            problems += [f"{problem} {where}" for problem in self.problems]
            if not found:
                problems.append(f"the chain ends {where} without reaching a scan output")
                return flops, buffers, problems, None
            if len(found) > 1:
                targets = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                problems.append(f"the chain forks {where} into {targets}")
                return flops, buffers, problems, None
            kind, target, inverted, count = found[0]
            buffers += count
            if kind == "port":
                if target != f"scan_out[{number}]":
                    problems.append(f"the chain ends on {target}")
                    return flops, buffers, problems, None
                return flops, buffers, problems, inverted
            if target.name in on_chain:
                problems.append(f"the chain returns to {target.name}")
                return flops, buffers, problems, None
            flops.append(target)
            on_chain.add(target.name)

            # Continue from both outputs of the flop
            cell = design.cells[target.cell]
            starts = []
            for pin in cell.outputs:
                starts.append((design.pin_net(target, pin), inverted != (pin == "Q_N")))

    def trace_all(self):
        chains = []
        passed = 0
        failed = 0
        chained = set()
        for number in range(CHAINS):
            flops, buffers, problems, inverted = self.trace(number)
            chained.update(flop.name for flop in flops)
            clocks = {}
            for flop in flops:
                clocks.setdefault(self.clock_root(flop), []).append(flop.name)
            names = ", ".join(str(clock) for clock in clocks)
            if None in clocks:
                problems.append(f"the clock of {clocks[None][0]} reaches no clock port")
            elif len(clocks) > 1:
                problems.append(f"the chain mixes clocks {names}")
            summary = f"{len(flops)} flops on {names}, {buffers} buffers{', inverting' if inverted else ''}"

            # Keep a chain that reached its own scan output for the simulation
            chains.append(None if inverted is None else {"flops": flops, "inverted": inverted})
            if problems:
                for problem in problems[:4]:
                    print(f"scan: FAIL chain {number}: {problem}")
                if inverted is None:
                    summary = f"{len(flops)} flops traced"
                print(f"scan: chain {number}: {summary}")
                failed += 1
            else:
                print(f"scan: PASS chain {number}: {summary}")
                passed += 1

        # Hold every flop to a chain
        unchained = []
        unscanned = []
        for instance in self.design.netlist.instances.values():
            cell = self.design.cells[instance.cell]
            if cell.scan and instance.name not in chained:
                unchained.append(instance.name)
            elif not cell.scan and (cell.sequential or (cell.latch and not cell.clock_gate)):
                unscanned.append(instance.name)
        scan_count = sum(1 for instance in self.design.netlist.instances.values()
                         if self.design.cells[instance.cell].scan)
        if unchained or unscanned:
            if unchained:
                print(f"scan: FAIL {len(unchained)} of {scan_count} scan flops on no chain, such as {unchained[0]}")
            if unscanned:
                print(f"scan: FAIL {len(unscanned)} flops or latches without a scan input, such as {unscanned[0]}")
            failed += 1
        else:
            print(f"scan: PASS all {scan_count} scan flops are on a chain, and no flop lacks a scan input")
            passed += 1
        return chains, passed, failed


def trace_netlist(path, cells):
    print(f"scan: reading {path.name}")
    started = time.time()
    netlist = Netlist(path)
    design = Design(netlist, cells)
    for port in BENCH_PORTS:
        if port not in netlist.ports:
            fail(f"netlist has no port {port}")
    print(f"scan: {len(netlist.instances)} instances read in {time.time() - started:.0f} s, tracing chains")
    chains, passed, failed = Tracer(design).trace_all()
    return netlist, chains, passed, failed


def break_chain(netlist, chains, number, folder):
    if not 0 <= number < CHAINS or chains[number] is None or len(chains[number]["flops"]) < 3:
        fail(f"chain {number} cannot be broken, it was not traced with three flops or more")
    flops = chains[number]["flops"]
    target = flops[len(flops) // 2]
    skipped = flops[len(flops) // 2 - 1]
    connection = re.compile(r"\.SCD\(\s*(\\\S+\s|[^\s)]+)\s*\)")

    # Move the target's scan input onto the net that feeds the skipped flop
    text = netlist.text
    skipped_match = connection.search(text, *skipped.span)
    target_match = connection.search(text, *target.span)
    if skipped_match is None or target_match is None:
        fail("could not find the SCD connections to break")
    replacement = f".SCD({skipped_match.group(1).strip()} )"
    text = text[:target_match.start()] + replacement + text[target_match.end():]
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{TOP}.v"
    path.write_text(text)
    print(f"scan: fault on chain {number}: {target.name} now takes the scan input of {skipped.name}, "
          f"so that flop leaves the chain")
    return path


def write_ports(netlist, folder):
    # Hold every functional input at 0 and leave the outputs open
    lines = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in BENCH_PORTS:
            continue
        size = "" if width is None else f"[{width - 1}:0] "
        if direction == "input":
            lines.append(f"logic {size}{port} = '0;")
        else:
            lines.append(f"wire {size}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in sorted(netlist.ports))
    lines.append(f"{TOP} dut (\n{connections}\n);")
    (folder / "scan_flush_ports.svh").write_text("// Generated by scripts/run_scan_flush.py\n" + "\n".join(lines) + "\n")


def compile_bench(netlist_path, netlist, folder):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    write_ports(netlist, folder)
    kit = kit_folder()
    image = folder / "scan_flush.vvp"
    if image.exists():
        image.unlink()

    # Give each flop a 1 ns clock-to-output delay, so that a flop behind a
    # longer clock tree of zero-delay buffers never sees its neighbour's new value
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_flush_tb", "-o", str(image),
               "-I", str(folder), str(BENCH), str(netlist_path)]
    command += [str(path) for path in sram_models()]
    command += ["-l", str(kit / "primitives.v"), "-l", str(kit / "sky130_fd_sc_hd.v")]
    print("scan: compiling with Icarus Verilog")
    started = time.time()
    result = run_limited(command, COMPILE_LIMIT_S, "compilation")
    for line in (result.stdout + result.stderr).splitlines()[:20]:
        print(f"iverilog: {line}")
    if result.returncode != 0 or not image.exists():
        fail(f"iverilog exited with {result.returncode}")
    print(f"scan: compiled in {time.time() - started:.0f} s")
    return image


def simulate(image, chains, folder, seed):
    # Shift long enough to fill the longest chain and empty it again
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 16
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (folder / "scan_flush_pattern.hex").write_text("".join(f"{word:02x}\n" for word in pattern))
    outputs = [[] for _ in range(CHAINS)]

    # Stop the simulation at the time limit
    print(f"scan: shifting {cycles} cycles, seed {seed}")
    started = time.time()
    process = subprocess.Popen(["vvp", "-n", str(image), f"+cycles={cycles}"], cwd=folder,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(SIMULATION_LIMIT_S, process.kill)
    timer.start()
    done = False
    step = max(1, cycles // 8)
    with open(folder / "simulation.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            fields = line.split()
            if len(fields) == 3 and fields[0] == "out":
                cycle = int(fields[1])
                if cycle != len(outputs[0]) or len(fields[2]) != CHAINS:
                    print(f"scan: unparsed bench line {line.strip()}")
                    process.kill()
                    break
                for number in range(CHAINS):
                    outputs[number].append(fields[2][CHAINS - 1 - number])
                if cycle % step == 0 and cycle:
                    print(f"scan: cycle {cycle} of {cycles}, {time.time() - started:.0f} s")
            elif line.startswith("scan: done"):
                done = True
            elif "$finish called" not in line:
                print(line.rstrip())
    process.wait()
    timed_out = not timer.is_alive() and process.returncode != 0
    timer.cancel()
    if timed_out:
        fail(f"simulation ran past {SIMULATION_LIMIT_S} s")
    if process.returncode != 0 or not done or len(outputs[0]) != cycles:
        fail(f"simulation did not finish (exit {process.returncode}, {len(outputs[0])} of {cycles} cycles)")
    print(f"scan: simulated {cycles} cycles in {time.time() - started:.0f} s")
    return pattern, outputs


def compare(chains, pattern, outputs):
    passed = 0
    failed = 0
    cycles = len(pattern)
    for number, chain in enumerate(chains):
        # Expect the pattern back one cycle for every flop on the chain
        length = len(chain["flops"])
        flip = 1 if chain["inverted"] else 0
        expected = "".join(str(((pattern[cycle] >> number) & 1) ^ flip) for cycle in range(cycles))
        seen = "".join(outputs[number])
        known = [cycle for cycle, bit in enumerate(seen) if bit in "01"]
        first_known = known[0] if known else None
        problems = []
        if first_known is not None and first_known < length:
            problems.append(f"a known bit at cycle {first_known}, before the chain is full")
        unknown = [cycle for cycle in range(length, cycles) if seen[cycle] not in "01"]
        if unknown:
            problems.append(f"{len(unknown)} unknown bits after the chain is full, first at cycle {unknown[0]}")
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle] in "01" and seen[cycle] != expected[cycle - length]]
        if wrong:
            problems.append(f"{len(wrong)} of {cycles - length} bits differ, first at cycle {wrong[0]}")
        if problems:
            # Find the delay at which the pattern does come back
            delays = [delay for delay in range(1, cycles - 32) if seen[delay:] == expected[:cycles - delay]]
            found = f"the pattern comes back after {delays[0]} cycles" if delays else "the pattern never comes back whole"
            print(f"scan: FAIL chain {number}, length {length}: {'; '.join(problems)}; {found}")
            failed += 1
        else:
            print(f"scan: PASS chain {number}: {cycles - length} bits back after {length} cycles, "
                  f"first known bit at cycle {first_known}")
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", type=Path, default=DEFAULT_ODB, help="stitched database, the final one by default")
    parser.add_argument("--build", type=Path, default=REPO / "build" / "checks" / "scan", help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift pattern")
    parser.add_argument("--break-chain", type=int, metavar="N", help="break chain N in a copy, which must fail")
    args = parser.parse_args()

    started = time.time()
    passed = 0
    failed = 0
    try:
        odb = args.odb.resolve()
        if not odb.is_file():
            fail(f"database {odb} not found")
        if not BENCH.is_file():
            fail(f"{BENCH} not found")
        build = args.build.resolve()
        build.mkdir(parents=True, exist_ok=True)
        cells = read_cells([kit_folder() / "sky130_fd_sc_hd.v"] + sram_models())

        # Write and trace the netlist
        netlist_path = write_netlist(odb, build / "netlist")
        netlist, chains, passed, failed = trace_netlist(netlist_path, cells)

        # Trace the broken copy, then simulate it against the good lengths
        run_folder = build / "run"
        if args.break_chain is not None:
            run_folder = build / "fault"
            netlist_path = break_chain(netlist, chains, args.break_chain, run_folder)
            _netlist, _chains, fault_passed, fault_failed = trace_netlist(netlist_path, cells)
            passed += fault_passed
            failed += fault_failed

        if any(chain is None for chain in chains):
            fail("the shift is not simulated, because a chain did not reach its scan output")
        # Shift the pattern and compare
        lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
        print(f"scan: chain lengths {lengths}")
        run_folder.mkdir(parents=True, exist_ok=True)
        image = compile_bench(netlist_path, netlist, run_folder)
        pattern, outputs = simulate(image, chains, run_folder, args.seed)
        shift_passed, shift_failed = compare(chains, pattern, outputs)
        passed += shift_passed
        failed += shift_failed
    except CheckError as error:
        print(f"scan: FAIL {error}")
        failed += 1

    print(f"scan: finished in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
