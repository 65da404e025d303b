#!/usr/bin/env python3
import argparse
import collections
import itertools
import re
import sys

parser = argparse.ArgumentParser(description="Compare the abstract and timing models of two hand-off folders.")
parser.add_argument("release", help="hand-off folder of the release, e.g. build/flow/eco")
parser.add_argument("eco", help="hand-off folder of the ECO")
parser.add_argument("--top", default="tawny_mxe")
arguments = parser.parse_args()
folders = {"release": arguments.release, "ECO": arguments.eco}
faults = []


def read_lef(path):
    size = None
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "shapes": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, *(float(word) for word in words[-4:])))
            elif words == ["END", name]:
                name = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def edge_order(size, pins):
    width, height = size
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in pins.items():
        if not pin["shapes"]:
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if x0 <= 1e-6:
            edges["west"].append(((y0 + y1) / 2, name))
        elif x1 >= width - 1e-6:
            edges["east"].append(((y0 + y1) / 2, name))
        elif y0 <= 1e-6:
            edges["south"].append(((x0 + x1) / 2, name))
        elif y1 >= height - 1e-6:
            edges["north"].append(((x0 + x1) / 2, name))
    return {edge: [name for position, name in sorted(found)] for edge, found in edges.items()}


def read_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    tokens = [token for token in re.findall(r'"[^"]*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"]+', text, re.S)
              if not token.startswith("/*")]
    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("}", ";"):
            if token == "}":
                stack.pop()
            position += 1
        elif tokens[position + 1] == ":":
            stack[-1]["attributes"][token] = tokens[position + 2].strip('"')
            position += 3
        elif tokens[position + 1] == "(":
            close = tokens.index(")", position)
            values = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"kind": token, "args": values, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attributes"][token] = values
                position = close + 1
        else:
            raise ValueError(f"{path}: unexpected '{token}' after '{tokens[position - 1]}'")

    # Time unit to ps
    library = root["groups"][0]
    unit = re.fullmatch(r"(1|10|100)(ps|ns)", library["attributes"].get("time_unit", ""))
    if not unit:
        raise ValueError(f"{path}: time_unit '{library['attributes'].get('time_unit')}' is not read")
    scale = int(unit.group(1)) * (1000 if unit.group(2) == "ns" else 1)

    # Arcs by port
    # Setup and hold both take the larger of the rise and fall constraint, because a larger value asks more
    # of the top's path in either case (a positive hold time needs that much data delay beyond the clock).
    # Clock-to-output and clock-tree arcs take the largest value of the cell_rise and cell_fall tables.
    tables = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
    ports = {}
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pin_groups = [group for group in cell["groups"] if group["kind"] == "pin"]
    pin_groups += [pin for bus in cell["groups"] if bus["kind"] == "bus" for pin in bus["groups"] if pin["kind"] == "pin"]
    for pin in pin_groups:
        arcs = ports.setdefault(pin["args"][0], {})
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            attributes = timing["attributes"]
            arc = " ".join(filter(None, (attributes.get("timing_type", "combinational"),
                                         attributes.get("related_pin"), attributes.get("sdf_cond"))))
            values = [float(number) * scale for table in timing["groups"] if table["kind"] in tables
                      for row in table["attributes"].get("values", []) for number in row.split(",")]
            if values:
                arcs[arc] = max(values + ([arcs[arc]] if arc in arcs else []))
    return ports


def port_group(name):
    if name in ("VDD", "VSS"):
        return "supply"
    if name.endswith("_clk"):
        return "clocks"
    if "_rst" in name:
        return "resets"
    stem = name.split("_")[0]
    return f"{stem}_*" if stem in ("cand", "strm", "match", "axi", "reg", "scan") else "other"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    header_line = "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()
    print(rule, header_line, rule, *lines, rule, "", sep="\n")


def report(kind, lines, limit=20):
    faults.extend([kind] * len(lines))
    for line in lines[:limit]:
        print(f"- {line}")
    if len(lines) > limit:
        print(f"- and {len(lines) - limit} more")
    if lines:
        print()


title = f"Hand-off views of {arguments.top}: release against ECO"
print(title, "=" * len(title), "", sep="\n")
print(f"The release views are read from ``{arguments.release}`` and the ECO views from ``{arguments.eco}``.")
print("Timing differences are the ECO value less the release value, in ps.\n")

# ABSTRACT
print("Abstract", "--------", "", sep="\n")
try:
    lefs = {side: read_lef(f"{folder}/{arguments.top}.lef") for side, folder in folders.items()}
except (OSError, ValueError) as error:
    print(f"FAIL compare_views: {error}")
    sys.exit(1)
(release_size, release_pins), (eco_size, eco_pins) = lefs["release"], lefs["ECO"]
orders = {side: edge_order(*lef) for side, lef in lefs.items()}
rows = [["Size (um)", "{} x {}".format(*release_size), "{} x {}".format(*eco_size)],
        ["Pins", len(release_pins), len(eco_pins)]]
rows += [[f"{edge.capitalize()} edge", len(names), len(orders["ECO"][edge])] for edge, names in orders["release"].items()]
rows.append(["Not on an edge"] + [len(lefs[side][1]) - sum(map(len, orders[side].values())) for side in folders])
table(["View", "Release", "ECO"], rows)

report("changed sizes", [f"size {release_size} in the release, {eco_size} in the ECO"] if release_size != eco_size else [])
report("missing pins", [f"pin ``{name}`` only in the {side}"
                       for side, own, other in (("release", release_pins, eco_pins), ("ECO", eco_pins, release_pins))
                       for name in sorted(set(own) - set(other))])
changed = []
for name in sorted(set(release_pins) & set(eco_pins)):
    release, eco = release_pins[name], eco_pins[name]
    if release["direction"] != eco["direction"]:
        changed.append(f"pin ``{name}`` is {release['direction']} in the release, {eco['direction']} in the ECO")
    if sorted(release["shapes"]) != sorted(eco["shapes"]):
        shapes = [" ".join(f"{shape[0]} " + " ".join(f"{value:.3f}" for value in shape[1:]) for shape in pin["shapes"])
                  for pin in (release, eco)]
        changed.append(f"pin ``{name}`` at {shapes[0]} in the release, {shapes[1]} in the ECO")
report("changed pins", changed)
moved = []
for edge, names in orders["release"].items():
    pairs = itertools.zip_longest(names, orders["ECO"][edge], fillvalue="none")
    moved += [f"{edge} edge, position {index}: ``{old}`` in the release, ``{new}`` in the ECO"
              for index, (old, new) in enumerate(pairs, start=1) if old != new]
report("edge positions", moved)

# TIMING MODELS
compared = 0
largest = (0.0, "")
for mode in ("func", "shift"):
    for corner in ("ss", "tt", "ff"):
        model = f"{mode}_{corner}"
        heading = f"Model {model}"
        print(heading, "-" * len(heading), "", sep="\n")
        try:
            release, eco = (read_liberty(f"{folder}/{arguments.top}_{model}.lib") for folder in folders.values())
        except (OSError, ValueError, IndexError, StopIteration) as error:
            report("unread models", [f"{model} not read: {error}"])
            continue

        report("missing ports", [f"port ``{name}`` only in the {side}"
                                for side, own, other in (("release", release, eco), ("ECO", eco, release))
                                for name in sorted(set(own) - set(other))])
        missing = []
        groups = collections.defaultdict(lambda: {"ports": 0, "arcs": 0, "worst": None})
        for port in sorted(set(release) & set(eco)):
            group = groups[port_group(port)]
            group["ports"] += 1
            for side, own, other in (("release", release[port], eco[port]), ("ECO", eco[port], release[port])):
                missing += [f"arc {arc} of ``{port}`` only in the {side}" for arc in sorted(set(own) - set(other))]
            for arc in sorted(set(release[port]) & set(eco[port])):
                group["arcs"] += 1
                compared += 1
                difference = eco[port][arc] - release[port][arc]
                if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
                    group["worst"] = (difference, port, arc, release[port][arc], eco[port][arc])
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{model} {port} {arc}")

        rows = []
        for name in ("clocks", "resets", "cand_*", "strm_*", "match_*", "axi_*", "reg_*", "scan_*", "supply", "other"):
            if name not in groups:
                continue
            group = groups[name]
            worst = [f"{group['worst'][0]:+.2f}", f"``{group['worst'][1]}``", group["worst"][2],
                     f"{group['worst'][3]:.2f}", f"{group['worst'][4]:.2f}"] if group["worst"] else ["", "", "", "", ""]
            rows.append([f"``{name}``", group["ports"], group["arcs"], *worst])
        table(["Group", "Ports", "Arcs", "Difference (ps)", "Port", "Arc", "Release (ps)", "ECO (ps)"], rows)
        report("missing arcs", missing)

# VERDICT
where = f" ({largest[1]})" if largest[1] else ""
timing = f"largest timing difference {largest[0]:+.2f} ps{where}"
if faults:
    counts = collections.Counter(faults)
    print("FAIL compare_views: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()) + f", {timing}")
    sys.exit(1)
print(f"PASS compare_views: {len(release_pins)} pins and {compared} arcs in 6 models match, {timing}")
