#!/usr/bin/env python3
import argparse
import math
import statistics
import sys
from pathlib import Path

from eco_wires import routed_lengths

SCRIPT = "spare_wire_delay"
PATH_COLUMNS = ["endpoint", "step", "pin", "cell", "arrival_ps", "slew_ps", "load_ff", "slack_ps"]
ASSIGNMENT_COLUMNS = ["gate", "kind", "spare", "cluster", "x_um", "y_um", "distance_um"]


def fail(message):
    print(f"{SCRIPT}: FAIL: {message}", flush=True)
    sys.exit(1)


# INPUTS
def read_rows(path, columns):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: header is not '{' '.join(columns)}' separated by tabs")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}: row {number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_paths(path):
    """Each endpoint's path points in order, with the numbers as floats."""
    paths = {}
    for row in read_rows(path, PATH_COLUMNS):
        for column in ("arrival_ps", "slew_ps", "load_ff", "slack_ps"):
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{path}: {column} '{row[column]}' of {row['endpoint']} is not a number")
        paths.setdefault(row["endpoint"], []).append(row)
    return paths


def read_table(path):
    """The connection table's pins of each instance, and the delay rows that feed an endpoint."""
    pins = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip() or line.startswith("step\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: '{line}' is not step, instance, pin and net")
        step, instance, pin, net = fields
        pins.setdefault(instance, {})[pin] = (step, net)
    return pins


def point(path, pin, endpoint):
    for index, row in enumerate(path):
        if row["pin"] == pin:
            return index
    fail(f"the path to {endpoint} does not pass {pin}")


# ONE PATH
def measure(gate, spare, distance, pins, before, after, lengths_before, lengths_after):
    """The setup that one delay cell costs, split along its path: the cell that drives the delay cell's
    input, the wires, the delay cell itself and the setup check at the endpoint."""
    if spare not in pins or set(pins[spare]) != {"A", "Y"}:
        fail(f"the table does not connect {spare} by A and Y")
    input_net = pins[spare]["A"][1]
    output_net = pins[spare]["Y"][1]
    ends = [f"{instance}/{pin}" for instance, connected in pins.items() if not instance.startswith("spare_")
            for pin, (step, net) in connected.items() if net == output_net]
    if len(ends) != 1:
        fail(f"{spare} drives {len(ends)} endpoints in the table, not one")
    endpoint = ends[0]
    if endpoint not in before or endpoint not in after:
        fail(f"no path to {endpoint} in both path tables")
    late, early = after[endpoint], before[endpoint]

    cell_in = point(late, f"{spare}/A", endpoint)
    if cell_in < 2 or late[cell_in + 1]["pin"] != f"{spare}/Y" or cell_in + 2 != len(late) - 1:
        fail(f"the path to {endpoint} does not run driver, {spare} and the endpoint")
    driver_out = late[cell_in - 1]
    driver_in = late[cell_in - 2]
    was_out = point(early, driver_out["pin"], endpoint)
    if was_out != len(early) - 2:
        fail(f"before the change, {driver_out['pin']} does not drive {endpoint} directly")
    was_in = early[was_out - 1]

    upstream = driver_in["arrival_ps"] - was_in["arrival_ps"]
    driver = ((driver_out["arrival_ps"] - driver_in["arrival_ps"])
              - (early[was_out]["arrival_ps"] - was_in["arrival_ps"]))
    wires = ((late[cell_in]["arrival_ps"] - driver_out["arrival_ps"])
             + (late[-1]["arrival_ps"] - late[cell_in + 1]["arrival_ps"])
             - (early[-1]["arrival_ps"] - early[was_out]["arrival_ps"]))
    cell = late[cell_in + 1]["arrival_ps"] - late[cell_in]["arrival_ps"]
    loss = early[0]["slack_ps"] - late[0]["slack_ps"]
    check = loss - (late[-1]["arrival_ps"] - early[-1]["arrival_ps"])

    for net, lengths, when in ((input_net, lengths_before, "before"), (input_net, lengths_after, "after"),
                               (output_net, lengths_after, "after")):
        if net not in lengths:
            fail(f"the DEF {when} the change has no net {net}")
    wire = lengths_after[input_net] + lengths_after[output_net] - lengths_before[input_net]
    return {
        "gate": gate, "spare": spare, "endpoint": endpoint, "distance": distance, "detour": 2 * distance,
        "wire": wire, "slack": early[0]["slack_ps"], "left": late[0]["slack_ps"], "loss": loss,
        "upstream": upstream, "driver": driver, "driver_cell": driver_out["cell"], "wires": wires, "cell": cell,
        "check": check, "driver_load": driver_out["load_ff"], "cell_load": late[cell_in + 1]["load_ff"],
        "cell_slew": late[cell_in]["slew_ps"], "end_slew": late[-1]["slew_ps"],
    }


def fit(points):
    """Least squares of y = a + b x."""
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        fail("every path has the same length, so no slope can be fitted")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return mean_y - slope * mean_x, slope


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="the ECO's connection table")
    parser.add_argument("--assignment", required=True, help="the spare finder's table that the ECO used")
    parser.add_argument("--before", required=True, help="path points at the endpoints before the change")
    parser.add_argument("--after", required=True, help="path points at the endpoints after the change")
    parser.add_argument("--before-def", required=True, help="the layout before the change")
    parser.add_argument("--after-def", required=True, help="the layout after the change")
    parser.add_argument("--far-um", type=float, default=40.0, help="finder distance from which a cell counts as far")
    parser.add_argument("--out", required=True, help="table of the measured paths")
    parser.add_argument("--slack-out", help="the finder's slack table for the same gates, from the paths before")
    args = parser.parse_args()

    pins = read_table(args.table)
    before = read_paths(args.before)
    after = read_paths(args.after)
    lengths_before = routed_lengths(args.before_def)
    lengths_after = routed_lengths(args.after_def)
    cells = []
    for row in read_rows(args.assignment, ASSIGNMENT_COLUMNS):
        if row["kind"] != "DLY":
            continue
        cells.append(measure(row["gate"], row["spare"], float(row["distance_um"]), pins, before, after,
                             lengths_before, lengths_after))
    if len(cells) < 3:
        fail(f"{len(cells)} delay cells in {args.assignment}, too few to fit")

    # Fits
    # The finder sees its own distance, not the routed wire, so its slope is the one that it is given; the
    # slope over the routed wire is printed beside it as the physical figure.
    own, per_um = fit([(cell["detour"], cell["loss"]) for cell in cells])
    own_routed, per_routed_um = fit([(cell["wire"], cell["loss"]) for cell in cells])
    for cell in cells:
        cell["model"] = own + per_um * cell["detour"]
        cell["far_rate"] = (cell["loss"] - own) / cell["detour"] if cell["detour"] else math.nan

    columns = ["gate", "spare", "endpoint", "distance", "detour", "wire", "slack", "left", "loss", "model",
               "upstream", "driver", "wires", "cell", "check", "driver_cell", "driver_load", "cell_load",
               "cell_slew", "end_slew"]
    headings = ["gate", "spare", "endpoint", "finder_um", "detour_um", "added_wire_um", "slack_before_ps",
                "slack_after_ps", "loss_ps", "model_ps", "upstream_ps", "driver_ps", "wires_ps", "delay_cell_ps",
                "setup_check_ps", "driver_cell", "driver_load_ff", "cell_load_ff", "cell_input_slew_ps",
                "endpoint_slew_ps"]
    with open(args.out, "w") as handle:
        handle.write("\t".join(headings) + "\n")
        for cell in cells:
            handle.write("\t".join(f"{cell[key]:.2f}" if isinstance(cell[key], float) else cell[key]
                                   for key in columns) + "\n")

    print(f"{'gate':8} {'spare':18} {'finder':>6} {'wire':>6} {'loss':>6} {'model':>6} {'driver':>6} "
          f"{'wires':>6} {'cell':>6} {'check':>6}  driver cell")
    for cell in cells:
        print(f"{cell['gate']:8} {cell['spare']:18} {cell['distance']:6.1f} {cell['wire']:6.1f} {cell['loss']:6.1f} "
              f"{cell['model']:6.1f} {cell['driver']:6.1f} {cell['wires']:6.1f} {cell['cell']:6.1f} "
              f"{cell['check']:6.1f}  {cell['driver_cell']}")

    far = [cell for cell in cells if cell["distance"] >= args.far_um]
    worst = max(cells, key=lambda cell: cell["loss"] - cell["model"])
    print(f"{SCRIPT}: {len(cells)} delay cells; setup lost = {own:.1f} ps + {per_um:.3f} ps per um of detour "
          f"(twice the finder's distance)")
    print(f"{SCRIPT}: over the added routed wire: {own_routed:.1f} ps + {per_routed_um:.3f} ps per um")
    if far:
        rates = [cell["far_rate"] for cell in far]
        print(f"{SCRIPT}: {len(far)} cells at {args.far_um:g} um or more: {min(rates):.2f} to {max(rates):.2f} ps "
              f"per um of detour above the {own:.1f} ps, median {statistics.median(rates):.2f}")
    print(f"{SCRIPT}: largest loss above the fit {worst['loss'] - worst['model']:+.1f} ps at {worst['gate']} "
          f"({worst['endpoint']})")

    if args.slack_out:
        with open(args.slack_out, "w") as handle:
            handle.write("gate\tslack_ps\tdelay_ps\n")
            for cell in cells:
                handle.write(f"{cell['gate']}\t{cell['slack']:.1f}\t{own:.1f}\n")


if __name__ == "__main__":
    main()
