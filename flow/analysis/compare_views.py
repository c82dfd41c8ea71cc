#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py: hand-off views against flat timing and floorplan
# ----------------------------------------------------------------------------

import argparse
import importlib.util
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
TOLERANCE = 0.020
OUTPUT_LOAD = 0.020

# Port groups by prefix, the resets apart because their only constraint
# is the bound from the pin
GROUPS = [
    ("rst_n", lambda name: name == "rst_n"),
    ("axi_aresetn", lambda name: name == "axi_aresetn"),
    ("shot_*", lambda name: name.startswith("shot_")),
    ("piece_*", lambda name: name.startswith("piece_")),
    ("pchk_in_*", lambda name: name.startswith("pchk_in_")),
    ("pchk_out_*", lambda name: name.startswith("pchk_out_")),
    ("axi_*", lambda name: name.startswith("axi_")),
    ("scan_*", lambda name: name.startswith("scan_")),
]


def group_of(name):
    for label, test in GROUPS:
        if test(name):
            return label
    return None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
# The model writer leaves the semicolon off the cell area line
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def read_liberty(path):
    """Pins of the model cell, each with its direction and timing groups."""
    pins = {}
    stack = []
    pin = timing = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            match = GROUP_OPEN.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = pins.setdefault(name, {"direction": None, "timing": []})
                elif kind == "timing" and pin is not None:
                    timing = {}
                    pin["timing"].append(timing)
                elif timing is not None and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    timing[kind] = {"index": None, "values": None}
                    timing["_table"] = kind
                continue
            if line == "}":
                if not stack:
                    raise ValueError("%s:%d: unbalanced brace" % (path, number))
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
                elif timing is not None and kind == timing.get("_table"):
                    timing["_table"] = None
                continue
            match = SIMPLE.match(line)
            if match:
                key, value = match.groups()
                if pin is not None and timing is None and key == "direction":
                    pin["direction"] = value
                elif timing is not None and key in ("related_pin", "timing_type", "timing_sense"):
                    timing[key] = value
                continue
            match = COMPLEX.match(line)
            if match:
                key, value = match.groups()
                table = timing.get("_table") if timing is not None else None
                if table and key in ("index_1", "values"):
                    numbers = [float(word) for word in value.replace('"', "").split(",")]
                    timing[table]["index" if key == "index_1" else "values"] = numbers
                continue
            raise ValueError("%s:%d: line not understood: %s" % (path, number, line))
    if stack:
        raise ValueError("%s: %d groups left open" % (path, len(stack)))
    if not pins:
        raise ValueError("%s: no pins" % path)
    return pins


def table_value(table, load):
    values = table["values"]
    index = table["index"]
    if index is None:
        if len(values) != 1:
            raise ValueError("table without index holds %d values" % len(values))
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table of %d values on %d indices" % (len(values), len(index)))
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def liberty_figures(pins):
    """Per pin and clock: setup and hold (worst edge), clock to output at the load."""
    figures = {}
    for name, pin in pins.items():
        for timing in pin["timing"]:
            kind = timing.get("timing_type")
            clock = timing.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_value(timing[edge], 0.0) for edge in ("rise_constraint", "fall_constraint"))
                side = "setup" if kind == "setup_rising" else "hold"
                figures[(name, clock, side)] = value
            elif kind == "rising_edge":
                values = [table_value(timing[edge], OUTPUT_LOAD) for edge in ("cell_rise", "cell_fall")]
                figures[(name, clock, "max")] = max(values)
                figures[(name, clock, "min")] = min(values)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise ValueError("pin %s: timing type %s not handled" % (name, kind))
    return figures


# ----------------------------------------------------------------------------
# Flat timing tables
# ----------------------------------------------------------------------------

def flat_figures(path):
    figures = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["kind", "port", "clock", "side", "figure"]:
            raise ValueError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError("%s:%d: %d fields, not %d" % (path, number, len(fields), len(header)))
            kind, port, clock, side, figure = fields[:5]
            if kind == "input":
                side = "setup" if side == "max" else "hold"
            key = (port, clock, side)
            value = float(figure)
            if kind == "output" and side == "min":
                figures[key] = min(value, figures.get(key, value))
            else:
                figures[key] = max(value, figures.get(key, value))
    if not figures:
        raise ValueError("%s: no rows" % path)
    return figures


def compare_timing(views, flat_dir, corners, groups, failures):
    rows = []
    for corner in corners:
        liberty_path = os.path.join(views, "leerfish_spl_%s.lib" % corner)
        flat_path = os.path.join(flat_dir, "flat_%s.tsv" % corner)
        liberty = liberty_figures(read_liberty(liberty_path))
        flat = flat_figures(flat_path)
        if groups:
            liberty = {key: value for key, value in liberty.items() if group_of(key[0]) in groups}
            flat = {key: value for key, value in flat.items() if group_of(key[0]) in groups}

        # Every figure of one side must be in the other
        for key in sorted(set(liberty) ^ set(flat)):
            where = "Liberty model" if key in liberty else "flat timing"
            failures.append("%s: %s %s %s is only in the %s" % (corner, key[0], key[1], key[2], where))

        grouped = {}
        for key in set(liberty) | set(flat):
            port, clock, side = key
            group = group_of(port)
            if group is None:
                failures.append("%s: port %s belongs to no group" % (corner, port))
                continue
            grouped.setdefault((group, clock, side), []).append(key)

        for (group, clock, side), keys in grouped.items():
            pick = min if side == "min" else max
            both = [key for key in keys if key in liberty and key in flat]
            if not both:
                continue
            liberty_key = pick(both, key=lambda key: liberty[key])
            flat_key = pick(both, key=lambda key: flat[key])
            difference = flat[flat_key] - liberty[liberty_key]
            rows.append((group, clock, side, corner, liberty[liberty_key], liberty_key[0],
                         flat[flat_key], flat_key[0], difference, len(both)))
            if abs(difference) > TOLERANCE:
                failures.append("%s %s %s %s: flat %.3f ns, Liberty %.3f ns, %+.0f ps" %
                                (group, clock, side, corner, flat[flat_key], liberty[liberty_key],
                                 difference * 1000))
    order = {label: index for index, (label, _) in enumerate(GROUPS)}
    sides = {"setup": 0, "hold": 1, "max": 2, "min": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], sides[row[2]], CORNERS.index(row[3])))
    print("%-12s %-9s %-6s %-5s %9s %9s %8s %5s  %-22s %s" %
          ("group", "clock", "figure", "corner", "Liberty", "flat", "diff_ps", "pins", "worst (Liberty)",
           "worst (flat)"))
    for group, clock, side, corner, liberty_value, liberty_pin, flat_value, flat_pin, difference, count in rows:
        print("%-12s %-9s %-6s %-6s %9.3f %9.3f %+8.0f %5d  %-22s %s" %
              (group, clock, side, corner, liberty_value, flat_value, difference * 1000, count,
               liberty_pin, flat_pin))
    return rows


def print_rst(rows, corners):
    """The same figures as a table for a run record, three columns a corner."""
    cells = {}
    keys = []
    for group, clock, side, corner, liberty_value, _, flat_value, _, difference, _ in rows:
        key = ("``%s``" % group, "``%s``" % clock, side)
        if key not in cells:
            keys.append(key)
        cells.setdefault(key, {})[corner] = ["%.3f" % liberty_value, "%.3f" % flat_value, "%+.0f" % (difference * 1000)]
    names = ["Ports", "Clock", "Figure"] + ["Liberty", "Flat", "Diff (ps)"] * len(corners)
    body = [list(key) + sum((cells[key].get(corner, ["-"] * 3) for corner in corners), []) for key in keys]
    widths = [max(len(row[index]) for row in body + [names]) for index in range(len(names))]

    def line(fields):
        return " ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()

    rule = line(["=" * width for width in widths])
    spans = ["", "", ""]
    underline = ["", "", ""]
    for index, corner in enumerate(corners):
        span = sum(widths[3 + 3 * index:6 + 3 * index]) + 2
        spans.append(corner.ljust(span))
        underline.append("-" * span)
    print(rule)
    print(" ".join(field.ljust(width) for field, width in zip(spans, widths[:3] + [0] * len(corners))).rstrip())
    print(" ".join(field.ljust(width) for field, width in zip(underline, widths[:3] + [0] * len(corners))).rstrip())
    print(line(names))
    print(rule)
    for row in body:
        print(line(row))
    print(rule)


# ----------------------------------------------------------------------------
# LEF against the floorplan
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                section = "macro"
            elif section is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": None, "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and section == "pin" and pin is not None:
                pin = None
                section = "macro"
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
    if section is None:
        raise ValueError("%s: no MACRO" % path)
    return macro


def floorplan_layers(path):
    layers = {}
    pattern = re.compile(r"^\s*(north|south|east|west)\s+\{place_pin\b.*-layer\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                layers[match.group(1)] = match.group(2)
    if set(layers) != {"north", "south", "east", "west"}:
        raise ValueError("%s: pin layers found for %s only" % (path, sorted(layers)))
    return layers


def read_settings(path):
    values = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+|\{[^}]*\})\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def pin_sides_table(path):
    spec = importlib.util.spec_from_file_location("check_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.PIN_SIDES


def shape_side(box, width, height):
    x0, y0, x1, y1 = box
    sides = []
    if abs(y0) < 1e-6:
        sides.append("south")
    if abs(y1 - height) < 1e-6:
        sides.append("north")
    if abs(x0) < 1e-6:
        sides.append("west")
    if abs(x1 - width) < 1e-6:
        sides.append("east")
    return sides


def check_lef(lef_path, repository, failures):
    settings = read_settings(os.path.join(repository, "flow/settings.tcl"))
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    layers = floorplan_layers(os.path.join(repository, "flow/floorplan.tcl"))
    pin_sides = pin_sides_table(os.path.join(repository, "flow/check_floorplan.py"))
    sizes = {
        "north": tuple(float(word) for word in settings["pin_size_ns"].split()),
        "south": tuple(float(word) for word in settings["pin_size_ns"].split()),
        "east": tuple(float(word) for word in settings["pin_size_ew"].split()),
        "west": tuple(float(word) for word in settings["pin_size_ew"].split()),
    }
    macro = read_lef(lef_path)

    if macro["size"] is None:
        failures.append("LEF has no SIZE")
    elif max(abs(macro["size"][0] - width), abs(macro["size"][1] - height)) > 1e-6:
        failures.append("LEF SIZE %.2f x %.2f is not the die %.2f x %.2f" % (macro["size"] + (width, height)))

    counts = {}
    signal = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        rule = next(((prefix, side) for prefix, side in pin_sides if name.startswith(prefix)), None)
        if rule is None:
            failures.append("pin %s matches no side rule" % name)
            continue
        prefix, wanted = rule
        if len(pin["shapes"]) != 1:
            failures.append("pin %s has %d shapes" % (name, len(pin["shapes"])))
            continue
        layer, box = pin["shapes"][0]
        sides = shape_side(box, width, height)
        if sides != [wanted]:
            failures.append("pin %s touches %s, not the %s edge" % (name, sides or "no edge", wanted))
        if layer != layers[wanted]:
            failures.append("pin %s is on %s, not %s" % (name, layer, layers[wanted]))
        shape = (round(box[2] - box[0], 4), round(box[3] - box[1], 4))
        if shape != sizes[wanted]:
            failures.append("pin %s measures %s, not %s" % (name, shape, sizes[wanted]))
        counts[(prefix, wanted, layer)] = counts.get((prefix, wanted, layer), 0) + 1

    print("LEF SIZE %.2f BY %.2f, die %.2f x %.2f" % (macro["size"] + (width, height)))
    print("signal pins %d" % signal)
    for (prefix, side, layer), count in sorted(counts.items()):
        print("  %-10s %-5s %-7s %4d" % (prefix, side, layer, count))
    for name in ("VDD", "VSS"):
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append("LEF has no %s pin" % name)
            continue
        used = {}
        for layer, _ in pin["shapes"]:
            used[layer] = used.get(layer, 0) + 1
        print("%s shapes: %s" % (name, ", ".join("%s %d" % item for item in sorted(used.items()))))

    print("obstructions:")
    covered = []
    for layer, boxes in macro["obstructions"].items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        share = area / (width * height)
        whole = any(box == (0.0, 0.0, width, height) for box in boxes)
        print("  %-9s %5d rectangles, %6.1f%% of the outline%s" %
              (layer, len(boxes), 100 * share, ", whole outline" if whole else ""))
        if whole:
            covered.append(layer)
    free = [layer for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
            if layer not in covered]
    print("layers free over part of the block: %s" % (", ".join(free) if free else "none"))
    return macro


def check_pin_sets(macro, liberty_path, failures):
    # The model carries no supply pins
    lef_pins = set(name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    liberty_pins = set(read_liberty(liberty_path))
    for name in sorted(lef_pins - liberty_pins):
        failures.append("pin %s is in the LEF but not in %s" % (name, os.path.basename(liberty_path)))
    for name in sorted(liberty_pins - lef_pins):
        failures.append("pin %s is in %s but not in the LEF" % (name, os.path.basename(liberty_path)))
    print("pins in both LEF and %s: %d" % (os.path.basename(liberty_path), len(lef_pins & liberty_pins)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--flat", help="folder of compare_views.tcl tables flat_<corner>.tsv")
    parser.add_argument("--lef", help="LEF to check instead of the one in --views")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--groups", help="port groups to compare, such as scan_* for the shift mode")
    parser.add_argument("--rst", action="store_true", help="also print the table for a run record")
    parser.add_argument("--repository", default=".")
    arguments = parser.parse_args()

    failures = []
    try:
        macro = check_lef(arguments.lef or os.path.join(arguments.views, "leerfish_spl.lef"), arguments.repository,
                          failures)
        check_pin_sets(macro, os.path.join(arguments.views, "leerfish_spl_slow.lib"), failures)
        if arguments.flat:
            print()
            corners = arguments.corners.split(",")
            unknown = [corner for corner in corners if corner not in CORNERS]
            if unknown:
                raise ValueError("unknown corner %s" % ", ".join(unknown))
            groups = arguments.groups.split(",") if arguments.groups else []
            unknown = [group for group in groups if group not in dict(GROUPS)]
            if unknown:
                raise ValueError("unknown port group %s" % ", ".join(unknown))
            rows = compare_timing(arguments.views, arguments.flat, corners, groups, failures)
            if arguments.rst:
                print()
                print_rst(rows, corners)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL %s" % error)
        return 1

    print()
    for failure in failures:
        print("FAIL %s" % failure)
    print("%s, %d failure(s)" % ("PASS" if not failures else "FAIL", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
