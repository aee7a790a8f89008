#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a plain wire."""
import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{source}: no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[[^]]*\])?\s+" + re.escape(port) + r"\s*;",
                          r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
