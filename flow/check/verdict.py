# Flow check of a level's final reports

import argparse
import math
import os
import re
import sys
from pathlib import Path

LAYOUT_ITEMS = ["placement", "macros", "supply_pins", "unrouted_nets"]
CONSTRAINT_ITEMS = ["unmatched", "unconstrained"]
SHOWN_OBJECTS = 8


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})")


def read_items(path, items, end_line):
    """Give each item's count and the objects listed below it, from a session's report."""
    lines = read_lines(path)
    if not lines or lines[-1] != end_line:
        raise Unreadable(f"{path} does not end with '{end_line}'")
    found = {}
    current = None
    for line in lines[1:-1]:
        match = re.fullmatch(r"(\w+) (\d+)", line)
        if match and match.group(1) in items:
            current = match.group(1)
            if current in found:
                raise Unreadable(f"{path} gives {current} twice")
            found[current] = (int(match.group(2)), [])
        elif line.startswith("  ") and current:
            found[current][1].append(line.strip())
        else:
            raise Unreadable(f"{path}: unread line '{line}'")
    missing = [item for item in items if item not in found]
    if missing:
        raise Unreadable(f"{path} gives no {', '.join(missing)}")
    return found


def read_violations(paths):
    """Count the router's violations in the newest of its reports, three lines each."""
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
    newest = max(paths, key=os.path.getmtime)
    lines = read_lines(newest)
    kinds = []
    for number, line in enumerate(lines):
        step = number % 3
        if step == 0 and line.startswith("violation type: "):
            kinds.append(f"{line[16:]} {lines[number + 2].strip() if number + 2 < len(lines) else ''}")
        elif step == 1 and line.strip().startswith("srcs:"):
            continue
        elif step == 2 and line.strip().startswith("bbox = "):
            continue
        else:
            raise Unreadable(f"{newest}, line {number + 1}: unread line '{line}'")
    if len(lines) % 3:
        raise Unreadable(f"{newest} ends inside a violation")
    return newest, kinds


def read_slack(path, mode, corners):
    """Give the worst setup and hold slack of each corner from a timing stage's table."""
    lines = read_lines(path)
    # A table may follow a title line and carry more columns after these six, as the
    # ECO's does.
    columns = ["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]
    if lines and lines[0].startswith("timing of "):
        lines = lines[1:]
    if not lines or lines[0].split()[:6] != columns:
        raise Unreadable(f"{path} does not begin with the slack table")
    width = len(lines[0].split())
    slack = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != width or fields[0] != mode:
            break
        try:
            setup, hold = float(fields[2]), float(fields[4])
        except ValueError:
            raise Unreadable(f"{path}: unread row '{line}'")
        if math.isnan(setup) or math.isnan(hold):
            raise Unreadable(f"{path}: no slack in row '{line}'")
        slack[fields[1]] = (setup, hold)
    missing = [corner for corner in corners if corner not in slack]
    if missing:
        raise Unreadable(f"{path} has no row for {', '.join(missing)}")
    return slack


def read_pending(path, level):
    """Give the flow check's rows of the pending list that apply to this level."""
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or ":" in fields[0] or not fields[0].startswith("flow/"):
            continue
        key = fields[0]
        parts = key.split("/")
        if len(parts) < 3:
            raise Unreadable(f"{path}, line {number}: '{key}' names no level and item")
        if len(fields) < 2:
            raise Unreadable(f"{path}, line {number}: '{key}' gives no figure and cause")
        if pattern(parts[1]).fullmatch(level):
            rows.append({"key": key, "reason": fields[1].strip(), "match": pattern(key), "used": False,
                         "named": "*" not in parts[1]})
    return rows


def shorten(names):
    more = f" and {len(names) - SHOWN_OBJECTS} more" if len(names) > SHOWN_OBJECTS else ""
    return f": {', '.join(names[:SHOWN_OBJECTS])}{more}" if names else ""


def pattern(key):
    return re.compile(".*".join(re.escape(part) for part in key.split("*")))


class Verdict:
    def __init__(self, level, rows):
        self.level = level
        self.rows = rows
        self.lines = []
        self.counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}

    def listed(self, key):
        matching = [row for row in self.rows if row["match"].fullmatch(key)]
        for row in matching:
            row["used"] = True
        return matching[0] if matching else None

    def say(self, status, item, text):
        self.counts[status] += 1
        line = f"{status:<5} flow/{self.level}/{item:<22} {text}"
        self.lines.append(line)
        print(line, flush=True)

    def judge(self, item, failing, text, names=(), complete=False):
        """Pass an item, or keep it open where the pending list names it, or names each of its
        objects when the report lists them all, or fail it."""
        key = f"flow/{self.level}/{item}"
        if not failing:
            self.say("PASS", item, text)
            return
        row = self.listed(key)
        if row:
            self.say("OPEN", item, f"{text}, listed: {row['reason']}")
            return
        unlisted = [name for name in names if not self.listed(f"{key}/{name}")]
        if complete and names and not unlisted:
            self.say("OPEN", item, f"{text}, each listed{shorten(names)}")
            return
        self.say("FAIL", item, f"{text}{shorten(unlisted or names)}")

    def cannot_run(self, item, error):
        self.say("FAIL", item, f"not checked: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", required=True, help="pending list; its rows flow/LEVEL/ITEM keep an item open")
    parser.add_argument("--layout", required=True, help="layout check report")
    parser.add_argument("--constraints", nargs="+", required=True, metavar="MODE=REPORT")
    parser.add_argument("--timing", nargs="+", required=True, metavar="MODE=REPORT")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--drc", nargs="+", required=True, help="the router's reports; the newest counts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"flow check of {args.level}", flush=True)
    try:
        rows = read_pending(args.pending, args.level)
    except Unreadable as error:
        rows = None
        pending_error = error
    verdict = Verdict(args.level, rows or [])
    if rows is None:
        verdict.cannot_run("pending", pending_error)

    # router violations
    try:
        report, kinds = read_violations(args.drc)
        verdict.judge("route_violations", len(kinds), f"{len(kinds)} in {report}", kinds)
    except Unreadable as error:
        verdict.cannot_run("route_violations", error)

    # placement, macros, supplies and routes of the saved database
    try:
        found = read_items(args.layout, LAYOUT_ITEMS, "end of layout check")
        for item in LAYOUT_ITEMS:
            count, objects = found[item]
            verdict.judge(item, count, str(count), objects)
    except Unreadable as error:
        for item in LAYOUT_ITEMS:
            verdict.cannot_run(item, error)

    # constraints of each mode
    for entry in args.constraints:
        mode, path = entry.split("=", 1)
        try:
            found = read_items(path, CONSTRAINT_ITEMS + ["other_warnings"], "end of constraint check")
            count, objects = found["unmatched"]
            verdict.judge(f"unmatched/{mode}", count, str(count), objects)
            count, objects = found["unconstrained"]
            names = [name for name in objects if not name.startswith("Warning: ")]
            verdict.judge(f"unconstrained/{mode}", count, str(count), names, complete=len(names) == count)
        except Unreadable as error:
            for item in CONSTRAINT_ITEMS:
                verdict.cannot_run(f"{item}/{mode}", error)

    # worst setup and hold slack of each mode and corner on the extracted routes
    for entry in args.timing:
        mode, path = entry.split("=", 1)
        try:
            slack = read_slack(path, mode, args.corners)
            for corner in args.corners:
                for check, value in zip(("setup", "hold"), slack[corner]):
                    verdict.judge(f"{check}/{corner}/{mode}", value < 0, f"{value:+.1f} ps")
        except Unreadable as error:
            for corner in args.corners:
                for check in ("setup", "hold"):
                    verdict.cannot_run(f"{check}/{corner}/{mode}", error)

    # Fail a row that names this level and keeps nothing open, since it would hide a new miss.
    for row in verdict.rows:
        if row["named"] and not row["used"]:
            verdict.say("FAIL", "pending", f"the row {row['key']} keeps nothing open and must go")

    counts = verdict.counts
    summary = f"flow check of {args.level}: {counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed"
    print(summary)
    Path(args.out).write_text("\n".join([f"flow check of {args.level}"] + verdict.lines + [summary]) + "\n")
    sys.exit(1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    main()
