#!/usr/bin/env python3
"""Split changed nets into the parts to route again, splice the routed nets
into a DEF, and compare two DEFs layer by layer."""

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


def routing(text):
    """A net entry as its text before the routing and each path's text."""
    head, _, rest = text.rstrip().rstrip(";").partition("+ ROUTED")
    paths = [path.strip() for path in re.split(r"\bNEW\b", rest)] if rest else []
    return head.rstrip(), paths


def entry_text(head, paths):
    lines = [head + "\n"]
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path + "\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def read_parts(path):
    """Nets routed whole, and the parts of the others, from a parts file."""
    whole, parts = [], defaultdict(list)
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "whole":
            whole.append(fields[1])
        elif fields and fields[0] == "part":
            parts[fields[2]].append(fields[1])
    return whole, parts


def splice(args):
    target = read(args.into)
    source = read(args.routed)
    whole, parts = read_parts(args.parts)
    landings = defaultdict(list)
    for line in open(args.parts):
        fields = line.split(maxsplit=2)
        if fields and fields[0] == "landing":
            landings[fields[1]].append(fields[2])
    layers = via_layers(target, args.lef)
    widths = layer_widths(args.lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(target[:50])).group(1))
    vias = via_boxes(target, args.lef, units)
    target_nets = entries(target, *section(target, "NETS"))
    source_nets = entries(source, *section(source, "NETS"))
    replaced = {}
    for name in whole + sorted(parts):
        if name not in target_nets:
            sys.exit(f"net {name} is missing from {args.into}")
        first, last = target_nets[name]
        head, paths = routing("".join(target[first:last + 1]))
        for routed in [name] if name in whole else parts[name]:
            if routed not in source_nets:
                sys.exit(f"net {routed} is missing from {args.routed}")
            text = "".join(source[source_nets[routed][0]:source_nets[routed][1] + 1])
            if "ROUTED" not in text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0])) > 1:
                sys.exit(f"net {routed} was not routed")
            if name in whole:
                head = routing(text)[0]
            routed_paths = routing(text)[1]
            for landing in landings[routed]:
                routed_paths += landing_stub(landing, routed_paths, layers, widths, vias, units)
            paths += routed_paths
        replaced[first] = (last, entry_text(head, paths))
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
    print(f"spliced {len(whole)} nets and the parts of {len(parts)} into {args.output}")


def via_boxes(lines, lef, units):
    """Shapes of each via on its layers, in database units: the technology
    LEF's fixed vias and the DEF's generated ones."""
    boxes = defaultdict(dict)
    name = layer = None
    for line in open(lef):
        match = re.match(r"^VIA (\S+)", line)
        if match:
            name = match.group(1)
        elif name and re.match(rf"^END {re.escape(name)}\b", line):
            name = None
        elif name:
            match = re.match(r"^\s+LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"^\s+RECT (\S+) (\S+) (\S+) (\S+)", line)
            if match:
                boxes[name][layer] = tuple(round(float(value) * units) for value in match.groups())
    start, end = section(lines, "VIAS")
    for first, last in entries(lines, start, end).values():
        text = " ".join(lines[first:last + 1])
        via = re.match(r"\s+- (\S+)", text).group(1)
        match = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ CUTSPACING (\d+) (\d+)"
                          r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if not match or re.search(r"\+ (OFFSET|ORIGIN|PATTERN)", text):
            continue
        cut_x, cut_y, bottom, top, space_x, space_y = match.groups()[:6]
        rows, columns = (int(value) for value in re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()) \
            if "ROWCOL" in text else (1, 1)
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        for layer, x, y in ((bottom, *match.groups()[6:8]), (top, *match.groups()[8:10])):
            half_x, half_y = width // 2 + int(x), height // 2 + int(y)
            boxes[via][layer] = (-half_x, -half_y, half_x, half_y)
    return boxes


def path_points(path, layers, widths):
    """Ends of wires and places of vias of one path, with their layer."""
    tokens = path.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    point = None
    index = 1
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = (point[0] if point and values[0] == "*" else int(values[0]),
                     point[1] if point and values[1] == "*" else int(values[1]))
            points.append((layer,) + point)
            index = close + 1
        elif tokens[index] == "RECT":
            index = tokens.index(")", index) + 1
        elif tokens[index] in layers:
            metals = [name for name in layers[tokens[index]] if name in widths]
            layer = metals[-1] if layer == metals[0] else metals[0]
            points.append((layer,) + point)
            index += 1
        else:
            index += 1
    return points


def covered(box, boxes):
    """Whether every point of box, on a 5 nm grid, lies in one of boxes."""
    for x in range(box[0], box[2] + 1, 5):
        for y in range(box[1], box[3] + 1, 5):
            if not any(other[0] <= x <= other[2] and other[1] <= y <= other[3] for other in boxes):
                return False
    return True


def landing_stub(landing, routed_paths, layers, widths, vias, units):
    """Wires from a landing via's centre to the nearest end of the part's
    routing inside the via's shape, within the via's shape and the routed
    wires, so that the two meet at a point."""
    via, x, y, layer = landing.split()
    x, y = int(x), int(y)
    if layer not in vias.get(via, {}):
        sys.exit(f"via {via} has no shape on {layer}")
    shape = vias[via][layer]
    box = (layer, x + shape[0], y + shape[1], x + shape[2], y + shape[3])
    ends = [point for path in routed_paths for point in path_points(path, layers, widths)
            if point[0] == layer and touch(box, point + point[1:])]
    if not ends:
        sys.exit(f"no routed wire ends in the landing {landing}")
    _, end_x, end_y = min(ends, key=lambda point: abs(point[1] - x) + abs(point[2] - y))
    if (end_x, end_y) == (x, y):
        return []
    allowed = [box[1:]] + [piece[1:] for path in routed_paths for piece in path_pieces(path, layers, widths, units)
                           if piece[0] == layer]
    half = round(widths[layer] * units / 2)
    for corner in ((end_x, y), (x, end_y)):
        legs = [(a, b) for a, b in (((x, y), corner), (corner, (end_x, end_y))) if a != b]
        if all(covered((min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half),
                       allowed) for a, b in legs):
            return [f"{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )" for a, b in legs]
    sys.exit(f"no wire inside the landing {landing} reaches its routed end at {end_x} {end_y}")


def layer_widths(lef):
    widths = {}
    name = None
    for line in open(lef):
        match = re.match(r"^LAYER (\S+)", line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"^\s+WIDTH ([0-9.]+) ;", line)
        if name and match and name not in widths:
            widths[name] = float(match.group(1))
    return widths


def path_pieces(path, layers, widths, units):
    """Shapes of one path as (layer, x1, y1, x2, y2), vias as points on
    each of their layers."""
    tokens = path.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    pieces = []
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if point and values[0] == "*" else int(values[0])
            y = point[1] if point and values[1] == "*" else int(values[1])
            if point is not None:
                half = round(widths[layer] * units / 2)
                pieces.append((layer, min(point[0], x) - half, min(point[1], y) - half,
                               max(point[0], x) + half, max(point[1], y) + half))
            point = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            pieces.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index = close + 1
        elif token in ("TAPER",):
            index += 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token in layers:
            for via_layer in layers[token]:
                pieces.append((via_layer, point[0], point[1], point[0], point[1]))
            metals = [name for name in layers[token] if name in widths]
            layer = metals[-1] if layer == metals[0] else metals[0]
            index += 1
        else:
            sys.exit(f"unparsed path: {path}")
    return pieces


def touch(first, second):
    return first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]


def distance(first, second):
    return max(0, first[1] - second[3], second[1] - first[3]) + max(0, first[2] - second[4], second[2] - first[4])


def parts(args):
    """Nets that the change reconnected keep their wires on the frozen
    layers. Their wires on the other layers fall into parts between the
    frozen ones; a part that holds a lost pin or is the nearest to a new pin
    is routed again as a net of its own, to its own pins and to the landings
    of the frozen vias on it. The rest keep their wires."""
    lines = read(args.def_file)
    layers = via_layers(lines, args.lef)
    widths = layer_widths(args.lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:50])).group(1))
    frozen = set(args.frozen)
    pins = defaultdict(list)
    for line in open(args.changed):
        fields = line.split()
        if fields and fields[0] == "net":
            net = fields[1]
            pins.setdefault(net, [])
        elif fields and fields[0] == "pin":
            state, inst, pin = fields[1:4]
            pins[net].append((state, inst, pin, ("li1",) + tuple(int(value) for value in fields[4:8])))
    nets = entries(lines, *section(lines, "NETS"))
    output = {}
    plan = ["# nets routed again whole or in parts, written by flow/metal_def.py"]
    part_count = 0
    for name in pins:
        if name not in nets:
            sys.exit(f"net {name} is missing from {args.def_file}")
        first, last = nets[name]
        head, paths = routing("".join(lines[first:last + 1]))
        path_pieces_list = [path_pieces(path, layers, widths, units) for path in paths]
        held = [index for index, pieces in enumerate(path_pieces_list) if frozen & {piece[0] for piece in pieces}]
        if not held:
            plan.append(f"whole {name}")
            output[first] = (last, [head + " ;\n"])
            continue
        routed = [index for index in range(len(paths)) if index not in held]
        for index in held:
            if len({piece[0] for piece in path_pieces_list[index]} - frozen - {"via", "via2", "mcon"}) > 1:
                sys.exit(f"net {name}: a path mixes the frozen layers with two others: {paths[index]}")
        parent = {index: index for index in routed}

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for position, first_index in enumerate(routed):
            for second_index in routed[position + 1:]:
                if any(a[0] == b[0] and touch(a, b) for a in path_pieces_list[first_index] for b in path_pieces_list[second_index]):
                    parent[find(first_index)] = find(second_index)
        touching = {}
        for state, inst, pin, box in pins[name]:
            if state == "new":
                continue
            found = {find(index) for index in routed if any(piece[0] == "li1" and touch(piece, box) for piece in path_pieces_list[index])}
            if not found:
                sys.exit(f"net {name}: no wire reaches its pin {inst} {pin}")
            for group in found:
                parent[group] = min(found)
            touching[(inst, pin)] = min(found)
        groups = defaultdict(list)
        for index in routed:
            groups[find(index)].append(index)
        changed = defaultdict(list)
        for state, inst, pin, box in pins[name]:
            if state == "lost":
                changed.setdefault(find(touching[(inst, pin)]), [])
            elif state == "new":
                changed[min(groups, key=lambda group: min(distance(piece, box) for index in groups[group]
                                                          for piece in path_pieces_list[index]))].append((inst, pin))
        for state, inst, pin, box in pins[name]:
            if state == "kept" and find(touching[(inst, pin)]) in changed:
                changed[find(touching[(inst, pin)])].append((inst, pin))
        dropped = set()
        for group in sorted(changed):
            landings = []
            for index in held:
                for piece in path_pieces_list[index]:
                    if piece[0] in frozen or piece[1] != piece[3]:
                        continue
                    if any(piece[0] == other[0] and touch(piece, other) for member in groups[group] for other in path_pieces_list[member]):
                        via = [token for token in paths[index].split() if token in layers][0]
                        landings.append(f"{via} {piece[1]} {piece[2]} {piece[0]}")
            dropped.update(groups[group])
            terminals = len(changed[group]) + len(landings)
            if terminals < 2:
                if changed[group]:
                    sys.exit(f"net {name}: a part is left with the pin {changed[group]} alone")
                print(f"net {name}: a part is left with one landing, and its wires go")
                continue
            part = f"metal_part_{part_count}"
            part_count += 1
            plan.append(f"part {part} {name}")
            plan.extend(f"pin {part} {inst} {pin}" for inst, pin in changed[group])
            plan.extend(f"landing {part} {landing}" for landing in landings)
        kept = [path for index, path in enumerate(paths) if index not in dropped]
        output[first] = (last, entry_text(head, kept))
        print(f"net {name}: {len(groups)} parts between the frozen layers, {len(changed)} routed again, "
              f"{len(paths) - len(kept)} of {len(paths)} paths taken off")
    result = []
    index = 0
    while index < len(lines):
        if index in output:
            last, text = output[index]
            result.extend(text)
            index = last + 1
        else:
            result.append(lines[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.writelines(result)
    with open(args.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")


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
command.add_argument("--parts", required=True)
command.add_argument("--lef", required=True)
command.add_argument("--output", required=True)
command = commands.add_parser("parts")
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--lef", required=True)
command.add_argument("--changed", required=True)
command.add_argument("--frozen", nargs="+", required=True)
command.add_argument("--output", required=True)
command.add_argument("--plan", required=True)
command = commands.add_parser("compare")
command.add_argument("--before", required=True)
command.add_argument("--after", required=True)
command.add_argument("--lef", required=True)
command.add_argument("--nets-changed")
command.add_argument("--frozen", nargs="*", default=[])
command.add_argument("--report")
arguments = parser.parse_args()
{"splice": splice, "parts": parts, "compare": compare}[arguments.command](arguments)
