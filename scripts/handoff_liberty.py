# ----------------------------------------------------------------------------
# handoff_liberty.py  Supply pins, checks and summary of the timing models
# ----------------------------------------------------------------------------

import csv
import os
import re
import sys

design = "amf_chip"
modes = ["func", "shift"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
clocks = ["clk", "adc_clk", "ring_clk"]
board_load_pf = 5.0

# Pad ring supply of each corner, from the kit's I/O library corners
io_volts = {"slow_1p08V_125C": 3.0, "typ_1p20V_25C": 3.3, "fast_1p32V_m40C": 3.6}
supplies = {
    "VDD":   ("primary_power",  "core"),
    "VSS":   ("primary_ground", "ground"),
    "IOVDD": ("primary_power",  "io"),
    "IOVSS": ("primary_ground", "ground"),
}

# Inputs that the mode holds by case analysis have no arcs.
held = {"func": {"test_mode", "scan_en"}, "shift": {"test_mode", "scan_en", "rst_n"}}

# Port timing of the functional mode: pin, clock, arcs
bus_timing = [
    (r"adc_data\[\d+\]", "adc_clk", {"setup_rising", "hold_rising"}),
    (r"vid_data\[\d+\]|vid_valid", "clk", {"rising_edge"}),
    (r"vid_clk", "clk", {"falling_edge"}),
    (r"ring_sel|ring_di", "ring_clk", {"setup_rising", "hold_rising"}),
    (r"ring_do", "ring_clk", {"rising_edge"}),
]

delay_types = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}

if len(sys.argv) != 3:
    sys.exit("usage: handoff_liberty.py VIEW_DIR SUMMARY")
view_dir, summary_path = sys.argv[1:]

errors = []


def check(passed, message):
    if not passed:
        print(f"handoff: ERROR {message}")
        errors.append(message)


# ============================================================================
# Supply pins
# ============================================================================

# write_timing_model gives the supplies as plain inputs and leaves the
# semicolon off the area. Supplies become pg_pin groups on voltage_map names.
def add_supplies(text, corner):
    text, count = re.subn(r"^(\s*area\s*:\s*[0-9.]+)\s*$", r"\1;", text, flags=re.M)
    if count != 1:
        raise ValueError(f"{count} area lines")
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, flags=re.M)
    if not nominal:
        raise ValueError("no nom_voltage")
    volts = {"core": float(nominal.group(1)), "io": io_volts[corner], "ground": 0.0}
    maps = "".join(f"  voltage_map ({name}, {volts[kind]:.2f});\n" for name, (_, kind) in supplies.items())
    text = text[:nominal.end()] + "\n" + maps + text[nominal.end():]
    for name, (pg_type, _) in supplies.items():
        pattern = (r'^(\s*)pin\("' + name + r'"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}')
        text, count = re.subn(pattern, r'\1pg_pin("' + name + r'") {\n\1  voltage_name : ' + name +
                              r';\n\1  pg_type : ' + pg_type + r';\n\1}', text, flags=re.M)
        if count != 1:
            raise ValueError(f"supply pin {name} found {count} times")
    return text


# ============================================================================
# Reading
# ============================================================================

# The models are written one statement to a line, which is all this reads.
def parse(text):
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        simple = re.match(r"(\w+)\s*:\s*(.*?)\s*;$", line)
        complex_value = re.match(r"(\w+)\s*\((.*)\)\s*;$", line)
        if group:
            node = {"kind": group.group(1), "name": group.group(2), "attributes": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif line == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"line {number}: unbalanced brace")
        elif simple:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_value:
            stack[-1]["attributes"][complex_value.group(1)] = complex_value.group(2)
        else:
            raise ValueError(f"line {number}: cannot read '{line}'")
    if len(stack) != 1:
        raise ValueError("unclosed group at the end")
    return root


def numbers(node):
    return [float(value) for value in node["attributes"]["values"].strip('"').replace('"', "").split(",")]


def table_at(node, load):
    values = numbers(node)
    if len(values) == 1:
        return values[0]
    index = [float(value) for value in node["attributes"]["index_1"].strip('"').split(",")]
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (load - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])


def read_model(path, corner):
    with open(path) as model_file:
        text = model_file.read()
    if "pg_pin(" not in text:
        text = add_supplies(text, corner)
        with open(path, "w") as model_file:
            model_file.write(text)
    library = parse(text)["children"]
    if len(library) != 1 or library[0]["kind"] != "library":
        raise ValueError("no single library group")
    return library[0]


def pins_of(cell):
    for node in cell["children"]:
        if node["kind"] == "pin":
            yield node
        elif node["kind"] == "bus":
            yield from (child for child in node["children"] if child["kind"] == "pin")


def arcs_of(cell):
    arcs = []
    for pin in pins_of(cell):
        for timing in (child for child in pin["children"] if child["kind"] == "timing"):
            attributes = timing["attributes"]
            tables = {child["kind"]: child for child in timing["children"]}
            arcs.append((pin["name"], attributes.get("related_pin", ""), attributes["timing_type"],
                         attributes.get("timing_sense", ""), tables))
    return arcs


# ============================================================================
# Models
# ============================================================================

with open(os.path.join(view_dir, "pads.csv")) as pads_file:
    pad_names = {row["name"] for row in csv.DictReader(pads_file)}
signals = pad_names - set(supplies)
check(set(supplies) <= pad_names, f"pads.csv lacks supplies {sorted(set(supplies) - pad_names)}")

models = {}
for mode in modes:
    for corner in corners:
        name = f"{design}_{mode}_{corner}"
        path = os.path.join(view_dir, "liberty", f"{name}.lib")
        if not os.path.isfile(path):
            check(False, f"{path} is missing")
            continue
        try:
            library = read_model(path, corner)
        except (ValueError, KeyError) as error:
            check(False, f"{path}: {error}")
            continue
        check(library["name"] == name, f"{path}: library is named {library['name']}")
        cells = [node for node in library["children"] if node["kind"] == "cell"]
        if len(cells) != 1 or cells[0]["name"] != design:
            check(False, f"{path}: no single cell {design}")
            continue
        models[(mode, corner)] = cells[0]

rows = []
for (mode, corner), cell in models.items():
    label = f"{mode} {corner}"
    pins = {pin["name"]: pin for pin in pins_of(cell)}
    pg_pins = {node["name"] for node in cell["children"] if node["kind"] == "pg_pin"}
    arcs = arcs_of(cell)

    check(set(pins) == signals, f"{label}: pins differ from pads.csv by {sorted(set(pins) ^ signals)}")
    check(pg_pins == set(supplies), f"{label}: supply pins {sorted(pg_pins)}")

    for clock in clocks:
        check(pins.get(clock, {}).get("attributes", {}).get("clock") == "true", f"{label}: {clock} is not a clock pin")
        types = {arc[2] for arc in arcs if arc[0] == clock}
        check({"min_clock_tree_path", "max_clock_tree_path"} <= types, f"{label}: {clock} has no insertion delay")

    for name, pin in pins.items():
        types = {arc[2] for arc in arcs if arc[0] == name}
        if name in clocks or name in held[mode]:
            continue
        if pin["attributes"]["direction"] == "output":
            check(types & {"rising_edge", "falling_edge", "combinational"}, f"{label}: output {name} has no arc")
        else:
            check("setup_rising" in types or "setup_falling" in types, f"{label}: input {name} has no setup arc")

    if mode == "func":
        for pattern, clock, wanted in bus_timing:
            matched = [name for name in pins if re.fullmatch(pattern, name)]
            check(matched, f"{label}: no pin matches {pattern}")
            for name in matched:
                types = {arc[2] for arc in arcs if arc[0] == name and arc[1] == clock}
                check(wanted <= types, f"{label}: {name} lacks {sorted(wanted - types)} against {clock}")

    def worst(pattern, clock, timing_type, load=board_load_pf):
        values = [table_at(table, load) for pin, related, kind, _, tables in arcs
                  if re.fullmatch(pattern, pin) and related == clock and kind == timing_type
                  for table_name, table in tables.items()
                  if table_name in {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}]
        return max(values) if values else float("nan")

    insertion = [table_at(table, 0) for pin, _, kind, _, tables in arcs if pin == "clk" and kind == "max_clock_tree_path"
                 for table in tables.values()]
    counts = {kind: sum(1 for arc in arcs if arc[2].startswith(kind)) for kind in ("setup", "hold")}
    edges = sum(1 for arc in arcs if arc[2] in {"rising_edge", "falling_edge", "combinational"})
    rows.append((mode, corner, len(pins), len(pg_pins), counts["setup"], counts["hold"], edges,
                 max(insertion) if insertion else float("nan"),
                 worst(r"adc_data\[\d+\]", "adc_clk", "setup_rising"),
                 worst(r"adc_data\[\d+\]", "adc_clk", "hold_rising"),
                 worst(r"vid_data\[\d+\]|vid_valid", "clk", "rising_edge"),
                 worst("vid_clk", "clk", "falling_edge"),
                 worst("ring_do", "ring_clk", "rising_edge")))

# ============================================================================
# Corners against each other
# ============================================================================

# Every delay of the fast model must be below the typical one, and that below
# the slow one, arc by arc and table entry by table entry.
compared = 0
for mode in modes:
    if not all((mode, corner) in models for corner in corners):
        continue
    tables = {}
    for corner in corners:
        seen = {}
        for pin, related, kind, sense, arc_tables in arcs_of(models[(mode, corner)]):
            if kind not in delay_types:
                continue
            for table_name in ("cell_rise", "cell_fall"):
                if table_name in arc_tables:
                    key = (pin, related, kind, sense, table_name)
                    seen[key] = seen.get(key, 0) + 1
                    tables.setdefault(key + (seen[key],), {})[corner] = numbers(arc_tables[table_name])
    for key, by_corner in sorted(tables.items()):
        label = f"{mode} {key[0]} from {key[1] or 'its clock tree'} {key[2]} {key[4]}"
        if len(by_corner) != len(corners):
            check(False, f"{label} is missing at {sorted(set(corners) - set(by_corner))}")
            continue
        slow, typical, fast = (by_corner[corner] for corner in corners)
        ordered = all(f < t < s for f, t, s in zip(fast, typical, slow)) and len(slow) == len(fast) == len(typical)
        check(ordered, f"{label}: fast {fast} typical {typical} slow {slow} not in order")
        compared += 1
check(compared > 0, "no delay table compared between corners")

# ============================================================================
# Summary
# ============================================================================

with open(summary_path, "w") as summary:
    summary.write(f"# generated by scripts/handoff_liberty.py (make handoff), delays in ns at {board_load_pf:.0f} pF\n")
    summary.write(f"{'mode':<6} {'corner':<16} {'pins':>4} {'pg':>2} {'setup':>5} {'hold':>4} {'delay':>5} "
                  f"{'clk_insertion':>13} {'adc_setup':>9} {'adc_hold':>8} {'clk_to_video':>12} "
                  f"{'clk_to_vid_clk':>14} {'ring_to_do':>10}\n")
    for row in rows:
        summary.write(f"{row[0]:<6} {row[1]:<16} {row[2]:>4} {row[3]:>2} {row[4]:>5} {row[5]:>4} {row[6]:>5} "
                      f"{row[7]:>13.3f} {row[8]:>9.3f} {row[9]:>8.3f} {row[10]:>12.3f} {row[11]:>14.3f} {row[12]:>10.3f}\n")

print(f"handoff: {len(models)} timing models, {compared} delay tables compared between corners"
      + (f", {len(errors)} errors" if errors else ""))
sys.exit(1 if errors else 0)
