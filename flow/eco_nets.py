# ----------------------------------------------------------------------------
# eco_nets.py  Nets whose pins or wires differ from the base
# ----------------------------------------------------------------------------

import re
import sys

base_def = sys.argv[1]
eco_def  = sys.argv[2]
report   = sys.argv[3]

keywords = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}


# ============================================================================
# DEF reading
# ============================================================================

# Each net becomes its pin list and the multiset of its wire statements,
# with every '*' replaced by the coordinate it repeats, so that statements
# compare by geometry and not by the order the writer chose.
def statements(tokens):
    result = []
    current = None
    for token in tokens:
        if token in keywords:
            if current:
                result.append(current)
            current = []
        elif current is not None:
            current.append(token)
    if current:
        result.append(current)
    expanded = []
    for statement in result:
        words = []
        previous = [None, None, None]
        index = 0
        while index < len(statement):
            word = statement[index]
            if word == "(":
                end = statement.index(")", index)
                values = statement[index + 1:end]
                if words and words[-1] == "RECT":
                    words.append("(" + " ".join(values) + ")")
                    index = end + 1
                    continue
                point = []
                for position, value in enumerate(values):
                    if value == "*":
                        if previous[position] is None:
                            raise ValueError(f"'*' without a previous point in {' '.join(statement)}")
                        value = previous[position]
                    point.append(value)
                    previous[position] = value
                words.append("(" + " ".join(point) + ")")
                index = end + 1
            else:
                words.append(word)
                index += 1
        expanded.append(" ".join(words))
    return sorted(expanded)


def read_nets(path, section):
    text = open(path).read()
    match = re.search(rf"\n{section} (\d+) ;(.*?)\nEND {section}", text, re.S)
    if not match:
        raise ValueError(f"{path}: no {section} section")
    nets = {}
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise ValueError(f"{path}: unparsed entry in {section}: {entry[:80]}")
        tokens = entry[2:].split()
        name = tokens[0]
        body = tokens[1:]
        cut = len(body)
        for index, token in enumerate(body):
            if token == "+":
                cut = index
                break
        pins = []
        index = 0
        while index < cut:
            if body[index] == "(":
                end = body.index(")", index)
                pins.append(" ".join(body[index + 1:end]))
                index = end + 1
            else:
                index += 1
        wires = statements(body[cut:])
        if name in nets:
            raise ValueError(f"{path}: net {name} twice")
        nets[name] = (sorted(pins), wires)
    if len(nets) != int(match.group(1)):
        raise ValueError(f"{path}: {section} says {match.group(1)} nets, {len(nets)} read")
    return nets


# ============================================================================
# Comparison
# ============================================================================

rows = []
totals = {}
for section in ("SPECIALNETS", "NETS"):
    try:
        base = read_nets(base_def, section)
        eco = read_nets(eco_def, section)
    except (OSError, ValueError) as error:
        sys.exit(f"[ERROR] eco_nets: {error}")
    changed = 0
    for name in sorted(set(base) | set(eco)):
        if name not in base:
            rows.append((section, name, "new", 0, len(eco[name][1]), len(eco[name][1]), 0))
            changed += 1
            continue
        if name not in eco:
            rows.append((section, name, "removed", len(base[name][1]), 0, 0, len(base[name][1])))
            changed += 1
            continue
        base_pins, base_wires = base[name]
        eco_pins, eco_wires = eco[name]
        if base_pins == eco_pins and base_wires == eco_wires:
            continue
        kind = "pins and wires" if base_pins != eco_pins else "wires"
        if base_wires == eco_wires:
            kind = "pins"
        remaining = list(base_wires)
        added = 0
        for statement in eco_wires:
            if statement in remaining:
                remaining.remove(statement)
            else:
                added += 1
        rows.append((section, name, kind, len(base_wires), len(eco_wires), added, len(remaining)))
        changed += 1
    totals[section] = (len(base), changed)

with open(report, "w") as output:
    output.write(f"base {base_def}\neco  {eco_def}\n\n")
    for section, (count, changed) in totals.items():
        output.write(f"{section:<12} {count:8d} nets, {changed:5d} changed\n")
    output.write("\n")
    output.write(f"{'section':<12} {'net':<48} {'change':<15} {'base':>6} {'eco':>6} {'added':>6} {'removed':>8}\n")
    for section, name, kind, base_count, eco_count, added, removed in rows:
        output.write(f"{section:<12} {name:<48} {kind:<15} {base_count:6d} {eco_count:6d} {added:6d} {removed:8d}\n")

print(open(report).read())
