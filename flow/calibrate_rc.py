"""Fit per-layer wire and via resistance and capacitance to an extraction.

Reads a routed DEF and the SPEF that extraction wrote for it, fits the
capacitance and resistance of each routing layer per micron, and of each via
layer per cut, over the nets on the default rule by least squares, and writes
them as Tcl variables for the estimates of the layout stages.

    python3 flow/calibrate_rc.py ROUTED.def EXTRACTED.spef OUT.tcl RUN
"""
import re
import sys

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
VIAS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
CLOCK_LAYERS = ["met3", "met4"]
SHORTEST_NET = 5.0
MOST_ERROR = 0.2


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);(?=\s*\n)", section, re.S):
        name, body = match.group(1), match.group(2)
        if "NONDEFAULTRULE" in body:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(VIAS, 0)
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            segment = segment.strip()
            layer = segment.split()[0]
            tokens = re.findall(r"\( [^)]*\)|\S+", segment[len(layer):])
            previous = None
            skip = False
            for token in tokens:
                if skip:
                    skip = False
                elif token == "RECT":
                    skip = True
                elif token.startswith("("):
                    x, y = token[1:-1].split()[:2]
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if layer in lengths:
                        lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                    previous = point
                elif previous is not None:
                    for key in VIAS:
                        if key in token:
                            cuts[key] += 1
        nets[name.replace("\\", "")] = (lengths, cuts)
    return nets


def read_spef(path):
    text = open(path).read()
    start = text.index("*NAME_MAP")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[start:text.index("*D_NET", start)], re.M))
    units = re.search(r"^\*C_UNIT 1 (\S+)$", text, re.M).group(1)
    if units != "PF" or not re.search(r"^\*R_UNIT 1 OHM$", text, re.M):
        sys.exit(f"{path}: units other than PF and OHM")
    nets = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)(.*?)^\*END", text, re.S | re.M):
        name = match.group(1)
        if name.startswith("*"):
            name = names[name[1:]]
        body = match.group(3)
        resistance = 0.0
        if "*RES" in body:
            for line in body[body.index("*RES"):].splitlines()[1:]:
                fields = line.split()
                if len(fields) == 4 and fields[0].isdigit():
                    resistance += float(fields[3])
        nets[name.replace("\\", "")] = (float(match.group(2)), resistance)
    return nets


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, spef_path, out_path, run = sys.argv[1:]
    routed = read_def(def_path)
    extracted = read_spef(spef_path)
    names = [name for name in routed if name in extracted and sum(routed[name][0].values()) > SHORTEST_NET]
    if len(names) < 1000:
        sys.exit(f"calibrate_rc: only {len(names)} nets of {def_path} found in {spef_path}")

    lengths = numpy.array([[routed[name][0][layer] for layer in LAYERS] for name in names])
    cuts = numpy.array([[routed[name][1][key] for key in VIAS] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])

    # capacitance from length alone, resistance from length and cuts
    layer_cap, *_ = numpy.linalg.lstsq(lengths, capacitance, rcond=None)
    fit, *_ = numpy.linalg.lstsq(numpy.hstack([lengths, cuts]), resistance, rcond=None)
    layer_res, via_res = fit[:len(LAYERS)], fit[len(LAYERS):]
    if min(layer_cap) <= 0 or min(layer_res) <= 0 or min(via_res) <= 0:
        sys.exit(f"calibrate_rc: a fitted value is not positive: C {layer_cap}, R {layer_res}, vias {via_res}")
    cap_error = numpy.abs(lengths @ layer_cap - capacitance).sum() / capacitance.sum()
    res_error = numpy.abs(numpy.hstack([lengths, cuts]) @ fit - resistance).sum() / resistance.sum()

    if cap_error > MOST_ERROR or res_error > MOST_ERROR:
        sys.exit(f"calibrate_rc: the fit misses by {cap_error:.0%} in capacitance and {res_error:.0%} in "
                 f"resistance; are {def_path} and {spef_path} of the same layout?")

    usage = lengths.sum(axis=0)
    def mean(values, layers):
        index = [LAYERS.index(layer) for layer in layers]
        return sum(values[i] * usage[i] for i in index) / sum(usage[i] for i in index)

    lines = [
        f"# Wire and via parasitics fitted to the extraction of run {run} over",
        f"# {len(names)} routed nets on the default rule; generated by",
        "# flow/calibrate_rc.py, do not edit. Resistance in kohm, capacitance in pF,",
        f"# per micron or per cut. Mean error of the fit: {cap_error:.1%} in net capacitance,",
        f"# {res_error:.1%} in net resistance.",
        "",
        "set ::fitted_layer_rc {",
    ]
    for layer, res, cap in zip(LAYERS, layer_res, layer_cap):
        lines.append(f"    {layer} {{{res / 1000:.4e} {cap:.4e}}}")
    lines += ["}", "set ::fitted_via_resistance {"]
    for key, res in zip(VIAS, via_res):
        lines.append(f"    {VIAS[key]} {res / 1000:.4e}")
    lines += [
        "}",
        "",
        "# placement estimates: signals by their mix of layers, clocks on met3 and met4",
        f"set ::fitted_signal_rc {{{mean(layer_res, SIGNAL_LAYERS) / 1000:.4e} {mean(layer_cap, SIGNAL_LAYERS):.4e}}}",
        f"set ::fitted_clock_rc {{{mean(layer_res, CLOCK_LAYERS) / 1000:.4e} {mean(layer_cap, CLOCK_LAYERS):.4e}}}",
    ]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"calibrate_rc: wrote {out_path} from {len(names)} nets")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
