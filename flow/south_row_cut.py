#!/usr/bin/env python3
"""Nets whose routed wires cross the middle line of the south bank row, by
the gap or the bank that they cross at, from a routed DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=int, help="fail above this many crossing nets")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit("south_row_cut: %s" % error)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    nets_start = text.find("\nNETS")
    nets_end = text.find("END NETS")
    if not units or start < 0 or end < 0 or nets_start < 0 or nets_end < 0:
        sys.exit("south_row_cut: %s has no units, components or nets" % args.def_file)
    dbu = int(units.group(1))
    banks = []
    for match in re.finditer(r"- (\S*u_tb\d\S*u_macro) \S+ \+ FIXED \( (\d+) (\d+) \) (\S+)", text[start:end]):
        banks.append((int(match.group(2)), int(match.group(3)), match.group(1)))
    if not banks:
        sys.exit("south_row_cut: no template bank macros")
    width, height = 683100 * dbu // 1000, 416540 * dbu // 1000
    low = min(y for x, y, name in banks)
    south = sorted((x, x + width) for x, y, name in banks if y == low)
    middle = low + height // 2
    west = 0
    for match in re.finditer(r"- (\S*u_macro) \S+ \+ FIXED \( (\d+) (\d+) \)", text[start:end]):
        x, y = int(match.group(2)), int(match.group(3))
        if x + width <= south[0][0] and y <= middle <= y + height:
            west = max(west, x + width)
    regions = [("west gap", west, south[0][0])]
    for (a, b), (c, d) in zip(south, south[1:]):
        regions.append(("over a bank", a, b))
        regions.append(("gap between the banks", b, c))
    regions.append(("over a bank", south[-1][0], south[-1][1]))
    regions.append(("east edge", south[-1][1], 10 ** 12))
    counts = {}
    crossing = set()
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    for match in re.finditer(r"\n    - (\S+)((?:(?!\n    - ).)*)", text[nets_start:nets_end], re.S):
        name, body = match.group(1), match.group(2)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        seen = set()
        for segment in re.split(r"\+ ROUTED|NEW", body)[1:]:
            points = point.findall(segment)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous and current[0] == previous[0] and min(current[1], previous[1]) < middle <= max(current[1], previous[1]):
                    for label, a, b in regions:
                        if a <= current[0] < b:
                            seen.add(label)
                previous = current
        for label in seen:
            counts[label] = counts.get(label, 0) + 1
        if seen:
            crossing.add(name)
    print("nets crossing the south bank row at y = %.1f um: %d" % (middle / dbu, len(crossing)))
    for label in ("west gap", "gap between the banks", "east edge", "over a bank"):
        print("  %-22s %d" % (label, counts.get(label, 0)))
    if args.limit is not None and len(crossing) > args.limit:
        sys.exit("south_row_cut: %d nets cross the south bank row, over the limit of %d" % (len(crossing), args.limit))


if __name__ == "__main__":
    main()
