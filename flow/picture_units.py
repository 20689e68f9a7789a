"""Picture of a placed top with its units in colour, and a table of where each unit lies"""

import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance-name prefix in the flattened netlist, in data-flow order. Each rule gives
# the legend entry and the unit that is measured; {0} takes the index in the prefix.
UNIT_RULES = [
    (r"u_decoder\.g_lane\[(\d)\]\.", "codeword buffers", "codeword buffer {0}"),
    (r"u_decoder\.", "decoder: scheduler, solver, corrector", "decoder"),
    (r"u_reassembly\.g_lane\[0\]\.", "parser and reassembly lane 0", "parser and reassembly lane 0"),
    (r"u_reassembly\.g_lane\[1\]\.", "parser and reassembly lane 1", "parser and reassembly lane 1"),
    (r"u_reassembly\.g_lane\[2\]\.", "parser and reassembly lane 2", "parser and reassembly lane 2"),
    (r"u_reassembly\.g_lane\[3\]\.", "parser and reassembly lane 3", "parser and reassembly lane 3"),
    (r"u_reassembly\.(u_queue|u_pool)\.", "stream queue and hold pool", "stream queue and hold pool"),
    (r"u_reassembly\.u_crossbar\.", "crossbar and context banks", "crossbar"),
    (r"u_reassembly\.g_bank\[(\d)\]\.", "crossbar and context banks", "context bank {0}"),
    (r"u_reassembly\.u_egress\.", "egress arbiter", "egress arbiter"),
    (r"u_grant_manager\.", "grant manager", "grant manager"),
    (r"u_(register_file|ring_node)\.", "register file and ring", "register file and ring"),
]
OTHER = "other top logic"

LEGEND = [
    ("lane partitions", "#d9d9d9"),
    ("SRAMs", "#404040"),
    ("codeword buffers", "#fb9a99"),
    ("decoder: scheduler, solver, corrector", "#d62728"),
    ("stream queue and hold pool", "#8c564b"),
    ("parser and reassembly lane 0", "#1f77b4"),
    ("parser and reassembly lane 1", "#17becf"),
    ("parser and reassembly lane 2", "#2ca02c"),
    ("parser and reassembly lane 3", "#9467bd"),
    ("crossbar and context banks", "#ff7f0e"),
    ("egress arbiter", "#e7298a"),
    ("grant manager", "#e6c200"),
    ("register file and ring", "#a6d854"),
    (OTHER, "#707070"),
]

SRAM_NAMES = [
    (r"u_decoder\.g_lane\[(\d)\]\.", "CW{0}"),
    (r"u_grant_manager\.u_grant_table(\d)\.", "GT{0}"),
    (r"u_reassembly\.g_bank\[(\d)\]\.", "bank{0}"),
]

# Top ports by group, for the labels round the die
PORT_GROUPS = [
    (r"dba_", "DBA"),
    (r"egr_", "egress"),
    (r"(core_clk|scan_clk|core_rst_n)$", "core clock"),
    (r"ring_", "ring"),
    (r"(scan_mode|scan_en|scan_in)", "scan in"),
    (r"scan_out", "scan out"),
    (r"(phy|lane_hi|lane_lo|lane_rst_n)(\d)", "PHY {1}"),
]

# Nets of more pins than this (clocks, resets, scan enable, wide selects) do not carry a label
LABEL_FANOUT = 48


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for pattern, legend, unit in UNIT_RULES:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups()), legend, pattern
    return None


def spread_units(seeds, cell_nets):
    unit = dict(seeds)
    frontier = set(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for members in cell_nets[instance]:
                for other in members:
                    if other not in unit:
                        votes[other][unit[instance]] += 1
        reached = {}
        for other, counter in votes.items():
            reached[other] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
        unit.update(reached)
        frontier = set(reached)
    return unit


def read_lef(paths):
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    die = None
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if statement:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    _record(section, " ".join(statement), components, ports, nets)
                    statement = []
            elif not words:
                continue
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section and words[0] == "-":
                if line.rstrip().endswith(";"):
                    _record(section, line, components, ports, nets)
                else:
                    statement = [line]
    return die, components, ports, nets


PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def _record(section, statement, components, ports, nets):
    words = statement.split()
    name = plain(words[1])
    if section == "COMPONENTS":
        placement = PLACEMENT.search(statement)
        if placement:
            components[name] = (words[2], int(placement.group(1)), int(placement.group(2)), placement.group(3))
    elif section == "PINS":
        placement = PLACEMENT.search(statement)
        if placement and "USE POWER" not in statement and "USE GROUND" not in statement:
            ports[name] = (int(placement.group(1)), int(placement.group(2)))
    elif section == "NETS" and "USE POWER" not in statement and "USE GROUND" not in statement:
        head = statement.split(" + ")[0]
        nets[name] = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=1300)
    arguments = parser.parse_args()

    sizes, macro_pins = read_lef(arguments.lef)
    die, components, ports, nets = read_def(arguments.def_path)
    dbu = 1000.0
    die_width = die[2] / dbu
    die_height = die[3] / dbu

    # Cells on signal nets, SRAMs and partitions; taps, fillers and decaps are left out
    connected = {instance for connections in nets.values() for instance, pin in connections}
    cells = {}
    srams = {}
    partitions = {}
    missing = set()
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master.startswith("fakeram"):
            srams[name] = (master, box, orient)
        elif master == "lane_rx":
            partitions[name] = box
        elif name in connected:
            cells[name] = box
    if missing:
        sys.exit(f"picture_units: no LEF size for {sorted(missing)}")
    if len(partitions) != 4 or len(srams) != 12:
        sys.exit(f"picture_units: expected 4 partitions and 12 SRAMs, found {len(partitions)} and {len(srams)}")

    # Units of the named cells (registers and wrapper cells), then of the rest by their nearest
    # named cells
    seeds = {}
    legend_of = {OTHER: OTHER}
    matched = set()
    for name in cells:
        found = unit_of(name)
        if found:
            seeds[name], legend_of[found[0]], pattern = found
            matched.add(pattern)
        elif "." in name or "$" in name:
            seeds[name] = OTHER
    unmatched = [rule[0] for rule in UNIT_RULES if rule[0] not in matched]
    if unmatched:
        sys.exit(f"picture_units: no cell matches {unmatched}")
    cell_nets = collections.defaultdict(list)
    for net, connections in nets.items():
        members = [instance for instance, pin in connections if instance in cells]
        if len(members) <= LABEL_FANOUT:
            for instance in members:
                cell_nets[instance].append(members)
    unit = spread_units(seeds, cell_nets)

    # Check of the spreading: every fifth named cell is left out of the seeds and labelled by
    # its neighbours alone
    held = set(sorted(seeds)[::5])
    trial = spread_units({name: owner for name, owner in seeds.items() if name not in held}, cell_nets)
    agreed = sum(1 for name in held if trial.get(name) == seeds[name])
    unlabelled = [name for name in cells if name not in unit]
    for name in unlabelled:
        unit[name] = OTHER

    # SRAM pin edges and the ports and partition pins that each unit drives or reads
    def pin_point(instance, pin):
        if instance == "PIN":
            x, y = ports[pin]
            return x / dbu, y / dbu
        if instance in srams:
            master, box, orient = srams[instance]
        elif instance in partitions:
            master, box, orient = "lane_rx", partitions[instance], "N"
        else:
            return None
        px, py = macro_pins[master][pin]
        if orient == "FN":
            px = sizes[master][0] - px
        return box[0] + px, box[1] + py

    sram_label = {}
    for name, (master, box, orient) in srams.items():
        for pattern, label in SRAM_NAMES:
            match = re.match(pattern, name)
            if match:
                sram_label[name] = label.format(*match.groups())
        if name not in sram_label or orient not in ("N", "FN"):
            sys.exit(f"picture_units: SRAM {name} ({orient}) has no label or an unexpected orientation")
    sram_points = collections.defaultdict(list)
    talks = collections.defaultdict(collections.Counter)
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        members = {unit[instance] for instance, pin in connections if instance in unit}
        if len(members) != 1 or len([1 for instance, pin in connections if instance in cells]) > LABEL_FANOUT:
            continue
        owner = members.pop()
        for instance, pin in connections:
            point = pin_point(instance, pin)
            if point is None:
                continue
            if instance in srams:
                talks[owner][sram_label[instance]] += 1
                sram_points[(owner, sram_label[instance])].append(point)
            else:
                pins_of[(owner, "ports" if instance == "PIN" else "partition pins")].append(point)

    # Table of each unit against its SRAMs and pins
    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def quantile(values, fraction):
        ordered = sorted(values)
        return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]

    members_of = collections.defaultdict(list)
    members_of_names = collections.defaultdict(list)
    for name, owner in unit.items():
        members_of[owner].append(cells[name])
        members_of_names[owner].append(name)
    order = [rule[2] for rule in UNIT_RULES]
    measured = []
    for owner in order:
        if "{0}" in owner:
            measured += sorted(key for key in members_of if re.fullmatch(owner.replace("{0}", r"\d"), key))
        elif owner in members_of:
            measured.append(owner)
    measured.append(OTHER)

    lines = [f"units of {arguments.def_path}: {len(seeds)} named cells, {len(unit) - len(seeds) - len(unlabelled)} "
             f"by connection, {len(unlabelled)} unreached and counted as other, {len(cells)} in all",
             f"left-out named cells that the spreading gave their own unit: {agreed} of {len(held)}",
             "",
             "Distances in um, cell areas in um2. The box and centroid are of every cell of the unit, the 80% range leaves out a",
             "tenth of the cells on each side, registers are the named cells alone, and spread is the mean",
             "distance of the cells from the centroid. Below each unit, the SRAMs and pins on nets of that",
             "unit alone (count of pins), their centre and its distance d from the unit's centroid.",
             "",
             f"{'unit':30} {'cells':>6} {'um2':>6} {'box x':>11} {'box y':>11} {'80% x':>11} {'80% y':>11} "
             f"{'centroid':>9} {'registers':>9} {'spread':>6}"]
    for owner in measured:
        boxes = members_of.get(owner, [])
        if not boxes:
            continue
        points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        cx, cy = centre(points)
        registers = [point for name, point in zip(members_of_names[owner], points) if name in seeds]
        rx, ry = centre(registers) if registers else (math.nan, math.nan)
        spread = sum(math.hypot(p[0] - cx, p[1] - cy) for p in points) / len(points)
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        lines.append(f"{owner:30} {len(boxes):6d} {area:6.0f} {min(xs):5.0f}-{max(xs):<5.0f} {min(ys):5.0f}-{max(ys):<5.0f} "
                     f"{quantile(xs, 0.1):5.0f}-{quantile(xs, 0.9):<5.0f} {quantile(ys, 0.1):5.0f}-{quantile(ys, 0.9):<5.0f} "
                     f"{cx:4.0f},{cy:<4.0f} {rx:4.0f},{ry:<4.0f} {spread:6.0f}")
        anchors = [(label, count, sram_points[(owner, label)]) for label, count in
                   sorted(talks[owner].items(), key=lambda item: (-item[1], item[0]))]
        for kind in ("ports", "partition pins"):
            found = pins_of[(owner, kind)]
            if found:
                anchors.append((kind, len(found), found))
        for label, count, found in anchors:
            ax, ay = centre(found)
            span = f", x {min(p[0] for p in found):.0f}-{max(p[0] for p in found):.0f}" if label in ("ports", "partition pins") else ""
            lines.append(f"    {label} ({count}) at {ax:.0f},{ay:.0f}{span}, d {math.hypot(ax - cx, ay - cy):.0f}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Shapes, one layer for each legend entry
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer = {}
    for index, (entry, colour) in enumerate(LEGEND):
        layer[entry] = layout.layer(index + 1, 0)
    text_layer = layout.layer(100, 0)
    sram_text_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    pin_layer = layout.layer(103, 0)
    text = db.TextGenerator.default_generator()

    def write(target, string, x, y, height, anchor="left"):
        region = text.text(string, layout.dbu, height)
        bounds = region.bbox()
        dx = {"left": 0, "centre": -bounds.width() / 2, "right": -bounds.width()}[anchor]
        top.shapes(target).insert(region.moved(int(x / layout.dbu + dx - bounds.left), int(y / layout.dbu - bounds.bottom)))

    top.shapes(outline_layer).insert(db.DPath([db.DPoint(0, 0), db.DPoint(die_width, 0), db.DPoint(die_width, die_height),
                                               db.DPoint(0, die_height), db.DPoint(0, 0)], 0.6))
    for name, box in partitions.items():
        top.shapes(layer["lane partitions"]).insert(db.DBox(*box))
        write(text_layer, name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - 3, 6, "centre")
    for name, (master, box, orient) in srams.items():
        top.shapes(layer["SRAMs"]).insert(db.DBox(*box))
        height = 3.2 if sram_label[name].startswith("bank") else 3.6
        write(sram_text_layer, sram_label[name], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - height / 2, height, "centre")
    for name, box in cells.items():
        owner = unit.get(name)
        if owner is not None:
            top.shapes(layer[legend_of[owner]]).insert(db.DBox(*box))

    # Port groups: a mark at each port and one label per group and edge
    groups = collections.defaultdict(list)
    for name, (x, y) in ports.items():
        top.shapes(pin_layer).insert(db.DBox(x / dbu - 0.4, y / dbu - 1.5, x / dbu + 0.4, y / dbu + 1.5))
        for pattern, group in PORT_GROUPS:
            match = re.match(pattern, name)
            if match:
                groups[group.format(*match.groups())].append((x / dbu, y / dbu))
                break
    label_height = 5.5
    for group, points in groups.items():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        gx, gy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if gy > die_height - 2:
            write(text_layer, group, gx, die_height + 3, label_height, "centre")
        elif gy < 2:
            write(text_layer, group, gx, -3 - label_height, label_height, "centre")
        elif gx < 2:
            write(text_layer, group, -2, gy - label_height / 2, label_height, "right")
        else:
            write(text_layer, group, die_width + 2, gy - label_height / 2, label_height, "left")

    # Legend under the die, in three columns
    margin_x = 34.0
    legend_top = -20.0
    row = 9.0
    column_width = (die_width + 2 * margin_x) / 3
    per_column = math.ceil(len(LEGEND) / 3)
    for index, (entry, colour) in enumerate(LEGEND):
        x = -margin_x + 6 + (index // per_column) * column_width
        y = legend_top - (index % per_column + 1) * row
        top.shapes(layer[entry]).insert(db.DBox(x, y, x + 10, y + 6))
        write(text_layer, entry, x + 13, y + 0.6, 5.0)
    bottom = legend_top - (per_column + 1) * row
    top.shapes(outline_layer).insert(db.DBox(die_width - 100, bottom + 4, die_width, bottom + 5.5))
    write(text_layer, "100 um", die_width - 50, bottom + 7.5, 5.0, "centre")

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    for entry, colour in LEGEND:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer[entry]).layer}/0@{cellview + 1}"
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        if entry in ("lane partitions", "SRAMs"):
            properties.frame_color = 0x202020
            properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    for source, colour in ((text_layer, 0x000000), (sram_text_layer, 0xffffff), (outline_layer, 0x000000),
                           (pin_layer, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(source).layer}/0@{cellview + 1}"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(-margin_x, bottom, die_width + margin_x, die_height + 12)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, target, False)
    print(f"picture_units: {arguments.png} {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
