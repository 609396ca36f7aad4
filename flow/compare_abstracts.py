"""Outline, signal pins and supply pin ends of a derivative's abstract
against the block it must replace at the top.

    python3 flow/compare_abstracts.py --reference BASE.lef --lef GRADE.lef
"""
import argparse
import re
import sys


def read_abstract(path):
    """Size, {signal pin: (direction, shapes)} and {supply pin: shapes} of a LEF with one macro."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"compare_abstracts: {error}")
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"compare_abstracts: {path} holds {len(macros)} macros, not one")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_abstracts: {path} has no SIZE")
    signals = {}
    supplies = {}
    for name, pin in re.findall(r"^  PIN (\S+)(.*?)^  END \1", body, re.M | re.S):
        use = re.search(r"USE (\S+) ;", pin)
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        shapes = set()
        for port in re.findall(r"PORT(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.add((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not shapes:
            sys.exit(f"compare_abstracts: pin {name} of {path} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = shapes
        else:
            signals[name] = (direction.group(1) if direction else "", shapes)
    return (float(size.group(1)), float(size.group(2))), signals, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    reference_size, reference_signals, reference_supplies = read_abstract(args.reference)
    size, signals, supplies = read_abstract(args.lef)
    faults = []

    # outline
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} um, the reference {reference_size[0]} x {reference_size[1]} um")

    # signal pins: name, direction, layer and place
    for name in sorted(set(reference_signals) | set(signals)):
        if name not in signals:
            faults.append(f"signal pin {name} is missing")
        elif name not in reference_signals:
            faults.append(f"signal pin {name} is not in the reference")
        elif signals[name] != reference_signals[name]:
            faults.append(f"signal pin {name}: {sorted(signals[name][1])} {signals[name][0]}, "
                          f"the reference {sorted(reference_signals[name][1])} {reference_signals[name][0]}")

    # supply pins: every strap end of the reference, no other
    for name in sorted(set(reference_supplies) | set(supplies)):
        missing = reference_supplies.get(name, set()) - supplies.get(name, set())
        extra = supplies.get(name, set()) - reference_supplies.get(name, set())
        for shape in sorted(missing):
            faults.append(f"supply pin {name}: no shape {shape}")
        for shape in sorted(extra):
            faults.append(f"supply pin {name}: shape {shape} is not in the reference")

    for fault in faults:
        print(f"compare_abstracts: {fault}")
    supply_shapes = sum(len(shapes) for shapes in supplies.values())
    print(f"compare_abstracts: {len(signals)} signal pins and {supply_shapes} supply pin shapes against "
          f"{args.reference}: {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
