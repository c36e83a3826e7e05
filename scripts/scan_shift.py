#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
MARGIN = 64
EXTRA = 32
FLIPS = 4
CHAINS = 17


class Failure(Exception):
    pass


# kit cells in use, each with whether any instance has a connection
def cell_names(design):
    names = {}
    for path in design:
        for line in open(path):
            match = re.match(r"\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+\S+\s*\((\s*\);)?", line)
            if match:
                names[match.group(1)] = names.get(match.group(1), False) or not match.group(2)
    return names


def cell_models(design, liberty, work):
    for path in liberty:
        if not pathlib.Path(path).is_file():
            raise Failure(f"Liberty file {path} is missing")
    used = cell_names(design)
    library = work / "library.v"
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    run(["yosys", "-q", "-p", f"{reads} opt_clean -purge; write_verilog -noattr {library}"],
        work / "library.log", 300)

    # only the cells in use, which shortens the compile
    models = work / "cells.v"
    modelled = set()
    with open(models, "w") as out:
        for text, name in re.findall(r"^(module (\w+)\(.*?^endmodule\n)", library.read_text(), re.M | re.S):
            if name not in used:
                continue
            for output in re.findall(r"^\s*output (\w+);", text, re.M):
                if not re.search(rf"^\s*(assign {output} =|reg {output};)", text, re.M):
                    raise Failure(f"the Liberty files give no function for {name} output {output}")
            out.write(text)
            modelled.add(name)

    # Yosys skips the clock gates, whose Liberty function is a state table, so each one used
    # gets a copy of the project's own clock-gate model under its name.
    template = (REPOSITORY / "sim" / "cells" / "ICGx2_ASAP7_75t_R.v").read_text()
    gates = work / "other_cells.v"
    missing = []
    with open(gates, "w") as out:
        for name in sorted(set(used) - modelled):
            if name.startswith("ICG"):
                out.write(template.replace("ICGx2_ASAP7_75t_R", name))
            elif not used[name]:
                # tap, filler and decap cells have no signal pins
                out.write(f"module {name} ();\nendmodule\n")
            else:
                missing.append(name)
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    macros = sorted(str(path) for path in (REPOSITORY / "sim").glob("*.v"))
    return [str(models), str(gates)] + macros


def run(command, log, timeout):
    # iverilog leaves its compiler running when only the driver is stopped, so a command that
    # runs too long is stopped with its whole process group
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    if process.returncode != 0:
        tail = "".join(open(log).readlines()[-10:])
        raise Failure(f"{command[0]} failed, see {log}\n{tail}")


def simulate(top, testbench, design, liberty, work, plusargs, timeout):
    start = time.time()
    sources = cell_models(design, liberty, work)
    image = work / f"{top}.vvp"
    run(["iverilog", "-g2012", "-I", str(testbench.parent), "-s", top, "-o", str(image), str(testbench)] + design + sources,
        work / "compile.log", timeout)
    built = time.time()
    run(["vvp", "-n", str(image)] + plusargs, work / "simulation.log", timeout)
    print(f"time  compile {built - start:.0f} s, simulation {time.time() - built:.0f} s")
    return (work / "simulation.log").read_text()


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Failure(f"unparsed line in {path}: {line.strip()}")
        chain = int(fields[0])
        clock = "clk_ring" if chain == CHAINS - 1 else "clk_core"
        if fields[1] != clock or int(fields[2]) < 1:
            raise Failure(f"chain {chain} should be on {clock} with flops: {line.strip()}")
        chains[chain] = (clock, int(fields[2]))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def read_trace(path, cycles):
    inputs = {"core": [], "ring": []}
    outputs = {"core": [], "ring": []}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in inputs or int(fields[1]) != len(inputs[fields[0]]):
            raise Failure(f"unparsed line in {path}: {line.strip()}")
        # the trace prints bit 0 last
        inputs[fields[0]].append(fields[2][::-1])
        outputs[fields[0]].append(fields[3][::-1])
    for domain in inputs:
        if len(inputs[domain]) < cycles:
            raise Failure(f"the trace holds {len(inputs[domain])} {domain} cycles, not {cycles}")
    return inputs, outputs


# cycles at which the output differs from the input that the chain length predicts
def compare(sent, seen, length):
    flip = {"0": "1", "1": "0"} if length % 2 else {"0": "0", "1": "1"}
    return [cycle for cycle in range(length, len(seen)) if seen[cycle] != flip.get(sent[cycle - length])]


def actual_delay(sent, seen):
    for delay in range(len(seen) - MARGIN):
        for inverted in (False, True):
            flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
            if all(seen[cycle] == flip[sent[cycle - delay]] for cycle in range(delay, len(seen))):
                return f"{delay} cycles{', inverted' if inverted else ''}"
    return None


def check(chains, inputs, outputs):
    failures = 0
    for chain, (clock, length) in sorted(chains.items()):
        domain = "ring" if chain == CHAINS - 1 else "core"
        bit = 0 if domain == "ring" else chain
        sent = [word[bit] for word in inputs[domain]]
        seen = [word[bit] for word in outputs[domain]]
        wrong = compare(sent, seen, length)
        compared = sent[:len(sent) - length]
        flips = sum(1 for cycle in range(1, len(compared)) if compared[cycle] != compared[cycle - 1])
        if flips < FLIPS:
            print(f"FAIL  chain {chain}: the input flips only {flips} times in the compared cycles")
            failures += 1
        elif wrong:
            unknown = sum(1 for cycle in wrong if seen[cycle] not in "01")
            delay = actual_delay(sent, seen)
            found = f"the output follows the input by {delay}" if delay else "the output follows no delay"
            print(f"FAIL  chain {chain} ({clock}, {length} flops): {len(wrong)} of {len(seen) - length} "
                  f"cycles wrong from cycle {wrong[0]}, {unknown} of them X or Z, {found}")
            failures += 1
        else:
            print(f"PASS  chain {chain} ({clock}) length {length}, {len(seen) - length} cycles checked, "
                  f"{flips} input flips")
    return failures


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the chain stitching stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = read_chains(args.chains)
        cycles = max(length for _, length in chains.values()) + MARGIN + EXTRA
        trace = work / "trace.txt"
        trace.unlink(missing_ok=True)
        log = simulate("scan_shift_tb", REPOSITORY / "scripts" / "scan_shift_tb.sv", [args.netlist],
                       args.liberty, work, [f"+cycles={cycles}", f"+seed={args.seed}", f"+trace={trace}"],
                       args.timeout)
        if not re.search(r"^done ", log, re.M):
            raise Failure(f"the simulation did not finish, see {work / 'simulation.log'}")
        inputs, outputs = read_trace(trace, cycles)
        failures = check(chains, inputs, outputs)
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    if failures:
        print(f"FAIL  {failures} of {CHAINS} chains")
        return 1
    print(f"PASS  all {CHAINS} chains shift, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
