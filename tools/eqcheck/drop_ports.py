#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if head is None:
        sys.exit(f"drop_ports.py: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in head.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports.py: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    body_start = head.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports.py: no output declaration of {port}")
    new_head = "module %s(%s);" % (args.top, ", ".join(kept))
    with open(args.out, "w") as out:
        out.write(text[:head.start()] + new_head + body + text[body_end:])


if __name__ == "__main__":
    main()
