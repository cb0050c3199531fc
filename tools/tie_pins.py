#!/usr/bin/env python3
"""Copy a gate netlist with some pins of every instance of a module tied low."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: tie_pins.py NETLIST COPY MODULE/PIN...")
    source, target, pins = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for item in pins:
        module, _, pin = item.partition("/")
        if not module or not pin:
            sys.exit(f"tie_pins: {item} is not MODULE/PIN")
        instance = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
        tied = 0

        def tie(match):
            nonlocal tied

            def constant(found):
                value = found.group(1).strip()
                if value.startswith("{") and value.endswith("}"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    if any(":" in bit for bit in bits):
                        sys.exit(f"tie_pins: {match.group(1)}.{pin} is joined to a part select")
                    width = len(bits)
                elif re.fullmatch(r"\\?[\w$.\[\]]+", value):
                    width = 1
                else:
                    sys.exit(f"tie_pins: cannot read the connection of {match.group(1)}.{pin}")
                return f".{pin}({width}'b0)"

            body, count = connection.subn(constant, match.group(2))
            if count != 1:
                sys.exit(f"tie_pins: {match.group(1)} has {count} connections of {pin}")
            tied += 1
            return match.group(0).replace(match.group(2), body)

        text = instance.sub(tie, text)
        if not tied:
            sys.exit(f"tie_pins: no instance of {module} found")
        print(f"tie_pins: {pin} tied low on {tied} instances of {module}")
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
