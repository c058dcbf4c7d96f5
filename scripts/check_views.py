#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import csv
import filecmp
import hashlib
import os
import re
import subprocess
import sys

ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
EDGES = ["west", "south", "east", "notch_horizontal", "notch_vertical", "north"]
HORIZONTAL_EDGES = {"south", "north", "notch_horizontal"}
FIGURE_LOAD_PF = 0.020
BOUNDARY_LAYER = "235/4"

failures = []


def fail(message):
    failures.append(message)
    print(f"check-views: FAIL: {message}", flush=True)


def note(message):
    print(f"check-views: {message}", flush=True)


def run_tool(command, environment, log, label):
    note(f"running {label}")
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
    with open(log, "a") as file:
        file.write(f"==== {label}\n{result.stdout}{result.stderr}")
    warnings = [line for line in result.stdout.splitlines() if re.match(r"\[(WARNING|ERROR)", line)]
    if result.returncode != 0:
        fail(f"{label} stopped with status {result.returncode}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")
    for line in warnings[:5]:
        fail(f"{label}: {line}")
    return result.stdout


# Liberty reader, enough for the groups and attributes of a timing model
def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position].strip('"')
                    position += 1
                position += 1
                node["attributes"][name] = value
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: cannot read near token {position} ({name})")
        return node

    return group()["groups"][0]


def liberty_pins(cell):
    pins = {}
    for child in cell["groups"]:
        if child["type"] == "pin":
            pins[child["arguments"][0]] = child
        elif child["type"] == "bus":
            pins.update(liberty_pins(child))
    return pins


def table_values(group):
    values = group["attributes"]["values"][0]
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def at_load(group, load):
    indices = [float(value) for value in group["attributes"]["index_1"][0][0].replace(" ", "").split(",")]
    values = table_values(group)
    for index in range(len(indices) - 1):
        if indices[index] <= load <= indices[index + 1]:
            weight = (load - indices[index]) / (indices[index + 1] - indices[index])
            return values[index] + weight * (values[index + 1] - values[index])
    raise ValueError("load outside the table")


def clock_to_output(pin):
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type") == "rising_edge":
            delays = [at_load(table, FIGURE_LOAD_PF) for table in timing["groups"] if table["type"] in ("cell_rise", "cell_fall")]
            return max(delays) if delays else None
    return None


def constraint(pin, kind):
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type") == kind:
            values = [max(table_values(table)) for table in timing["groups"] if table["type"].endswith("_constraint")]
            return max(values) if values else None
    return None


# Area covered by a set of rectangles
def union_area(rectangles):
    xs = sorted({x for r in rectangles for x in (r[0], r[2])})
    ys = sorted({y for r in rectangles for y in (r[1], r[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rectangles):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def parse_lef(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\n", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    pins = dict(re.findall(r"^  PIN (\S+)\n\s+DIRECTION (\S+) ;", body, re.M))
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            obstructions.setdefault(layer, [])
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found:
            obstructions[layer].append(tuple(float(value) for value in found.groups()))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def netlist_ports(path, design):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {design}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--mode-sdcs", required=True, help="each mode's own constraints, in the order of --modes")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    modes = arguments.modes.split()
    mode_sdcs = dict(zip(modes, arguments.mode_sdcs.split()))
    if len(mode_sdcs) != len(modes) or len(arguments.mode_sdcs.split()) != len(modes):
        fail(f"modes {modes} and their constraints {arguments.mode_sdcs.split()} do not pair")
    views = arguments.views
    design = arguments.design
    os.makedirs(os.path.dirname(arguments.log), exist_ok=True)
    open(arguments.log, "w").close()

    def view(suffix):
        path = os.path.join(views, design + suffix)
        if not os.path.isfile(path):
            fail(f"missing view {path}")
            return None
        return path

    openroad = ["openroad", "-exit", "-no_init", "-threads", os.environ.get("NUM_CORES", "2")]

    # Read each corner's SPEF on the final database, and time each mode's constraints at the first corner
    database_ports = {}
    database_places = {}
    outline = None
    sdc_slack = {}
    port_slack = {}
    # Each mode is timed twice at the first corner: with its SDC view, and
    # with its own constraints as the flow reads them on the built tree
    sessions = [(corner, None, None) for corner in corners] + \
        [(corners[0], mode, source) for mode in modes for source in ("view", "mode")]
    for corner, mode, source in sessions:
        spef = view(f"_{corner}.spef")
        sdc = view(f"_{mode}.sdc") if source == "view" else mode_sdcs.get(mode) if source == "mode" else None
        if spef is None or (mode and (sdc is None or not os.path.isfile(sdc))):
            if mode and source == "mode":
                fail(f"mode {mode}: its own constraints {sdc} are not there")
            continue
        environment = {"CHECK_DB": arguments.database, "CHECK_CORNER": corner, "CHECK_SPEF": spef}
        if source == "view":
            environment["CHECK_SDC"] = sdc
        elif source == "mode":
            environment["CHECK_MODE_SDC"] = os.path.abspath(sdc)
        label = f"database and SPEF, {corner}" + (f", mode {mode} ({source} constraints)" if mode else "")
        output = run_tool(openroad + ["scripts/check_views_database.tcl"], environment, arguments.log, label)
        if not re.search(rf"^spef {corner} unannotated 0$", output, re.M):
            fail(f"{label}: loaded nets without parasitics, or the count was not reported")
        slacks = {}
        for line in output.splitlines():
            found = re.match(r"^port (\S+) (\S+) (\S+)$", line)
            if found:
                database_ports[found.group(1)] = (found.group(2), found.group(3))
            found = re.match(r"^place (\S+) (\S+) (\S+) (\S+)$", line)
            if found:
                database_places.setdefault(found.group(1), set()).add(
                    (found.group(2), float(found.group(3)), float(found.group(4))))
            found = re.match(r"^outline (\S+) (\S+) (\S+) (\S+)$", line)
            if found:
                outline = tuple(float(value) for value in found.groups())
            found = re.match(r"^sdc setup (\S+) hold (\S+)$", line)
            if found and source == "view":
                sdc_slack[mode] = (corner, float(found.group(1)), float(found.group(2)))
            found = re.match(r"^slack (\S+) (\S+) (\S+)$", line)
            if found and mode:
                slacks[found.group(1)] = found.group(2, 3)
        if mode and (not slacks or (source == "view" and mode not in sdc_slack)):
            fail(f"{label}: the constraints were not timed")
        if mode:
            port_slack[(mode, source)] = slacks
    # An SDC view constrains each port as its mode's own constraints do:
    # every port's setup and hold slack agrees within 2 ps
    for mode in modes:
        view_slack = port_slack.get((mode, "view"))
        mode_slack = port_slack.get((mode, "mode"))
        if not view_slack or not mode_slack:
            continue
        differ = []
        for name in sorted(set(view_slack) | set(mode_slack)):
            for index, kind in enumerate(("setup", "hold")):
                a = view_slack.get(name, ("missing", "missing"))[index]
                b = mode_slack.get(name, ("missing", "missing"))[index]
                if a != b and ("none" in (a, b) or "missing" in (a, b) or abs(float(a) - float(b)) > 0.002):
                    differ.append(f"{name} {kind} {a} against {b}")
        if differ:
            fail(f"SDC view of {mode} times {len(differ)} port slacks otherwise than the mode's own constraints, first {differ[0]}")
        else:
            note(f"SDC view of {mode}: the slack of all {len(view_slack)} ports agrees with the mode's own constraints")
    if not database_ports or outline is None:
        fail("the database's ports and outline were not read")
        return finish()
    signal_ports = {name: value[0] for name, value in database_ports.items() if value[1] not in ("power", "ground")}
    note(f"database: {len(database_ports)} ports, {len(signal_ports)} of them signals")
    width, height, notch_x, notch_y = outline

    # Abstract: every port, the outline and the L-shaped obstructions
    lef = view(".lef")
    if lef:
        (size_x, size_y), lef_pins, obstructions = parse_lef(lef, design)
        if set(lef_pins) != set(database_ports):
            fail(f"LEF pins differ from the database: missing {sorted(set(database_ports) - set(lef_pins))[:5]}, extra {sorted(set(lef_pins) - set(database_ports))[:5]}")
        if abs(size_x - width) > 1e-3 or abs(size_y - height) > 1e-3:
            fail(f"LEF SIZE {size_x} x {size_y}, die {width} x {height}")
        l_area = width * height - (width - notch_x) * (height - notch_y)
        for layer, rectangles in obstructions.items():
            inside = [r for r in rectangles if r[2] > notch_x + 1e-6 and r[3] > notch_y + 1e-6]
            if inside:
                fail(f"LEF {layer}: obstruction {inside[0]} reaches into the notch")
        for layer in ROUTING_LAYERS:
            covered = union_area(obstructions.get(layer, []))
            if abs(covered - l_area) > 1e-3 * l_area:
                fail(f"LEF {layer}: obstructions cover {covered:.0f} um2 of the L's {l_area:.0f} um2")
        note(f"LEF: {len(lef_pins)} pins, obstructions on {len(obstructions)} layers, notch from ({notch_x}, {notch_y})")

    # Pin order: every signal port once, on the edge that it touches, in order
    pins_csv = view("_pins.csv")
    if pins_csv:
        with open(pins_csv) as file:
            rows = list(csv.DictReader(file))
        names = [row["pin"] for row in rows]
        if sorted(names) != sorted(signal_ports):
            fail(f"pin order lists {len(names)} pins ({len(set(names))} distinct) against {len(signal_ports)} signal ports")
        for edge in EDGES:
            edge_rows = [row for row in rows if row["edge"] == edge]
            axis = "x_um" if edge in HORIZONTAL_EDGES else "y_um"
            positions = [float(row[axis]) for row in edge_rows]
            if [int(row["index"]) for row in edge_rows] != list(range(len(edge_rows))) or positions != sorted(positions):
                fail(f"pin order: {edge} is not in order along the edge")
        lines = {"west": ("x_um", 0.0), "south": ("y_um", 0.0), "east": ("x_um", width), "north": ("y_um", height),
                 "notch_horizontal": ("y_um", notch_y), "notch_vertical": ("x_um", notch_x)}
        for row in rows:
            if row["edge"] not in lines:
                fail(f"pin order: {row['pin']} on unknown edge {row['edge']}")
                continue
            axis, value = lines[row["edge"]]
            if abs(float(row[axis]) - value) > 2.0 or row["layer"] not in ROUTING_LAYERS:
                fail(f"pin order: {row['pin']} at ({row['x_um']}, {row['y_um']}) on {row['layer']} is not on the {row['edge']} edge")
            if signal_ports.get(row["pin"]) not in (None, row["direction"]):
                fail(f"pin order: {row['pin']} is {row['direction']}, database {signal_ports[row['pin']]}")
            places = database_places.get(row["pin"], set())
            if not any(layer == row["layer"] and abs(x - float(row["x_um"])) < 0.01 and abs(y - float(row["y_um"])) < 0.01
                       for layer, x, y in places):
                fail(f"pin order: {row['pin']} at ({row['x_um']}, {row['y_um']}) on {row['layer']}, database {sorted(places)[:2]}")
        counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
        note("pin order: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    # Netlist: the block's ports
    netlist = view(".v")
    if netlist:
        ports = netlist_ports(netlist, design)
        if ports != signal_ports:
            fail(f"netlist ports differ from the database: {sorted(set(ports) ^ set(signal_ports))[:5]}")
        note(f"netlist: {len(ports)} ports")

    # GDS: the final layout as streamed, with nothing in the notch
    gds = view(".gds")
    source_gds = os.path.splitext(arguments.database)[0] + ".gds"
    if gds and not (os.path.isfile(source_gds) and filecmp.cmp(gds, source_gds, shallow=False)):
        fail(f"GDS view differs from {source_gds}")
    if gds:
        output = run_tool(["klayout", "-b", "-r", "scripts/check_views_gds.py", "-rd", f"gds={gds}",
                           "-rd", f"notch={notch_x} {notch_y} {width} {height}", "-rd", f"boundary={BOUNDARY_LAYER}"],
                          {}, arguments.log, "GDS in KLayout")
        top = re.search(r"^top (\S+) (\S+) (\S+) (\S+) (\S+)$", output, re.M)
        if not top or top.group(1) != design or \
                any(abs(float(value) - limit) > 1e-3 for value, limit in zip(top.groups()[1:], (0, 0, width, height))):
            fail(f"GDS top cell is not {design} over the die: {top.group(0) if top else 'none read'}")
        intruders = {}
        for layer, cell, name in re.findall(r"^notch (\S+) (\S+) (\S+) ", output, re.M):
            key = f"{layer} {name if name != '-' else cell}"
            intruders[key] = intruders.get(key, 0) + 1
        for key, count in sorted(intruders.items()):
            fail(f"GDS: {count} shapes on {key.split()[0]} ({key.split()[1]}) reach into the notch")
        note(f"GDS: top cell {design}, {sum(intruders.values())} shapes in the notch")

    # Liberty: a plain read in sta, every port, and a model of its own at each corner
    models = {}
    for corner in corners:
        liberty = view(f"_{corner}.lib")
        if liberty is None:
            continue
        output = run_tool(["sta", "-no_init", "-no_splash", "-exit", "scripts/check_views_liberty.tcl"],
                          {"CHECK_LIBERTY": liberty, "DESIGN_NAME": design}, arguments.log, f"Liberty in sta, {corner}")
        liberty_ports = dict(re.findall(r"^port (\S+) (\S+)$", output, re.M))
        expected = {name: value[0] for name, value in database_ports.items()}
        if not liberty_ports or set(liberty_ports) != set(expected):
            fail(f"Liberty {corner}: ports differ from the database: missing {sorted(set(expected) - set(liberty_ports))[:5]}, extra {sorted(set(liberty_ports) - set(expected))[:5]}")
        for name, direction in liberty_ports.items():
            if name in signal_ports and direction != signal_ports[name]:
                fail(f"Liberty {corner}: {name} is {direction}, database {signal_ports[name]}")
        if not re.search(rf"^library {re.escape(design)}_{corner}$", output, re.M):
            fail(f"Liberty {corner}: library is not named {design}_{corner}")
        library = parse_liberty(liberty)
        cell = next(group for group in library["groups"] if group["type"] == "cell")
        models[corner] = (hashlib.sha256(open(liberty, "rb").read()).hexdigest(), liberty_pins(cell))
        note(f"Liberty {corner}: {len(liberty_ports)} ports")

    if len({digest for digest, _ in models.values()}) != len(models):
        fail("two corners have the same Liberty file")

    # Figures, and the order of the corners
    figures = {}
    for corner, (_, pins) in models.items():
        outputs = {name: clock_to_output(pin) for name, pin in pins.items() if pin["attributes"].get("direction") == "output"}
        figures[corner] = {
            "outputs": {name: value for name, value in outputs.items() if value is not None},
            "dac_c2q": clock_to_output(pins["dac_tdata[0]"]) if "dac_tdata[0]" in pins else None,
            "tx_setup": constraint(pins["tx_tdata[0]"], "setup_rising") if "tx_tdata[0]" in pins else None,
            "tx_hold": constraint(pins["tx_tdata[0]"], "hold_rising") if "tx_tdata[0]" in pins else None,
        }
        if None in (figures[corner]["dac_c2q"], figures[corner]["tx_setup"], figures[corner]["tx_hold"]):
            fail(f"Liberty {corner}: no clock-to-output arc on dac_tdata[0] or no setup or hold on tx_tdata[0]")
            continue
        note(f"figure {corner}: dac_tdata[0] clock-to-output {figures[corner]['dac_c2q']:.3f} ns at {FIGURE_LOAD_PF * 1000:.0f} fF,"
             f" tx_tdata[0] setup {figures[corner]['tx_setup']:.3f} ns, hold {figures[corner]['tx_hold']:.3f} ns")
    if "slow" in figures and "fast" in figures:
        slow = figures["slow"]["outputs"]
        fast = figures["fast"]["outputs"]
        if not slow or set(slow) != set(fast):
            fail("slow and fast models time different outputs")
        not_faster = [name for name in slow if name in fast and fast[name] >= slow[name]]
        if not_faster:
            fail(f"{len(not_faster)} outputs are not faster at the fast corner than at the slow one, first {not_faster[0]}")
        else:
            note(f"every one of {len(slow)} timed outputs is faster at the fast corner")
    else:
        fail("the slow and fast models are not both there to compare")
    for name, (corner, setup, hold) in sorted(sdc_slack.items()):
        note(f"figure {design}_{name}.sdc on the {corner} SPEF: setup wns {setup:.3f} ns, hold wns {hold:.3f} ns")
    return finish()


def finish():
    if failures:
        print(f"check-views: FAIL ({len(failures)} faults)")
        return 1
    print("check-views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
