#!/usr/bin/env python3
"""Show that the hand-off view check fails on bad views

Copies a revision's views into a scratch folder, puts three faults into the
copy and runs scripts/check_views.py on it against the same database:

* the LEF gets a met1 obstruction inside the notch;
* the pin order moves the observation pins to the opposite horizontal edge
  (north to south for rev A, south to north for rev B), each row consistent
  in itself, so that only the comparison with the database can see it;
* the functional SDC view puts 1 ns more on the observation inputs' maximum
  input delay.

Passes only if the check fails and reports each of the three faults.
"""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

EXPECTED = {
    "LEF obstruction in the notch": r"^check-views: FAIL: LEF met1: obstruction .* reaches into the notch",
    "observation pins on the wrong edge": r"^check-views: FAIL: pin order: obs_\S+ at .* database ",
    "observation budget of the SDC view": r"^check-views: FAIL: SDC view of \S+ times \d+ port slacks otherwise",
}


def main():
    parser = argparse.ArgumentParser()
    for name in ("database", "views", "design", "corners", "modes", "mode-sdcs", "work"):
        parser.add_argument(f"--{name}", required=True)
    arguments = parser.parse_args()
    design = arguments.design
    work = arguments.work
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(arguments.views, work)

    # LEF: one met1 rectangle inside the notch, after the last OBS layer
    lef = os.path.join(work, f"{design}.lef")
    text = open(lef).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    width, height = float(size.group(1)), float(size.group(2))
    fault = f"    LAYER met1 ;\n      RECT {width - 20:.3f} {height - 20:.3f} {width - 10:.3f} {height - 10:.3f} ;\n"
    text, count = re.subn(r"(^  OBS\n)", r"\g<1>" + fault, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("faults: the LEF has no OBS section to put the fault in")
    open(lef, "w").write(text)

    # Pin order: the observation pins on the other horizontal edge
    pins = os.path.join(work, f"{design}_pins.csv")
    with open(pins) as file:
        rows = list(csv.DictReader(file))
    fields = list(rows[0].keys())
    moved = 0
    for row in rows:
        if row["pin"].startswith("obs_"):
            if row["edge"] == "north":
                row["edge"], row["y_um"] = "south", "0.000"
            elif row["edge"] == "south":
                row["edge"], row["y_um"] = "north", f"{height:.3f}"
            else:
                sys.exit(f"faults: {row['pin']} is on the {row['edge']} edge, not a horizontal one")
            moved += 1
    if moved == 0:
        sys.exit("faults: no observation pins in the pin order")
    order = ["west", "south", "east", "notch_horizontal", "notch_vertical", "north"]
    rewritten = []
    for edge in order:
        axis = "x_um" if edge in ("south", "north", "notch_horizontal") else "y_um"
        edge_rows = sorted((row for row in rows if row["edge"] == edge), key=lambda row: float(row[axis]))
        for index, row in enumerate(edge_rows):
            row["index"] = str(index)
            rewritten.append(row)
    with open(pins, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rewritten)

    # SDC view of the functional mode: 1 ns more maximum input delay on the observation inputs
    functional = arguments.modes.split()[0]
    sdc = os.path.join(work, f"{design}_{functional}.sdc")
    changed = 0
    lines = []
    for line in open(sdc):
        found = re.match(r"^(set_input_delay\s+)(\S+)(\s.*-max\b.*\bobs_.*)$", line.rstrip("\n"))
        if found:
            line = f"{found.group(1)}{float(found.group(2)) + 1.0:.4f}{found.group(3)}\n"
            changed += 1
        lines.append(line)
    if changed == 0:
        sys.exit(f"faults: no maximum input delay on an observation input in {sdc}")
    open(sdc, "w").writelines(lines)
    print(f"faults: LEF obstruction in the notch, {moved} observation pins moved, {changed} input delays changed")

    # Run the check on the faulty copy
    log = os.path.join(work, "check_views.log")
    result = subprocess.run([sys.executable, "scripts/check_views.py", "--database", arguments.database,
                             "--views", work, "--design", design, "--corners", arguments.corners,
                             "--modes", arguments.modes, "--mode-sdcs", arguments.mode_sdcs, "--log", log],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    open(os.path.join(work, "check_views.out"), "w").write(output)
    missed = [name for name, pattern in EXPECTED.items() if not re.search(pattern, output, re.M)]
    for name, pattern in EXPECTED.items():
        first = re.search(pattern + ".*$", output, re.M)
        print(f"faults: {name}: {first.group(0) if first else 'NOT REPORTED'}")
    if result.returncode == 0 or "check-views: FAIL" not in output:
        print("check-views-faults: FAIL (the view check passed the faulty views)")
        return 1
    if missed:
        print(f"check-views-faults: FAIL (not reported: {', '.join(missed)})")
        return 1
    print("check-views-faults: PASS (the view check failed and reported each fault)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
