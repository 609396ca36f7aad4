"""Hand-off views of a revision against its layout.

    python3 flow/check_handoff.py --def FINAL.def --lef ABSTRACT.lef --liberty SS.lib TT.lib FF.lib
"""
import argparse
import re
import sys

# A view written with the wrong corner, or with another corner loaded, keeps
# some delays of the slower one. Every faster corner must take at most this
# share of the slower corner's delay, table by table.
SPEEDUP = 0.9


def read_def(path):
    """Design name, die size in microns and {pin: direction} of the DEF."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        sys.exit(f"{path}: no DESIGN, UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    directions = {}
    for pin in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        name = pin.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", pin)
        directions[name] = direction.group(1).lower() if direction else ""
    return design.group(1), ((x2 - x1) / scale, (y2 - y1) / scale), directions


def read_lef(path):
    """Macro name, size and {pin: direction} of an abstract with one macro."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    if not size:
        sys.exit(f"{path}: macro {name} has no SIZE")
    directions = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        directions[pin] = direction.group(1).lower() if direction else ""
    return name, (float(size.group(1)), float(size.group(2))), directions


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2) is not None:
            yield ("word", match.group(2))
        elif match.group(3) is not None:
            yield ("mark", match.group(3))


def read_liberty(path):
    """The library group of a Liberty file, with its groups and attributes."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            sys.exit(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def group_body(group):
        while True:
            kind, word = take()
            if (kind, word) == ("mark", "}"):
                return group
            name = word
            kind, word = take()
            if word == ":":
                values = []
                while (word := take()[1]) != ";":
                    values.append(word)
                group.attributes[name] = " ".join(values)
            elif word == "(":
                args = []
                while (word := take()[1]) != ")":
                    if word != ",":
                        args.append(word)
                kind, word = take()
                if word == "{":
                    group.groups.append(group_body(Group(name, args)))
                else:
                    group.attributes.setdefault(name, args)
                    if word != ";":
                        position -= 1
            else:
                sys.exit(f"{path}: cannot read the statement at {name} {word}")

    kind, word = take()
    if word != "library":
        sys.exit(f"{path}: does not start with a library group")
    take()
    args = []
    while (word := take()[1]) != ")":
        args.append(word)
    take()
    return group_body(Group("library", args))


def liberty_pins(cell):
    """{pin: group} of a cell, bus bits included and bus groups left out."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for bit in group.find("pin"):
                pins[bit.args[0]] = bit
    return pins


def corner_tables(pins):
    """{(pin, related pin, timing type, table): first value} of the late
    clock-to-output arcs, the clock tree paths and the minimum periods."""
    tables = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") == "output":
            kinds = ("rising_edge", "falling_edge")
        elif pin.attributes.get("clock") == "true":
            kinds = ("minimum_period", "max_clock_tree_path", "min_clock_tree_path")
        else:
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            # the early arcs carry an sdf_cond
            if kind not in kinds or "sdf_cond" in timing.attributes:
                continue
            for table in timing.groups:
                values = table.attributes.get("values")
                if values and table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    key = (name, timing.attributes.get("related_pin", name), kind, table.kind)
                    tables[key] = float(values[0].split(",")[0])
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="slowest corner first")
    options = parser.parse_args()
    faults = []

    design, die, def_pins = read_def(options.def_file)
    signal_pins = {name: direction for name, direction in def_pins.items() if name not in ("VPWR", "VGND")}

    # abstract
    macro, size, lef_pins = read_lef(options.lef)
    if macro != design:
        faults.append(f"{options.lef}: macro {macro}, design {design}")
    if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        faults.append(f"{options.lef}: size {size[0]} x {size[1]}, die {die[0]} x {die[1]}")
    for name in sorted(set(def_pins) ^ set(lef_pins)):
        faults.append(f"{options.lef}: pin {name} is {'missing' if name in def_pins else 'not in the DEF'}")
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name] != lef_pins[name]:
            faults.append(f"{options.lef}: pin {name} is {lef_pins[name]}, {def_pins[name]} in the DEF")
    print(f"{options.lef}: {macro} {size[0]} x {size[1]} um, {len(lef_pins)} pins")

    # timing views
    views = []
    for path in options.liberty:
        library = read_liberty(path)
        cells = library.find("cell")
        if len(cells) != 1 or cells[0].args[0] != design:
            faults.append(f"{path}: expected the one cell {design}")
            continue
        pins = liberty_pins(cells[0])
        for name in sorted(set(signal_pins) ^ set(pins)):
            faults.append(f"{path}: pin {name} is {'missing' if name in signal_pins else 'not in the DEF'}")
        for name in sorted(set(signal_pins) & set(pins)):
            if pins[name].attributes.get("direction") != signal_pins[name]:
                faults.append(f"{path}: pin {name} is {pins[name].attributes.get('direction')}, {signal_pins[name]} in the DEF")
        tables = corner_tables(pins)
        for name in sorted(signal_pins):
            if signal_pins[name] == "output" and not any(key[0] == name for key in tables):
                faults.append(f"{path}: output {name} has no clock-to-output arc")
        outputs = sum(1 for key in tables if key[2].endswith("_edge"))
        print(f"{path}: {library.args[0]}, {len(pins)} pins, {outputs} clock-to-output tables, "
              f"{len(tables) - outputs} clock tables")
        views.append((path, tables))

    # corners in order
    for (slow_path, slow), (fast_path, fast) in zip(views, views[1:]):
        ratios = []
        for key in sorted(set(slow) | set(fast)):
            if key not in slow or key not in fast:
                faults.append(f"{fast_path}: table {key} is in only one of it and {slow_path}")
                continue
            ratio = fast[key] / slow[key]
            ratios.append(ratio)
            if ratio > SPEEDUP:
                faults.append(f"{fast_path}: {key[2]} {key[3]} {key[1]} to {key[0]} {fast[key]:.3f} ns against "
                              f"{slow[key]:.3f} ns in {slow_path}, ratio {ratio:.2f}")
        if ratios:
            print(f"{fast_path} against {slow_path}: ratio {min(ratios):.2f} to {max(ratios):.2f}")

    for fault in faults[:30]:
        print(f"FAIL {fault}")
    if len(faults) > 30:
        print(f"FAIL and {len(faults) - 30} more")
    if faults:
        sys.exit(f"handoff check: {len(faults)} faults")
    print("handoff check: passed")


if __name__ == "__main__":
    main()
