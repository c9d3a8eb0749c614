#!/usr/bin/env python3
import argparse
import math
import re
import sys

SCRIPT = "spare_finder"
LIST_COLUMNS = ["instance", "kind", "master", "x_um", "y_um", "cluster", "tie_nets", "clock_net"]
USE_COLUMN = "use"
USES = ("free", "used", "tie")
PLAN_COLUMNS = ["cluster", "x_um", "y_um", "kind", "master", "count", "clock_net"]
GATE_COLUMNS = ["gate", "kind", "x_um", "y_um"]
TIE_KINDS = "TIELO,TIEHI"
CENTRE = re.compile(r"^-?\d+\.\d{3}$")


class TableError(Exception):
    pass


# TABLES
def read_table(path, columns, optional=None):
    """Rows of a tab-separated file as dicts with their line numbers. Lines starting with # are
    comments and the first other line is the header, which must name exactly these columns, or these
    and the optional one last."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    header = None
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            if optional and fields == columns + [optional]:
                columns = fields
            elif fields != columns:
                raise TableError(f"{path}:{number}: header is not '{' '.join(columns)}' separated by tabs")
            header = fields
            continue
        if len(fields) != len(columns) or any(not field.strip() or field != field.strip() for field in fields):
            raise TableError(f"{path}:{number}: expected {len(columns)} non-empty tab-separated fields")
        row = dict(zip(columns, fields))
        row["line"] = f"{path}:{number}"
        rows.append(row)
    if header is None:
        raise TableError(f"{path}: no header line")
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


def number(row, column):
    try:
        value = float(row[column])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise TableError(f"{row['line']}: {column} '{row[column]}' is not a number")
    return value


def names(field):
    return [] if field == "-" else field.split(",")


def read_spare_list(path):
    """The list's rows. Where the list has no use column, every row's use is None."""
    rows = read_table(path, LIST_COLUMNS, USE_COLUMN)
    seen = set()
    for row in rows:
        row.setdefault("use", None)
        if row["use"] not in (None,) + USES:
            raise TableError(f"{row['line']}: use '{row['use']}' is none of {', '.join(USES)}")
        if row["instance"] in seen:
            raise TableError(f"{row['line']}: instance {row['instance']} is listed twice")
        seen.add(row["instance"])
        for column in ("x_um", "y_um"):
            if not CENTRE.match(row[column]):
                raise TableError(f"{row['line']}: {column} '{row[column]}' is not given in um to 3 decimals")
            row[column] = float(row[column])
        row["tie_nets"] = names(row["tie_nets"])
        if any(not net for net in row["tie_nets"]):
            raise TableError(f"{row['line']}: tie_nets has an empty name")
    return rows


def read_plan(path):
    rows = read_table(path, PLAN_COLUMNS)
    seen = set()
    for row in rows:
        key = (row["cluster"], row["kind"])
        if key in seen:
            raise TableError(f"{row['line']}: cluster {key[0]} has a second {key[1]} row")
        seen.add(key)
        row["x_um"] = number(row, "x_um")
        row["y_um"] = number(row, "y_um")
        if not row["count"].isdigit() or int(row["count"]) < 1:
            raise TableError(f"{row['line']}: count '{row['count']}' is not a whole number above 0")
        row["count"] = int(row["count"])
    return rows


def read_gates(path):
    rows = read_table(path, GATE_COLUMNS)
    for row in rows:
        row["x_um"] = number(row, "x_um")
        row["y_um"] = number(row, "y_um")
    return rows


# ASSIGNMENT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spare list, with or without the use column")
    parser.add_argument("--gates", required=True, help="patch gates with their kinds and target places")
    parser.add_argument("--out", help="assignment table to write")
    parser.add_argument("--tie-kinds", default=TIE_KINDS, help="kinds of the tie cells, which are never given out")
    args = parser.parse_args()

    try:
        spares = read_spare_list(args.spares)
        gates = read_gates(args.gates)
    except TableError as error:
        print(f"{SCRIPT}: FAIL: {error}", flush=True)
        sys.exit(1)

    # Free spares alone are given out
    tie_kinds = set(args.tie_kinds.split(","))
    marked = spares[0]["use"] is not None
    free = {}
    for spare in spares:
        if spare["kind"] not in tie_kinds and spare["use"] in (None, "free"):
            free.setdefault(spare["kind"], []).append(spare)
    listed = {kind: len(pool) for kind, pool in free.items()}
    word = "free " if marked else ""
    if marked:
        used = sum(1 for spare in spares if spare["use"] == "used")
        print(f"{SCRIPT}: {sum(listed.values())} free spares, {used} used")

    print(f"{'gate':16} {'kind':8} {'spare':28} {'cluster':8} {'distance um':>11}")
    assigned = []
    faults = 0
    for gate in gates:
        pool = free.get(gate["kind"], [])
        if not pool:
            faults += 1
            if gate["kind"] in listed:
                print(f"{SCRIPT}: FAIL: gate {gate['gate']} wants a {gate['kind']}, and all {listed[gate['kind']]} "
                      f"{word}{gate['kind']} spares of the list are taken", flush=True)
            else:
                print(f"{SCRIPT}: FAIL: gate {gate['gate']} wants a {gate['kind']}, and the list has no {word}spare "
                      f"of that kind", flush=True)
            continue
        distance, spare = min(((abs(spare["x_um"] - gate["x_um"]) + abs(spare["y_um"] - gate["y_um"]), spare)
                               for spare in pool), key=lambda pair: (round(pair[0], 6), pair[1]["instance"]))
        pool.remove(spare)
        assigned.append((gate, spare, distance))
        print(f"{gate['gate']:16} {gate['kind']:8} {spare['instance']:28} {spare['cluster']:8} {distance:11.3f}")

    if faults:
        print(f"{SCRIPT}: FAIL: {faults} of {len(gates)} gates found no spare")
        sys.exit(1)

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("gate\tkind\tspare\tcluster\tx_um\ty_um\tdistance_um\n")
            for gate, spare, distance in assigned:
                handle.write(f"{gate['gate']}\t{gate['kind']}\t{spare['instance']}\t{spare['cluster']}\t"
                             f"{spare['x_um']:.3f}\t{spare['y_um']:.3f}\t{distance:.3f}\n")

    gate, _, worst = max(assigned, key=lambda item: item[2])
    print(f"{SCRIPT}: {len(gates)} gates, worst distance {worst:.3f} um at {gate['gate']}")


if __name__ == "__main__":
    main()
