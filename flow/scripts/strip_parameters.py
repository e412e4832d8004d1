#!/usr/bin/env python3
"""Drop the parameter values that synthesis writes on hardened partitions' instances.

The partitions are hardened once, at their own defaults, so the top's netlist must
instantiate them as plain cells, which OpenSTA's reader also requires.
Usage: strip_parameters.py NETLIST MODULE...
"""

import re
import sys


def main():
    path = sys.argv[1]
    modules = "|".join(re.escape(name) for name in sys.argv[2:])
    text = open(path).read()
    pattern = re.compile(r"^(\s*(?:%s)) #\((?:[^()]|\([^()]*\))*\)" % modules, re.MULTILINE)
    text, count = pattern.subn(r"\1", text)
    open(path, "w").write(text)
    print(f"{path}: parameters dropped on {count} partition instances")


if __name__ == "__main__":
    main()
