#!/usr/bin/env python3
"""Copy of a layout netlist in which the spare flop that holds a new register
takes the synthesized register's instance name, for an equivalence proof
that pairs registers by name."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the layout netlist")
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--report", required=True, help="the metal change's spare report")
    parser.add_argument("--gate", required=True, help="the change's name for the register")
    parser.add_argument("--register", required=True, help="the register's name in the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report = open(args.report).read()
        synth = open(args.synth).read()
        netlist = open(args.netlist).read()
    except OSError as error:
        sys.exit("rename_register: %s" % error)
    spare = re.search(r"^spare (\S+) \S+ at \S+ \S+ for %s:" % re.escape(args.gate), report, re.M)
    if not spare:
        sys.exit("rename_register: no spare for %s in %s" % (args.gate, args.report))
    names = set(re.findall(r"(\\%s\$\w+) " % re.escape(args.register), synth))
    if len(names) != 1:
        sys.exit("rename_register: %d instances of %s in %s" % (len(names), args.register, args.synth))
    name = names.pop()
    pattern = re.compile(r"^( sky130_fd_sc_hd__\w+) %s \(" % re.escape(spare.group(1)), re.M)
    renamed, count = pattern.subn(lambda match: "%s %s  (" % (match.group(1), name), netlist)
    if count != 1:
        sys.exit("rename_register: %s found %d times in %s" % (spare.group(1), count, args.netlist))
    open(args.out, "w").write(renamed)
    print("rename_register: %s named %s" % (spare.group(1), name))


if __name__ == "__main__":
    main()
