#!/usr/bin/env python3
# Check rows into the run table

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["check", "level", "stage", "figure", "value", "target", "verdict", "commit"]
LINE = re.compile(r"^CHECK (PASS|FAIL|INFO) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("record: git rev-parse failed: " + result.stderr.strip())
    return result.stdout.strip()


def read_rows(log):
    rows = []
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.startswith("CHECK "):
            continue
        match = LINE.match(line.rstrip())
        if not match:
            sys.exit(f"record: {log}:{number}: unreadable line: {line}")
        verdict, check, level, stage, figure, value, target = match.groups()
        rows.append({"check": check, "level": level, "stage": stage, "figure": figure,
                     "value": value, "target": target, "verdict": verdict})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="runs/checks.csv")
    parser.add_argument("--history", default="runs/checks-history.csv")
    parser.add_argument("logs", nargs="+", type=Path)
    args = parser.parse_args()

    # read the new rows
    new_rows = []
    for log in args.logs:
        if not log.exists():
            sys.exit(f"record: no log at {log}")
        rows = read_rows(log)
        if not rows:
            sys.exit(f"record: {log} has no CHECK line")
        new_rows += rows
    head = commit()
    for row in new_rows:
        row["commit"] = head

    # Replace the rows of the same measurement and keep the others in order.
    table = Path(args.table)
    old_rows = []
    if table.exists():
        with table.open(newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                sys.exit(f"record: {table} has columns {reader.fieldnames}, expected {COLUMNS}")
            old_rows = list(reader)
    # Keep in the table only the rows of this commit's run, replacing those of the same
    # measurement, and move the rows of earlier commits to the history, so that no
    # earlier figure or verdict stands beside the current ones.
    key = lambda row: (row["check"], row["level"], row["stage"], row["figure"])
    fresh = {key(row): row for row in new_rows}
    merged = []
    earlier = []
    for row in old_rows:
        if row["commit"] != head:
            earlier.append(row)
        elif key(row) in fresh:
            merged.append(fresh.pop(key(row)))
        else:
            merged.append(row)
    merged += list(fresh.values())
    if earlier:
        history = Path(args.history)
        kept = []
        if history.exists():
            with history.open(newline="") as handle:
                reader = csv.DictReader(handle)
                if reader.fieldnames != COLUMNS:
                    sys.exit(f"record: {history} has columns {reader.fieldnames}, expected {COLUMNS}")
                kept = list(reader)
        with history.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(kept + earlier)
        print(f"record: {len(earlier)} rows of earlier commits moved to {history}")
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(merged)
    print(f"record: {len(new_rows)} rows into {table}")


if __name__ == "__main__":
    main()
