#!/usr/bin/env python3
# Ports to wires in a netlist copy

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py IN.v OUT.v PORT[=0|1]...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    for item in ports:
        port, _, value = item.partition("=")
        if value not in ("", "0", "1"):
            sys.exit(f"remove_ports: {item} ties to neither 0 nor 1")

        # drop the name from the module's port list
        header, count = re.subn(r"(module\s+\S+\s*\()([^;]*)(\)\s*;)",
                                lambda m: m.group(1) + drop_name(m.group(2), port) + m.group(3),
                                text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no module header in {source}")
        text = header

        # turn an output into a wire, or an input into a wire tied to value
        direction = "input" if value else "output"
        replacement = rf"wire\1{port};" + (f"\n  assign {port} = 1'b{value};" if value else "")
        text, count = re.subn(rf"\b{direction}(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?{re.escape(port)}\s*;",
                              replacement, text)
        if count != 1:
            sys.exit(f"remove_ports: no {direction} declaration of {port} in {source}")
        print(f"remove_ports: {port} is a wire in {target}" + (f", tied to {value}" if value else ""))

    open(target, "w").write(text)


def drop_name(port_list, port):
    names = [name.strip() for name in port_list.split(",")]
    kept = [name for name in names if name.lstrip("\\") != port]
    if len(kept) != len(names) - 1:
        sys.exit(f"remove_ports: port {port} not in the port list")
    return ",\n    ".join(kept)


if __name__ == "__main__":
    main()
