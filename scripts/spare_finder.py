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
SLACK_COLUMNS = ["gate", "slack_ps"]
DELAY_COLUMN = "delay_ps"
SETUP_RESERVE_PS = 10.0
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


def read_slack(path, gates):
    """Each gate's endpoint slack and own delay, by gate. The table must name every gate once and no other."""
    rows = read_table(path, SLACK_COLUMNS, DELAY_COLUMN)
    slack = {}
    for row in rows:
        if row["gate"] in slack:
            raise TableError(f"{row['line']}: gate {row['gate']} is listed twice")
        row["slack_ps"] = number(row, "slack_ps")
        row["delay_ps"] = number(row, DELAY_COLUMN) if DELAY_COLUMN in row else 0.0
        if row["delay_ps"] < 0:
            raise TableError(f"{row['line']}: delay_ps '{row[DELAY_COLUMN]}' is below 0")
        slack[row["gate"]] = row
    seen = set()
    for gate in gates:
        if gate["gate"] in seen:
            raise TableError(f"{gate['line']}: gate {gate['gate']} is listed twice")
        seen.add(gate["gate"])
        if gate["gate"] not in slack:
            raise TableError(f"{gate['line']}: gate {gate['gate']} has no row in {path}")
    for row in rows:
        if row["gate"] not in seen:
            raise TableError(f"{row['line']}: gate {row['gate']} is not in the gate table")
    return slack


# NEAREST SPARE
def assign_nearest(gates, free, listed, word):
    """Each gate in table order takes the nearest spare of its kind that is still free."""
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
    return assigned, faults


# SETUP-AWARE CHOICE
def largest_matching(options, count):
    """Spare of each gate in a largest matching, by augmenting paths; options[gate] lists spare numbers."""
    owner = {}

    def place(gate, seen):
        for spare in options[gate]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or place(owner[spare], seen):
                owner[spare] = gate
                return True
        return False

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * count + 100))
    for gate in range(count):
        place(gate, set())
    return {gate: spare for spare, gate in owner.items()}


def cheapest_matching(cost, count, width):
    """Spare column of each gate row that gives the least total cost (Hungarian method, rows <= columns)."""
    row_price = [0.0] * (count + 1)
    column_price = [0.0] * (width + 1)
    holder = [0] * (width + 1)
    way = [0] * (width + 1)
    for row in range(1, count + 1):
        holder[0] = row
        column = 0
        least = [math.inf] * (width + 1)
        done = [False] * (width + 1)
        while True:
            done[column] = True
            current = holder[column]
            step = math.inf
            following = 0
            for other in range(1, width + 1):
                if done[other]:
                    continue
                reduced = cost[current - 1][other - 1] - row_price[current] - column_price[other]
                if reduced < least[other]:
                    least[other] = reduced
                    way[other] = column
                if least[other] < step:
                    step = least[other]
                    following = other
            for other in range(width + 1):
                if done[other]:
                    row_price[holder[other]] += step
                    column_price[other] -= step
                else:
                    least[other] -= step
            column = following
            if holder[column] == 0:
                break
        while column:
            previous = way[column]
            holder[column] = holder[previous]
            column = previous
    return {holder[column] - 1: column - 1 for column in range(1, width + 1) if holder[column]}


def assign_by_slack(gates, pool, slack, wire_ps_per_um, reserve):
    """Spares for the gates of one kind. A spare that would leave a gate's endpoint less than the reserve is
    refused. Of the rest, the choice first keeps the worst slack that any gate is left as high as it can be,
    then, with no gate below that, keeps the total distance least. Returns the choices and the faults, each
    by gate number, and the count of refused pairs."""
    def left(gate, distance):
        return slack[gate["gate"]]["slack_ps"] - slack[gate["gate"]]["delay_ps"] - 2 * distance * wire_ps_per_um

    # Candidates
    # A gate never needs more candidates than there are gates of its kind: one of its nearest that many is
    # always free, so only those are kept, which bounds the work on long lists.
    candidates = []
    faults = {}
    refused = 0
    for number, gate in enumerate(gates):
        ranked = sorted(((abs(spare["x_um"] - gate["x_um"]) + abs(spare["y_um"] - gate["y_um"]), spare)
                         for spare in pool), key=lambda pair: (round(pair[0], 6), pair[1]["instance"]))
        kept = [(distance, spare) for distance, spare in ranked if left(gate, distance) >= reserve - 1e-9]
        refused += len(ranked) - len(kept)
        candidates.append(kept[:len(gates)])
        if not kept:
            distance, spare = ranked[0]
            faults[number] = (f"gate {gate['gate']} wants a {gate['kind']} that leaves the setup reserve of "
                              f"{reserve:g} ps, and none does: the nearest, {spare['instance']} at {distance:.3f} um, "
                              f"leaves {left(gate, distance):.1f} ps")
    columns = sorted({spare["instance"] for kept in candidates for _, spare in kept})
    column_of = {name: index for index, name in enumerate(columns)}

    def options(serve, floor):
        return [[column_of[spare["instance"]] for distance, spare in candidates[number]
                 if round(left(gates[number], distance), 6) >= floor] for number in serve]

    # Gates that cannot all be served
    everyone = list(range(len(gates)))
    matched = largest_matching(options(everyone, -math.inf), len(gates))
    for number, gate in enumerate(gates):
        if number not in matched and number not in faults:
            kept = len(candidates[number])
            those = "the one that does" if kept == 1 else f"all {kept} nearest that do"
            faults[number] = (f"gate {gate['gate']} wants a {gate['kind']} that leaves the setup reserve of "
                              f"{reserve:g} ps, and other {gate['kind']} gates take {those}")
    serve = [number for number in everyone if number not in faults]
    if not serve:
        return {}, faults, refused

    # Highest worst slack
    floors = sorted({round(left(gates[number], distance), 6) for number in serve for distance, _ in candidates[number]})
    low, high = 0, len(floors) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if len(largest_matching(options(serve, floors[middle]), len(serve))) == len(serve):
            low = middle
        else:
            high = middle - 1
    floor = floors[low]

    # Least total distance above it
    # Pairs below the floor get a cost that no allowed assignment reaches.
    barred = 1e9
    cost = [[barred] * len(columns) for _ in serve]
    for row, number in enumerate(serve):
        for distance, spare in candidates[number]:
            if round(left(gates[number], distance), 6) >= floor:
                cost[row][column_of[spare["instance"]]] = round(distance, 6)
    spares = {spare["instance"]: spare for kept in candidates for _, spare in kept}
    choices = {}
    for row, column in cheapest_matching(cost, len(serve), len(columns)).items():
        if cost[row][column] >= barred:
            raise AssertionError(f"gate {gates[serve[row]]['gate']} got a spare below the floor")
        gate = gates[serve[row]]
        spare = spares[columns[column]]
        choices[serve[row]] = (spare, abs(spare["x_um"] - gate["x_um"]) + abs(spare["y_um"] - gate["y_um"]))
    return choices, faults, refused


def assign_with_slack(gates, free, listed, word, slack, wire_ps_per_um, reserve):
    choices = {}
    messages = {}
    refused = 0
    pairs = 0
    kinds = {}
    for number, gate in enumerate(gates):
        kinds.setdefault(gate["kind"], []).append(number)
    for kind, numbers in kinds.items():
        pool = free.get(kind, [])
        served = numbers[:len(pool)]
        for number in numbers[len(pool):]:
            gate = gates[number]
            if kind in listed:
                messages[number] = (f"gate {gate['gate']} wants a {kind}, and all {listed[kind]} {word}{kind} "
                                    f"spares of the list are taken")
            else:
                messages[number] = (f"gate {gate['gate']} wants a {kind}, and the list has no {word}spare "
                                    f"of that kind")
        if not served:
            continue
        pairs += len(pool) * len(served)
        found, faults, refusals = assign_by_slack([gates[number] for number in served], pool, slack,
                                                 wire_ps_per_um, reserve)
        refused += refusals
        for index, number in enumerate(served):
            if index in found:
                choices[number] = found[index]
            if index in faults:
                messages[number] = faults[index]

    print(f"{SCRIPT}: setup at SS, {wire_ps_per_um:g} ps per um of wire to the spare and back, reserve {reserve:g} "
          f"ps; {refused} of {pairs} gate and spare pairs refused")
    print(f"{'gate':16} {'kind':8} {'spare':28} {'cluster':8} {'distance um':>11} {'slack ps':>9} {'delay ps':>9} "
          f"{'wire ps':>8} {'left ps':>8}")
    assigned = []
    for number, gate in enumerate(gates):
        if number in messages:
            print(f"{SCRIPT}: FAIL: {messages[number]}", flush=True)
            continue
        spare, distance = choices[number]
        row = slack[gate["gate"]]
        wire = 2 * distance * wire_ps_per_um
        left = row["slack_ps"] - row["delay_ps"] - wire
        assigned.append((gate, spare, distance, left))
        print(f"{gate['gate']:16} {gate['kind']:8} {spare['instance']:28} {spare['cluster']:8} {distance:11.3f} "
              f"{row['slack_ps']:9.1f} {row['delay_ps']:9.1f} {wire:8.1f} {left:8.1f}")
    return assigned, len(messages)


# ASSIGNMENT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="spare list, with or without the use column")
    parser.add_argument("--gates", required=True, help="patch gates with their kinds and target places")
    parser.add_argument("--out", help="assignment table to write")
    parser.add_argument("--tie-kinds", default=TIE_KINDS, help="kinds of the tie cells, which are never given out")
    parser.add_argument("--slack", help="setup slack at SS of each gate's endpoint: gate, slack_ps and, if the gate "
                                        "costs delay of its own, delay_ps")
    parser.add_argument("--wire-ps-per-um", type=float, help="setup that a um of wire costs at SS, with --slack")
    parser.add_argument("--setup-reserve-ps", type=float,
                        help=f"least setup slack that a gate may leave, with --slack (default {SETUP_RESERVE_PS:g})")
    args = parser.parse_args()

    # Options of the setup-aware choice
    if args.slack is None:
        if args.wire_ps_per_um is not None or args.setup_reserve_ps is not None:
            print(f"{SCRIPT}: FAIL: --wire-ps-per-um and --setup-reserve-ps need --slack", flush=True)
            sys.exit(1)
    else:
        if args.wire_ps_per_um is None:
            print(f"{SCRIPT}: FAIL: --slack needs --wire-ps-per-um, the measured setup cost of a um of wire",
                  flush=True)
            sys.exit(1)
        if args.setup_reserve_ps is None:
            args.setup_reserve_ps = SETUP_RESERVE_PS
        if not math.isfinite(args.wire_ps_per_um) or args.wire_ps_per_um < 0:
            print(f"{SCRIPT}: FAIL: --wire-ps-per-um {args.wire_ps_per_um} is not a number of 0 or more", flush=True)
            sys.exit(1)
        if not math.isfinite(args.setup_reserve_ps):
            print(f"{SCRIPT}: FAIL: --setup-reserve-ps {args.setup_reserve_ps} is not a number", flush=True)
            sys.exit(1)

    try:
        spares = read_spare_list(args.spares)
        gates = read_gates(args.gates)
        slack = read_slack(args.slack, gates) if args.slack else None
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

    if slack is None:
        assigned, faults = assign_nearest(gates, free, listed, word)
    else:
        assigned, faults = assign_with_slack(gates, free, listed, word, slack, args.wire_ps_per_um,
                                             args.setup_reserve_ps)

    if faults:
        print(f"{SCRIPT}: FAIL: {faults} of {len(gates)} gates found no spare")
        sys.exit(1)

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("gate\tkind\tspare\tcluster\tx_um\ty_um\tdistance_um\n")
            for gate, spare, distance, *_ in assigned:
                handle.write(f"{gate['gate']}\t{gate['kind']}\t{spare['instance']}\t{spare['cluster']}\t"
                             f"{spare['x_um']:.3f}\t{spare['y_um']:.3f}\t{distance:.3f}\n")

    gate, _, worst, *_ = max(assigned, key=lambda item: item[2])
    print(f"{SCRIPT}: {len(gates)} gates, worst distance {worst:.3f} um at {gate['gate']}")
    if slack is not None:
        gate, spare, distance, left = min(assigned, key=lambda item: item[3])
        print(f"{SCRIPT}: worst estimated setup slack {left:+.1f} ps at {gate['gate']} ({spare['instance']}, "
              f"{distance:.3f} um away)")


if __name__ == "__main__":
    main()
