#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain cut: the scan input of the chain's first flop left open.

The first flop is read from the chains file that the flow's stitching wrote, so the cut stays at the chain's
head whatever buffers the repairs put between the scan_in port and that flop.
"""

import argparse
import re
import sys


def first_flop(chains, chain):
    for line in open(chains):
        fields = line.split()
        if fields and not line.startswith("#") and int(fields[0]) == chain:
            # Names in the chains file escape the brackets
            return fields[1].replace("\\", "")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flop = first_flop(arguments.chains, arguments.chain)
    if flop is None:
        print(f"cut_chain: chain {arguments.chain} is not in {arguments.chains}")
        return 1
    text = open(arguments.netlist).read()
    # The instance, escaped or plain, up to the end of its connection list
    name = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop)
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        print(f"cut_chain: {len(matches)} instances named {flop} with an SI pin in {arguments.netlist}")
        return 1
    cut = pattern.sub(lambda match: match.group(1) + match.group(3), text)
    open(arguments.out, "w").write(cut)
    print(f"cut_chain: chain {arguments.chain} cut at {flop}, whose SI was on {matches[0][1].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
