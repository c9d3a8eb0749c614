import os
import sys
from pathlib import Path

from openroad import Design, Tech

PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_256x32.lef",
    "lef/fakeregfile_128x64.lef",
]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# The database lives only as long as its Tech object, so each one is kept here.
_sessions = []


def default_platform():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def add_design_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", type=Path, help="layout as DEF, read with the platform's LEF")
    source.add_argument("--odb", type=Path, help="database written by OpenROAD itself")
    parser.add_argument("--lef", nargs="*", default=[], type=Path, help="LEF beyond the platform's")
    parser.add_argument("--platform", type=Path, default=default_platform())


def fail(script, message):
    print(f"{script}: FAIL: {message}", flush=True)
    sys.exit(1)


def load_design(script, args, tech=None):
    """Returns the design and its block. A missing file or an empty block fails."""
    tech = tech or Tech()
    _sessions.append(tech)
    if args.odb:
        if not args.odb.is_file():
            fail(script, f"no database at {args.odb}")
        design = Design(tech)
        design.readDb(str(args.odb))
    else:
        lefs = [args.platform / lef for lef in PLATFORM_LEFS] + list(args.lef)
        for lef in lefs + [args.def_file]:
            if not Path(lef).is_file():
                fail(script, f"no file at {lef}")
        for lef in lefs:
            tech.readLef(str(lef))
        design = Design(tech)
        design.readDef(str(args.def_file))
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        fail(script, "the layout holds no instances")
    return design, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical_only(master):
    return master.getName().startswith(PHYSICAL_ONLY)


def is_standard_cell(master):
    return master.getType() == "CORE" or master.getType().startswith("CORE_")
