#!/usr/bin/env python3

import argparse
import re
import sys

CLOCKS = ("pix_clk", "fab_clk")
EDGES = ("rise", "fall")
HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip():
                continue
            if line.startswith("chain"):
                match = HEADER.match(line)
                if not match:
                    sys.exit(f"{path}:{number}: malformed chain header: {line.strip()}")
                index, clock, edge, length, port_in, port_out = match.groups()
                index = int(index)
                if clock not in CLOCKS:
                    sys.exit(f"{path}:{number}: chain {index} has unknown clock {clock}")
                if edge not in EDGES:
                    sys.exit(f"{path}:{number}: chain {index} has unknown edge {edge}")
                if int(port_in) != index or int(port_out) != index:
                    sys.exit(f"{path}:{number}: chain {index} is listed on scan_in[{port_in}] and scan_out[{port_out}]")
                if index in chains:
                    sys.exit(f"{path}:{number}: chain {index} is listed twice")
                current = {"clock": clock, "edge": edge, "length": int(length), "flops": []}
                chains[index] = current
            elif current is None:
                sys.exit(f"{path}:{number}: flop before the first chain header")
            else:
                current["flops"].append(line.strip())
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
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
    for index in range(options.ports):
        chain = chains.get(index, {"clock": "pix_clk", "edge": "rise", "length": 0})
        lengths.append(str(chain["length"]))
        fabric.append("1'b1" if chain["clock"] == "fab_clk" else "1'b0")
        falling.append("1'b1" if chain["edge"] == "fall" else "1'b0")

    with open(options.out, "w") as include:
        include.write(f"localparam int CHAIN_PORTS = {options.ports};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_PORTS] = '{{{', '.join(lengths)}}};\n")
        include.write(f"localparam bit CHAIN_ON_FABRIC [CHAIN_PORTS] = '{{{', '.join(fabric)}}};\n")
        include.write(f"localparam bit CHAIN_FALLING [CHAIN_PORTS] = '{{{', '.join(falling)}}};\n")
    print(f"{len(chains)} chains of {options.ports} ports written to {options.out}")


if __name__ == "__main__":
    main()
