#!/usr/bin/env python3
"""Copy of a flat netlist without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        name = re.escape(port)

        # Drop the name from the port list
        end = text.index(");") + 2
        header, found = re.subn(rf"(\(\s*|,\s*)\b{name}\b(\s*,)?", lambda m: m.group(1) if m.group(2) else "",
                                text[:end], count=1)
        text = header + text[end:]
        if not found:
            sys.exit(f"remove_ports: {port} is not a port of {args.netlist}")

        # Keep its net as a wire
        text, found = re.subn(rf"\boutput\b(\s*\[[^\]]*\])?\s+{name}\s*;", rf"wire\1 {port};", text, count=1)
        if not found:
            sys.exit(f"remove_ports: {port} is not an output of {args.netlist}")
        print(f"remove_ports: took {port} off")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
