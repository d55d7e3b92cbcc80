#!/usr/bin/env python3
# ======================================================================
# drop_ports.py
# Netlist copy without some output ports
# ======================================================================

"""Writes a copy of a flat Verilog netlist in which the named output
ports are plain wires, as the equivalence proof wants for outputs that
the reference leaves out. Stops when a name is no output port."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as channel:
        text = channel.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        print("drop_ports: no module header in %s" % arguments.netlist, file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        declaration = re.compile(r"(^|\n)(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        if port not in names or len(declaration.findall(text)) != 1:
            print("drop_ports: %s is no output port of %s" % (port, arguments.netlist), file=sys.stderr)
            return 1
        names.remove(port)
        text = declaration.sub(lambda m: "%s%swire%s%s;" % (m.group(1), m.group(2), m.group(3), port), text)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    with open(arguments.output, "w") as channel:
        channel.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
