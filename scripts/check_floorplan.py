#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Floorplan targets held against the placed or final layout
# ==========================================================================

import argparse
import os
import re
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
HORIZONTAL = {"M2", "M4", "M6", "M8"}
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
STRAP_CLEARANCE = 0.04
CENTRE_TOLERANCE = 0.5

# A gap between partitions that is wider than a plain channel must hold top
# logic, taken as cells on at least this share of its area.
LOGIC_SHARE = 0.05

# Fill of the final layout is neither logic nor utilization
FILLER = re.compile(r"^FILLER")


# ==========================================================================
# Readers
# ==========================================================================
def read_config(path):
    """Plain 'set name value' lines of a level's Tcl settings."""
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] != "{":
            values[match.group(1)] = text[start:].split(None, 1)[0]
            continue
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        values[match.group(1)] = text[start + 1:end]
    return values


def tcl_list(text):
    """Nested Tcl list as Python lists of strings."""
    tokens = re.findall(r"\{|\}|[^\s{}]+", text)
    stack = [[]]
    for token in tokens:
        if token == "{":
            stack.append([])
        elif token == "}":
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    return stack[0]


def read_lef_sizes(paths, sizes):
    for path in paths:
        text = open(path).read()
        for match in re.finditer(
                r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)),
                                         float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_lef_block(path):
    """Pin and obstruction layers of a hardened block's abstract."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        pins[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)", match.group(2)))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.M | re.S)
    obstruction_layers = set()
    if obstruction:
        obstruction_layers = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1)))
    return pins, obstruction_layers


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu))
        self.components = []
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
            self.components.append({
                "name": match.group(1).replace("\\", ""),
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) / self.dbu for v in halo.groups()) if halo else None,
            })
        self.pins = []
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            pin = {"name": match.group(1).replace("\\", ""),
                   "use": use.group(1) if use else "SIGNAL",
                   "layer": layer.group(1) if layer else None, "box": None}
            if layer and place:
                x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
                px, py = int(place.group(1)), int(place.group(2))
                if place.group(3) in ("N", "S", "FN", "FS"):
                    box = (px + min(x1, x2), py + min(y1, y2), px + max(x1, x2), py + max(y1, y2))
                else:
                    box = (px + min(y1, y2), py + min(x1, x2), px + max(y1, y2), py + max(x1, x2))
                pin["box"] = tuple(v / self.dbu for v in box)
            self.pins.append(pin)
        self.straps = []
        section = self.section(text, "SPECIALNETS")
        for match in re.finditer(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\S+)\s+)?(?:\+\s+MASK\s+\d+\s+)?"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)",
                section):
            layer, width, shape, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.straps.append((layer, int(width) / self.dbu, shape,
                                int(x1) / self.dbu, int(y1) / self.dbu,
                                int(x2) / self.dbu, int(y2) / self.dbu))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        xs = [row[0] for row in self.rows] + [row[0] + row[2] for row in self.rows]
        ys = [row[1] for row in self.rows]
        return min(xs), min(ys), max(xs), max(ys) + ROW_HEIGHT


ROW_HEIGHT = 0.27


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# ==========================================================================
# Checks
# ==========================================================================
class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, name, passed, detail):
        print("%-14s %-4s %-26s %s" % (self.level, "ok" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def check_level(level, build, lef_dir, layout):
    report = Report(level)
    config = read_config(os.path.join(REPO, "flow", "config", level + ".tcl"))
    with open(os.path.join(REPO, "signoff", level + ".limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    level_dir = os.path.join(build, level)
    floorplan = Def(os.path.join(level_dir, "2_floorplan.def"))
    placed = Def(os.path.join(level_dir, {"place": "4_place.def", "final": "final.def"}[layout]))
    placed.components = [c for c in placed.components if not FILLER.match(c["master"])]

    vts = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
    lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in vts.values()]
    lefs += [os.path.join(lef_dir, macro + ".lef") for macro in tcl_list(config["kit_macros"])]
    blocks = tcl_list(config["hard_blocks"])
    lefs += [os.path.join(build, block, block + ".lef") for block in blocks]
    sizes = read_lef_sizes(lefs, {})

    # ----------------------------------------------------------------------
    # Outline
    # ----------------------------------------------------------------------
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    if level == "rob_partition":
        side = float(config["die_side"])
        report.item("outline", abs(width - side) < 1e-3 and abs(height - side) < 1e-3,
                    "%.3f x %.3f um, square of %.3f" % (width, height, side))
    else:
        ratio = width / height
        expected = float(config["aspect_ratio"])
        report.item("outline", abs(ratio - expected) < 0.005 and
                    abs(width - float(config["die_width"])) < 1e-3,
                    "%.3f x %.3f um, %.3f:1 for %.1f:1" % (width, height, ratio, expected))

    # ----------------------------------------------------------------------
    # Utilization
    # ----------------------------------------------------------------------
    core = placed.core()
    core_area = sum(row[2] * ROW_HEIGHT for row in floorplan.rows)
    outline_core = area(core)

    def used(layout):
        total = 0.0
        for component in layout.components:
            total += sizes[component["master"]][0] * sizes[component["master"]][1]
        return total

    # A partition counts its cells, taps and banks over the core. The top
    # counts its own cells over the rows that the partitions leave.
    if blocks:
        def used_top(layout):
            return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout.components
                       if sizes[c["master"]][2] != "BLOCK")
        start = used_top(floorplan) / core_area
        final = used_top(placed) / core_area
        basis = "of the rows beside the macros (%.0f um2)" % core_area
    else:
        start = used(floorplan) / outline_core
        final = used(placed) / outline_core
        basis = "of the core (%.0f um2)" % outline_core
    if "core_utilization" in config:
        target = float(config["core_utilization"])
        band = float(config["utilization_band"])
        report.item("start utilization", abs(start - target) <= band,
                    "%.1f%% %s after the scan swap, target %.0f%% within %.0f points" %
                    (100 * start, basis, 100 * target, 100 * band))
    else:
        report.item("start utilization", start <= float(config["max_utilization"]),
                    "%.1f%% %s after the scan swap" % (100 * start, basis))
    report.item("placed utilization", final <= float(config["max_utilization"]),
                "%.1f%% %s, limit %.0f%%" % (100 * final, basis, 100 * float(config["max_utilization"])))

    # ----------------------------------------------------------------------
    # Rows
    # ----------------------------------------------------------------------
    shortest = min(row[2] for row in placed.rows)
    report.item("short rows", shortest >= float(config["row_min_width"]) - 1e-3,
                "shortest of %d rows %.2f um, minimum %s um" %
                (len(placed.rows), shortest, config["row_min_width"]))

    # ----------------------------------------------------------------------
    # Placement and macros
    # ----------------------------------------------------------------------
    unplaced = [c["name"] for c in placed.components if c["status"] == "UNPLACED"]
    report.item("all placed", not unplaced,
                "%d unplaced%s" % (len(unplaced), (", first " + unplaced[0]) if unplaced else ""))
    macros = [c for c in placed.components
              if c["status"] != "UNPLACED" and sizes[c["master"]][2] == "BLOCK"]
    cells = [c for c in placed.components
             if c["status"] != "UNPLACED" and sizes[c["master"]][2] != "BLOCK"]
    halo = float(config["macro_halo"])
    die_box = (0.0, 0.0, width, height)
    for macro in macros:
        box = box_of(macro, sizes)
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 0.1 and \
            box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 0.1
        report.item("macro in core", inside and overlap(box, die_box),
                    "%s at (%.3f, %.3f)" % (macro["name"], box[0], box[1]))
        given = macro["halo"]
        report.item("halo", given is not None and min(given) >= halo - 1e-3,
                    "%s halo %s, needs %.2f um" % (macro["name"], given, halo))
        keep_out = (box[0] - halo + 1e-3, box[1] - halo + 1e-3,
                    box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        intruders = [c["name"] for c in cells if overlap(box_of(c, sizes), keep_out)]
        report.item("keep-out", not intruders,
                    "%s: %d cells within %.2f um%s" % (macro["name"], len(intruders), halo,
                                                      (", first " + intruders[0]) if intruders else ""))
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            if overlap(box_of(first, sizes), box_of(second, sizes)):
                report.item("macro overlap", False, "%s and %s" % (first["name"], second["name"]))

    # ----------------------------------------------------------------------
    # Macro orientation
    # ----------------------------------------------------------------------
    if level == "rob_partition":
        banks = [m for m in macros if m["master"] == config["bank_master"]]
        report.item("bank count", len(banks) == 2 * int(config["bank_columns"]),
                    "%d banks" % len(banks))
        for bank in banks:
            orient = ORIENT[bank["orient"]]
            report.item("bank orientation", orient == config["bank_orient"],
                        "%s %s, planned %s with its pins toward the logic" % (bank["name"], orient, config["bank_orient"]))
        # banks on the far side from the pin edge
        far = all(box_of(b, sizes)[2] <= width / 2 for b in banks)
        report.item("bank side", far, "every bank in the west half, away from the east pin edge")
    else:
        table = tcl_list(config["partition_place"])
        wanted = {int(table[i]): table[i + 1] for i in range(0, len(table), 2)}
        partitions = [m for m in macros if m["master"] == config["partition_master"]]
        report.item("partition count", len(partitions) == 4, "%d partitions" % len(partitions))
        for partition in partitions:
            index = int(re.search(r"(\d+)$", partition["name"]).group(1))
            orient = ORIENT[partition["orient"]]
            report.item("partition orientation", orient == wanted[index][2],
                        "%s %s, planned %s" % (partition["name"], orient, wanted[index][2]))
            x, y = partition["x"], partition["y"]
            report.item("partition place", abs(x - float(wanted[index][0])) < 1e-3 and
                        abs(y - float(wanted[index][1])) < 1e-3,
                        "%s at (%.3f, %.3f)" % (partition["name"], x, y))
        table = tcl_list(config["table_place"])
        spine_west = float(config["core_margin"]) + float(config["partition_side"])
        spine_east = spine_west + float(config["spine_width"])
        for i in range(0, len(table), 2):
            found = [m for m in macros if m["master"] == table[i]]
            good = len(found) == 1 and ORIENT[found[0]["orient"]] == table[i + 1][2]
            report.item("table orientation", good,
                        "%s %s, planned %s" % (table[i], ORIENT[found[0]["orient"]] if found else "none",
                                               table[i + 1][2]))
            if found:
                box = box_of(found[0], sizes)
                report.item("table in spine", box[0] >= spine_west and box[2] <= spine_east,
                            "%s from x %.2f to %.2f, spine %.2f to %.2f um" %
                            (table[i], box[0], box[2], spine_west, spine_east))

        # ------------------------------------------------------------------
        # Channels between partitions
        # ------------------------------------------------------------------
        limit = float(config["max_channel"])
        boxes = [(p["name"], box_of(p, sizes)) for p in partitions]
        for i, (first_name, first) in enumerate(boxes):
            for second_name, second in boxes[i + 1:]:
                gap_x = max(first[0], second[0]) - min(first[2], second[2])
                gap_y = max(first[1], second[1]) - min(first[3], second[3])
                if gap_x > 0 and gap_y < 0:
                    gap = (min(first[2], second[2]), max(first[1], second[1]),
                           max(first[0], second[0]), min(first[3], second[3]))
                    width_gap = gap_x
                elif gap_y > 0 and gap_x < 0:
                    gap = (max(first[0], second[0]), min(first[3], second[3]),
                           min(first[2], second[2]), max(first[1], second[1]))
                    width_gap = gap_y
                else:
                    continue
                logic = sum(area(intersection(box_of(c, sizes), gap)) for c in cells
                            if overlap(box_of(c, sizes), gap))
                share = logic / area(gap)
                passed = width_gap <= limit or share >= LOGIC_SHARE
                report.item("channel", passed,
                            "%s to %s: %.2f um, %.1f%% top logic (plain channel limit %.0f um)" %
                            (first_name, second_name, width_gap, 100 * share, limit))

    # ----------------------------------------------------------------------
    # Pin sides
    # ----------------------------------------------------------------------
    signal_pins = [p for p in placed.pins if p["use"] not in ("POWER", "GROUND")]
    unplaced_pins = [p["name"] for p in signal_pins if p["box"] is None]
    report.item("pins placed", not unplaced_pins, "%d unplaced" % len(unplaced_pins))

    def edge_of(box):
        if abs(box[2] - width) < 1e-3:
            return "east"
        if abs(box[0]) < 1e-3:
            return "west"
        if abs(box[3] - height) < 1e-3:
            return "north"
        if abs(box[1]) < 1e-3:
            return "south"
        return "inside"

    def matches(name, pattern):
        if "[" in pattern:
            return name == pattern
        base = name.split("[")[0]
        return re.fullmatch(pattern.replace("*", ".*"), base) is not None

    if level == "rob_partition":
        wanted_edge = {p["name"]: config["pin_edge"] for p in signal_pins}
        wanted_layers = {p["name"]: set(tcl_list(config["pin_layers"])) for p in signal_pins}
        clock_edge = config["pin_edge"]
    else:
        groups = tcl_list(config["pin_groups"])
        wanted_edge = {}
        for pin in signal_pins:
            for i in range(0, len(groups), 2):
                if pin["name"] not in wanted_edge and any(matches(pin["name"], g) for g in groups[i + 1]):
                    wanted_edge[pin["name"]] = groups[i]
        wanted_layers = {}
        for name, edge in wanted_edge.items():
            key = "horizontal_pin_layers" if edge in ("east", "west") else "vertical_pin_layers"
            wanted_layers[name] = set(tcl_list(config[key]))
        clock_edge = config["clock_edge"]
    wrong_side = [p["name"] for p in signal_pins if p["box"] and
                  edge_of(p["box"]) != wanted_edge.get(p["name"])]
    wrong_layer = [p["name"] for p in signal_pins if p["layer"] not in wanted_layers.get(p["name"], set())]
    report.item("pin sides", not wrong_side,
                "%d of %d pins off their edge%s" % (len(wrong_side), len(signal_pins),
                                                   (", first " + wrong_side[0]) if wrong_side else ""))
    report.item("pin layers", not wrong_layer,
                "%d pins on other layers%s" % (len(wrong_layer),
                                               (", first " + wrong_layer[0]) if wrong_layer else ""))
    clock = [p for p in signal_pins if p["name"] == config["clock_port"]]
    if clock and clock[0]["box"]:
        box = clock[0]["box"]
        if clock_edge in ("east", "west"):
            offset = (box[1] + box[3]) / 2 - height / 2
        else:
            offset = (box[0] + box[2]) / 2 - width / 2
        report.item("clock pin", abs(offset) <= CENTRE_TOLERANCE and edge_of(box) == clock_edge,
                    "%s %.3f um from the middle of the %s edge" % (config["clock_port"], offset, clock_edge))
    else:
        report.item("clock pin", False, "%s not found" % config["clock_port"])

    # pins facing a strap of their own layer
    facing = []
    for pin in signal_pins:
        if not pin["box"]:
            continue
        box = pin["box"]
        for layer, strap_width, shape, x1, y1, x2, y2 in placed.straps:
            if layer != pin["layer"] or shape not in ("STRIPE", "RING"):
                continue
            if layer in HORIZONTAL and y1 == y2 and x1 != x2:
                centre = (box[1] + box[3]) / 2
                reach = strap_width / 2 + (box[3] - box[1]) / 2 + STRAP_CLEARANCE
                if abs(centre - y1) < reach:
                    facing.append(pin["name"])
                    break
            if layer not in HORIZONTAL and x1 == x2 and y1 != y2:
                centre = (box[0] + box[2]) / 2
                reach = strap_width / 2 + (box[2] - box[0]) / 2 + STRAP_CLEARANCE
                if abs(centre - x1) < reach:
                    facing.append(pin["name"])
                    break
    report.item("pin access", not facing,
                "%d pins in line with a strap of their layer%s" %
                (len(facing), (", first " + facing[0]) if facing else ""))

    # ----------------------------------------------------------------------
    # Routing layers
    # ----------------------------------------------------------------------
    top_layer = limits["routing"]["top_layer"]
    report.item("routing layer", config["max_route_layer"] == top_layer,
                "flow routes to %s, limit %s" % (config["max_route_layer"], top_layer))
    highest = LAYERS.index(top_layer)
    above = [p["name"] for p in signal_pins if p["layer"] and LAYERS.index(p["layer"]) > highest]
    report.item("signal pin layers", not above, "%d signal pins above %s" % (len(above), top_layer))
    supply_layers = sorted({p["layer"] for p in placed.pins if p["use"] in ("POWER", "GROUND")})
    supply_wanted = config["supply_pin_layer"]
    report.item("supply pins", supply_layers == [supply_wanted],
                "supply pins on %s, planned %s" % (", ".join(supply_layers) or "none", supply_wanted))
    strap_layers = sorted({s[0] for s in placed.straps if s[2] in ("STRIPE", "FOLLOWPIN", "RING")},
                          key=LAYERS.index)
    top_supply = limits["routing"].get("top_supply_layer", top_layer)
    beyond = [layer for layer in strap_layers if LAYERS.index(layer) > LAYERS.index(top_supply)]
    report.item("supply layers", not beyond and top_supply in strap_layers,
                "straps on %s, top supply layer %s" % (" ".join(strap_layers), top_supply))
    for block in blocks:
        pins, obstructions = read_lef_block(os.path.join(build, block, block + ".lef"))
        block_config = read_config(os.path.join(REPO, "flow", "config", block + ".tcl"))
        block_top = LAYERS.index(block_config["max_route_layer"])
        high = [name for name, layers in pins.items()
                if any(LAYERS.index(layer) > block_top for layer in layers)]
        missing = [layer for layer in LAYERS[:block_top + 1] if layer not in obstructions]
        uncovered = ("no obstruction on " + " ".join(missing)) if missing else \
            "obstructions on M1 to " + block_config["max_route_layer"]
        report.item("block abstract", not high and not missing,
                    "%s: %d pins above %s, %s" % (block, len(high), block_config["max_route_layer"], uncovered))
    return report.failures


def main():
    parser = argparse.ArgumentParser(description="Floorplan targets held against the placed layout")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default=os.path.join(REPO, "build"))
    parser.add_argument("--layout", choices=["place", "final"], default="place")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL: FLOW_HOME is not set")
        return 1
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    failures = 0
    for level in args.levels:
        try:
            failures += check_level(level, args.build, lef_dir, args.layout)
        except (OSError, KeyError, AttributeError, ValueError) as error:
            print("%-14s FAIL %-26s %s" % (level, "check could not run", error))
            failures += 1
    print("FLOORPLAN %s (%d failures)" % ("PASS" if failures == 0 else "FAIL", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
