#!/usr/bin/env python3
"""Area of a synthesized netlist by unit and by register group."""

import argparse
import collections
import fnmatch
import re
import sys

FLOP_PATTERN = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?edf|dlx|dlclkp|sdlclkp)")
INSTANCE_PATTERN = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\($")
PIN_PATTERN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def fail(message):
    print(f"area_by_register: error: {message}", file=sys.stderr)
    sys.exit(1)


# read cell areas and output pins from a Liberty file
def read_liberty(path):
    areas = {}
    outputs = collections.defaultdict(set)
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell not in areas:
                areas[cell] = float(match.group(1))
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    if not areas:
        fail(f"no cell areas in {path}")
    return areas, outputs


# split the netlist into modules of instances with their pin nets
def read_netlist(path):
    modules = collections.OrderedDict()
    module = None
    instance = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                module = modules.setdefault(name, [])
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            match = INSTANCE_PATTERN.match(line)
            if match:
                instance = {"cell": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
                module.append(instance)
                continue
            if instance is not None:
                match = PIN_PATTERN.match(line)
                if match:
                    instance["pins"][match.group(1)] = match.group(2).strip()
                elif line.strip() == ");":
                    instance = None
    if not modules:
        fail(f"no modules in {path}")
    return modules


def unit_name(module):
    return module.lstrip("\\").split("$")[0]


# name a flop's register without its bit indices and the mapper's suffix
def register_group(name):
    name = name.split("$")[0].strip()
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.\d+$", "", name)
    return name or "unnamed"


# read the unit, group pattern and structure of each line
def read_structures(path):
    rules = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.rstrip()}")
            rules.append((fields[0], fields[1], fields[2].strip()))
    if not rules:
        fail(f"no rules in {path}")
    return rules


def structure_of(rules, unit, group):
    for unit_pattern, group_pattern, structure in rules:
        if fnmatch.fnmatch(unit, unit_pattern) and fnmatch.fnmatch(group.replace("port ", ""), group_pattern):
            return structure
    fail(f"no structure for {unit} {group}")


def attribute(instances, areas, outputs):
    drivers = {}
    sinks = collections.defaultdict(list)
    for index, instance in enumerate(instances):
        for pin, net in instance["pins"].items():
            if pin in outputs[instance["cell"]]:
                drivers[net] = index
            else:
                sinks[net].append(index)

    flops = [bool(FLOP_PATTERN.search(instance["cell"])) for instance in instances]
    cone = [None] * len(instances)

    # Collect for each logic cell the register groups and outputs that it feeds.
    def feeds(start):
        stack = [start]
        while stack:
            index = stack[-1]
            if cone[index] is not None:
                stack.pop()
                continue
            instance = instances[index]
            pending = []
            groups = set()
            for pin, net in instance["pins"].items():
                if pin not in outputs[instance["cell"]]:
                    continue
                if not sinks.get(net):
                    groups.add("port " + register_group(net.lstrip("\\")))
                for sink in sinks.get(net, []):
                    if flops[sink]:
                        groups.add(register_group(instances[sink]["name"]))
                    elif cone[sink] is None:
                        pending.append(sink)
                    else:
                        groups |= cone[sink]
            if pending:
                cone[index] = None
                stack.extend(pending)
                continue
            cone[index] = frozenset(groups)
            stack.pop()

    # Sinks drive ports by net name, so a net with a port name counts as a port.
    for index, instance in enumerate(instances):
        if not flops[index]:
            feeds(index)

    flop_area = collections.Counter()
    flop_count = collections.Counter()
    logic_area = collections.Counter()
    logic_count = collections.Counter()
    for index, instance in enumerate(instances):
        if instance["cell"].startswith("sky130_sram"):
            continue
        area = areas.get(instance["cell"])
        if area is None:
            fail(f"no area for {instance['cell']}")
        if flops[index]:
            group = register_group(instance["name"])
            flop_area[group] += area
            flop_count[group] += 1
            continue
        groups = cone[index] or {"unread"}
        for group in groups:
            logic_area[group] += area / len(groups)
            logic_count[group] += 1.0 / len(groups)
    return flop_count, flop_area, logic_count, logic_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--top", type=int, default=25, help="register groups listed per unit")
    parser.add_argument("--structures", help="file of unit, group pattern and structure")
    arguments = parser.parse_args()
    rules = read_structures(arguments.structures) if arguments.structures else None
    structures = collections.OrderedDict()

    areas, outputs = read_liberty(arguments.liberty)
    modules = read_netlist(arguments.netlist)
    print("# area by unit and register group, from " + arguments.netlist)
    print("# Logic area goes to the registers and ports that it feeds, shared equally where it feeds several.")
    grand = 0.0
    for module, instances in modules.items():
        print(f"area_by_register: unit {unit_name(module)}: {len(instances)} instances", file=sys.stderr)
        flop_count, flop_area, logic_count, logic_area = attribute(instances, areas, outputs)
        groups = set(flop_area) | set(logic_area)
        rows = sorted(groups, key=lambda group: -(flop_area[group] + logic_area[group]))
        total = sum(flop_area.values()) + sum(logic_area.values())
        grand += total
        print(f"\nunit {unit_name(module)}  total {total:.0f} um2  flops {sum(flop_count.values())} "
              f"({sum(flop_area.values()):.0f} um2)  logic {sum(logic_area.values()):.0f} um2")
        print(f"  {'register group':40s} {'flops':>6s} {'flop um2':>9s} {'logic cells':>11s} {'logic um2':>9s} {'total um2':>9s}")
        for group in rows[:arguments.top]:
            print(f"  {group[:40]:40s} {flop_count[group]:6d} {flop_area[group]:9.0f} {logic_count[group]:11.0f} "
                  f"{logic_area[group]:9.0f} {flop_area[group] + logic_area[group]:9.0f}")
        if rules:
            for group in rows:
                key = (unit_name(module), structure_of(rules, unit_name(module), group))
                entry = structures.setdefault(key, [0, 0.0, 0.0, 0.0])
                entry[0] += flop_count[group]
                entry[1] += flop_area[group]
                entry[2] += logic_count[group]
                entry[3] += logic_area[group]
        rest = rows[arguments.top:]
        if rest:
            rest_area = sum(flop_area[group] + logic_area[group] for group in rest)
            print(f"  {'(' + str(len(rest)) + ' more groups)':40s} {sum(flop_count[g] for g in rest):6d} "
                  f"{sum(flop_area[g] for g in rest):9.0f} {sum(logic_count[g] for g in rest):11.0f} "
                  f"{sum(logic_area[g] for g in rest):9.0f} {rest_area:9.0f}")
    print(f"\ntotal {grand:.0f} um2")
    if rules:
        print(f"\n{'unit':20s} {'structure':36s} {'flops':>6s} {'flop um2':>9s} {'logic cells':>11s} {'logic um2':>9s} {'total um2':>9s}")
        for (unit, structure), (flops, flop_area, cells, logic_area) in structures.items():
            print(f"{unit:20s} {structure:36s} {flops:6d} {flop_area:9.0f} {cells:11.0f} {logic_area:9.0f} "
                  f"{flop_area + logic_area:9.0f}")


if __name__ == "__main__":
    main()
