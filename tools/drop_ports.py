#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : remove output ports from a router netlist
# ============================================================================

import re
import sys


def drop(text, ports):
    """The netlist without the ports, which the reference lacks too."""
    for port in ports:
        text = re.sub(r",\s*\n?\s*%s\b(?=[,)])" % re.escape(port), "", text, count=1)
        text = re.sub(r"\(\s*%s,\s*" % re.escape(port), "(", text, count=1)
        text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s+)?%s;\n" % re.escape(port), "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\n" % re.escape(port), "", text, flags=re.M)
        text = re.sub(r"\.(\w+)\(\s*%s(\[\d+\])?\s*\)" % re.escape(port), r".\1()", text)
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    text = drop(text, ports)
    for port in ports:
        if re.search(r"\b%s\b" % re.escape(port), text):
            sys.exit(f"drop_ports: {port} is still named in {target}")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
