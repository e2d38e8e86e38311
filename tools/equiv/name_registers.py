#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Give the spare flops of a change in metal the names of the registers that they hold.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--change", required=True, help="change file with 'register NAME SPARE' lines")
    parser.add_argument("--reference", required=True, help="synthesized netlist that names each register")
    args = parser.parse_args()

    registers = []
    with open(args.change) as stream:
        for line in stream:
            words = line.split("#")[0].split(";")[0].split()
            if words[:1] == ["register"]:
                if len(words) != 3:
                    sys.exit(f"cannot read change line: {line.strip()}")
                registers.append((words[1], words[2]))
    if not registers:
        sys.exit(f"no register line in {args.change}")

    with open(args.reference) as stream:
        reference = stream.read()
    with open(args.netlist) as stream:
        text = stream.read()

    for register, spare in registers:
        # The synthesized name carries the mapper's suffix, such as $_DFF_P_.
        found = re.findall(r"\\(%s\$\S*)\s" % re.escape(register), reference)
        if len(found) != 1:
            sys.exit(f"register {register} is named {len(found)} times in {args.reference}")
        name = found[0]

        # A release 1.2 flop of the same name keeps its place on its chain only.
        kept = rf"\\{re.escape(name)}(?=\s)"
        text, count = re.subn(kept, lambda _: "\\" + name.replace("$", "_kept$", 1), text)
        if count > 1:
            sys.exit(f"{name} is named {count} times in {args.netlist}")

        text, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda _: "\\" + name + " ", text)
        if count != 1:
            sys.exit(f"spare {spare} is instantiated {count} times in {args.netlist}")
        print(f"{spare} named {name}")

    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
