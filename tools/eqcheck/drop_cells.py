"""Copy a flat netlist without the instances of physical-only cells."""

import re
import sys


def main():
    pattern, source, target = sys.argv[1:4]
    text = open(source).read()

    # a cell with pins is no filler or tap, so it stays and the copy is refused
    instance = re.compile(rf"^[ \t]*(?:{pattern})[ \t]+(?P<name>\S+)[ \t]*\((?P<pins>.*?)\);[ \t]*\n", re.M | re.S)
    wired = [match["name"] for match in instance.finditer(text) if match["pins"].strip()]
    if wired:
        sys.exit(f"{source}: {len(wired)} instances of {pattern} have pins, first {wired[0]}")
    text, count = instance.subn("", text)

    open(target, "w").write(text)
    print(f"{count} physical-only instances dropped from {source}")


main()
