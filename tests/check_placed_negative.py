#!/usr/bin/env python3
"""Each check of the placed design must fail on a design or constraints made wrong on purpose."""
import argparse
import os
import shlex
import subprocess
import sys

CHECK = "flow/check_placed.tcl"
FUNC_SDC = "constraints/hma_chan_func.sdc"

# Layout edits on a copy of the placed database. The north strip's east bank is moved half a
# site, onto its neighbour and two rows past the core's edge, and one cell loses its supply.
EDIT_SCRIPT = """
read_db {db}
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {{}}
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{ lappend macros $inst }}
}}
set macros [lsort -command {{apply {{{{a b}} {{
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {{$ay != $by ? $by - $ay : $ax - $bx}}
}}}}}} $macros]
set west [lindex $macros 0]
set east [lindex $macros 1]
lassign [$east getLocation] x y
set status [$east getPlacementStatus]
$east setPlacementStatus PLACED

$east setLocation [expr {{$x + $site_width / 2}}] $y
write_db {out}/off_grid.odb

# 40 sites (19.2 um) is well beyond the gap between the two macros of a strip
$east setLocation [expr {{$x - 40 * $site_width}}] $y
write_db {out}/overlap.odb

$east setLocation $x [expr {{$y + 2 * $row_height}}]
write_db {out}/outside.odb

$east setLocation $x $y
$east setPlacementStatus $status
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} continue
  set iterm [$inst findITerm VDD]
  if {{$iterm ne "NULL"}} {{
    puts "disconnected [$inst getName]/VDD"
    $iterm disconnect
    break
  }}
}}
write_db {out}/unpowered.odb
"""

# Constraints that name what the design does not have
UNMATCHED_SDC = """
set_false_path -to [get_ports no_such_port]
set_multicycle_path 2 -setup -through [get_pins no_such_cell/Y]
set_dont_touch [get_cells no_such_instance]
"""


def run_check(layout, db, sdc, out):
    environment = dict(os.environ, FLOW_DESIGN="hma_chan", FLOW_OUT=out, FLOW_DB=db, FLOW_SDC=sdc,
                       THREADS=os.environ.get("THREADS", "4"))
    result = subprocess.run(layout + [CHECK], env=environment, capture_output=True, text=True,
                            stdin=subprocess.DEVNULL)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the layout tool's command line")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--out", required=True, help="folder for the edited inputs and logs")
    args = parser.parse_args()
    layout = shlex.split(args.layout)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Edited databases
    edit_path = os.path.join(out, "edit.tcl")
    with open(edit_path, "w") as handle:
        handle.write(EDIT_SCRIPT.format(db=os.path.abspath(args.db), out=out))
    edit = subprocess.run(layout + [edit_path], capture_output=True, text=True, stdin=subprocess.DEVNULL)
    with open(os.path.join(out, "edit.log"), "w") as handle:
        handle.write(edit.stdout + edit.stderr)
    if edit.returncode != 0:
        print(f"FAIL editing the placed database (exit {edit.returncode}), see {out}/edit.log")
        sys.exit(1)

    # Edited constraints
    with open(FUNC_SDC) as handle:
        func = handle.read()
    unmatched_sdc = os.path.join(out, "unmatched.sdc")
    with open(unmatched_sdc, "w") as handle:
        handle.write(func + UNMATCHED_SDC)
    open_outputs_sdc = os.path.join(out, "open_outputs.sdc")
    with open(open_outputs_sdc, "w") as handle:
        handle.write("".join(line for line in func.splitlines(keepends=True)
                             if not line.startswith("set_output_delay")))

    # Case, database, constraints and what the check must print
    db = os.path.abspath(args.db)
    cases = [
        ("unmatched port", db, unmatched_sdc, "FAIL constraints", "'no_such_port' not found"),
        ("unmatched pin", db, unmatched_sdc, "FAIL constraints", "'no_such_cell/Y' not found"),
        ("unmatched cell", db, unmatched_sdc, "FAIL constraints", "'no_such_instance' not found"),
        ("unconstrained outputs", db, open_outputs_sdc, "FAIL every endpoint constrained", "unconstrained endpoints"),
        ("macro off grid", f"{out}/off_grid.odb", FUNC_SDC, "FAIL macros legal", "off the site and row grid"),
        ("macros overlapping", f"{out}/overlap.odb", FUNC_SDC, "FAIL macros legal", "overlaps"),
        ("macro outside the core", f"{out}/outside.odb", FUNC_SDC, "FAIL macros legal", "outside the core"),
        ("cell without supply", f"{out}/unpowered.odb", FUNC_SDC, "FAIL supply pins connected", "/VDD is unconnected"),
    ]
    results = {}
    failures = []
    for name, case_db, sdc, verdict, detail in cases:
        key = (case_db, sdc)
        if key not in results:
            results[key] = run_check(layout, case_db, sdc, out)
            log_name = os.path.basename(case_db).replace(".odb", "") + "_" + os.path.basename(sdc) + ".log"
            with open(os.path.join(out, log_name), "w") as handle:
                handle.write(results[key][1])
        code, text = results[key]
        if code == 1 and verdict in text and detail in text:
            print(f"PASS {name}: the check failed")
        else:
            failures.append(name)
            print(f"FAIL {name}: the check gave exit {code} without '{verdict}' and '{detail}'")

    print("negative tests of the placed checks:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


main()
