"""Copy a flat netlist with one output port of its top turned into an inner wire."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: the top has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


main()
