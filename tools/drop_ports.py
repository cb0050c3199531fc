#!/usr/bin/env python3
"""Copy a gate netlist with some output ports of its top module turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(([^)]*)\)\s*;", text)
    if not header:
        sys.exit(f"drop_ports: module {top} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"drop_ports: {top} has no endmodule")
    body = text[body_start:body_end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: expected one declaration of output {port}, found {count}")

    text = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
