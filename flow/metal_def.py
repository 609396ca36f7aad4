#!/usr/bin/env python3
"""Splice routed nets into a DEF, and compare two DEFs layer by layer."""

import argparse
import re
import sys
from collections import defaultdict


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section as name -> (first, last) line indices."""
    found = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s+- (\S+)", lines[index])
        if not match:
            sys.exit(f"unparsed line {index + 1}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index)
        index += 1
    return found


def read(path):
    with open(path) as handle:
        return handle.readlines()


def splice(args):
    target = read(args.into)
    source = read(args.routed)
    names = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    target_nets = entries(target, *section(target, "NETS"))
    source_nets = entries(source, *section(source, "NETS"))
    replaced = {}
    for name in names:
        if name not in target_nets or name not in source_nets:
            sys.exit(f"net {name} is missing from a DEF")
        first, last = source_nets[name]
        text = "".join(source[first:last + 1])
        if "ROUTED" not in text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0])) > 1:
            sys.exit(f"net {name} was not routed")
        replaced[target_nets[name][0]] = (target_nets[name][1], source[first:last + 1])
    output = []
    index = 0
    while index < len(target):
        if index in replaced:
            last, text = replaced[index]
            output.extend(text)
            index = last + 1
        else:
            output.append(target[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"spliced {len(replaced)} nets into {args.output}")


def via_layers(lines, lef):
    """Layers of each via, from the technology LEF and the DEF's VIAS."""
    layers = defaultdict(list)
    name = None
    for line in open(lef):
        match = re.match(r"^VIA (\S+)", line)
        if match:
            name = match.group(1)
        elif name and re.match(rf"^END {re.escape(name)}\b", line):
            name = None
        elif name:
            match = re.match(r"^\s+LAYER (\S+)", line)
            if match:
                layers[name].append(match.group(1))
    start, end = section(lines, "VIAS")
    for first, last in entries(lines, start, end).values():
        text = " ".join(lines[first:last + 1])
        via = re.match(r"\s+- (\S+)", text).group(1)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers[via] = list(match.groups())
        else:
            layers[via] = sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)))
    return layers


def net_shapes(text, layers):
    """Wires and vias of one net entry, keyed by layer."""
    shapes = defaultdict(set)
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|\bNEW\b", text)[1:]:
        tokens = path.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if point and values[0] == "*" else values[0]
                y = point[1] if point and values[1] == "*" else values[1]
                if point is not None and tokens[index - 1] != "RECT":
                    shapes[layer].add(("wire",) + tuple(sorted([tuple(point), (x, y)])))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                shapes[layer].add(("rect", point) + tuple(tokens[index + 2:close]))
                index = close + 1
            elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"):
                index += 2
            elif token in layers:
                for via_layer in layers[token]:
                    shapes[via_layer].add(("via", token, point))
                index += 1
            else:
                index += 1
    return shapes


def compare(args):
    before = read(args.before)
    after = read(args.after)
    layers = via_layers(before, args.lef)
    layers.update(via_layers(after, args.lef))
    report = []

    components = []
    for lines in (before, after):
        start, end = section(lines, "COMPONENTS")
        cells = {}
        for name, (first, last) in entries(lines, start, end).items():
            cells[name] = " ".join(" ".join(lines[first:last + 1]).split()[2:])
        components.append(cells)
    added = sorted(set(components[1]) - set(components[0]))
    removed = sorted(set(components[0]) - set(components[1]))
    moved = sorted(name for name in set(components[0]) & set(components[1]) if components[0][name] != components[1][name])
    report.append(f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(moved)}")

    changed_layers = defaultdict(set)
    for kind in ("NETS", "SPECIALNETS"):
        nets = []
        for lines in (before, after):
            found = {}
            for name, (first, last) in entries(lines, *section(lines, kind)).items():
                found[name] = net_shapes("".join(lines[first:last + 1]), layers)
            nets.append(found)
        for name in set(nets[0]) | set(nets[1]):
            old = nets[0].get(name, {})
            new = nets[1].get(name, {})
            for layer in set(old) | set(new):
                if old.get(layer, set()) != new.get(layer, set()):
                    changed_layers[layer].add(name)
    allowed = set(args.nets_changed and [line.strip() for line in open(args.nets_changed)
                                         if line.strip() and not line.startswith("#")] or [])
    failed = bool(added or removed or moved)
    for layer in sorted(changed_layers):
        names = changed_layers[layer]
        others = sorted(names - allowed)
        report.append(f"layer {layer}: {len(names)} nets changed, {len(others)} of them not rerouted by the change")
        for name in others[:20]:
            report.append(f"  {layer} {name}")
        if layer in args.frozen or others:
            failed = True
    unchanged = sorted(set(args.frozen) - set(changed_layers))
    report.append("frozen layers unchanged: " + " ".join(unchanged))
    text = "\n".join(report)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if failed:
        sys.exit("layers or cells changed beyond the change")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("splice")
command.add_argument("--into", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--nets", required=True)
command.add_argument("--output", required=True)
command = commands.add_parser("compare")
command.add_argument("--before", required=True)
command.add_argument("--after", required=True)
command.add_argument("--lef", required=True)
command.add_argument("--nets-changed")
command.add_argument("--frozen", nargs="*", default=[])
command.add_argument("--report")
arguments = parser.parse_args()
{"splice": splice, "compare": compare}[arguments.command](arguments)
