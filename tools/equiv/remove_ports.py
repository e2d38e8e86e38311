#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of the top into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # TOP MODULE
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    # PORT LIST
    names = [name.strip() for name in header.split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"port {port} not in the port list of {args.top}")
    kept = [name for name in names if name not in args.port]
    header = "\n    " + ",\n    ".join(kept)

    # DECLARATIONS
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.top}")

    with open(args.output, "w") as stream:
        stream.write(text[:start.end()] + header + body + text[end:])


if __name__ == "__main__":
    main()
