#!/usr/bin/env python3
import pathlib
import sys

CHECKS = ["scan_shift", "reset_x", "floorplan", "port_skew"]

# pending keys of the ECO level's own checks carry the prefix eco_
LEVELS = {
    "frozen": {name: name for name in CHECKS},
    "eco": {name: "eco_" + name for name in CHECKS + ["banned"]},
}


def pending_rows(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in LEVELS:
        sys.exit("usage: own_verdict.py frozen|eco RESULTS_DIR PENDING")
    checks = LEVELS[sys.argv[1]]
    results = pathlib.Path(sys.argv[2])
    pending = pathlib.Path(sys.argv[3])
    rows = pending_rows(pending) if pending.exists() else {}
    failed = 0
    for check, name in checks.items():
        status_file = results / f"{check}.status"
        if not status_file.exists():
            print(f"FAIL  {name:16s} no result: the check did not run")
            failed += 1
            continue
        text = status_file.read_text().strip()
        if text != "0":
            state = "OPEN" if name in rows else "FAIL"
            failed += state == "FAIL"
            print(f"{state:4s}  {name:16s} exit {text}, see {check}.log" + (f" ({rows[name]})" if name in rows else ""))
        elif name in rows:
            print(f"FAIL  {name:16s} passes but still has a pending row")
            failed += 1
        else:
            print(f"PASS  {name:16s}")
    known = {name for level in LEVELS.values() for name in level.values()}
    for name in rows:
        if name not in known:
            print(f"FAIL  {name:16s} pending row names no own check")
            failed += 1
    print("own checks: " + ("FAIL" if failed else "PASS or OPEN"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
