#!/usr/bin/env python3
import re
import sys

SECTIONS = ("sdc", "check_setup", "unconstrained", "macros", "supply", "grid")


def sections(text):
    found = {}
    for match in re.finditer(r"^@@ (\w+)\n(.*?)^@@ end \1$", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def main(path, stage_logs):
    failures = []
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  report {path}: {error}")
        return 1
    found = sections(text)
    for name in SECTIONS:
        if name not in found:
            failures.append(f"section {name} is missing from {path}")

    # constraints that match nothing, in the CI run and in every stage that read the SDC
    for log in [path] + stage_logs:
        try:
            body = open(log).read()
        except OSError as error:
            failures.append(f"log {log}: {error}")
            continue
        for line in body.splitlines():
            if re.search(r"STA-\d+\].*('.*' not found|no valid objects|no matches)", line):
                failures.append(f"{log}: {line.strip()}")

    unconstrained = found.get("unconstrained", "")
    count = re.search(r"^count (\d+)$", unconstrained, re.M)
    if not count:
        failures.append("the unconstrained section has no count")
    for line in unconstrained.splitlines():
        if line.startswith("unconstrained "):
            failures.append(f"endpoint or port without a constraint: {line.split(None, 1)[1]}")

    macros = found.get("macros", "")
    if not re.search(r"^(legal|illegal) ", macros, re.M):
        failures.append("the macro section lists no macro")
    for line in macros.splitlines():
        if line.startswith("illegal "):
            failures.append(f"macro {line.split(None, 1)[1]}")

    supply = found.get("supply", "")
    pins = re.search(r"^open supply pins (\d+)$", supply, re.M)
    if not pins:
        failures.append("the supply section has no pin count")
    elif int(pins.group(1)):
        failures.append(f"{pins.group(1)} supply pins are unconnected")
    grids = found.get("grid", "")
    for net in ("VDD", "VSS"):
        grid = re.search(rf"^grid {net} (.*)$", grids, re.M)
        if not grid:
            failures.append(f"the grid section has no result for {net}")
        elif grid.group(1) != "connected":
            failures.append(f"grid {net}: {grid.group(1)}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"ci-flow: {len(failures)} findings")
        return 1
    print("ci-flow: constraints, macros and supplies are clean")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
