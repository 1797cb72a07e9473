#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    for port in args.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of {args.top}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    text = text[:start.end()] + header + text[header_end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
