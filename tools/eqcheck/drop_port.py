#!/usr/bin/env python3
"""Turn an output port of a netlist's top module into a plain wire.

The scan outputs exist only once the chains are stitched, so the equivalence
job compares the netlist without them, as the reference is written without
them too.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py NETLIST TOP PORT OUT")
    path, top, port, out = sys.argv[1:]
    text = open(path).read()
    start = re.search(rf"^module {re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {top} not found in {path}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"port {port} not found in module {top}")
    names.remove(port)
    text = text[:start.end()] + ",\n    ".join(names) + text[header_end:]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {path}")
    open(out, "w").write(text)


main()
