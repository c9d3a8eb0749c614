#!/usr/bin/env python3
"""Puts the wiring of the nets that a scratch session routed into the patched DEF, entry by entry."""
import argparse
import sys
from pathlib import Path

SCRIPT = "def_splice"


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


def net_entries(text, path):
    """The NETS section's start and end, and its entries by net name."""
    start = text.find("\nNETS ")
    if start < 0:
        fail(f"{path} has no NETS section")
    end = text.index("\nEND NETS", start)
    head, *entries = text[start:end].split("\n    - ")
    named = {}
    for entry in entries:
        named[entry.split()[0].replace("\\", "")] = entry
    return start, end, head, entries, named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="the DEF whose changed nets have no wires")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--branches", help="changed nets that keep their wires and gain a branch, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    patched = Path(args.patched).read_text()
    routed = Path(args.routed).read_text()
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    branches = set()
    if args.branches:
        branches = {line.strip() for line in Path(args.branches).read_text().splitlines() if line.strip()}
    if branches - set(names):
        fail(f"branch nets {sorted(branches - set(names))} are not among the changed nets")
    names = [name for name in names if name not in branches]
    start, end, head, entries, _ = net_entries(patched, args.patched)
    _, _, _, _, new = net_entries(routed, args.routed)
    wanted = {name: name for name in names}
    missing = [name for key, name in wanted.items() if key not in new]
    if missing:
        fail(f"the routed DEF lacks {len(missing)} changed nets, such as {missing[0]}")
    unrouted = [name for key, name in wanted.items() if "+ ROUTED" not in new[key] and name.startswith("eco2_")]
    # A branch's wiring joins its net's own, whose last statement it continues.
    grown = 0
    for index, entry in enumerate(entries):
        key = entry.split()[0].replace("\\", "")
        if key not in branches:
            continue
        branch = new.get(f"eco2_branch_{key}")
        if branch is None or "+ ROUTED" not in branch:
            fail(f"the routed DEF has no wired branch of {key}")
        if "+ ROUTED" not in entry or not entry.rstrip().endswith(";"):
            fail(f"{key} has no wires to branch from in the patched DEF")
        wiring = branch[branch.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
        entries[index] = entry.rstrip().rstrip(";").rstrip() + "\n      NEW" + wiring + " ;"
        grown += 1
    if grown != len(branches):
        fail(f"{grown} of {len(branches)} branch nets found in the patched DEF")

    spliced = 0
    for index, entry in enumerate(entries):
        key = entry.split()[0].replace("\\", "")
        if key in wanted:
            if "+ ROUTED" in entry:
                fail(f"{key} still has wires in the patched DEF")
            entries[index] = new[key].rstrip("\n")
            if not entries[index].endswith(";"):
                fail(f"cannot read the routed entry of {key}")
            spliced += 1
    if spliced != len(wanted):
        fail(f"{spliced} of {len(wanted)} changed nets found in the patched DEF")
    section = "\n    - ".join([head] + entries)
    text = patched[:start] + section + patched[end:]

    # The flow made the supply pins after the signal pins, and the abstract lists pins in the database's
    # order. The DEF lists the supply pins first, so they move to the end, and the read-back keeps the order.
    pins_start = text.index("\nPINS ")
    pins_end = text.index("\nEND PINS", pins_start)
    pins_head, *pins = text[pins_start:pins_end].split("\n    - ")
    supply = [pin for pin in pins if "+ SPECIAL" in pin.split("\n")[0]]
    pins = [pin for pin in pins if pin not in supply] + supply
    text = text[:pins_start] + "\n    - ".join([pins_head] + pins) + text[pins_end:]
    Path(args.out).write_text(text)
    routed_count = sum(1 for key in wanted if "+ ROUTED" in new[key])
    print(f"{SCRIPT}: {spliced} nets spliced, {routed_count} of them with wires, and {grown} branches joined")
    for name in unrouted:
        print(f"{SCRIPT}: new net {name} has no wires")
    if unrouted:
        fail(f"{len(unrouted)} new nets were not routed")


if __name__ == "__main__":
    main()
