"""Net capacitance of the sign-off's extraction against the flow's, on one layout.

    python3 flow/extraction_ratio.py FLOW.spef SIGNOFF.spef --out REPORT.txt
"""
import argparse
import math
import os
import sys

CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
PERCENTILES = [50, 90, 99, 99.9]


class SpefError(Exception):
    pass


def read_spef(path, supplies):
    """{net: [total pF, coupling pF, resistance ohm]} and the supply nets met."""
    if not os.path.isfile(path):
        raise SpefError(f"{path}: no such file")
    names = {}
    nets = {}
    supply_nets = set(supplies)
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*"):
                if net is None or not line.strip():
                    continue
                fields = line.split()
                try:
                    if section == "*CAP" and len(fields) == 4:
                        net[1] += float(fields[3]) * cap_scale
                    elif section == "*RES" and len(fields) >= 4:
                        net[2] += float(fields[3]) * res_scale
                except ValueError:
                    raise SpefError(f"{path}:{number}: unparsed line: {line.strip()}")
                continue

            fields = line.split()
            keyword = fields[0]
            if section == "*NAME_MAP" and keyword[1:].isdigit():
                names[keyword] = fields[1]
                continue

            # units
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise SpefError(f"{path}:{number}: unknown unit: {line.strip()}")
                scale = float(fields[1]) * units[fields[2].upper()]
                if keyword == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
                continue
            if keyword in ("*POWER_NETS", "*GROUND_NETS"):
                supply_nets.update(names.get(name, name) for name in fields[1:])
                section = keyword
                continue

            # nets
            if keyword == "*D_NET":
                if net is not None:
                    raise SpefError(f"{path}:{number}: *D_NET before the *END of the net before")
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                try:
                    if len(fields) != 3:
                        raise ValueError
                    total = float(fields[2]) * cap_scale
                except ValueError:
                    raise SpefError(f"{path}:{number}: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1])
                if name in nets:
                    raise SpefError(f"{path}:{number}: net {name} given twice")
                net = [total, 0.0, 0.0]
                nets[name] = net
                section = None
                continue
            if keyword == "*R_NET":
                raise SpefError(f"{path}:{number}: reduced net, not read: {line.strip()}")
            if keyword == "*END":
                net = None
                section = None
                continue
            if net is not None and keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
                continue
            if net is None and len(fields) == 1:
                section = keyword
            elif section in ("*POWER_NETS", "*GROUND_NETS") and net is None:
                supply_nets.update(names.get(name, name) for name in fields)

    if net is not None:
        raise SpefError(f"{path}: ends inside a net, the file is cut short")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return nets, supply_nets


def percentile(ordered, point):
    rank = max(1, math.ceil(point / 100 * len(ordered)))
    return ordered[rank - 1]


def distribution(ratios):
    ordered = sorted(ratios)
    row = {"count": len(ordered), "mean": sum(ordered) / len(ordered)}
    for point in PERCENTILES:
        row[f"p{point:g}"] = percentile(ordered, point)
    row["max"] = ordered[-1]
    return row


def table(rows):
    columns = ["count", "mean"] + [f"p{point:g}" for point in PERCENTILES] + ["max"]
    lines = [f"{'nets':<28}" + "".join(f"{column:>9}" for column in columns)]
    for label, row in rows:
        if row is None:
            lines.append(f"{label:<28}{0:>9}")
            continue
        lines.append(f"{label:<28}{row['count']:>9}" + "".join(f"{row[column]:>9.3f}" for column in columns[1:]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="SPEF of the flow's extraction")
    parser.add_argument("signoff", help="SPEF of the sign-off's extraction, same layout and corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--floor", type=float, default=0.02, help="pF on the flow's side")
    parser.add_argument("--tail", type=float, default=99.9, help="percentile that sets the margin")
    parser.add_argument("--most-unmatched", type=float, default=0.001,
                        help="largest share of the nets found in one file only")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--supply", nargs="*", default=["VPWR", "VGND", "vccd1", "vssd1"])
    arguments = parser.parse_args()

    try:
        flow, flow_supplies = read_spef(arguments.flow, arguments.supply)
        signoff, signoff_supplies = read_spef(arguments.signoff, arguments.supply)
    except SpefError as error:
        sys.exit(f"extraction_ratio: FAIL: {error}")

    # net sets
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    union = len(set(flow) | set(signoff))
    unmatched = (len(only_flow) + len(only_signoff)) / union
    supplies = flow_supplies | signoff_supplies
    common = sorted(set(flow) & set(signoff))
    supply_skipped = [name for name in common if name in supplies]
    signals = [name for name in common if name not in supplies]
    zero_both = [name for name in signals if flow[name][0] <= 0 and signoff[name][0] <= 0]
    zero_flow = [name for name in signals if flow[name][0] <= 0 < signoff[name][0]]
    zero_signoff = [name for name in signals if signoff[name][0] <= 0 < flow[name][0]]
    compared = [name for name in signals if flow[name][0] > 0 and signoff[name][0] > 0]
    if not compared:
        sys.exit("extraction_ratio: FAIL: no net with capacitance in both files")

    # capacitance and resistance ratios
    cap_ratio = {name: signoff[name][0] / flow[name][0] for name in compared}
    above = [name for name in compared if flow[name][0] > arguments.floor]
    with_res = [name for name in compared if flow[name][2] > 0 and signoff[name][2] > 0]
    res_ratio = {name: signoff[name][2] / flow[name][2] for name in with_res}
    rows = [
        ("capacitance, all", list(cap_ratio.values())),
        (f"capacitance, > {arguments.floor:g} pF", [cap_ratio[name] for name in above]),
        ("resistance, all", list(res_ratio.values())),
        (f"resistance, > {arguments.floor:g} pF", [res_ratio[name] for name in above if name in res_ratio]),
    ]
    rows = [(label, distribution(values) if values else None) for label, values in rows]
    if not above:
        sys.exit(f"extraction_ratio: FAIL: no net above {arguments.floor:g} pF")

    # margin
    # The router's repair derates a limit by (1 - margin / 100). A load read at
    # ratio r times the flow's stays inside the limit when the margin is at
    # least 1 - 1/r, which is smaller than r - 1.
    tail = percentile(sorted(cap_ratio[name] for name in above), arguments.tail)
    margin = max(0, math.ceil(round(100 * (1 - 1 / tail), 6)))
    worst = sorted(above, key=lambda name: cap_ratio[name], reverse=True)[:arguments.worst]

    lines = [
        "Extraction ratio, sign-off over flow, total net capacitance (*D_NET), written by flow/extraction_ratio.py",
        "",
        f"flow     {arguments.flow}  {len(flow)} nets",
        f"sign-off {arguments.signoff}  {len(signoff)} nets",
        f"nets in the flow's file only      {len(only_flow)}  {' '.join(only_flow[:8])}",
        f"nets in the sign-off's file only  {len(only_signoff)}  {' '.join(only_signoff[:8])}",
        f"unmatched share {unmatched:.5f} (limit {arguments.most_unmatched:g})",
        f"skipped, supply nets              {len(supply_skipped)}",
        f"skipped, no capacitance in either {len(zero_both)}",
        f"skipped, no capacitance in flow   {len(zero_flow)}  {' '.join(zero_flow[:8])}",
        f"skipped, no capacitance in signoff {len(zero_signoff)}  {' '.join(zero_signoff[:8])}",
        f"compared                          {len(compared)}",
        f"resistance is the sum of each net's *RES values, {len(with_res)} nets with resistance in both",
        "percentiles are nearest rank, floor on the flow's capacitance",
        "",
    ]
    lines += table(rows)
    lines += [
        "",
        f"margin rule: r = p{arguments.tail:g} of the capacitance ratio on nets above {arguments.floor:g} pF,"
        " margin = 1 - 1/r in percent, rounded up",
        f"r = {tail:.4f}, 1 - 1/r = {100 * (1 - 1 / tail):.2f} %, r - 1 = {100 * (tail - 1):.2f} %",
        f"margin_pct {margin}",
        "",
        f"worst {len(worst)} nets above {arguments.floor:g} pF",
        f"{'flow pF':>9}{'signoff pF':>11}{'ratio':>7}{'coupling':>9}{'R ratio':>8}  net",
    ]
    for name in worst:
        coupling = signoff[name][1] / signoff[name][0]
        resistance = f"{res_ratio[name]:>8.3f}" if name in res_ratio else f"{'-':>8}"
        lines.append(f"{flow[name][0]:>9.4f}{signoff[name][0]:>11.4f}{cap_ratio[name]:>7.3f}{coupling:>9.2f}{resistance}  {name}")
    lines.append("coupling is the sign-off's coupling share of the net's total")

    failure = None
    if unmatched > arguments.most_unmatched:
        failure = (f"{unmatched:.5f} of the nets are in one file only, more than "
                   f"{arguments.most_unmatched:g}, so the files are not of one layout")
    lines += ["", f"FAIL: {failure}" if failure else "PASS"]
    if os.path.dirname(arguments.out):
        os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if failure:
        sys.exit(f"extraction_ratio: FAIL: {failure}")
    print(f"ratio_p{arguments.tail:g} {tail:.4f}")
    print(f"margin_pct {margin}")


if __name__ == "__main__":
    main()
