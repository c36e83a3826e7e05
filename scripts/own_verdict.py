#!/usr/bin/env python3
"""Verdict of the project's own checks against the rows of signoff/pending without a colon.

A row's key is either a check's name, which holds the whole check open, or CHECK/ITEM, which
holds open one item that the check's log lists as 'FAIL  ITEM ...'. A failing check is open
only if a whole-check row covers it or every item that it misses has a row; a row whose
check or item passes fails the verdict, as does a check without a result.

  own_verdict.py frozen|eco RESULTS_DIR PENDING
  own_verdict.py covered CHECK LOG PENDING   exit 0 if every item that LOG misses has a row
"""
import pathlib
import re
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


def missed_items(log):
    """Items that a check's log misses, or an error text if the log can't be read as such."""
    if not log.exists():
        return None, f"no log {log.name}"
    text = log.read_text(errors="replace")
    items = re.findall(r"^FAIL\s+(\S+)", text, re.M)
    counts = re.findall(r"^\S+: (\d+) items? missed", text, re.M)
    if counts and int(counts[-1]) != len(items):
        return None, f"{log.name} counts {counts[-1]} misses but lists {len(items)}"
    if not items:
        return None, f"{log.name} lists no missed item"
    return items, ""


def item_rows(rows, name):
    prefix = name + "/"
    return {key[len(prefix):]: reason for key, reason in rows.items() if key.startswith(prefix)}


def judge(name, status, log, rows):
    """Returns the state and the text of one check."""
    items_open = item_rows(rows, name)
    if status != "0":
        if name in rows:
            return "OPEN", f"exit {status}, see {log.name} ({rows[name]})"
        if not items_open:
            return "FAIL", f"exit {status}, see {log.name}"
        items, error = missed_items(log)
        if items is None:
            return "FAIL", f"exit {status}, and {error}"
        uncovered = [item for item in items if item not in items_open]
        if uncovered:
            return "FAIL", f"exit {status}, misses without a row: {', '.join(uncovered)}"
        passing = sorted(set(items_open) - set(items))
        if passing:
            return "FAIL", f"rows for items that pass: {', '.join(passing)}"
        return "OPEN", f"exit {status}, " + "; ".join(f"{item} ({items_open[item]})" for item in items)
    if name in rows or items_open:
        return "FAIL", "passes but still has a pending row"
    return "PASS", ""


def covered(name, log, pending):
    rows = pending_rows(pending) if pending.exists() else {}
    state, text = judge(name, "1", log, rows)
    print(f"{state:4s}  {name:16s} {text}")
    return 0 if state == "OPEN" else 1


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "covered":
        return covered(sys.argv[2], pathlib.Path(sys.argv[3]), pathlib.Path(sys.argv[4]))
    if len(sys.argv) != 4 or sys.argv[1] not in LEVELS:
        sys.exit(__doc__)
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
        state, text = judge(name, status_file.read_text().strip(), results / f"{check}.log", rows)
        failed += state == "FAIL"
        print(f"{state:4s}  {name:16s} {text}".rstrip())
    known = {name for level in LEVELS.values() for name in level.values()}
    for key in rows:
        if key.split("/")[0] not in known:
            print(f"FAIL  {key:16s} pending row names no own check")
            failed += 1
    print("own checks: " + ("FAIL" if failed else "PASS or OPEN"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
