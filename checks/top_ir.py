#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

import numpy as np

kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
parser = argparse.ArgumentParser(description="static drop of the top's grid with each slice fed over its straps")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology, cell and slice LEFs")
parser.add_argument("--config", default="signoff/bsc_top.toml")
parser.add_argument("--sources", help="another TOML file with sources.VDD and sources.VSS")
parser.add_argument("--limits", default="signoff/bsc_top.limits.toml")
parser.add_argument("--slice-limits", default="signoff/bsc_slice.limits.toml")
parser.add_argument("--top-signoff", default="build/signoff/bsc_top")
parser.add_argument("--slice-signoff", default="build/signoff/bsc_slice")
parser.add_argument("--rules", default=os.path.join(kit, "rcx_patterns.rules"))
parser.add_argument("--setrc", default=os.path.join(kit, "setRC.tcl"))
arguments = parser.parse_args()


class CheckError(Exception):
    pass


def read(path):
    try:
        if path.endswith(".toml"):
            with open(path, "rb") as handle:
                return tomllib.load(handle)
        with open(path) as handle:
            return handle.read()
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def figure(table, key, where):
    if not isinstance(table, dict) or not isinstance(table.get(key), (int, float)):
        raise CheckError(f"no figure {key} in {where}")
    return float(table[key])


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"{arguments.def_file} has no {name} section")
    return match.group(1)


def dbu(value):
    return round(float(value) * units)


# cut classes of the technology, sizes of every macro and the supply pins of blocks
def read_lefs():
    classes, sizes, pins = {}, {}, {}
    for path in arguments.lef:
        text = read(path)
        for layer, body in re.findall(r"^LAYER (V\d+)\s*\n(.*?)^END \1\s", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH (\S+) ;", body, re.M)
            if width:
                classes[(layer, dbu(width.group(1)), dbu(width.group(1)))] = 1
            for short, long, cuts in re.findall(r"CUTCLASS \S+ WIDTH (\S+) LENGTH (\S+)(?: CUTS (\d+))? ;", body):
                classes[(layer, dbu(short), dbu(long))] = int(cuts or 1)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (dbu(size.group(1)), dbu(size.group(2)))
            if not re.search(r"^\s*CLASS BLOCK", body, re.M):
                continue
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s", body, re.M | re.S):
                layer = None
                for words in (line.split() for line in pin_body.splitlines()):
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and re.search(r"USE (POWER|GROUND)", pin_body):
                        pins.setdefault((name, pin), []).append((layer, [dbu(value) for value in words[1:5]]))
    return classes, sizes, pins


# via definitions as bottom layer, cut layer, top layer, cuts counted by cut class and metal shapes
def read_vias(text):
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if "ROWCOL" in words:
            if {"ORIGIN", "OFFSET", "PATTERN"} & set(words):
                raise CheckError(f"via {words[1]}: origin, offset or pattern not handled")
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            at = words.index("CUTSIZE")
            cuts = [(cut, *sorted(int(value) for value in words[at + 1:at + 3]))]
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
            cuts *= rows * columns
            spacing = words.index("CUTSPACING")
            width, height = (int(words[at + 1 + n]) * count + int(words[spacing + 1 + n]) * (count - 1)
                             for n, count in ((0, columns), (1, rows)))
            enclosure = words.index("ENCLOSURE")
            ex1, ey1, ex2, ey2 = (int(value) for value in words[enclosure + 1:enclosure + 5])
            shapes = {layer: [[-width // 2 - ex, -height // 2 - ey, width - width // 2 + ex, height - height // 2 + ey]]
                      for layer, ex, ey in ((bottom, ex1, ey1), (top, ex2, ey2))}
        else:
            rects = [(words[i + 1], [int(value) for value in words[i + 2:i + 6]])
                     for i, word in enumerate(words) if word == "RECT"]
            bottom, top = sorted({layer for layer, _ in rects if layer[0] == "M"}, key=lambda layer: int(layer[1:]))
            cuts = [(layer, *sorted((box[2] - box[0], box[3] - box[1]))) for layer, box in rects if layer[0] == "V"]
            cut = cuts[0][0]
            shapes = {layer: [box for other, box in rects if other == layer] for layer in (bottom, top)}
        if cut != f"V{bottom[1:]}" or top != f"M{int(bottom[1:]) + 1}" or any(shape not in classes for shape in cuts):
            raise CheckError(f"via {words[1]}: layers or cut sizes not in the technology")
        vias[words[1]] = (bottom, cut, top, sum(classes[shape] for shape in cuts), shapes)
    return vias


# special wiring as wires (layer, horizontal, centre, low, high, width, shape) and vias (name, x, y)
def read_special_nets(text):
    nets = {}
    for statement in section(text, "SPECIALNETS").split(";"):
        words = statement.split()
        if not words:
            continue
        wires, vias = nets.setdefault(words[1], ([], []))
        start = next((i for i, word in enumerate(words) if word in ("ROUTED", "FIXED")), None)
        for segment in [] if start is None else " ".join(words[start + 1:]).split(" NEW "):
            tokens = segment.split()
            layer, width, shape, points, i = tokens[0], int(tokens[1]), "", [], 2
            while i < len(tokens):
                if tokens[i:i + 2] == ["+", "SHAPE"]:
                    shape = tokens[i + 2]
                    i += 3
                elif tokens[i] == "(" and tokens[i + 3:i + 4] == [")"]:
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if tokens[i + 1] == "*" else int(tokens[i + 1]),
                                   last[1] if tokens[i + 2] == "*" else int(tokens[i + 2])))
                    i += 4
                elif points and tokens[i] in via_table:
                    vias.append((tokens[i], *points[-1]))
                    i += 1
                else:
                    raise CheckError(f"special net {words[1]}: cannot read '{segment}'")
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 != x2 and y1 != y2:
                    raise CheckError(f"special net {words[1]}: diagonal wire on {layer}")
                if y1 == y2 and x1 != x2:
                    wires.append((layer, True, y1, min(x1, x2), max(x1, x2), width, shape))
                elif x1 == x2 and y1 != y2:
                    wires.append((layer, False, x1, min(y1, y2), max(y1, y2), width, shape))
    return nets


def read_components(text):
    components = {}
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(pattern, statement, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orientation)
        elif statement.strip():
            raise CheckError(f"component not placed: {statement.strip()[:80]}")
    return components


# the slices' supply pins as wires of the top, in the orientations that the floorplan uses
def block_wires(instance, net):
    master, x, y, orientation = components[instance]
    if orientation not in ("N", "FN") or not block_pins.get((master, net)):
        raise CheckError(f"{instance}: orientation {orientation} or its {net} pin not handled")
    wires = []
    for layer, (x1, y1, x2, y2) in block_pins[(master, net)]:
        if orientation == "FN":
            x1, x2 = sizes[master][0] - x2, sizes[master][0] - x1
        if x2 - x1 > y2 - y1:
            wires.append((layer, True, y + (y1 + y2) // 2, x + x1, x + x2, y2 - y1, f"slice {instance}"))
        else:
            wires.append((layer, False, x + (x1 + x2) // 2, y + y1, y + y2, x2 - x1, f"slice {instance}"))
    return wires


def analyse(net, wires, vias, sources):
    # M1 and M2 rails are joined by a V1 array over their whole length and are taken as one conductor
    joined = {(x, y) for name, x, y in vias if via_table[name][1] == "V1"}
    rails, spans, fills = defaultdict(set), defaultdict(list), []
    for layer, horizontal, centre, low, high, width, shape in wires:
        if shape == "DRCFILL":
            box = [low, centre - width // 2, high, centre + width - width // 2]
            fills.append((layer, box if horizontal else [box[1], low, box[3], high]))
        elif shape == "FOLLOWPIN":
            rails[(horizontal, centre, low, high, width)].add(layer)
        else:
            spans[(layer, horizontal, centre, width, shape)].append([low, high])
    straps = []
    for (horizontal, centre, low, high, width), layers in rails.items():
        if layers != {"M1", "M2"} or not horizontal or ((low + high) // 2, centre) not in joined:
            raise CheckError(f"{net}: rail at y {centre / units} um is not an M1 and M2 pair with its V1 array")
        straps.append(("M2", True, centre, low, high, width, width / sheet["M1"] + width / sheet["M2"], "rail"))
    for (layer, horizontal, centre, width, shape), pieces in spans.items():
        pieces.sort()
        merged = [pieces[0]]
        for low, high in pieces[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        straps += [(layer, horizontal, centre, low, high, width, width / sheet[layer], shape) for low, high in merged]
    index = defaultdict(list)
    for number, strap in enumerate(straps):
        index[strap[:2]].append((strap[2], number))
    for entries in index.values():
        entries.sort()
    widest = max(strap[5] for strap in straps)
    node_of, points, edges = {}, [], []

    def straps_at(layer, x, y):
        found = []
        for horizontal, across, along in ((True, y, x), (False, x, y)):
            entries = index.get((layer, horizontal), [])
            for centre, number in entries[bisect.bisect_left(entries, (across - widest, -1)):]:
                if centre > across + widest:
                    break
                low, high, width = straps[number][3:6]
                if abs(across - centre) * 2 <= width and low - width / 2 <= along <= high + width / 2:
                    found.append((number, along))
        if not found and any(key[0] == layer for key in index):
            raise CheckError(f"{net}: a via or source at ({x / units}, {y / units}) um meets no {layer} shape")
        return found

    # A via between straps stands on a pad (M3 and M4 in the stacks down to the rails). The stacks
    # land on the routing tracks, so a via's pad can sit a few nm off the pad of the via above it.
    # Pads that overlap, directly or through fill, are taken as one node.
    shapes = []
    for name, x, y in vias:
        bottom, cut, top, cuts, boxes = via_table[name]
        for layer in (bottom, top) if cut != "V1" else ():
            if not straps_at(layer, x, y):
                shapes += [(layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y], (layer, x, y))
                           for box in boxes[layer]]
    pad_layers = {layer for layer, _, _ in shapes}
    shapes += [(layer, box, None) for layer, box in fills if layer in pad_layers]
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    cells = defaultdict(list)
    for i, (layer, (x1, y1, x2, y2), _) in enumerate(shapes):
        for cx in range(x1 // 1000, x2 // 1000 + 1):
            for cy in range(y1 // 1000, y2 // 1000 + 1):
                for j in cells[(layer, cx, cy)]:
                    other = shapes[j][1]
                    if x1 <= other[2] and other[0] <= x2 and y1 <= other[3] and other[1] <= y2:
                        parent[root(j)] = root(i)
                cells[(layer, cx, cy)].append(i)
    pad_of = {point: root(i) for i, (_, _, point) in enumerate(shapes) if point}

    def nodes_at(layer, x, y):
        found = straps_at(layer, x, y)
        found = found or [("pad", layer, pad_of.get((layer, x, y), (x, y)))]
        for key in found:
            if key not in node_of:
                node_of[key] = len(points)
                points.append((layer, x, y))
        return [node_of[key] for key in found]

    for name, x, y in vias:
        bottom, cut, top, cuts, _ = via_table[name]
        if cut != "V1":
            edges += [(low, high, cuts / cut_ohms[cut])
                      for low in nodes_at(bottom, x, y) for high in nodes_at(top, x, y)]
    held = {node for layer, x, y in sources for node in nodes_at(layer, dbu(x), dbu(y))}
    chains = defaultdict(list)
    for key, number in node_of.items():
        if key[0] != "pad":
            chains[key[0]].append((key[1], number))
    for strap, members in chains.items():
        members.sort()
        edges += [(a, b, straps[strap][6] / (second - first)) for (first, a), (second, b) in zip(members, members[1:])]

    # loads: each slice equally over the points where the top's vias land on its straps,
    # each spine cell at the nearest via stack on its own rail
    size = len(points)
    current = np.zeros(size)
    owner = {number: straps[strap][7][6:] for strap, members in chains.items()
             if straps[strap][7].startswith("slice ") for _, number in members}
    for instance in slice_instances:
        landings = [number for number, name in owner.items() if name == instance]
        if not landings:
            raise CheckError(f"{net}: no via of the top lands on the straps of {instance}")
        current[landings] += slice_amps / len(landings)
    rail_nodes = defaultdict(list)
    for strap, members in chains.items():
        if straps[strap][7] == "rail":
            rail_nodes[straps[strap][2]].append((straps[strap][3], straps[strap][4], members))
    rows = sorted(rail_nodes)
    for name, (x, y, height, amps) in loads.items():
        targets = [min(members, key=lambda member: abs(member[0] - x))[1]
                   for row in rows[bisect.bisect_left(rows, y):bisect.bisect_right(rows, y + height)]
                   for low, high, members in rail_nodes[row] if low <= x <= high]
        if not targets:
            raise CheckError(f"{net}: cell {name} at ({x / units}, {y / units}) um sits on no {net} rail")
        current[targets] += amps / len(targets)

    # every node must reach a source, or the network is singular
    neighbours = defaultdict(list)
    for a, b, _ in edges:
        neighbours[a].append(b)
        neighbours[b].append(a)
    reached, queue = set(held), deque(held)
    while queue:
        for other in neighbours[queue.popleft()]:
            if other not in reached:
                reached.add(other)
                queue.append(other)
    if not held or len(reached) < size:
        stray = next((points[i] for i in range(size) if i not in reached), ("-", 0, 0))
        raise CheckError(f"{net}: singular network, {size - len(reached)} of {size} nodes reach no source "
                         f"(one on {stray[0]} at {stray[1] / units}, {stray[2] / units} um)")

    # conjugate gradient on the free nodes with a diagonal preconditioner, drop in volts
    a, b, g = (np.array(column) for column in zip(*edges))
    fixed = np.zeros(size, bool)
    fixed[list(held)] = True
    diagonal = np.bincount(a, g, size) + np.bincount(b, g, size)
    inner = ~fixed[a] & ~fixed[b]

    def product(vector):
        result = diagonal * vector - np.bincount(a[inner], g[inner] * vector[b[inner]], size) \
            - np.bincount(b[inner], g[inner] * vector[a[inner]], size)
        return np.where(fixed, 0.0, result)

    drop = np.zeros(size)
    residual = np.where(fixed, 0.0, current)
    scale = np.where(fixed, 0.0, 1 / diagonal)
    search = residual * scale
    rho = residual @ search
    target = 1e-11 * np.linalg.norm(residual)
    for iteration in range(100000):
        if np.linalg.norm(residual) <= target:
            break
        step = product(search)
        alpha = rho / (search @ step)
        drop += alpha * search
        residual -= alpha * step
        rho, previous = residual @ (residual * scale), rho
        search = residual * scale + rho / previous * search
    else:
        raise CheckError(f"{net}: the solver did not converge")
    fed = np.sum(g * (np.where(fixed[a], drop[b], 0) + np.where(fixed[b], drop[a], 0)))
    if abs(fed - current.sum()) > 1e-6 * current.sum():
        raise CheckError(f"{net}: the sources give {fed:.6f} A for a load of {current.sum():.6f} A")
    print(f"{net}: {size} nodes, {len(edges)} resistors, {len(held)} source points, "
          f"{current.sum() * 1000:.1f} mA, solved in {iteration} iterations")

    worst = {}
    spine = [n for n in np.nonzero(current)[0] if n not in owner]
    for group, members in (("slice straps", list(owner)), ("spine cells", spine)):
        if not members:
            raise CheckError(f"{net}: no load on the {group}")
        node = max(members, key=lambda n: drop[n])
        layer, x, y = points[node]
        worst[group] = drop[node] / volts * 100
        print(f"{net}: {group} worst {drop[node] * 1000:.2f} mV ({worst[group]:.2f}%) on {layer} "
              f"at ({x / units:.3f}, {y / units:.3f}) um, {owner.get(node, 'spine')}")
    by_slice = [max(drop[n] for n, name in owner.items() if name == instance) for instance in slice_instances]
    print(f"{net}: worst landing of each slice {min(by_slice) / volts * 100:.2f}% to "
          f"{max(by_slice) / volts * 100:.2f}%, {len(owner) // len(slice_instances)} landings a slice")

    # each slice by its place on the die, since a wider die moves the east
    # edge away from the bumps; row 0 is the north row
    slice_rows = sorted({components[instance][2] for instance in slice_instances}, reverse=True)
    sides = defaultdict(list)
    for instance in slice_instances:
        master, x, y, _ = components[instance]
        side = "east" if 2 * x + sizes[master][0] > die[0] + die[2] else "west"
        node = max((n for n, name in owner.items() if name == instance), key=lambda n: drop[n])
        layer, px, py = points[node]
        row = slice_rows.index(y)
        print(f"{net}: {instance} {side} row {row} worst {drop[node] / volts * 100:.2f}% on {layer} "
              f"at ({px / units:.3f}, {py / units:.3f}) um")
        sides[side].append((drop[node], instance, row))
    if sorted(sides) != ["east", "west"]:
        raise CheckError(f"{net}: slices on the {' and '.join(sides)} side only")
    print(f"{net}: " + ", ".join(f"{side} slices worst {value / volts * 100:.2f}% at {instance} (row {row})"
                                 for side in ("east", "west") for value, instance, row in [max(sides[side])]))
    return worst


try:
    # metal from the kit's extraction rules (kohm per um at the width listed there), cuts from setRC.tcl (kohm)
    pattern = r"Metal (\d+) RESOVER 0\s*\nDIST count \d+ width (\S+)\s*\n\S+ \S+ \S+ (\S+)"
    sheet = {f"M{layer}": float(value) * 1000 * float(width)
             for layer, width, value in re.findall(pattern, read(arguments.rules))}
    cut_ohms = {layer: float(value) * 1000
                for layer, value in re.findall(r"set_layer_rc -via (V\d+) -resistance (\S+)", read(arguments.setrc))}
    missing = [f"M{n}" for n in range(1, 10) if f"M{n}" not in sheet] + \
        [f"V{n}" for n in range(1, 9) if f"V{n}" not in cut_ohms]
    if missing:
        raise CheckError(f"no resistance for {' '.join(missing)} in the kit's rules")

    def_text = read(arguments.def_file)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
    if not match:
        raise CheckError(f"{arguments.def_file} has no rectangular DIEAREA")
    die = [int(value) for value in match.groups()]
    match = re.search(r"^DESIGN (\S+) ;", def_text, re.M)
    design = match.group(1) if match else None
    classes, sizes, block_pins = read_lefs()
    via_table = read_vias(def_text)
    special = read_special_nets(def_text)
    components = read_components(def_text)
    del def_text

    # supply, slice figures and limits
    log = read(os.path.join(arguments.top_signoff, "ir", "VDD.log"))
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    if not match:
        raise CheckError("no supply voltage in the top's ir/VDD.log")
    volts = float(match.group(1))
    try:
        slice_report = json.loads(read(os.path.join(arguments.slice_signoff, "report.json")))
    except json.JSONDecodeError as error:
        raise CheckError(f"the slice's report.json: {error}")
    slice_mw = figure(slice_report.get("figures"), "power_mw", "the slice's report.json")
    slice_drop = figure(slice_report.get("figures"), "ir_drop_pct", "the slice's report.json")

    # the DEF, the configuration and both sign-off runs must be of one design
    config = read(arguments.config)
    try:
        config_top = json.loads(read(config.get("design", "-"))).get("top")
    except json.JSONDecodeError as error:
        raise CheckError(f"the design file of {arguments.config}: {error}")
    try:
        top_report = json.loads(read(os.path.join(arguments.top_signoff, "report.json")))
    except json.JSONDecodeError as error:
        raise CheckError(f"the top's report.json: {error}")
    if not design or design != config_top or design != top_report.get("top"):
        raise CheckError(f"{arguments.def_file} holds {design}, {arguments.config} describes {config_top} "
                         f"and {arguments.top_signoff} signed off {top_report.get('top')}")
    slice_amps = slice_mw / 1000 / volts
    top_limit = figure(read(arguments.limits).get("limits"), "ir_drop_pct", arguments.limits)
    total_limit = top_limit + figure(read(arguments.slice_limits).get("limits"), "ir_drop_pct", arguments.slice_limits)
    print(f"supply {volts} V; each slice {slice_mw:.2f} mW, {slice_amps * 1000:.2f} mA, "
          f"own drop {slice_drop:.2f}% (slice run {slice_report.get('verdict')})")

    # spine cells from the power of the top's run
    power = read(os.path.join(arguments.top_signoff, "power", "instances.tsv"))
    rows = [row.split("\t") for row in power.splitlines()]
    if not rows or rows[0][0] != "instance" or "total_w" not in rows[0]:
        raise CheckError("the top's power/instances.tsv has no header")
    column = rows[0].index("total_w")
    if len(rows) - 1 != len(components) or any(len(row) <= column or row[0] not in components for row in rows[1:]):
        raise CheckError(f"power/instances.tsv has {len(rows) - 1} rows for {len(components)} instances in the DEF")
    blocks = {master for master, _ in block_pins}
    slice_instances = [row[0] for row in rows[1:] if components[row[0]][0] in blocks]
    if not slice_instances:
        raise CheckError("no slice among the instances")
    masters = sorted({components[instance][0] for instance in slice_instances})
    if masters != [slice_report.get("top")]:
        raise CheckError(f"the slices are {' '.join(masters)}, and {arguments.slice_signoff} "
                         f"signed off {slice_report.get('top')}")
    loads = {}
    for row in rows[1:]:
        master, x, y, _ = components[row[0]]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if master not in blocks and float(row[column]) > 0:
            loads[row[0]] = (x + sizes[master][0] // 2, y, sizes[master][1], float(row[column]) / volts)
    spine_mw = sum(load[3] for load in loads.values()) * volts * 1000
    print(f"spine cells {spine_mw:.2f} mW, {len(slice_instances)} slices")

    sources = read(arguments.sources or arguments.config)
    sources = sources.get("power", sources).get("sources", {})
    failed = False
    for net in ("VDD", "VSS"):
        if net not in special or not sources.get(net):
            raise CheckError(f"no special net {net} or no sources.{net}")
        wires = special[net][0] + [wire for instance in slice_instances for wire in block_wires(instance, net)]
        worst = analyse(net, wires, special[net][1], sources[net])
        for label, value, limit in (("top", max(worst.values()), top_limit),
                                    ("slice straps and the slice's own drop", worst["slice straps"] + slice_drop,
                                     total_limit)):
            failed |= value > limit
            print(f"{'FAIL' if value > limit else 'pass'} {net} {label}: {value:.2f}% (at most {limit:g}%)")
except CheckError as error:
    print(f"FAIL {error}")
    sys.exit(1)
except Exception:
    print("FAIL the check stopped on an error")
    raise
sys.exit(1 if failed else 0)
