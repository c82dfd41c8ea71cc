#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization_check.py: placed utilization and growth after placement
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import check_floorplan as floorplan  # noqa: E402
import netlist as gates  # noqa: E402

# Counted as cells unless their LEF class is one of these
FILL_CLASSES = {"CORE SPACER"}
TAP_CLASSES = {"CORE WELLTAP"}

DIODE        = "sg13g2_antennanp"
CLOCK        = "clock trees"
HOLD         = "hold padding"
REPAIR       = "repair and resizing"
ANTENNA      = "antenna diodes"
MACRO_OUT    = "macro output buffers"
OTHER        = "other"
GROWTH_ORDER = [CLOCK, HOLD, REPAIR, ANTENNA, MACRO_OUT, OTHER]

# Instance names of cells added after placement, first match wins. The
# repair commands name a buffer after what it fixed (fanout, load_slew,
# max_cap, wire and so on), and a copied clock gate or its net ends in
# _clone and a number.
GROWTH_NAMES = [
    (ANTENNA,   [r"macro_diode_", r"ANTENNA"]),
    (MACRO_OUT, [r"macro_out_"]),
    (HOLD,      [r"hold"]),
    (CLOCK,     [r"clkbuf_", r"clkpad_", r"clksplit_", r"delaybuf_", r"skewpad_", r".*_clone\d+$"]),
    (REPAIR,    [r"rebuffer", r"split", r"antsplit_", r"wire", r"max_length", r"fanout", r"load_slew", r"max_cap"]),
]

ROW    = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
REPORT = "utilization.txt"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:])
    return classes


def read_def(path):
    # Rows and components only, so the wiring of a routed DEF is never read
    design = {"path": path, "rows": [], "components": {}}
    scale = None
    expected = None
    record = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if expected is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = 1.0 / int(words[3])
                elif words[:1] == ["ROW"]:
                    match = ROW.match(line)
                    if not match or scale is None:
                        raise RuntimeError("%s:%d: row not understood: %s" % (path, number, line.strip()))
                    x, y, count_x, _, step_x, _ = (int(value) for value in match.groups())
                    design["rows"].append((x * scale, y * scale, (x + count_x * step_x) * scale, y * scale))
                elif words[:1] == ["COMPONENTS"]:
                    expected = int(words[1])
                continue

            if line.startswith("END COMPONENTS"):
                break
            record += line
            if not record.rstrip().endswith(";"):
                continue
            words = record.split()
            record = ""
            if len(words) < 3 or words[0] != "-":
                raise RuntimeError("%s:%d: component not understood: %s" % (path, number, " ".join(words)))
            name = floorplan.unescape(words[1])
            if name in design["components"]:
                raise RuntimeError("%s:%d: component %s given twice" % (path, number, name))
            design["components"][name] = words[2]
        else:
            raise RuntimeError("%s ends before END COMPONENTS" % path)

    if record.strip():
        raise RuntimeError("%s: component record without its semicolon: %s" % (path, record.strip()))
    if len(design["components"]) != expected:
        raise RuntimeError("%s lists %d components, its header %d" % (path, len(design["components"]), expected))
    if not design["rows"] or not design["components"]:
        raise RuntimeError("%s has no rows or no components" % path)
    return design


def load(path, work):
    if not os.path.isfile(path):
        raise RuntimeError("%s does not exist" % path)
    if path.endswith(".odb"):
        name = os.path.splitext(os.path.basename(path))[0] + ".def"
        path = gates.export_database(path, os.path.join(work, name), "write_def")
    return read_def(path)


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

def core_area(design):
    core = floorplan.core_box(design)
    return (core[2] - core[0]) * (core[3] - core[1])


def size_of(master, sizes, classes):
    if master not in sizes or master not in classes:
        raise RuntimeError("no LEF size or class for master %s" % master)
    width, height = sizes[master]
    return width * height


def group_of(master, sizes, classes):
    size_of(master, sizes, classes)
    if classes[master] in FILL_CLASSES:
        return "fill"
    if classes[master] in TAP_CLASSES:
        return "taps"
    if classes[master].startswith("BLOCK"):
        return "macros"
    return "cells"


def counted_area(master, sizes, classes):
    area = size_of(master, sizes, classes)
    return 0.0 if group_of(master, sizes, classes) == "fill" else area


def measure(design, sizes, classes):
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = dict.fromkeys(areas, 0)
    for master in design["components"].values():
        area = size_of(master, sizes, classes)
        group = group_of(master, sizes, classes)
        areas[group] += area
        counts[group] += 1
    used = areas["cells"] + areas["taps"] + areas["macros"]
    return used / core_area(design), areas, counts


def describe(design, sizes, classes, label, out):
    utilization, areas, counts = measure(design, sizes, classes)
    out("%s: core %.0f um2" % (label, core_area(design)))
    for group in ("cells", "taps", "macros", "fill"):
        out("  %-7s %7d  %12.0f um2" % (group, counts[group], areas[group]))
    return utilization


def judge(design, sizes, classes, target, label, out):
    utilization = describe(design, sizes, classes, label, out)
    tolerance = floorplan.UTIL_TOLERANCE
    out("  utilization %.2f%% without fill (target %.0f%% +- %.1f)" % (
        100 * utilization, 100 * target, 100 * tolerance))
    if abs(utilization - target) > tolerance:
        return ["placed utilization %.2f%% is outside %.0f%% +- %.1f" % (
            100 * utilization, 100 * target, 100 * tolerance)]
    return []


# ----------------------------------------------------------------------------
# Growth after placement
# ----------------------------------------------------------------------------

def classify(name, master):
    if master == DIODE:
        return ANTENNA
    for label, patterns in GROWTH_NAMES:
        if any(re.match(pattern, name) for pattern in patterns):
            return label
    return OTHER


def growth(placed, final, sizes, classes):
    table = {label: {"added": 0, "removed": 0, "resized": 0, "area": 0.0} for label in GROWTH_ORDER}
    fill = {"added": 0, "removed": 0, "area": 0.0}
    others = []
    before = placed["components"]
    after = final["components"]

    # Added and resized
    for name, master in after.items():
        old = before.get(name)
        if old == master:
            continue
        if old is not None:
            table[REPAIR]["resized"] += 1
            table[REPAIR]["area"] += counted_area(master, sizes, classes) - counted_area(old, sizes, classes)
        elif group_of(master, sizes, classes) == "fill":
            fill["added"] += 1
            fill["area"] += size_of(master, sizes, classes)
        else:
            label = classify(name, master)
            table[label]["added"] += 1
            table[label]["area"] += size_of(master, sizes, classes)
            if label == OTHER:
                others.append("%s (%s)" % (name, master))

    # Removed
    for name, master in before.items():
        if name in after:
            continue
        if group_of(master, sizes, classes) == "fill":
            fill["removed"] += 1
            fill["area"] -= size_of(master, sizes, classes)
            continue
        label = classify(name, master)
        table[label]["removed"] += 1
        table[label]["area"] -= size_of(master, sizes, classes)
        if label == OTHER:
            others.append("%s (%s, removed)" % (name, master))
    return table, fill, others


def report(placed, final, sizes, classes, out):
    placed_utilization = measure(placed, sizes, classes)[0]
    final_utilization = describe(final, sizes, classes, "final %s, not judged" % final["path"], out)
    out("  utilization %.2f%% without fill" % (100 * final_utilization))

    core = core_area(placed)
    if abs(core_area(final) - core) > 1e-3:
        raise RuntimeError("the cores differ, %.0f um2 placed and %.0f um2 final" % (core, core_area(final)))

    table, fill, others = growth(placed, final, sizes, classes)
    out("")
    out("area added after placement, %s to %s" % (placed["path"], final["path"]))
    out("  %-21s %7s %7s %7s %12s %7s" % ("class", "added", "removed", "resized", "um2", "points"))
    total = 0.0
    for label in GROWTH_ORDER:
        row = table[label]
        total += row["area"]
        out("  %-21s %7d %7d %7d %12.0f %7.2f" % (
            label, row["added"], row["removed"], row["resized"], row["area"], 100 * row["area"] / core))
    out("  %-21s %7s %7s %7s %12.0f %7.2f" % ("total", "", "", "", total, 100 * total / core))
    out("  %-21s %7d %7d %7s %12.0f %7s" % ("fill, not counted", fill["added"], fill["removed"], "",
                                             fill["area"], "-"))
    out("  utilization %.2f%% placed + %.2f points = %.2f%% final" % (
        100 * placed_utilization, 100 * total / core, 100 * final_utilization))
    for name in others[:10]:
        out("  other: %s" % name)
    if len(others) > 10:
        out("  other: %d more" % (len(others) - 10))

    # The classes must account for the whole difference
    if abs(placed_utilization + total / core - final_utilization) > 1e-6:
        raise RuntimeError("the classes add %.4f points, the two DEFs differ by %.4f" % (
            100 * total / core, 100 * (final_utilization - placed_utilization)))
    return table


# ----------------------------------------------------------------------------
# Faults for the self-test
# ----------------------------------------------------------------------------

def copy_of(design):
    return dict(design, components=dict(design["components"]))


def with_fill(design, sizes, classes):
    # Every free site of the core taken by the widest fill cell
    filled = copy_of(design)
    fill = max((name for name in classes if classes[name] in FILL_CLASSES and name in sizes),
               key=lambda name: sizes[name][0])
    free = core_area(design) - sum(size_of(master, sizes, classes) for master in design["components"].values())
    for index in range(int(free / size_of(fill, sizes, classes))):
        filled["components"]["self_test_fill_%d" % index] = fill
    return filled


def standard_cells(design, sizes, classes):
    return sorted(name for name, master in design["components"].items()
                  if group_of(master, sizes, classes) == "cells")


def with_copies(design, sizes, classes, utilization):
    # Copies of the design's own cells until the given value is passed
    crowded = copy_of(design)
    missing = (utilization - measure(design, sizes, classes)[0]) * core_area(design)
    cells = standard_cells(design, sizes, classes)
    index = 0
    while missing > 0:
        name = cells[index % len(cells)]
        master = design["components"][name]
        crowded["components"]["%s_self_test_copy%d" % (name, index // len(cells))] = master
        missing -= size_of(master, sizes, classes)
        index += 1
    return crowded


def without_cells(design, sizes, classes, utilization):
    # Cells taken out until the value falls under the given one
    thinned = copy_of(design)
    excess = (measure(design, sizes, classes)[0] - utilization) * core_area(design)
    for name in standard_cells(design, sizes, classes):
        if excess < 0:
            break
        excess -= size_of(thinned["components"].pop(name), sizes, classes)
    return thinned


def write_broken(source, path, fault):
    # A copy of a DEF with one master renamed, or cut off in its components
    with open(source) as reader, open(path, "w") as writer:
        inside = False
        records = 0
        for line in reader:
            if inside and line.lstrip().startswith("-"):
                records += 1
                if fault == "unsized" and records == 1:
                    words = line.split()
                    line = line.replace(" %s " % words[2], " self_test_unsized ", 1)
                elif fault == "truncated" and records > 100:
                    break
            inside = inside or line.startswith("COMPONENTS")
            writer.write(line)
    return path


def run_broken(placed_path, final_path, expected, args, work):
    command = [sys.executable, os.path.abspath(__file__), placed_path, final_path,
               "--settings", args.settings, "--work", work]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return False, "timed out"
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    caught = result.returncode != 0 and any(expected in line for line in failures)
    return caught, "exit %d, %s" % (result.returncode, failures[0] if failures else "no FAIL line")


def self_test(placed, final, sizes, classes, target, args):
    tolerance = floorplan.UTIL_TOLERANCE
    misses = []

    # Fill leaves the figure alone
    filled = with_fill(placed, sizes, classes)
    judge(filled, sizes, classes, target, "filled copy of " + placed["path"], print)
    if abs(measure(filled, sizes, classes)[0] - measure(placed, sizes, classes)[0]) > 1e-9:
        misses.append("the filled copy reads another utilization")

    # Over and under the tolerance
    faults = [("crowded", with_copies(placed, sizes, classes, target + tolerance + 0.005)),
              ("thinned", without_cells(placed, sizes, classes, target - tolerance - 0.005))]
    for label, design in faults:
        failures = judge(design, sizes, classes, target, "%s copy of %s" % (label, placed["path"]), print)
        if failures:
            print("%s copy caught: %s" % (label, failures[0]))
        else:
            misses.append("the %s copy passed" % label)

    # Unknown names land in other
    strayed = copy_of(final)
    strayed["components"]["self_test_stray"] = "sg13g2_buf_1"
    clean = growth(placed, final, sizes, classes)[0][OTHER]["added"]
    stray = report(placed, strayed, sizes, classes, print)[OTHER]["added"]
    if stray == clean + 1:
        print("stray instance counted as other (%d before, %d after)" % (clean, stray))
    else:
        misses.append("the stray instance moved other from %d to %d" % (clean, stray))

    # Broken final DEFs, each in a run of its own that must exit non-zero
    work = os.path.join(args.work, "broken")
    os.makedirs(work, exist_ok=True)
    broken = [
        ("missing", os.path.join(work, "missing.def"), "does not exist"),
        ("unsized", write_broken(placed["path"], os.path.join(work, "unsized.def"), "unsized"), "self_test_unsized"),
        ("truncated", write_broken(placed["path"], os.path.join(work, "truncated.def"), "truncated"),
         "ends before END COMPONENTS"),
    ]
    for label, path, expected in broken:
        caught, outcome = run_broken(placed["path"], path, expected, args, os.path.join(work, label))
        print("%s final DEF %s: %s" % (label, "caught" if caught else "MISSED", outcome))
        if not caught:
            misses.append("the %s final DEF was not refused" % label)

    for miss in misses:
        print("SELF-TEST " + miss)
    print("utilization self-test %s" % ("FAILED" if misses else "passed"))
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judge the placed utilization and report the growth after it.")
    parser.add_argument("placed", nargs="?", default="build/flow/place.def",
                        help="the detailed placement, a DEF or an OpenROAD database")
    parser.add_argument("final", nargs="?", default="build/flow/final.def",
                        help="the finished layout, a DEF or an OpenROAD database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", default="build/checks/utilization")
    parser.add_argument("--self-test", action="store_true",
                        help="pass only if every broken copy or input is refused")
    args = parser.parse_args()

    lines = []

    def out(text):
        print(text)
        lines.append(text)

    try:
        os.makedirs(args.work, exist_ok=True)
        report_path = os.path.join(args.work, REPORT)
        if os.path.exists(report_path):
            os.remove(report_path)

        settings = floorplan.read_settings(args.settings)
        target = float(settings["target_util"])
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            floorplan.SRAM + ".lef")
        sizes = floorplan.read_lef_sizes([platform, sram])
        classes = read_lef_classes([platform, sram])

        # Judged
        placed = load(args.placed, args.work)
        failures = judge(placed, sizes, classes, target, "placed %s, judged" % placed["path"], out)
        out("")

        # Reported
        final = load(args.final, args.work)
        if args.self_test:
            return self_test(placed, final, sizes, classes, target, args)
        report(placed, final, sizes, classes, out)
    except (gates.NetlistError, RuntimeError, OSError, KeyError, ValueError, IndexError) as error:
        print("FAIL utilization check could not run: %s" % error)
        return 1

    out("")
    for failure in failures:
        out("FAIL " + failure)
    out("utilization check %s" % ("FAILED" if failures else "passed"))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
