#!/usr/bin/env python3
"""Mutants on the RTL lines that the late change adds or alters, run against the patched testbench.

The command after -- runs one bench run. In it, {files} is replaced by the file list, {work} by a folder of
the mutant's own and {plusargs} by the run's plusargs. A run passes when the simulator exits 0 and the last
BENCH line reads BENCH PASS.
"""
import argparse
import concurrent.futures
import difflib
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

OPERATORS = [
    (r"&&", "||"),
    (r"\|\|", "&&"),
    (r"(?<![<>=\-])>(?![>=])", ">="),
    (r">=", ">"),
    (r"(?<![<])<(?![<=])", "<="),
    (r"(?<![+])\+(?![+:])", "-"),
    (r"(?<![&])&(?![&])", "|"),
    (r"(?<![|])\|(?![|])", "&"),
    (r"~", ""),
    (r">>\s*1\b", ">> 0"),
    (r"1'b1", "1'b0"),
    (r"1'b0", "1'b1"),
    (r"8'd255", "8'd254"),
    (r"\[7:0\]", "[6:0]"),
    (r"\[7:1\]", "[7:2]"),
    (r"\b[\w.]+(?:\[[^\]]*\])?\s*\?", "1'b0 ?"),
    (r"\b[\w.]+(?:\[[^\]]*\])?\s*\?", "1'b1 ?"),
    (r"<=\s*([\w.]+)(?=\s*;)", "<= '0"),
]


class Unusable(Exception):
    pass


def draw(frozen, patched, files):
    mutants = []
    for name in files:
        path = pathlib.Path(name)
        if path.parts[:len(patched.parts)] != patched.parts or path.suffix != ".sv":
            continue
        relative = path.relative_to(patched)
        before = (frozen / relative).read_text().splitlines() if (frozen / relative).exists() else []
        after = path.read_text().splitlines()
        matcher = difflib.SequenceMatcher(None, before, after, autojunk=False)
        for tag, _, _, first, last in matcher.get_opcodes():
            if tag == "equal":
                continue
            for index in range(first, last):
                line = after[index]
                code = line.split("//")[0]
                if not code.strip():
                    continue
                seen = set()
                for pattern, replacement in OPERATORS:
                    for match in re.finditer(pattern, code):
                        mutated = line[:match.start()] + replacement + line[match.end():]
                        if mutated in seen or mutated == line:
                            continue
                        seen.add(mutated)
                        label = f"{relative}:{index + 1}:{match.start() + 1}: '{match.group(0)}' -> '{replacement}'"
                        mutants.append({"file": name, "line": index, "text": mutated, "label": label})
    return mutants


def bench(command, files, work, runs, timeout):
    for plusargs in runs:
        words = []
        for word in command:
            if word == "{plusargs}":
                words += shlex.split(plusargs)
            else:
                words.append(word.replace("{files}", str(files)).replace("{work}", str(work)))
        try:
            result = subprocess.run(words, capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return "timeout", plusargs
        verdicts = [line.strip() for line in result.stdout.splitlines() if line.startswith("BENCH ")]
        if result.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS":
            continue
        if not verdicts:
            tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
            return "no verdict", f"{plusargs}: {tail[:300]}"
        return "caught", plusargs
    return "survived", ""


def run_one(command, design, out, timeout, mutant, key):
    work = out / key
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = list(design["files"])
    if mutant is not None:
        lines = pathlib.Path(mutant["file"]).read_text().splitlines()
        lines[mutant["line"]] = mutant["text"]
        copy = work / pathlib.Path(mutant["file"]).name
        copy.write_text("\n".join(lines) + "\n")
        sources[sources.index(mutant["file"])] = str(copy)
    files = work / "files.f"
    files.write_text("\n".join(sources + design["models"] + design["bench"]["files"]) + "\n")
    verdict, detail = bench(command, files, work, design["bench"]["plusargs"], timeout)
    shutil.rmtree(work, ignore_errors=True)
    return verdict, detail


def read_survivors(path):
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if "\t" not in line:
            raise Unusable(f"{path}:{number}: no tab between mutant and reason")
        label, reason = line.split("\t", 1)
        if not reason.strip():
            raise Unusable(f"{path}:{number}: no reason for {label}")
        listed[label.strip()] = reason.strip()
    return listed


def judge(results, listed):
    status = 0
    counts = {}
    for entry in results:
        counts[entry["verdict"]] = counts.get(entry["verdict"], 0) + 1
    total = len(results)
    caught = counts.get("caught", 0) + counts.get("timeout", 0)
    print(f"mutants {total}, caught {caught} ({counts.get('timeout', 0)} by time-out), "
          f"survived {counts.get('survived', 0)}, without verdict {counts.get('no verdict', 0)}")
    for entry in results:
        if entry["verdict"] == "survived":
            reason = listed.get(entry["label"])
            if reason is None:
                print(f"FAIL survivor not examined: {entry['label']}")
                status = max(status, 1)
            else:
                print(f"survivor {entry['label']}: {reason}")
        elif entry["verdict"] == "no verdict":
            print(f"ERROR no verdict: {entry['label']}: {entry['detail']}")
            status = 2
    survivors = {entry["label"] for entry in results if entry["verdict"] == "survived"}
    for label in sorted(set(listed) - survivors):
        print(f"note: listed but not a survivor now: {label}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--frozen", required=True, help="folder of the frozen sources")
    parser.add_argument("--patched", required=True, help="folder of the patched copy")
    parser.add_argument("--survivors", required=True, help="examined survivors: label, tab, reason")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a bench run")
    parser.add_argument("--results", help="judge the results of an earlier run instead of running")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    try:
        listed = read_survivors(pathlib.Path(args.survivors))
        if args.results:
            results = json.loads(pathlib.Path(args.results).read_text())
            sys.exit(judge(results, listed))

        command = args.command[1:] if args.command[:1] == ["--"] else args.command
        if not command or "{files}" not in " ".join(command) or "{plusargs}" not in command:
            raise Unusable("the command after -- must hold {files} and {plusargs}")
        design = json.loads(pathlib.Path(args.design).read_text())
        patched = pathlib.Path(args.patched)
        design["models"] = [str(path) for path in sorted((patched / "tb/models").glob("*.sv"))]
        if not design["models"]:
            raise Unusable(f"{patched}/tb/models holds no models")
        mutants = draw(pathlib.Path(args.frozen), patched, design["files"])
        if not mutants:
            raise Unusable("no changed RTL line gives a mutant")
    except (OSError, ValueError, KeyError, Unusable) as error:
        print(f"ERROR {error}")
        sys.exit(2)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"{len(mutants)} mutants on the changed lines, {len(design['bench']['plusargs'])} runs each", flush=True)

    verdict, detail = run_one(command, design, out, args.timeout, None, "unmutated")
    if verdict != "survived":
        print(f"ERROR the unmutated copy does not pass: {verdict} {detail}")
        sys.exit(2)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, command, design, out, args.timeout, mutant, f"m{key}")
                   for key, mutant in enumerate(mutants)]
        for key, (mutant, future) in enumerate(zip(mutants, futures)):
            verdict, detail = future.result()
            results.append({"label": mutant["label"], "verdict": verdict, "detail": detail})
            print(f"{key:3d} {verdict:10s} {mutant['label']}  {detail}", flush=True)

    (out / "results.json").write_text(json.dumps(results, indent=1) + "\n")
    sys.exit(judge(results, listed))


if __name__ == "__main__":
    main()
