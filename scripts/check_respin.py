# Respin gate count and frozen instances

import argparse
import collections
import os
import re
import sys


class CheckError(Exception):
    pass


def clean(name):
    """One spelling for the DEF's and the netlist's escaped names"""
    return name.strip().lstrip("\\").replace("\\", "")


def read_components(path):
    """Master, place, orientation and status of every component of a DEF"""
    components = {}
    try:
        with open(path) as lines:
            inside = False
            text = ""
            for line in lines:
                if not inside:
                    inside = line.startswith("COMPONENTS")
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                text += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    status, x, y, orientation = place.groups() if place else ("UNPLACED", None, None, None)
                    components[clean(match.group(1))] = (match.group(2), x, y, orientation, status)
                text = ""
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not components:
        raise CheckError(f"{path} has no components")
    return components


def read_netlist(path):
    """Pin to net of every instance of a flat netlist"""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3))}
        instances[clean(match.group(2))] = (master, {pin: net for pin, net in pins.items() if net})
    if not instances:
        raise CheckError(f"{path} has no instances")
    return instances


def read_changes(path):
    """Spare cells of each change, as the ECO recorded them"""
    changes = {}
    try:
        for line in open(path):
            words = line.split()
            if words:
                changes[words[0]] = set(words[1:])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return changes


parser = argparse.ArgumentParser(description="Count the spare gates of each respin change and compare every instance with the base")
parser.add_argument("--base-def", required=True)
parser.add_argument("--base-netlist", required=True)
parser.add_argument("--def", dest="changed_def", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--changes", help="the ECO's record of spares by change; default: changes.txt beside --def")
parser.add_argument("--max-gates", type=int, default=30)
parser.add_argument("--report")
arguments = parser.parse_args()
changes_path = arguments.changes or os.path.join(os.path.dirname(arguments.changed_def), "changes.txt")
lines = []
failures = []


def say(line):
    print(f"respin-check: {line}", flush=True)
    lines.append(line)


try:
    base_components = read_components(arguments.base_def)
    components = read_components(arguments.changed_def)
    say(f"{len(base_components)} components in the base, {len(components)} after the respin")
    base_netlist = read_netlist(arguments.base_netlist)
    netlist = read_netlist(arguments.netlist)
    changes = read_changes(changes_path)
except CheckError as error:
    print(f"respin-check: FAILED, cannot run: {error}")
    sys.exit(2)

# Every instance keeps its cell, place and orientation
added = sorted(set(components) - set(base_components))
removed = sorted(set(base_components) - set(components))
moved, resized, turned = [], [], []
for name, (master, x, y, orientation, status) in base_components.items():
    if name not in components:
        continue
    new_master, new_x, new_y, new_orientation, new_status = components[name]
    if new_master != master:
        resized.append(f"{name} {master} -> {new_master}")
    if (new_x, new_y, new_status) != (x, y, status):
        moved.append(f"{name} ({x}, {y}) {status} -> ({new_x}, {new_y}) {new_status}")
    if new_orientation != orientation:
        turned.append(f"{name} {orientation} -> {new_orientation}")
for kind, items in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved), ("turned", turned)):
    say(f"instances {kind}: {len(items)}" + (f", such as {items[:3]}" if items else ""))
    if items:
        failures.append(f"{len(items)} instances {kind}")

# Instances whose pins changed nets
changed = sorted(name for name, (master, pins) in netlist.items()
                 if name in base_netlist and base_netlist[name][1] != pins)
spare_pattern = re.compile(r"^spare_\d+_(?!tie$)[a-z0-9]+$")
spares = [name for name in changed if spare_pattern.match(name)]
rewired = [name for name in changed if not spare_pattern.match(name)]
for name in rewired:
    if name.startswith("spare_"):
        failures.append(f"{name} changed, which no change may use")
say(f"{len(spares)} spare cells now in use, {len(rewired)} base cells rewired: {' '.join(rewired)}")

# Group the changed cells by the nets they share, which are not supply or clock nets
members = collections.defaultdict(set)
for name in changed:
    for pin, net in netlist[name][1].items():
        if pin not in ("CLK", "SE") and not re.match(r"spare_\d+_low$", net):
            members[net].add(name)
group_of = {name: name for name in changed}


def root(name):
    while group_of[name] != name:
        group_of[name] = group_of[group_of[name]]
        name = group_of[name]
    return name


for names in members.values():
    names = sorted(names)
    for name in names[1:]:
        group_of[root(name)] = root(names[0])
groups = collections.defaultdict(set)
for name in changed:
    groups[root(name)].add(name)

# Each group belongs to one recorded change by its spare cells. A change can
# stand in several groups, where a gate of it shares no net with the others,
# and is counted over all of them.
owner = {name: change for change, recorded in changes.items() for name in recorded}
found = collections.defaultdict(set)
rewired_by = collections.defaultdict(set)
for group in sorted(groups.values(), key=lambda group: sorted(group)):
    group_spares = {name for name in group if name in spares}
    owners = {owner.get(name) for name in group_spares}
    if len(owners) != 1 or None in owners:
        kinds = collections.Counter(netlist[name][0] for name in group_spares)
        summary = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
        failures.append(f"changed cells {sorted(group)} match no recorded change")
        say(f"unrecorded change of {len(group_spares)} spare cells ({summary}) and base cells {sorted(group - group_spares)}")
        continue
    change = owners.pop()
    found[change] |= group_spares
    rewired_by[change] |= group - group_spares

for change in sorted(changes):
    if change not in found:
        failures.append(f"recorded change {change} has no matching cells")
        continue
    change_spares = found[change]
    if change_spares != changes[change]:
        failures.append(f"change {change} uses {sorted(change_spares)}, its record names {sorted(changes[change])}")
        say(f"change {change}: spare cells in use differ from the record, missing {sorted(changes[change] - change_spares)}")
        continue
    kinds = collections.Counter(netlist[name][0] for name in change_spares)
    flops = sum(count for master, count in kinds.items() if master.startswith("SDF"))
    summary = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
    verdict = "within" if len(change_spares) <= arguments.max_gates else "OVER"
    say(f"change {change}: {len(change_spares)} spare cells ({len(change_spares) - flops} gates, {flops} flop{'' if flops == 1 else 's'}), "
        f"{verdict} the limit of {arguments.max_gates}: {summary}; base cells rewired: {' '.join(sorted(rewired_by[change])) or 'none'}")
    if len(change_spares) > arguments.max_gates:
        failures.append(f"change {change} uses {len(change_spares)} spare cells")

if arguments.report:
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
if failures:
    print("respin-check: FAILED: " + "; ".join(failures))
    sys.exit(1)
print(f"respin-check: passed, {len(changes)} changes on spare cells and every base instance in place")
