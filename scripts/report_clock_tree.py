import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SCRIPT = "report_clock_tree"
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
LIBERTY = [
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
]
PORT_GROUPS = [
    ("ray", ["ray_*"]),
    ("brick", ["brick_*"]),
    ("sample", ["smp_*"]),
    ("AHB", ["hsel", "hwrite", "hready", "haddr*", "htrans*", "hsize*", "hburst*", "hprot*", "hwdata*",
             "hrdata*", "hreadyout", "hresp", "irq"]),
    ("scan", ["scan_in*", "scan_out*"]),
]

# Arrivals at the clock pins of every register of one clock, as "pin late early".
# all_registers takes an unknown clock for every clock, so that is caught first.
ARRIVALS = """
if { [llength [get_clocks -quiet %(clock)s]] == 0 } {
  return "missing"
}
set lines {}
foreach pin [all_registers -clock %(clock)s -clock_pins] {
  lappend lines "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
join $lines "\\n"
"""

# The port count of one group, then the registers behind its ports.
PORT_REGISTERS = """
set ports [get_ports -quiet {%(patterns)s}]
set names {}
if { [llength $ports] > 0 } {
  set inputs [all_inputs]
  set in_ports {}
  set out_ports {}
  foreach port $ports {
    if { [lsearch -exact $inputs $port] >= 0 } { lappend in_ports $port } else { lappend out_ports $port }
  }
  if { [llength $in_ports] > 0 } {
    foreach pin [get_fanout -from $in_ports -endpoints_only -flat] {
      if { [get_property $pin direction] eq "input" } {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  if { [llength $out_ports] > 0 } {
    foreach pin [get_fanin -to $out_ports -startpoints_only -flat] {
      if { [get_property $pin direction] eq "input" } {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
}
join [concat [llength $ports] [lsort -unique $names]] "\\n"
"""


def tcl(design, script):
    """Runs Tcl in the session. evalTclString hands back an error as its result
    text, so each script runs under catch and an error fails here."""
    wrapped = ("set tcl_code [catch {\n" + script + "\n} tcl_result]\n"
               "if { $tcl_code == 1 } { set tcl_result \"TCL ERROR: $tcl_result\" } else { set tcl_result }")
    result = design.evalTclString(wrapped)
    if result.startswith("TCL ERROR: "):
        layout_db.fail(SCRIPT, f"{script.strip().splitlines()[0]}: {result[len('TCL ERROR: '):]}")
    return result


def measure_corner(args):
    """Loads one corner alone, as sign-off does, and prints its arrivals as JSON."""
    design, block = layout_db.load_design(SCRIPT, args)
    tag = CORNERS[args.corner]
    files = [args.platform / "lib/NLDM" / name.format(vt=vt, corner=tag)
             for vt in ("LVT", "RVT", "SLVT") for name in LIBERTY] + list(args.lib)
    spef = dict(item.split("=", 1) for item in args.spef).get(args.corner)
    for path in files + [args.sdc] + ([spef] if spef else []):
        if not Path(path).is_file():
            layout_db.fail(SCRIPT, f"no file at {path}")
    def run(script):
        return tcl(design, script)

    for path in files:
        run(f"read_liberty {path}")
    run(f"read_sdc {args.sdc}")
    run(f"source {args.platform / 'setRC.tcl'}")
    if spef:
        run(f"read_spef {spef}")
    else:
        run("estimate_parasitics -placement")
    run("set_propagated_clock [all_clocks]")

    result = {"corner": args.corner, "parasitics": spef or "placement estimate", "clocks": {}, "ports": {}}
    for clock in args.clocks:
        rows = []
        text = run(ARRIVALS % {"clock": clock})
        if text == "missing":
            layout_db.fail(SCRIPT, f"{args.sdc} defines no clock {clock}")
        for line in text.splitlines():
            pin, late, early = line.rsplit(" ", 2)
            rows.append((pin, float(late), float(early)))
        result["clocks"][clock] = rows
    for group, patterns in PORT_GROUPS:
        count, *names = run(PORT_REGISTERS % {"patterns": " ".join(patterns)}).splitlines()
        result["ports"][group] = {"ports": int(count), "registers": names}
    print("CLOCK_TREE " + json.dumps(result), flush=True)


def summarize(result, limit):
    failures = []
    corner = result["corner"]
    print(f"\ncorner {corner} ({result['parasitics']})")
    print(f"  {'clock':6} {'registers':>9} {'insertion ps':>13} {'min':>8} {'max':>8} {'skew ps':>8}")
    means = {}
    arrivals = {}
    for clock, rows in result["clocks"].items():
        if not rows:
            failures.append(f"{corner}: clock {clock} reaches no register")
            continue
        late = [row[1] for row in rows]
        mean = sum(late) / len(late)
        means[clock] = mean
        for pin, value, _ in rows:
            arrivals[pin.rsplit("/", 1)[0]] = (clock, value)
        print(f"  {clock:6} {len(rows):9d} {mean:13.1f} {min(late):8.1f} {max(late):8.1f} {max(late) - min(late):8.1f}")
    print(f"  {'ports':6} {'registers':>9} {'clock':>13} {'worst offset ps':>17}  register")
    for group, found in result["ports"].items():
        timed = [(name, *arrivals[name]) for name in found["registers"] if name in arrivals]
        if not timed:
            print(f"  {group:6} {0:9d}")
            if found["ports"]:
                failures.append(f"{corner}: the {found['ports']} {group} ports reach no clocked register")
            continue
        name, clock, value = max(timed, key=lambda row: abs(row[2] - means[row[1]]))
        offset = value - means[clock]
        clocks = "/".join(sorted({row[1] for row in timed}))
        print(f"  {group:6} {len(timed):9d} {clocks:>13} {offset:17.1f}  {name}")
        if abs(offset) > limit:
            failures.append(f"{corner}: {group} register {name} sits {offset:.1f} ps from the mean arrival of {clock}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    layout_db.add_design_arguments(parser)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--lib", nargs="*", default=[], type=Path, help="macro Liberty, read at every corner")
    parser.add_argument("--spef", nargs="*", default=[], help="CORNER=FILE; without one, placement estimates")
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--corner", choices=sorted(CORNERS), help=argparse.SUPPRESS)
    parser.add_argument("--clocks", nargs="*", default=["clk", "hclk"])
    parser.add_argument("--max-offset-ps", type=float, default=30.0)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_PYTHON_EXE", "openroad"))
    args = parser.parse_args()

    if args.corner:
        measure_corner(args)
        return

    # A second corner in the same session would mix its latencies into the
    # first, so each corner runs in a session of its own.
    failures = []
    for corner in args.corners:
        command = [args.openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--corner", corner] + sys.argv[1:]
        child = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in child.stdout.splitlines() if line.startswith("CLOCK_TREE ")]
        if child.returncode != 0 or len(lines) != 1:
            print(child.stdout[-3000:])
            layout_db.fail(SCRIPT, f"the {corner} corner ended with exit {child.returncode}")
        failures += summarize(json.loads(lines[0][len("CLOCK_TREE "):]), args.max_offset_ps)
    print()
    for failure in failures:
        print(f"{SCRIPT}: {failure}")
    if failures:
        layout_db.fail(SCRIPT, f"{len(failures)} findings")
    print(f"{SCRIPT}: every port register within {args.max_offset_ps} ps of its clock's mean arrival")


if __name__ == "__main__":
    main()
