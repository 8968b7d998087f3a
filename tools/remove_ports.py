#!/usr/bin/env python3
# Output ports to wires in a netlist copy

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py IN.v OUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    for port in ports:
        # drop the name from the module's port list
        header, count = re.subn(r"(module\s+\S+\s*\()([^;]*)(\)\s*;)",
                                lambda m: m.group(1) + drop_name(m.group(2), port) + m.group(3),
                                text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no module header in {source}")
        text = header

        # turn the output declaration into a wire
        text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?{re.escape(port)}\s*;",
                              rf"wire\1{port};", text)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {source}")
        print(f"remove_ports: {port} is a wire in {target}")

    open(target, "w").write(text)


def drop_name(port_list, port):
    names = [name.strip() for name in port_list.split(",")]
    kept = [name for name in names if name.lstrip("\\") != port]
    if len(kept) != len(names) - 1:
        sys.exit(f"remove_ports: port {port} not in the port list")
    return ",\n    ".join(kept)


if __name__ == "__main__":
    main()
