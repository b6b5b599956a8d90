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

    def connect(self, library):
        for name, pins in self.instances:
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

    def chain_count(self):
        if "scan_in" not in self.ports or "scan_out" not in self.ports:
            raise CheckError("the netlist has no scan_in or scan_out port")
        return self.ports["scan_in"][1]

    def next_stops(self, net):
        """Follow a net through buffers and inverters to every scan input or scan_out bit"""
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
                        stops.append((pin_name, inversions))
                    continue
                base = cell_base(self.cells[inst])
                if is_flop(base) and pin_name == "SI":
                    stops.append((inst, inversions))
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
    """Walk each chain of the netlist from scan_in through SI and QN to scan_out"""
    chains = {}
    for chain in range(netlist.chain_count()):
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            stops = netlist.next_stops(net)
            if len(stops) != 1:
                raise CheckError(f"chain {chain} splits or ends after {len(flops)} flops: {stops[:4]}")
            stop = stops[0][0]
            if stop.startswith("scan_out["):
                if stop != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {stop}")
                break
            if stop in flops:
                raise CheckError(f"chain {chain} loops at {stop}")
            flops.append(stop)
            net = netlist.pins[stop].get("QN")
            if net is None:
                raise CheckError(f"flop {stop} has no QN net")
        chains[chain] = flops
    return chains


def compare_with_netlist(netlist, record, chain):
    """Inversions of each recorded link, and the first link that the netlist lacks"""
    flops = record[chain]
    inversions = []
    first_break = None
    sources = [f"scan_in[{chain}]"] + [netlist.pins[flop].get("QN", "") for flop in flops]
    targets = flops + [f"scan_out[{chain}]"]
    for position, (net, target) in enumerate(zip(sources, targets)):
        stops = dict(netlist.next_stops(net)) if net else {}
        if target in stops and len(stops) == 1:
            inversions.append(stops[target] % 2)
        else:
            inversions.append(0)
            if first_break is None:
                first_break = position
    return inversions, first_break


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

    # Tie every other input low, which also holds both resets asserted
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
        "    .clk(clk),",
        "    .pclk(pclk),",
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
        references = ",\n".join(f"        dut.{verilog_name(flop)}.QN" for flop in reversed(flops))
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

def command_trace(arguments):
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    library = Library(set(netlist.cells.values()))
    netlist.connect(library)
    chains = trace_chains(netlist)
    with open(arguments.record, "w") as record:
        for chain, flops in chains.items():
            record.write(" ".join([str(chain)] + [record_name(flop) for flop in flops]) + "\n")
            say(f"chain {chain} has {len(flops)} flops")
    say(f"wrote {arguments.record}")
    return 0


def command_run(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Read the netlist and check that every cell has a model
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    cells_used = set(netlist.cells.values())
    library = Library(cells_used)
    netlist.connect(library)
    library.write_wrappers(out / "cells.v")
    say(f"{len(netlist.cells)} cells of {len(cells_used)} kinds, {len(library.wrappers)} threshold twins written")

    # Check the record against the netlist
    count = netlist.chain_count()
    record = read_record(arguments.record, count)
    problems = []
    for chain in range(count):
        if chain not in record:
            problems.append(f"chain {chain} is missing from the record")
    owner = {}
    for chain, flops in sorted(record.items()):
        if not flops:
            problems.append(f"chain {chain} has no flops in the record")
        for flop in flops:
            if flop not in netlist.cells:
                problems.append(f"chain {chain}: {flop} is not in the netlist")
            elif not is_flop(cell_base(netlist.cells[flop])):
                problems.append(f"chain {chain}: {flop} is a {netlist.cells[flop]}, not a scan flop")
            elif flop in owner:
                problems.append(f"chain {chain}: {flop} is also on chain {owner[flop]}")
            owner[flop] = chain
    if problems:
        for problem in problems[:20]:
            say(f"FAIL {problem}")
        if len(problems) > 20:
            say(f"FAIL and {len(problems) - 20} more")
        raise CheckError("the record does not fit the netlist")
    say(f"record of {count} chains and {len(owner)} flops")

    # Spare flops have their clock tied off and stay outside the chains
    clocked = []
    for name, cell in netlist.cells.items():
        if is_flop(cell_base(cell)) and name not in owner:
            driver = netlist.drivers.get(netlist.pins[name].get("CLK"))
            if driver is None or not cell_base(netlist.cells[driver]).startswith("TIE"):
                clocked.append(name)
    if clocked:
        say(f"note: {len(clocked)} clocked scan flops are on no chain, such as {clocked[0]}")

    inversions = {}
    breaks = {}
    for chain in sorted(record):
        inversions[chain], breaks[chain] = compare_with_netlist(netlist, record, chain)
    say(f"{sum(sum(values) for values in inversions.values())} inverters on the chains")

    # Write patterns and testbench
    patterns = build_patterns(record, inversions, arguments.extra, arguments.seed)
    write_bench(out, netlist, record, patterns)
    sources = [
        "--top scan_tb",
        *[f"-v {path}" for path in library.sources(cells_used)],
        str(out / "cells.v"),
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

    return judge(log_path, status, record, breaks, count, time.monotonic() - started)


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
                notes.append(f"flop {flop} ({record[chain][flop]}) at cycle {flop_cycle}")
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
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist against its chain record")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="write the chain record that the netlist holds")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--record", required=True)

    run = commands.add_parser("run", help="simulate a shift through every chain")
    run.add_argument("--netlist", required=True)
    run.add_argument("--record", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--simulator", required=True, help="simulator command, given the source list last")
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
