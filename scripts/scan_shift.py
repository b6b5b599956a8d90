#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PROJECT_MODELS = Path(__file__).resolve().parent.parent / "rtl" / "models"
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")
KEYWORDS = {"input", "output", "inout"}
HALF_PERIOD_NS = 5
CLOCK_TO_Q_NS = 0.01


class CheckError(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Netlist

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.buses = {}
        self.partitions = {}
        self.read(path)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read the netlist: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        if len(re.findall(r"\bmodule\b", text)) != 1:
            raise CheckError(f"{path} must hold exactly one flat module")
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule\b", text, re.DOTALL)
        self.top = module.group(1)
        instance = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.DOTALL)
        pin = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
        instances = []
        for statement in module.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                found = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.DOTALL)
                for name in found.group(4).split(","):
                    width = 1 if found.group(2) is None else abs(int(found.group(2)) - int(found.group(3))) + 1
                    self.ports[name.strip()] = (keyword, width)
                    if found.group(2) is not None:
                        self.buses[name.strip()] = (int(found.group(2)), int(found.group(3)))
                continue
            if keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            if keyword == "assign":
                found = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
                if not found:
                    raise CheckError(f"cannot read '{statement[:80]}'")
                self.alias[found.group(1)] = found.group(2)
                continue
            found = instance.fullmatch(statement)
            if not found:
                raise CheckError(f"cannot read '{statement[:80]}'")
            name = found.group(2).lstrip("\\")
            self.cells[name] = found.group(1)
            instances.append((name, dict(pin.findall(found.group(3)))))
        self.instances = instances

    def connect(self, library, partitions=None):
        self.partitions = partitions or {}
        for name, pins in self.instances:
            partition = self.partitions.get(self.cells[name])
            if partition:
                pins = partition.pin_bits(pins)
                directions = {pin_name: partition.ports[re.sub(r"\[\d+\]$", "", pin_name)][0] for pin_name in pins}
            else:
                directions = library.directions(self.cells[name])
            self.pins[name] = {}
            for pin_name, net in pins.items():
                if not net or net.startswith("{") or "'" in net:
                    continue
                net = self.net(net)
                self.pins[name][pin_name] = net
                if directions.get(pin_name) == "output":
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin_name))
        for port, target in self.alias.items():
            self.loads.setdefault(self.net(target), []).append((None, port))

        # Count an output port that a cell drives straight, such as a port
        # buffer, as a load of its own net
        for port, (direction, width) in self.ports.items():
            if direction != "output":
                continue
            if port in self.buses:
                high, low = self.buses[port]
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            for bit in bits:
                if bit not in self.alias and bit in self.drivers:
                    self.loads.setdefault(bit, []).append((None, bit))

    def pin_bits(self, pins):
        """Split the bus connections of an instance of this module into bits"""
        bits = {}
        for pin_name, value in pins.items():
            if pin_name not in self.ports:
                raise CheckError(f"{self.top} has no port {pin_name}")
            if pin_name not in self.buses:
                bits[pin_name] = value
                continue
            high, low = self.buses[pin_name]
            order = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            if value.startswith("{"):
                parts = [part.strip() for part in value.strip("{}").split(",")]
            elif value:
                parts = [f"{value}[{bit}]" for bit in order]
            else:
                parts = []
            if parts and len(parts) != len(order):
                raise CheckError(f"{len(parts)} nets on the {len(order)} bits of {self.top} port {pin_name}")
            for bit, part in zip(order, parts):
                bits[f"{pin_name}[{bit}]"] = part
        return bits

    def is_partition(self, name):
        return self.cells.get(name) in self.partitions

    def chain_count(self):
        if "scan_in" not in self.ports or "scan_out" not in self.ports:
            raise CheckError("the netlist has no scan_in or scan_out port")
        return self.ports["scan_in"][1]

    def next_stops(self, net):
        """Follow a net through buffers and inverters to every scan input, partition
        chain input or scan_out bit, as (name, inversions, partition chain)"""
        stops = []
        pending = [(self.net(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin_name in self.loads.get(net, []):
                if inst is None:
                    if pin_name.startswith("scan_out["):
                        stops.append((pin_name, inversions, None))
                    continue
                if self.is_partition(inst):
                    found = re.fullmatch(r"scan_in\[(\d+)\]", pin_name)
                    if found:
                        stops.append((inst, inversions, int(found.group(1))))
                    continue
                base = cell_base(self.cells[inst])
                if is_flop(base) and pin_name == "SI":
                    stops.append((inst, inversions, None))
                elif pin_name == "A" and re.match(r"(BUF|HB|INV|CKINV)", base):
                    output = self.pins[inst].get("Y")
                    if output:
                        pending.append((output, inversions + base.startswith(("INV", "CKINV"))))
        return stops


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def is_flop(base):
    return base.startswith("SDF")


# Cell models

class Library:
    def __init__(self, cells_used):
        self.modules = {}
        self.files = {}
        for path in [KIT_MODELS / name for name in KIT_FILES] + sorted(PROJECT_MODELS.glob("*.v")):
            self.read(path)
        self.wrappers = {}
        missing = []
        for cell in sorted(cells_used):
            if cell in self.modules:
                continue
            match = VT_SUFFIX.match(cell)
            twin = f"{match.group(1)}R" if match else None
            if twin in self.modules:
                self.wrappers[cell] = twin
            else:
                missing.append(cell)
        if missing:
            raise CheckError(f"no model for {len(missing)} cells: {' '.join(missing[:20])}")

    def read(self, path):
        if not path.exists():
            raise CheckError(f"cell models missing: {path}")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for found in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule\b", text, re.DOTALL):
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;])*)",
                                          found.group(2)):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(2)).replace(")", " ) ")
                for word in re.split(r"[\s,]+", words):
                    if word in ("wire", "reg", "logic", "signed"):
                        continue
                    if word in KEYWORDS or word == ")":
                        break
                    if re.fullmatch(r"[A-Za-z_]\w*", word):
                        ports[word] = declaration.group(1)
            self.modules[found.group(1)] = ports
            self.files[found.group(1)] = path

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        return self.modules[self.wrappers[cell]]

    def sources(self, cells_used):
        kit = [KIT_MODELS / name for name in KIT_FILES]
        return kit + sorted({self.files[cell] for cell in cells_used if cell in self.files} - set(kit))

    def write_wrappers(self, path):
        lines = ["// Threshold-voltage twins of the kit models", "`timescale 1ns/1ps", ""]
        for cell, twin in sorted(self.wrappers.items()):
            ports = self.modules[twin]
            outputs = [port for port, direction in ports.items() if direction == "output"]
            inputs = [port for port, direction in ports.items() if direction != "output"]
            lines.append(f"module {cell} ({', '.join(ports)});")
            if outputs:
                lines.append(f"  output {', '.join(outputs)};")
            if inputs:
                lines.append(f"  input {', '.join(inputs)};")
            if is_flop(cell_base(cell)):
                # Give flop outputs 10 ps of clock-to-Q. Without it, a flop whose clock
                # passes more buffers than its predecessor's can take the new data at
                # the same edge in a zero-delay simulation.
                connections = ", ".join(f".{port}({port}_state)" if port in outputs else f".{port}({port})" for port in ports)
                lines.append(f"  wire {', '.join(port + '_state' for port in outputs)};")
                lines.append(f"  {twin} twin ({connections});")
                for port in outputs:
                    lines.append(f"  assign #{CLOCK_TO_Q_NS} {port} = {port}_state;")
            else:
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {twin} twin ({connections});")
            lines.append("endmodule")
            lines.append("")
        Path(path).write_text("\n".join(lines))


# Chain record

def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(line) and depth:
                if line[index] == "\\":
                    index += 1
                elif line[index] == "{":
                    depth += 1
                elif line[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError("unbalanced brace")
            words.append(line[start:index - 1])
        else:
            start = index
            while index < len(line) and not line[index].isspace():
                index += 1 + (line[index] == "\\")
            words.append(re.sub(r"\\(.)", r"\1", line[start:index]))
    return words


def database_name(name):
    """The layout database keeps brackets of escaped names behind a backslash"""
    return name.replace("\\", "")


def record_name(name):
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    return "{" + escaped + "}" if re.search(r"[\\\[\]${}\"; ]", escaped) else escaped


def read_record(path, chains):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the chain record: {error}")
    record = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            words = tcl_words(line)
            chain = int(words[0])
        except (ValueError, IndexError):
            raise CheckError(f"cannot read line {number} of {path}")
        if chain in record:
            raise CheckError(f"chain {chain} appears twice in {path}")
        if not 0 <= chain < chains:
            raise CheckError(f"chain {chain} in {path} is not among the {chains} chains of the netlist")
        record[chain] = [database_name(word) for word in words[1:]]
    return record


def trace_chains(netlist):
    """Walk each chain of the netlist from scan_in through SI and QN, and
    through partition chains, to scan_out"""
    chains = {}
    for chain in range(netlist.chain_count()):
        elements = []
        net = f"scan_in[{chain}]"
        while True:
            stops = netlist.next_stops(net)
            if len(stops) != 1:
                raise CheckError(f"chain {chain} splits or ends after {len(elements)} elements: {stops[:4]}")
            stop, _, inner = stops[0]
            if stop.startswith("scan_out["):
                if stop != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {stop}")
                break
            if stop in elements and inner is None:
                raise CheckError(f"chain {chain} loops at {stop}")
            elements.append(stop)
            net = netlist.pins[stop].get("QN" if inner is None else f"scan_out[{inner}]")
            if net is None:
                raise CheckError(f"{stop} has no output net on chain {chain}")
        chains[chain] = elements
    return chains


def partition_chain(netlist, element, source, following):
    """The chain of a partition instance that the record names: the one whose
    input the previous link reaches, or else the one whose output reaches the
    next element"""
    stops = netlist.next_stops(source) if source else []
    for stop, _, inner in stops:
        if stop == element and inner is not None:
            return inner
    for pin_name, net in netlist.pins.get(element, {}).items():
        found = re.fullmatch(r"scan_out\[(\d+)\]", pin_name)
        if found and following in [stop for stop, _, _ in netlist.next_stops(net)]:
            return int(found.group(1))
    return None


def expand_chain(netlist, record, chain, partition_chains):
    """Flops of a chain in shift order, each as its instance path, with the
    inversions into each flop and into scan_out, and the first position whose
    link the netlist lacks. A partition instance of the record stands for the
    flops of its own chain."""
    elements = record[chain]
    paths = []
    inversions = []
    first_break = None
    carried = 0
    used = []
    source = f"scan_in[{chain}]"
    for index, element in enumerate(elements + [f"scan_out[{chain}]"]):
        last = index == len(elements)
        following = elements[index + 1] if index + 1 < len(elements) else f"scan_out[{chain}]"
        inner = None
        if not last and netlist.is_partition(element):
            inner = partition_chain(netlist, element, source, following)
            if inner is None:
                raise CheckError(f"chain {chain}: no chain of {element} joins its neighbours")
            used.append((element, inner))
        stops = netlist.next_stops(source) if source else []
        matches = [count for stop, count, stop_inner in stops if stop == element and stop_inner == inner]
        if matches and len(stops) == 1:
            link = matches[0]
        else:
            link = 0
            if first_break is None:
                first_break = len(paths)
        if last:
            inversions.append((carried + link) % 2)
        elif inner is None:
            paths.append((element,))
            inversions.append((carried + link) % 2)
            carried = 0
            source = netlist.pins[element].get("QN", "")
        else:
            inner_paths, inner_inversions, inner_break = partition_chains[(netlist.cells[element], inner)]
            if inner_break is not None and first_break is None:
                first_break = len(paths) + inner_break
            for position, path in enumerate(inner_paths):
                paths.append((element,) + path)
                inversions.append(((carried + link if position == 0 else 0) + inner_inversions[position]) % 2)
            carried = inner_inversions[-1]
            if not inner_paths:
                carried += link
            source = netlist.pins[element].get(f"scan_out[{inner}]", "")
    return paths, inversions, first_break, used


def path_name(path):
    return "/".join(path)


# Patterns

def build_patterns(record, inversions, extra, seed):
    """Shift-in bits of every chain, the expected scan_out bits and the polarity of each flop"""
    chains = sorted(record)
    load_cycles = max(len(record[chain]) for chain in chains) + extra
    cycles = 2 * load_cycles
    generator = random.Random(seed)

    stimulus = {}
    masks = {}
    polarity = {}
    for chain in chains:
        stimulus[chain] = [generator.getrandbits(1) for _ in range(cycles)]

        # A flop holds its SI inverted, with every inverter on the way in counted too
        total = 0
        masks[chain] = []
        for position in range(len(record[chain])):
            total += inversions[chain][position]
            masks[chain].append((total + position + 1) % 2)
        polarity[chain] = (sum(inversions[chain]) + len(record[chain])) % 2

    return {
        "chains": chains,
        "load_cycles": load_cycles,
        "cycles": cycles,
        "stimulus": stimulus,
        "masks": masks,
        "polarity": polarity,
    }


# Testbench

def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) or name[0].isdigit() else name


def write_bench(out, netlist, record, patterns):
    chains = patterns["chains"]
    count = netlist.chain_count()
    cycles = patterns["cycles"]

    # Per-cycle words of scan_in, expected scan_out and the bits to compare
    stimulus_lines, expected_lines, checked_lines = [], [], []
    for cycle in range(cycles + 1):
        stimulus = expected = checked = 0
        for chain in chains:
            sequence = patterns["stimulus"][chain]
            length = len(record[chain])
            if cycle < cycles and sequence[cycle]:
                stimulus |= 1 << chain
            if cycle >= length:
                checked |= 1 << chain
                if sequence[cycle - length] ^ patterns["polarity"][chain]:
                    expected |= 1 << chain
        stimulus_lines.append(format(stimulus, f"0{count}b"))
        expected_lines.append(format(expected, f"0{count}b"))
        checked_lines.append(format(checked, f"0{count}b"))
    (out / "stimulus.mem").write_text("\n".join(stimulus_lines) + "\n")
    (out / "expected.mem").write_text("\n".join(expected_lines) + "\n")
    (out / "checked.mem").write_text("\n".join(checked_lines) + "\n")

    # Tie every other input low, and drive the clocks that the level has
    clocks = [f"    .{port}({port})," for port in ("clk", "pclk") if port in netlist.ports]
    ties = [f"    .{port}({width}'d0)," for port, (direction, width) in sorted(netlist.ports.items())
            if direction == "input" and port not in ("clk", "pclk", "scan_en", "scan_in")]
    outputs = [f"    .{port}()," for port, (direction, _) in sorted(netlist.ports.items())
               if direction == "output" and port != "scan_out"]

    lines = [
        "// Scan shift testbench",
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "  reg clk = 1'b0;",
        "  reg pclk = 1'b0;",
        f"  reg [{count - 1}:0] scan_in = {count}'d0;",
        f"  wire [{count - 1}:0] scan_out;",
        "",
        f"  {netlist.top} dut (",
        *clocks,
        "    .scan_en(1'b1),",
        "    .scan_in(scan_in),",
        *ties,
        *outputs,
        "    .scan_out(scan_out)",
        "  );",
        "",
        f"  reg [{count - 1}:0] stimulus [0:{cycles}];",
        f"  reg [{count - 1}:0] expected [0:{cycles}];",
        f"  reg [{count - 1}:0] checked [0:{cycles}];",
        f"  integer output_cycle [0:{count - 1}];",
        f"  integer output_unknown [0:{count - 1}];",
        f"  integer flop_first [0:{count - 1}];",
        f"  integer flop_cycle [0:{count - 1}];",
        "  integer cycle, chain, position;",
        "",
    ]

    # Shift register of the bits sent into each chain, and the flops that they have reached
    for chain in chains:
        length = len(record[chain])
        mask = "".join(str(bit) for bit in reversed(patterns["masks"][chain]))
        lines += [
            f"  localparam [{length - 1}:0] chain_{chain}_mask = {length}'b{mask};",
            f"  reg [{length - 1}:0] chain_{chain}_sent = {length}'d0;",
            f"  reg [{length - 1}:0] chain_{chain}_filled = {length}'d0;",
            f"  reg [{length - 1}:0] chain_{chain}_held;",
        ]
    lines.append("")

    lines += [
        "  task compare_outputs;",
        "    begin",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (checked[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin",
        "          if (output_cycle[chain] < 0)",
        "            output_cycle[chain] = cycle;",
        "          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)",
        "            output_unknown[chain] = output_unknown[chain] + 1;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  task shift_model;",
        "    begin",
    ]
    for chain in chains:
        length = len(record[chain])
        if length > 1:
            lines.append(f"      chain_{chain}_sent = {{chain_{chain}_sent[{length - 2}:0], scan_in[{chain}]}};")
            lines.append(f"      chain_{chain}_filled = {{chain_{chain}_filled[{length - 2}:0], 1'b1}};")
        else:
            lines.append(f"      chain_{chain}_sent = scan_in[{chain}];")
            lines.append(f"      chain_{chain}_filled = 1'b1;")
    lines += [
        "    end",
        "  endtask",
        "",
        "  // Read the flops in record order, position 0 in bit 0",
        "  task compare_flops;",
        "    begin",
    ]
    for chain in chains:
        flops = record[chain]
        length = len(flops)
        references = ",\n".join("        dut." + ".".join(verilog_name(name) for name in path) + ".QN" for path in reversed(flops))
        lines += [
            f"      if (flop_first[{chain}] < 0) begin",
            f"        chain_{chain}_held = {{\n{references}}};",
            f"        if (((chain_{chain}_held ^ chain_{chain}_mask ^ chain_{chain}_sent) & chain_{chain}_filled) !== {length}'d0) begin",
            f"          for (position = {length - 1}; position >= 0; position = position - 1)",
            f"            if (chain_{chain}_filled[position] && chain_{chain}_held[position] !== (chain_{chain}_mask[position] ^ chain_{chain}_sent[position]))",
            f"              flop_first[{chain}] = position;",
            f"          flop_cycle[{chain}] = cycle;",
            "        end",
            "      end",
        ]
    lines += [
        "    end",
        "  endtask",
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    $readmemb("expected.mem", expected);',
        '    $readmemb("checked.mem", checked);',
        f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "      output_cycle[chain] = -1;",
        "      output_unknown[chain] = 0;",
        "      flop_first[chain] = -1;",
        "      flop_cycle[chain] = -1;",
        "    end",
        f'    $display("scan_start cycles=%0d", {cycles});',
        "",
        "    // Shift on both clocks together",
        f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      compare_outputs;",
        "      compare_flops;",
        "      if (cycle % 100 == 0)",
        '        $display("scan_progress cycle=%0d", cycle);',
        f"      if (cycle < {cycles}) begin",
        "        scan_in = stimulus[cycle];",
        f"        #{HALF_PERIOD_NS} clk = 1'b1; pclk = 1'b1;",
        "        shift_model;",
        f"        #{HALF_PERIOD_NS} clk = 1'b0; pclk = 1'b0;",
        "      end",
        "    end",
        "",
        f"    for (chain = 0; chain < {count}; chain = chain + 1)",
        '      $display("scan_result chain=%0d output_cycle=%0d unknown=%0d flop=%0d flop_cycle=%0d",',
        "               chain, output_cycle[chain], output_unknown[chain], flop_first[chain], flop_cycle[chain]);",
        '    $display("scan_done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (out / "scan_tb.v").write_text("\n".join(lines))


# Commands

def read_netlists(arguments):
    """The level's netlist, connected with those of its partitions"""
    partitions = {}
    for path, _ in arguments.partition or []:
        say(f"reading {path}")
        partition = Netlist(path)
        partitions[partition.top] = partition
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    cells_used = set()
    for each in [netlist, *partitions.values()]:
        cells_used |= {cell for cell in each.cells.values() if cell not in partitions}
    library = Library(cells_used)
    for partition in partitions.values():
        partition.connect(library)
    netlist.connect(library, partitions)
    missing = sorted({cell for cell in netlist.cells.values() if cell not in cells_used and cell not in partitions})
    if missing:
        raise CheckError(f"no netlist for {' '.join(missing)}")
    return netlist, partitions, library, cells_used


def command_trace(arguments):
    netlist, _, _, _ = read_netlists(arguments)
    chains = trace_chains(netlist)
    with open(arguments.record, "w") as record:
        for chain, elements in chains.items():
            record.write(" ".join([str(chain)] + [record_name(element) for element in elements]) + "\n")
            say(f"chain {chain} has {len(elements)} elements")
    say(f"wrote {arguments.record}")
    return 0


def check_record(netlist, record, count, what):
    """Problems of a chain record against its netlist"""
    problems = []
    for chain in range(count):
        if chain not in record:
            problems.append(f"{what} chain {chain} is missing from the record")
    owner = {}
    for chain, elements in sorted(record.items()):
        if not elements:
            problems.append(f"{what} chain {chain} has no flops in the record")
        for element in elements:
            if element not in netlist.cells:
                problems.append(f"{what} chain {chain}: {element} is not in the netlist")
            elif netlist.is_partition(element):
                continue
            elif not is_flop(cell_base(netlist.cells[element])):
                problems.append(f"{what} chain {chain}: {element} is a {netlist.cells[element]}, not a scan flop")
            elif element in owner:
                problems.append(f"{what} chain {chain}: {element} is also on chain {owner[element]}")
            owner[element] = chain
    return problems, len(owner)


def unchained_flops(netlist, chained):
    """Scan flops outside the chains whose clock is not tied off, as spares' clocks are"""
    clocked = []
    for name, cell in netlist.cells.items():
        if is_flop(cell_base(cell)) and name not in chained:
            driver = netlist.drivers.get(netlist.pins[name].get("CLK"))
            if driver is None or not cell_base(netlist.cells[driver]).startswith("TIE"):
                clocked.append(name)
    return clocked


def command_run(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Read the netlists and check that every cell has a model
    netlist, partitions, library, cells_used = read_netlists(arguments)
    library.write_wrappers(out / "cells.v")
    cell_count = len(netlist.cells) + sum(len(partition.cells) for partition in partitions.values())
    say(f"{cell_count} cells of {len(cells_used)} kinds in {1 + len(partitions)} netlists, "
        f"{len(library.wrappers)} threshold twins written")

    # Check each partition's record and expand its chains
    problems = []
    partition_chains = {}
    partition_paths = {}
    for (path, record_path), partition in zip(arguments.partition or [], partitions.values()):
        inner_count = partition.chain_count()
        inner_record = read_record(record_path, inner_count)
        found, flops = check_record(partition, inner_record, inner_count, partition.top)
        problems += found
        if found:
            continue
        for chain in range(inner_count):
            paths, inversions, first_break, _ = expand_chain(partition, inner_record, chain, {})
            partition_chains[(partition.top, chain)] = (paths, inversions, first_break)
            if first_break is not None:
                say(f"FAIL {partition.top} chain {chain}: the netlist link into position {first_break} differs from the record")
                problems.append(f"{partition.top} chain {chain} is broken in its own netlist")
        partition_paths[partition.top] = {path[0] for chain in range(inner_count) for path in partition_chains[(partition.top, chain)][0]}
        clocked = unchained_flops(partition, partition_paths[partition.top])
        if clocked:
            say(f"note: {len(clocked)} clocked scan flops of {partition.top} are on no chain, such as {clocked[0]}")
        say(f"{partition.top}: record of {inner_count} chains and {flops} flops from {record_path}")

    # Check the level's record against its netlist
    count = netlist.chain_count()
    record = read_record(arguments.record, count)
    found, flops = check_record(netlist, record, count, "")
    problems += [problem.strip() for problem in found]
    if not problems:
        expanded = {}
        inversions = {}
        breaks = {}
        owner = {}
        for chain in sorted(record):
            expanded[chain], inversions[chain], breaks[chain], used = expand_chain(netlist, record, chain, partition_chains)
            for key in used:
                if key in owner:
                    problems.append(f"chain {chain}: chain {key[1]} of {key[0]} is also on chain {owner[key]}")
                owner[key] = chain
        for inst, cell in netlist.cells.items():
            if cell in partitions:
                for chain in range(partitions[cell].chain_count()):
                    if (inst, chain) not in owner:
                        problems.append(f"chain {chain} of {inst} is on no chain of the level")
    if problems:
        for problem in problems[:20]:
            say(f"FAIL {problem}")
        if len(problems) > 20:
            say(f"FAIL and {len(problems) - 20} more")
        raise CheckError("the record does not fit the netlist")
    say(f"record of {count} chains, {flops} flops and {len(owner)} partition chains, "
        f"{sum(len(paths) for paths in expanded.values())} flops in all")

    clocked = unchained_flops(netlist, {element for elements in record.values() for element in elements})
    if clocked:
        say(f"note: {len(clocked)} clocked scan flops are on no chain, such as {clocked[0]}")
    say(f"{sum(sum(values) for values in inversions.values())} inversions on the chains")

    # Write patterns and testbench
    patterns = build_patterns(expanded, inversions, arguments.extra, arguments.seed)
    write_bench(out, netlist, expanded, patterns)
    sources = [
        "--top scan_tb",
        *[f"-v {path}" for path in library.sources(cells_used)],
        str(out / "cells.v"),
        *[str(Path(path).resolve()) for path, _ in arguments.partition or []],
        str(Path(arguments.netlist).resolve()),
        str(out / "scan_tb.v"),
    ]
    (out / "sources.f").write_text("\n".join(sources) + "\n")
    say(f"testbench of {patterns['cycles']} cycles written to {out}")

    # Simulate and show progress every 500 cycles
    command = shlex.split(arguments.simulator) + [str(out / "sources.f")]
    say(f"simulating {patterns['cycles']} shift cycles")
    sim_started = time.monotonic()
    log_path = out / "simulation.log"
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            status = str(error)
        else:
            timer = threading.Timer(arguments.timeout, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                found = re.match(r"scan_progress cycle=(\d+)", line)
                if found and int(found.group(1)) % 500 == 0:
                    say(f"cycle {found.group(1)}, {time.monotonic() - sim_started:.0f} s")
            status = process.wait()
            if not timer.is_alive():
                status = f"time-out after {arguments.timeout} s"
            timer.cancel()
    say(f"simulation ended ({status}) after {time.monotonic() - sim_started:.0f} s")

    return judge(log_path, status, expanded, breaks, count, time.monotonic() - started)


def judge(log_path, status, record, breaks, count, seconds):
    text = log_path.read_text(errors="replace")
    pattern = r"^scan_result chain=(\d+) output_cycle=(-?\d+) unknown=(\d+) flop=(-?\d+) flop_cycle=(-?\d+)\s*$"
    results = {}
    for found in re.finditer(pattern, text, re.MULTILINE):
        results[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
    done = re.search(r"^scan_done\s*$", text, re.MULTILINE) is not None

    # One line a chain
    passed = 0
    print(f"{'chain':>5} {'length':>6} {'result':>6}  first mismatch")
    for chain in range(count):
        length = len(record.get(chain, []))
        notes = []
        if chain not in results:
            notes.append("no result from the simulation")
        else:
            output_cycle, unknown, flop, flop_cycle = results[chain]
            if output_cycle >= 0:
                notes.append(f"scan_out bit {output_cycle - length} of the sequence")
            if unknown:
                notes.append(f"{unknown} unknown scan_out bits")
            if flop >= 0:
                notes.append(f"flop {flop} ({path_name(record[chain][flop])}) at cycle {flop_cycle}")
        if breaks.get(chain) is not None:
            notes.append(f"the netlist link into position {breaks[chain]} differs from the record")
        passed += not notes
        print(f"{chain:>5} {length:>6} {'FAIL' if notes else 'pass':>6}  {'; '.join(notes) if notes else '-'}")

    failed = passed < count
    if status != 0:
        say(f"FAIL the simulator ended with {status}, see {log_path}")
        for line in text.splitlines()[-10:]:
            print(f"  {line}")
        failed = True
    elif not done:
        say(f"FAIL the simulation did not finish, see {log_path}")
        failed = True
    say(f"{passed} of {count} chains pass, {seconds:.0f} s in all")

    # Keep the verdict beside the testbench
    verdict = "passed" if not failed else "FAILED"
    (log_path.parent / "verdict.txt").write_text(f"{passed} of {count} chains pass, {verdict}\n")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist against its chain record")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="write the chain record that the netlist holds")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--record", required=True)
    trace.add_argument("--partition", nargs=2, action="append", metavar=("NETLIST", "RECORD"),
                       help="netlist and chain record of a partition that the level instantiates")

    run = commands.add_parser("run", help="simulate a shift through every chain")
    run.add_argument("--netlist", required=True)
    run.add_argument("--record", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--simulator", required=True, help="simulator command, given the source list last")
    run.add_argument("--partition", nargs=2, action="append", metavar=("NETLIST", "RECORD"),
                     help="netlist and chain record of a partition that the level instantiates")
    run.add_argument("--extra", type=int, default=16, help="bits shifted beyond the longest chain")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--timeout", type=int, default=3600, help="seconds")

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return command_trace(arguments)
        return command_run(arguments)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
