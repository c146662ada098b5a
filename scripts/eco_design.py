#!/usr/bin/env python3
"""Design file of the patched copy: its sources, its testbench and its generated cases."""

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as text:
        design = json.load(text)

    def moved(path):
        return f"{args.source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = bench["data"][0]
    plusargs = []
    for words in bench["plusargs"]:
        test = re.search(r"\+test=(\S+)", words)
        if test is None or "+case=" in words:
            raise SystemExit(f"eco_design: cannot point the run '{words}' at the copy's cases")
        plusargs.append(f"{words} +case={cases}/{test.group(1)}")
    bench["plusargs"] = plusargs

    with open(args.out, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")


if __name__ == "__main__":
    main()
