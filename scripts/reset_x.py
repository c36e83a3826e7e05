#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from scan_shift import REPOSITORY, Failure, simulate

# value expected in each sample, or None where only a known value is required
EXPECTED = {
    "vtx_ready": {"reset": "0", "settled": "1", "final": "1"},
    "prim_ready": {"reset": "0", "settled": "1", "final": "1"},
    "axi_awvalid": {"reset": "0", "settled": "0", "final": "0"},
    "axi_wvalid": {"reset": "0", "settled": "0", "final": "0"},
    "axi_bready": {"reset": None, "settled": "1", "final": "1"},
    "axi_awlen": {"reset": "00000000", "settled": "00000000", "final": "00000000"},
    "axi_awcache": {"reset": "0011", "settled": "0011", "final": "0011"},
    "axi_awprot": {"reset": "000", "settled": "000", "final": "000"},
    "axi_wlast": {"reset": None, "settled": None, "final": None},
    "ring_out_valid": {"reset": "0", "settled": "0", "final": "0"},
    "ring_out_data": {"reset": None, "settled": None, "final": None},
}

# outputs whose value is defined only while a qualifier or a mode says so
EXEMPT = {
    "axi_awaddr": "defined only while axi_awvalid is high",
    "axi_wdata": "defined only while axi_wvalid is high",
    "axi_wstrb": "defined only while axi_wvalid is high",
    "scan_out": "defined only in shift, where the scan shift simulation checks it",
}

SAMPLES = ("reset", "settled", "final")


# a new output port of the block must be given an expectation or an exemption here
def output_ports(design):
    for path in design:
        match = re.search(r"^module tiler\b(?!_)(.*?)^endmodule", open(path).read(), re.M | re.S)
        if match:
            return set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]+\]\s*)?(\w+)", match.group(1), re.M))
    raise Failure("no module tiler in the design")


def read_values(log):
    values = {}
    sample = None
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["sample"]:
            sample = fields[1]
        elif fields[:1] == ["value"]:
            if sample not in SAMPLES or len(fields) != 4 or len(fields[3]) < int(fields[2]):
                raise Failure(f"unparsed line: {line}")
            # the testbench prints every value at the widest port's width
            values[(sample, fields[1])] = fields[3][-int(fields[2]):]
    return values


def check(values):
    failures = 0
    for sample in SAMPLES:
        for name in list(EXPECTED) + list(EXEMPT):
            value = values.get((sample, name))
            if value is None:
                print(f"FAIL  {sample:8} {name}: no value printed")
                failures += 1
            elif name in EXEMPT:
                print(f"info  {sample:8} {name} = {shorten(value)}, exempt: {EXEMPT[name]}")
            elif re.search(r"[xXzZ]", value):
                print(f"FAIL  {sample:8} {name} = {shorten(value)} is unknown")
                failures += 1
            elif EXPECTED[name][sample] not in (None, value):
                print(f"FAIL  {sample:8} {name} = {value}, expected {EXPECTED[name][sample]}")
                failures += 1
            else:
                print(f"PASS  {sample:8} {name} = {value}")
    return failures


def shorten(value):
    if len(value) <= 40:
        return value
    unknown = sum(1 for bit in value if bit in "xXzZ")
    return f"{len(value)} bits, {unknown} X or Z"


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of both resets from an unknown state")
    parser.add_argument("design", nargs="+", help="netlist, or the RTL files")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        unlisted = output_ports(args.design) - set(EXPECTED) - set(EXEMPT)
        if unlisted:
            raise Failure(f"outputs without an expectation: {', '.join(sorted(unlisted))}")
        log = simulate("reset_x_tb", REPOSITORY / "scripts" / "reset_x_tb.sv", args.design,
                       args.liberty, work, [], args.timeout)
        if not re.search(r"^done$", log, re.M):
            raise Failure(f"the simulation did not finish, see {work / 'simulation.log'}")
        failures = check(read_values(log))
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    if failures:
        print(f"FAIL  {failures} unknown or wrong control outputs")
        return 1
    print("PASS  every control output is known after both resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
