#!/usr/bin/env python3

import argparse
import re
import sys

CLOCKS = ("pix_clk", "fab_clk")
EDGES = ("rise", "fall")
HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")
LOCKUP = re.compile(r"^lockup\s+(\S+)\s+(\S+)\s*$")
SEGMENT = re.compile(r"^segment\s+(\S+)\s+(\S+)\s+(\d+)\s*$")

# the only change of clock that the bench shifts through
LOCKUP_FROM = ("fab_clk", "rise")
LOCKUP_TO = ("pix_clk", "rise")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            where = f"{path}:{number}"
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("chain"):
                match = HEADER.match(line)
                if not match:
                    sys.exit(f"{where}: malformed chain header: {line.strip()}")
                index, clock, edge, length, port_in, port_out = match.groups()
                index = int(index)
                if clock not in CLOCKS:
                    sys.exit(f"{where}: chain {index} has unknown clock {clock}")
                if edge not in EDGES:
                    sys.exit(f"{where}: chain {index} has unknown edge {edge}")
                if int(port_in) != index or int(port_out) != index:
                    sys.exit(f"{where}: chain {index} is listed on scan_in[{port_in}] and scan_out[{port_out}]")
                if index in chains:
                    sys.exit(f"{where}: chain {index} is listed twice")
                current = {"index": index, "clock": clock, "edge": edge, "length": int(length),
                           "flops": [], "lockup": None, "tail": None}
                chains[index] = current
            elif current is None:
                sys.exit(f"{where}: flop before the first chain header")
            elif line.startswith("lockup"):
                match = LOCKUP.match(line)
                if not match:
                    sys.exit(f"{where}: malformed lockup line: {line.strip()}")
                name, clock = match.groups()
                if current["lockup"] is not None:
                    sys.exit(f"{where}: chain {current['index']} has a second lockup latch {name}")
                if not current["flops"]:
                    sys.exit(f"{where}: chain {current['index']} starts with lockup latch {name}")
                if clock != current["clock"]:
                    sys.exit(f"{where}: lockup latch {name} is on {clock}, the flops before it on {current['clock']}")
                current["lockup"] = name
            elif line.startswith("segment"):
                match = SEGMENT.match(line)
                if not match:
                    sys.exit(f"{where}: malformed segment line: {line.strip()}")
                clock, edge, length = match.groups()
                if current["lockup"] is None or current["tail"] is not None:
                    sys.exit(f"{where}: chain {current['index']} has a segment with no lockup latch before it")
                if (current["clock"], current["edge"]) != LOCKUP_FROM or (clock, edge) != LOCKUP_TO:
                    sys.exit(f"{where}: chain {current['index']} goes from {current['clock']} {current['edge']} to "
                             f"{clock} {edge}, and the bench shifts a lockup latch only from "
                             f"{' '.join(LOCKUP_FROM)} to {' '.join(LOCKUP_TO)}")
                current["tail"] = {"clock": clock, "edge": edge, "length": int(length), "flops": []}
            elif current["tail"] is not None:
                current["tail"]["flops"].append(line.strip())
            elif current["lockup"] is not None:
                sys.exit(f"{where}: flop between lockup latch {current['lockup']} and its segment line")
            else:
                current["flops"].append(line.strip())
    for index, chain in chains.items():
        tail = chain["tail"]
        if chain["lockup"] is not None and tail is None:
            sys.exit(f"{path}: chain {index} has lockup latch {chain['lockup']} with no segment behind it")
        if tail is not None and len(tail["flops"]) != tail["length"]:
            sys.exit(f"{path}: chain {index} gives {tail['length']} flops behind its lockup latch but lists {len(tail['flops'])}")
        listed = len(chain["flops"]) + (len(tail["flops"]) if tail else 0)
        if listed != chain["length"]:
            sys.exit(f"{path}: chain {index} gives length {chain['length']} but lists {listed} flops")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--ports", type=int, default=16)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    outside = sorted(index for index in chains if index >= options.ports)
    if outside:
        sys.exit(f"{options.chains}: chains {outside} have no scan port")

    # a chain left out of the list gets length 0, which the testbench fails
    lengths = []
    fabric = []
    falling = []
    tails = []
    for index in range(options.ports):
        chain = chains.get(index, {"clock": "pix_clk", "edge": "rise", "length": 0, "tail": None})
        lengths.append(str(chain["length"]))
        fabric.append("1'b1" if chain["clock"] == "fab_clk" else "1'b0")
        falling.append("1'b1" if chain["edge"] == "fall" else "1'b0")
        tails.append(str(chain["tail"]["length"] if chain["tail"] else 0))

    with open(options.out, "w") as include:
        include.write(f"// generated by tb/scan_chains.py from {options.chains}\n")
        include.write(f"localparam int CHAIN_PORTS = {options.ports};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_PORTS] = '{{{', '.join(lengths)}}};\n")
        include.write(f"localparam bit CHAIN_ON_FABRIC [CHAIN_PORTS] = '{{{', '.join(fabric)}}};\n")
        include.write(f"localparam bit CHAIN_FALLING [CHAIN_PORTS] = '{{{', '.join(falling)}}};\n")
        include.write("// flops behind a lockup latch from fab_clk to pix_clk, 0 for a chain on one clock\n")
        include.write(f"localparam int CHAIN_TAIL [CHAIN_PORTS] = '{{{', '.join(tails)}}};\n")
    mixed = sum(1 for chain in chains.values() if chain["tail"])
    print(f"{len(chains)} chains of {options.ports} ports, {mixed} with a lockup latch, written to {options.out}")


if __name__ == "__main__":
    main()
