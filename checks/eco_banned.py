#!/usr/bin/env python3
"""Instances of banned cells in a netlist: eco_banned.py DONT_USE NETLIST"""

import fnmatch
import re
import sys
from collections import Counter

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}

# Escaped names run to the next white space and may hold any other character, so they are
# taken whole before comments and punctuation.
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*|[A-Za-z_][\w$]*|\S", re.S)
SKIPPED = ("//", "/*", "(*", "`")


def banned_patterns(path):
    with open(path) as source:
        patterns = [line.strip() for line in source if line.strip() and not line.lstrip().startswith("#")]
    if not patterns:
        raise ValueError(f"{path} names no cell")
    return patterns


def instance_masters(path):
    with open(path) as source:
        text = source.read()
    masters, modules = Counter(), 0
    start = True
    for match in TOKEN.finditer(text):
        token = match[0]
        if token.startswith(SKIPPED):
            continue
        if start:
            start = False
            if token == "module":
                modules += 1
            elif token == "endmodule":
                start = True
            elif token not in DECLARATIONS:
                masters[token] += 1
        if token == ";":
            start = True
    if modules == 0:
        raise ValueError(f"{path} holds no module")
    if not start:
        raise ValueError(f"{path} ends inside a statement")
    return masters


def main(dont_use, netlist):
    try:
        patterns = banned_patterns(dont_use)
        masters = instance_masters(netlist)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL  cannot read: {error}")
        return 1
    total = sum(masters.values())
    if total == 0:
        print(f"FAIL  no instance found in {netlist}")
        return 1

    found = {master: count for master, count in masters.items()
             if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)}
    for master, count in sorted(found.items()):
        print(f"banned  {count:6d} {master}")
    print(f"{total} instances of {len(masters)} masters, {len(patterns)} banned names or patterns")
    if found:
        print(f"FAIL  {sum(found.values())} instances of {len(found)} banned cells")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__.split(": ", 1)[1])
    sys.exit(main(*sys.argv[1:]))
