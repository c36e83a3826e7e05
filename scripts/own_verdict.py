#!/usr/bin/env python3
import pathlib
import sys

CHECKS = ["scan_shift", "reset_x", "floorplan", "port_skew"]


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
    if len(sys.argv) != 3:
        sys.exit("usage: own_verdict.py RESULTS_DIR PENDING")
    results = pathlib.Path(sys.argv[1])
    pending = pathlib.Path(sys.argv[2])
    rows = pending_rows(pending) if pending.exists() else {}
    failed = 0
    for name in CHECKS:
        status_file = results / f"{name}.status"
        if not status_file.exists():
            print(f"FAIL  {name:12s} no result: the check did not run")
            failed += 1
            continue
        text = status_file.read_text().strip()
        if text != "0":
            state = "OPEN" if name in rows else "FAIL"
            failed += state == "FAIL"
            print(f"{state:4s}  {name:12s} exit {text}, see {name}.log" + (f" ({rows[name]})" if name in rows else ""))
        elif name in rows:
            print(f"FAIL  {name:12s} passes but still has a pending row")
            failed += 1
        else:
            print(f"PASS  {name:12s}")
    for name in rows:
        if name not in CHECKS:
            print(f"FAIL  {name:12s} pending row names no own check")
            failed += 1
    print("own checks: " + ("FAIL" if failed else "PASS or OPEN"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
