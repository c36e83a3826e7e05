#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

SMALL_DRIVES = {"INVxp33", "INVxp67", "BUFx2", "BUFx3"}
MOST_INPUTS = 4

# capacitance per unit length, by routing level
CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# AOI21, OAI333 and the compound and-or-invert cells such as A2O1A1O1I
AND_OR_INVERT = re.compile(r"^(?:(?:AOI|OAI)\d+|[AO]\d(?:[AO]\d)+I)(?:x|xp)")


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def kit_file(folder, name):
    for candidate in (os.path.join(folder, name), os.path.join(folder, name + ".gz")):
        if os.path.exists(candidate):
            return candidate
    sys.exit(f"{name} is not in {folder}")


def braces(line):
    code = re.sub(r'"[^"]*"', "", line.split("//")[0])
    return code.count("{") - code.count("}")


def parse_cells(lines):
    # Cell groups sit one level inside the library group and pin groups one level inside a cell.
    cells = []
    depth = 0
    cell = None
    pin_depth = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
        if match and depth == 1:
            cell = {"name": match.group(1), "line": number, "inputs": 0, "dont_use": None}
            cells.append(cell)
        elif cell is not None and depth == 2 and re.match(r"dont_use\s*:", stripped):
            cell["dont_use"] = number
        elif cell is not None and depth == 2 and re.match(r"pin\s*\(", stripped):
            pin_depth = depth + 1
        elif pin_depth is not None and depth == pin_depth and re.match(r"direction\s*:\s*input\s*;", stripped):
            cell["inputs"] += 1
        depth += braces(line)
        if pin_depth is not None and depth < pin_depth:
            pin_depth = None
        if depth < 2:
            cell = None
    if depth != 0:
        raise ValueError("unbalanced braces")
    return cells


def banned(cell, threshold_voltage):
    base = cell["name"].split("_ASAP7")[0]
    if base in SMALL_DRIVES:
        return True
    return threshold_voltage == "SLVT" and AND_OR_INVERT.match(base) and cell["inputs"] > MOST_INPUTS


def update_liberty(source, target):
    lines = read_text(source).splitlines(keepends=True)
    library = next((line for line in lines if re.match(r"\s*library\s*\(", line)), None)
    if library is None:
        sys.exit(f"{source} has no library group")
    vt = re.search(r"_(LVT|RVT|SLVT|SRAM)_", library)
    if vt is None:
        sys.exit(f"no threshold voltage in {library.strip()}")
    cells = parse_cells(lines)
    if not cells:
        sys.exit(f"{source} has no cells")
    found = [cell for cell in cells if banned(cell, vt.group(1))]

    # later lines first, so that earlier line numbers stay valid
    for cell in sorted(found, key=lambda cell: cell["line"], reverse=True):
        if cell["dont_use"] is not None:
            lines[cell["dont_use"]] = re.sub(r"dont_use\s*:\s*\w+", "dont_use : true", lines[cell["dont_use"]])
        else:
            lines.insert(cell["line"] + 1, "    dont_use : true;\n")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return library.strip(), found


def scale_layer_rc(source, target):
    # Only the per-layer lines change. set_wire_rc keeps the kit's layer-free estimate.
    scaled = []
    output = []
    with open(source) as handle:
        for line in handle:
            match = re.match(r"(\s*set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)(\S+)(.*)", line, re.S)
            if match and int(match.group(2)) in CAP_SCALE:
                factor = CAP_SCALE[int(match.group(2))]
                value = float(match.group(3)) * factor
                line = f"{match.group(1)}{value:.5E}{match.group(4)}"
                scaled.append(f"M{match.group(2)} x{factor:.2f}")
            output.append(line)
    with open(target, "w") as handle:
        handle.writelines(output)
    if len(scaled) != len(CAP_SCALE):
        sys.exit(f"{source}: scaled {scaled}, expected M1 to M7")
    return scaled


def scale_rcx_rules(source, target):
    # Rows of the OVER, UNDER, OVERUNDER and DIAGUNDER tables are spacing, coupling,
    # fringe (or diagonal) capacitance and resistance. RESOVER rows hold widths, spacing
    # and resistance only, so they are copied as they are.
    level = None
    table = None
    rows = 0
    output = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Metal"]:
                level = int(words[1])
                table = words[2]
            elif len(words) == 4 and table not in (None, "RESOVER") and level in CAP_SCALE:
                try:
                    values = [float(word) for word in words]
                except ValueError:
                    values = None
                if values is not None:
                    factor = CAP_SCALE[level]
                    words[1] = f"{values[1] * factor:g}"
                    words[2] = f"{values[2] * factor:g}"
                    line = " ".join(words) + "\n"
                    rows += 1
            output.append(line)
    with open(target, "w") as handle:
        handle.writelines(output)
    if rows == 0:
        sys.exit(f"{source}: no capacitance rows found")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--liberty", nargs="+", required=True, help="file names in the kit's lib/NLDM")
    options = parser.parse_args()
    if not options.platform or not os.path.isdir(options.platform):
        sys.exit("the platform folder is missing")
    os.makedirs(options.out, exist_ok=True)

    kit_lib = os.path.join(options.platform, "lib", "NLDM")
    for name in options.liberty:
        library, found = update_liberty(kit_file(kit_lib, name), os.path.join(options.out, name))
        names = " ".join(sorted(cell["name"] for cell in found))
        print(f"{name}: {len(found)} banned: {names}")

    layers = scale_layer_rc(os.path.join(options.platform, "setRC.tcl"), os.path.join(options.out, "setRC.tcl"))
    print("setRC.tcl: capacitance " + ", ".join(layers))
    rows = scale_rcx_rules(os.path.join(options.platform, "rcx_patterns.rules"),
                           os.path.join(options.out, "rcx_patterns.rules"))
    print(f"rcx_patterns.rules: coupling and fringe capacitance scaled in {rows} rows of M1 to M7")


if __name__ == "__main__":
    main()
