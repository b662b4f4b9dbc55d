#!/usr/bin/env python3
"""Output ports off a netlist for eqcheck."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_ports: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_ports: {top} has no port {port}")

        # Turn the output into a wire, so its drivers stay legal
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"eqcheck_ports: no single output declaration of {port}")
        names.remove(port)
        print(f"eqcheck_ports: removed output {port}", file=sys.stderr)
    port_list = ",\n    ".join(names)
    head = text[:header.start(2)] + port_list + text[header.end(2):header.end()]
    return head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", required=True, help="output port to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as stream:
        text = stream.read()
    with open(args.output, "w") as stream:
        stream.write(remove_ports(text, args.top, args.remove))


if __name__ == "__main__":
    main()
