#!/usr/bin/env python3
# Wire comparison of two routed DEFs

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def read_def(path):
    # Give the wiring of every net as a multiset of its segments, the masters of the
    # components, the instance pins of every net and the nets that carry a rule of their own.
    print(f"wires: reading {path}")
    wiring = {}
    pins = {}
    rules = {}
    masters = {}
    special = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS", "COMPONENTS"):
                section = None
                continue
            if words[0] in ("NETS", "SPECIALNETS", "COMPONENTS") and section is None:
                section = words[0]
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "SPECIALNETS":
                special.append(text)
            else:
                name, segments, net_pins, rule = parse_net(text)
                wiring[name] = segments
                pins[name] = net_pins
                if rule:
                    rules[name] = rule
    if section is not None:
        raise ValueError(f"{path}: the {section} section does not end")
    if not wiring:
        raise ValueError(f"{path}: no nets")
    return wiring, pins, rules, masters, Counter(special)


def parse_net(text):
    match = re.match(r"-\s+(\S+)\s*(.*?)\s*;$", text)
    if not match:
        raise ValueError(f"cannot read the net statement {text[:80]!r}")
    name, body = match.groups()
    parts = re.split(r"\s\+\s+(?=[A-Z])", " " + body)
    net_pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
    segments = Counter()
    rule = None
    for part in parts[1:]:
        keyword, _, rest = part.partition(" ")
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            for segment in re.split(r"\sNEW\s", " " + rest):
                segments[f"{keyword} {' '.join(segment.split())}"] += 1
        elif keyword == "NONDEFAULTRULE":
            rule = rest.split()[0]
    return name, segments, net_pins, rule


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--touched", required=True, type=Path, help="nets the change touches, one a line")
    parser.add_argument("--crossing", type=Path, help="of the touched nets, those rerouted only for crossing a new cell")
    parser.add_argument("--held-master", action="append", default=[],
                        help="master whose nets must keep their wires")
    parser.add_argument("--held-rule", action="append", default=[],
                        help="non-default rule whose nets must keep their wires")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        before, before_pins, rules, masters, before_special = read_def(args.before)
        after, after_pins, _, after_masters, after_special = read_def(args.after)
    except (OSError, ValueError) as error:
        sys.exit(f"wires: {error}")
    touched = set(args.touched.read_text().split())
    if not touched:
        sys.exit(f"wires: {args.touched} names no net")
    crossing = set(args.crossing.read_text().split()) if args.crossing else set()
    if crossing - touched:
        sys.exit(f"wires: {len(crossing - touched)} crossing nets are not among the touched nets")

    # Held nets: those of the given rules, and those with a pin on an instance of a held master.
    held_instances = {name for name, master in masters.items() if master in args.held_master}
    held = {name for name, rule in rules.items() if rule in args.held_rule}
    held |= {name for name, net_pins in before_pins.items() if any(inst in held_instances for inst, _ in net_pins)}
    if args.held_rule and not any(rule in args.held_rule for rule in rules.values()):
        sys.exit(f"wires: no net carries the rule {' '.join(args.held_rule)}")
    if args.held_master and not held_instances:
        sys.exit(f"wires: no instance of {' '.join(args.held_master)}")

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    touched_changed = [name for name in changed if name in touched]
    untouched_changed = [name for name in changed if name not in touched]
    touched_same = sorted(name for name in touched if name in before and name in after and before[name] == after[name])
    held_changed = [name for name in changed if name in held]
    unrouted = sorted(name for name in after if not after[name] and len(after_pins[name]) > 1)
    special_same = before_special == after_special

    lines = [
        f"nets before {len(before)}, after {len(after)}",
        f"nets added {len(added)}, removed {len(removed)}",
        f"nets the change touches {len(touched)}",
        f"nets whose wires changed {len(changed)}: touched {len(touched_changed)}, untouched {len(untouched_changed)}",
        f"of these, nets that only cross a new cell {len([name for name in touched_changed if name in crossing])}",
        f"touched nets with the same wires {len(touched_same)}",
        f"held nets {len(held)} (rules {' '.join(args.held_rule) or 'none'}, masters {' '.join(args.held_master) or 'none'}), "
        f"changed {len(held_changed)}",
        f"nets with pins and no wires after {len(unrouted)}",
        f"special nets {'unchanged' if special_same else 'CHANGED'}",
    ]
    detail = []
    for title, names in (("added", added), ("removed", removed), ("changed, touched", touched_changed),
                         ("changed, untouched", untouched_changed), ("held and changed", held_changed),
                         ("unrouted", unrouted)):
        for name in names:
            detail.append(f"{title}: {name}")
    args.report.write_text("\n".join(lines + [""] + detail) + "\n")
    for line in lines:
        print(f"wires: {line}")
    for name in untouched_changed[:20]:
        print(f"wires: untouched net changed: {name}")
    for name in held_changed:
        print(f"wires: held net changed: {name}")

    failed = bool(held_changed or unrouted or not special_same)
    print(f"wires: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
