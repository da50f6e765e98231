#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : gate-level scan shift through every chain
# ============================================================================

"""Usage: scan_shift.py DESIGN CHAINS [--block LIB CHAINS] [--work DIR] [--extra N] [--seed N]

DESIGN is a level's database (.odb, written out by OpenROAD) or its netlist
(.v), CHAINS the level's scan_chains.txt from scan_stitch.tcl. A hardened
block in the netlist needs --block with its Liberty view and its own chain
report; it is simulated as one shift register per chain of that length.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
THREADS = 4

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")

# The read_liberty models leave out the integrated clock gates, so they are
# written here: latch open while CLK is low, test enable ORed with the enable.
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        sys.exit(f"scan_shift: {command[0]} failed, see {log}")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def statements(text):
    current = []
    for token in tokens(text):
        if token == ("sym", ";"):
            yield current
            current = []
        elif token == ("id", "endmodule"):
            if current:
                yield current
            yield [token]
            current = []
        else:
            current.append(token)


def range_width(items, position):
    """[msb:lsb] at position; returns (msb, lsb, next position)."""
    msb = int(items[position + 1][1])
    lsb = int(items[position + 3][1])
    return msb, lsb, position + 5


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.assigns = []

    def width(self, name):
        if name not in self.range:
            return 1
        msb, lsb = self.range[name]
        return abs(msb - lsb) + 1

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(items, module):
    """A connection: returns its bits, most significant first."""
    if not items:
        return []
    if items[0] == ("sym", "{"):
        bits = []
        depth = 0
        part = []
        for item in items[1:-1]:
            if item == ("sym", "{"):
                depth += 1
            elif item == ("sym", "}"):
                depth -= 1
            if item == ("sym", ",") and depth == 0:
                bits += parse_expression(part, module)
                part = []
            else:
                part.append(item)
        bits += parse_expression(part, module)
        return bits
    kind, value = items[0]
    if kind == "const":
        size, digits = value.split("'")
        number = int(re.sub(r"[^0-9a-fA-F]", "", digits[1:]) or "0", {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()])
        count = int(size) if size else 32
        return [f"1'b{(number >> index) & 1}" for index in range(count - 1, -1, -1)]
    if len(items) == 4 and items[1] == ("sym", "["):
        return [f"{value}[{items[2][1]}]"]
    if len(items) == 1:
        return module.bits(value)
    raise ValueError(f"unparsed connection {items}")


def read_netlist(path, ports_only=False):
    modules = {}
    module = None
    for items in statements(Path(path).read_text()):
        if not items:
            continue
        head = items[0][1]
        if head == "module":
            module = Module(items[1][1])
            modules[module.name] = module
            module.ports = [value for kind, value in items[2:] if kind == "id"]
        elif head == "endmodule":
            module = None
        elif ports_only and head not in ("input", "output", "inout"):
            continue
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {items[:4]}")
        elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            position = 1
            if len(items) > 1 and items[1] == ("sym", "["):
                msb, lsb, position = range_width(items, 1)
            else:
                msb = lsb = None
            for kind, value in items[position:]:
                if kind != "id":
                    continue
                if msb is not None:
                    module.range[value] = (msb, lsb)
                if head in ("input", "output", "inout"):
                    module.direction[value] = head
        elif head == "assign":
            split = items.index(("sym", "="))
            left = parse_expression(items[1:split], module)
            right = parse_expression(items[split + 1:], module)
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths {items}")
            module.assigns += list(zip(left, right))
        elif len(items) > 2 and items[0][0] == "id" and items[1][0] == "id" and items[2] == ("sym", "("):
            cell, instance = head, items[1][1]
            pins = {}
            position = 3
            while position < len(items) - 1:
                if items[position] == ("sym", "."):
                    pin = items[position + 1][1]
                    depth = 0
                    start = position + 3
                    end = start
                    while True:
                        if items[end] == ("sym", "("):
                            depth += 1
                        elif items[end] == ("sym", ")"):
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = parse_expression(items[start:end], module)
                    position = end + 1
                else:
                    position += 1
            module.instances[instance] = (cell, pins)
        else:
            raise ValueError(f"{path}: unparsed statement {items[:6]}")
    return modules


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$")


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            number, clock, scan_in, scan_out, length = match.groups()
            chains[scan_out] = {"clock": clock, "in": scan_in, "length": int(length)}
        elif line.startswith("chain"):
            sys.exit(f"scan_shift: unparsed line in {path}: {line}")
    if not chains:
        sys.exit(f"scan_shift: {path} lists no chain")
    return chains


# ----------------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:])
parser.add_argument("design")
parser.add_argument("chains")
parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LIB", "CHAINS"))
parser.add_argument("--work", default="build/scan_shift")
parser.add_argument("--extra", type=int, default=256)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

for path in [arguments.design, arguments.chains, CELL_LIB] + [p for pair in arguments.block for p in pair]:
    if not Path(path).is_file():
        sys.exit(f"scan_shift: {path} is missing")
for tool in ("yosys", "verilator") + (("openroad",) if arguments.design.endswith(".odb") else ()):
    if shutil.which(tool) is None:
        sys.exit(f"scan_shift: {tool} is not installed")

# Results of an earlier run in the same folder must not be read as this run's
work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)
shutil.rmtree(work / "obj", ignore_errors=True)
for name in ("netlist.v", "cells.v", "blackboxes.v", "blocks.v", "clock_gates.v", "harness.cpp", "shift.txt"):
    (work / name).unlink(missing_ok=True)

# Netlist from the database
design = Path(arguments.design).resolve()
if design.suffix == ".odb":
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {design}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], work / "write_netlist.log")
else:
    netlist = design

modules = read_netlist(netlist)
instantiated = {cell for module in modules.values() for cell, _ in module.instances.values()}
tops = [name for name in modules if name not in instantiated]
if len(tops) != 1:
    sys.exit(f"scan_shift: {netlist} has {len(tops)} top modules")
top = modules[tops[0]]
chains = read_chains(arguments.chains)
print(f"Design {top.name}: {len(top.instances)} instances, netlist {netlist}")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

blocks = {}
block_libs = []
for lib, report in arguments.block:
    names = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", Path(lib).read_text(), re.M)
    if len(names) != 1:
        sys.exit(f"scan_shift: {lib} must hold exactly one cell")
    blocks[names[0]] = read_chains(report)
    block_libs.append(lib)

cells_used = {cell for cell, _ in top.instances.values()}
sram_libs = []
for cell in sorted(cells_used):
    if cell.startswith("RM_IHPSG13_"):
        lib = SRAM_LIBS / f"{cell}_typ_1p20V_25C.lib"
        if not lib.is_file():
            sys.exit(f"scan_shift: no Liberty for {cell} at {lib}")
        sram_libs.append(str(lib))

models = work / "cells.v"
blackboxes = work / "blackboxes.v"
run(["yosys", "-q", "-p",
     f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {models}; design -reset; "
     + "".join(f"read_liberty -lib {lib}; " for lib in sram_libs + block_libs)
     + f"write_verilog -noattr -blackboxes {blackboxes}"], work / "models.log")
(work / "clock_gates.v").write_text(CLOCK_GATE_MODELS)

library = {}
for path in (models, blackboxes, work / "clock_gates.v"):
    for name, module in read_netlist(path, ports_only=True).items():
        library[name] = module
missing = sorted(cell for cell in cells_used if cell not in library)
if missing:
    sys.exit(f"scan_shift: no model for {' '.join(missing)} (a hardened block needs --block)")

# Blocks: one shift register per chain, clocked by its own clock port
stubs = []
for name, block_chains in blocks.items():
    stub = library[name]
    lines = [f"module {name} ({', '.join(p for p in stub.ports if p not in ('VDD', 'VSS'))});"]
    for port in stub.ports:
        if port in ("VDD", "VSS"):
            continue
        span = f"[{stub.range[port][0]}:{stub.range[port][1]}] " if port in stub.range else ""
        lines.append(f"  {stub.direction[port]} {span}{port};")
    driven = set()
    for index, (scan_out, chain) in enumerate(sorted(block_chains.items())):
        length = chain["length"]
        lines += [f"  reg [{length - 1}:0] chain_{index};",
                  f"  always @(posedge {chain['clock']}) if (scan_en) chain_{index} <= {{chain_{index}[{max(length - 2, 0)}:0], {chain['in']}}};" if length > 1 else
                  f"  always @(posedge {chain['clock']}) if (scan_en) chain_{index} <= {chain['in']};",
                  f"  assign {scan_out} = chain_{index}[{length - 1}];"]
        driven.add(scan_out)
    for port in stub.ports:
        if stub.direction.get(port) == "output":
            for bit in stub.bits(port):
                if bit not in driven:
                    lines.append(f"  assign {bit} = 1'b0;")
    lines.append("endmodule")
    stubs.append("\n".join(lines))
(work / "blocks.v").write_text("\n\n".join(stubs) + "\n")
blackbox_text = Path(blackboxes).read_text()
for name in blocks:
    blackbox_text = re.sub(rf"module {name}\(.*?endmodule", "", blackbox_text, flags=re.S)
blackboxes.write_text(blackbox_text)

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def pin_bits(cell, pin, nets):
    model = library.get(cell)
    if model is None or model.width(pin) == 1:
        return [(pin, net) for net in nets]
    return list(zip(model.bits(pin), nets))


driver = {}
loads = {}
for instance, (cell, pins) in top.instances.items():
    model = library.get(cell)
    for pin, nets in pins.items():
        base = re.sub(r"\[.*", "", pin)
        direction = model.direction.get(base) if model else None
        for bit, net in pin_bits(cell, pin, nets):
            if direction == "output":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = ("cell", instance, bit)
            else:
                loads.setdefault(net, []).append((instance, bit))
for port in top.ports:
    if top.direction.get(port) == "input":
        for bit in top.bits(port):
            driver[bit] = ("port", bit, None)
for left, right in top.assigns:
    driver[left] = ("assign", right, None)


def pins_of(instance):
    cell, pins = top.instances[instance]
    return cell, dict(bit for pin, nets in pins.items() for bit in pin_bits(cell, pin, nets))


clock_roots = {}


def clock_root(net):
    start = net
    for _ in range(64):
        if net in clock_roots:
            return clock_roots[net]
        kind, source, pin = driver.get(net, (None, None, None))
        if kind == "port":
            clock_roots[start] = source
            return source
        if kind == "assign":
            net = source
            continue
        if kind != "cell":
            return None
        cell, pins = pins_of(source)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            return None
    return None


chained = set()


def trace(scan_out):
    """Walks back from a scan output; returns (scan input, length, parity, clocks, problem)."""
    net = scan_out
    length = 0
    parity = 0
    clocks = set()
    seen = set()
    while True:
        if net in seen:
            return None, length, parity, clocks, f"loop at net {net}"
        seen.add(net)
        kind, source, pin = driver.get(net, (None, None, None))
        if kind is None:
            return None, length, parity, clocks, f"net {net} has no driver"
        if kind == "port":
            return source, length, parity, clocks, None
        if kind == "assign":
            net = source
            continue
        cell, pins = pins_of(source)
        model = library.get(cell)
        if cell in blocks:
            base = re.sub(r"\[.*", "", pin)
            if base != "scan_out" or pin not in blocks[cell]:
                return None, length, parity, clocks, f"path leaves {source} at {pin}"
            chain = blocks[cell][pin]
            length += chain["length"]
            clocks.add(clock_root(pins[chain["clock"]]))
            net = pins[chain["in"]]
        elif model is not None and "SCD" in model.direction and "SCE" in model.direction:
            if pin not in ("Q", "Q_N"):
                return None, length, parity, clocks, f"path leaves {source} at {pin}"
            length += 1
            chained.add(source)
            parity ^= pin == "Q_N"
            clocks.add(clock_root(pins["CLK"]))
            if pins.get("SCE") is None:
                return None, length, parity, clocks, f"{source} has no scan enable"
            net = pins["SCD"]
        elif BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            parity ^= 1
            net = pins["A"]
        else:
            return None, length, parity, clocks, f"path passes {cell} {source}"


scan_outputs = sorted(top.bits("scan_out"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0)) if "scan_out" in top.direction else []
if not scan_outputs:
    sys.exit(f"scan_shift: {top.name} has no scan_out port")
expected = {}
for scan_out in scan_outputs:
    index = re.search(r"\[(\d+)\]", scan_out).group(1) if "[" in scan_out else ""
    scan_in = f"scan_in[{index}]" if index else "scan_in"
    source, length, parity, clocks, problem = trace(scan_out)
    report = chains.get(scan_out)
    clock_names = ",".join(sorted(str(clock) for clock in clocks)) or "none"
    if problem:
        fail(f"{scan_out}: chain broken after {length} flip-flops: {problem}")
    elif source != scan_in:
        fail(f"{scan_out}: chain starts at {source}, not {scan_in}")
    if len(clocks) > 1:
        fail(f"{scan_out}: chain mixes clocks {clock_names}")
    if report is not None:
        if report["in"] != scan_in:
            fail(f"{scan_out}: the chain report pairs it with {report['in']}")
        if report["length"] != length:
            fail(f"{scan_out}: {length} flip-flops in the netlist, {report['length']} in the chain report")
        if clocks and report["clock"] not in clocks:
            fail(f"{scan_out}: clock {clock_names} in the netlist, {report['clock']} in the chain report")
    expected[scan_out] = {"in": scan_in, "length": report["length"] if report else length,
                          "parity": parity, "clock": clock_names, "traced": length}
    print(f"Trace {scan_in:>12} -> {scan_out:<12} clock {clock_names:<11} {length:6d} flip-flops"
          + (f" (report {report['length']})" if report else " (through blocks)"))
scan_flops = [instance for instance, (cell, pins) in top.instances.items()
              if cell in library and "SCD" in library[cell].direction]
unchained = sorted(set(scan_flops) - chained)
print(f"Scan flip-flops: {len(scan_flops)} in the netlist, {len(chained)} on the chains")
if unchained:
    fail(f"{len(unchained)} scan flip-flops on no chain, such as {' '.join(unchained[:5])}")
for scan_out in chains:
    if scan_out not in expected:
        fail(f"{scan_out} is in the chain report but not in the netlist")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

inputs = [port for port in top.ports if top.direction.get(port) == "input"]
clocks = sorted({clock for chain in expected.values() for clock in chain["clock"].split(",") if clock in inputs}
                | {port for port in inputs if port.startswith("clk")})
resets = [port for port in inputs if port.startswith("rst") and port.endswith("_n")]
fixed = {"scan_en": 1, "scan_mode": 1}
for name in fixed:
    if name not in inputs:
        sys.exit(f"scan_shift: {top.name} has no {name} port")
if "scan_in" not in inputs:
    sys.exit(f"scan_shift: {top.name} has no scan_in port")
if top.width("scan_in") > 64 or top.width("scan_out") > 64:
    sys.exit("scan_shift: more than 64 chains")
random_inputs = [port for port in inputs if port not in clocks + resets + list(fixed) + ["scan_in"]]
reset_cycles = 4
shift_cycles = max(chain["length"] for chain in expected.values()) + arguments.extra


def assign_random(port):
    width = top.width(port)
    if width <= 64:
        mask = "~0ULL" if width == 64 else f"((1ULL << {width}) - 1)"
        return f"    dut->{port} = next_random() & {mask};"
    return "\n".join(f"    dut->{port}[{word}] = (uint32_t)next_random();" for word in range((width + 31) // 32))


harness = f"""#include "V{top.name}.h"
#include "verilated.h"
#include <cstdio>
#include <cstdint>

static uint64_t state = {arguments.seed * 0x9E3779B97F4A7C15 % (1 << 63) | 1}ULL;
static uint64_t next_random() {{
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}}

int main(int argc, char **argv) {{
  VerilatedContext *context = new VerilatedContext;
  context->commandArgs(argc, argv);
  V{top.name} *dut = new V{top.name}{{context}};
  FILE *log = fopen("shift.txt", "w");
  const uint64_t scan_mask = {"~0ULL" if top.width("scan_in") == 64 else f"((1ULL << {top.width('scan_in')}) - 1)"};
{chr(10).join(f"  dut->{name} = {value};" for name, value in fixed.items())}
  for (int cycle = 0; cycle < {reset_cycles + shift_cycles}; cycle++) {{
{chr(10).join(f"    dut->{clock} = 0;" for clock in clocks)}
{chr(10).join(f"    dut->{reset} = cycle >= {reset_cycles - 1};" for reset in resets)}
{chr(10).join(assign_random(port) for port in random_inputs)}
    uint64_t scan_in = next_random() & scan_mask;
    dut->scan_in = scan_in;
    dut->eval();
    fprintf(log, "%d %llx %llx\\n", cycle, (unsigned long long)scan_in, (unsigned long long)dut->scan_out);
{chr(10).join(f"    dut->{clock} = 1;" for clock in clocks)}
    dut->eval();
  }}
  fclose(log);
  dut->final();
  delete dut;
  delete context;
  return 0;
}}
"""
(work / "harness.cpp").write_text(harness)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

sources = [str(netlist), str(models), str(blackboxes), str(work / "clock_gates.v")]
if stubs:
    sources.append(str(work / "blocks.v"))
run(["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "--top-module", top.name,
     "--no-timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
     "-Wno-LATCH", "-Wno-COMBDLY", "--x-assign", "fast", "--x-initial", "fast",
     "--output-split", "20000", "-CFLAGS", "-O1", "--Mdir", "obj", "-o", "scan_sim",
     *sources, "harness.cpp"], work / "verilator.log", cwd=work)
run([str(work / "obj/scan_sim")], work / "sim.log", cwd=work)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

records = []
for line in (work / "shift.txt").read_text().splitlines():
    cycle, scan_in, scan_out = line.split()
    records.append((int(scan_in, 16), int(scan_out, 16)))
if len(records) != reset_cycles + shift_cycles:
    sys.exit(f"scan_shift: the simulation wrote {len(records)} of {reset_cycles + shift_cycles} cycles")


def index_of(bit):
    match = re.search(r"\[(\d+)\]", bit)
    return int(match.group(1)) - (top.range["scan_in"][1] if "scan_in" in top.range else 0) if match else 0


def matches(input_index, output_index, delay, parity):
    start = reset_cycles + delay
    for cycle in range(start, len(records)):
        bit_in = (records[cycle - delay][0] >> input_index) & 1
        bit_out = (records[cycle][1] >> output_index) & 1
        if bit_in ^ parity != bit_out:
            return False
    return start < len(records)


print()
print(f"{'Chain':<27} {'Clock':<11} {'Length':>7} {'Seen':>7}  Result")
for scan_out, chain in expected.items():
    input_index = index_of(chain["in"])
    output_index = index_of(scan_out)
    length = chain["length"]
    passed = matches(input_index, output_index, length, chain["parity"])
    seen = str(length) if passed else "none"
    if not passed:
        for delay in range(0, shift_cycles - 16):
            if matches(input_index, output_index, delay, chain["parity"]):
                seen = str(delay)
                break
    print(f"{chain['in'] + ' -> ' + scan_out:<27} {chain['clock']:<11} {length:7d} {seen:>7}  {'PASS' if passed else 'FAIL'}")
    if not passed:
        fail(f"{scan_out} does not show the pattern of {chain['in']} after {length} shifts (seen: {seen})")

print()
if failures:
    print(f"SCAN SHIFT FAIL: {len(failures)} problem(s)")
    sys.exit(1)
print(f"SCAN SHIFT PASS: {len(expected)} chains, {shift_cycles} shift cycles, seed {arguments.seed}")
