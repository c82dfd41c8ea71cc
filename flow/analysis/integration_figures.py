#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_figures.py: sign-off timing tables for Leerfish-SPL integration
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import read_liberty, table_value  # noqa: E402

CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
CLOCKS = ("clk", "axi_aclk")
ARRIVAL_TOLERANCE = 0.001

SETUP_CHECKS = ("setup", "recovery")
HOLD_CHECKS = ("hold", "removal")

# First stage of each reset synchronizer, as named in the netlist
SYNCHRONIZERS = (("rst_n", "u_core_reset_sync.stage1"), ("axi_aresetn", "u_axi_reset_sync.stage1"))

PORT_GROUPS = (
    ("``shot_valid``, ``shot_data``", "input", lambda name: name.startswith(("shot_valid", "shot_data"))),
    ("``shot_ready``", "output", lambda name: name == "shot_ready"),
    ("``piece_ready``", "input", lambda name: name.startswith("piece_ready")),
    ("``piece_valid``, ``piece_data``", "output", lambda name: name.startswith(("piece_valid", "piece_data"))),
    ("``pchk_in_*``", "input", lambda name: name.startswith("pchk_in_")),
    ("``pchk_out_*``", "output", lambda name: name.startswith("pchk_out_")),
    ("AXI inputs", "input", lambda name: name.startswith("axi_") and name != "axi_aresetn"),
    ("AXI outputs", "output", lambda name: name.startswith("axi_")),
    ("``scan_in``", "input", lambda name: name.startswith("scan_in")),
    ("``scan_out``", "output", lambda name: name.startswith("scan_out")),
    ("``rst_n``", "input", lambda name: name == "rst_n"),
    ("``axi_aresetn``", "input", lambda name: name == "axi_aresetn"),
)

# The constraints cut hold from both resets, so no hold figure is expected
HOLD_CUT = ("``rst_n``", "``axi_aresetn``")


class SignoffError(Exception):
    pass


def note(text):
    print("integration_figures: %s" % text, file=sys.stderr)


def register_name(pin):
    instance = pin.rsplit("/", 1)[0]
    return re.sub(r"\$_\w*$", "", instance)


def figure_text(value, signed=False):
    if not math.isfinite(value):
        raise SignoffError("figure %s is not a number" % value)
    return ("%+.3f" if signed else "%.3f") % value


# ----------------------------------------------------------------------------
# Sign-off timing tables
# ----------------------------------------------------------------------------

# Clock arrivals, worst slack of each endpoint, ports
class Timing:
    def __init__(self, path):
        self.path = path
        self.sinks = {}
        self.slacks = []
        self.ports = {}
        ended = False
        try:
            handle = open(path)
        except OSError as error:
            raise SignoffError("cannot read %s: %s" % (path, error.strerror))
        with handle:
            for number, line in enumerate(handle, 1):
                kind = line.split("\t", 1)[0].rstrip("\n")
                if kind not in ("sink", "slack", "port", "end"):
                    continue
                fields = line.rstrip("\n").split("\t")
                try:
                    if kind == "sink":
                        _, clock, pin, arrival = fields
                        self.sinks[pin] = (clock, float(arrival))
                    elif kind == "slack":
                        _, side, check, _, slack, end, start = fields
                        if side not in ("max", "min"):
                            raise ValueError(side)
                        self.slacks.append((side, check, float(slack), end, start))
                    elif kind == "port":
                        if len(fields) < 6:
                            raise ValueError(len(fields))
                        name, direction, _, constant, clock = fields[1:6]
                        self.ports[name] = (direction, constant == "1", clock == "1")
                    elif len(fields) == 1:
                        ended = True
                    else:
                        raise ValueError(len(fields))
                except ValueError:
                    raise SignoffError("%s:%d: %s record not understood" % (path, number, kind))

        # Completeness
        for kind, found in (("sink", self.sinks), ("slack", self.slacks), ("port", self.ports)):
            if not found:
                raise SignoffError("%s: no %s records" % (path, kind))
        if not ended:
            raise SignoffError("%s: no end record, the table was cut short" % path)

        # Clock of each register, from its clock pin
        self.clock_of = {register_name(pin): clock for pin, (clock, _) in self.sinks.items()}

    def worst(self, test):
        found = [record for record in self.slacks if test(*record)]
        return min(found, key=lambda record: record[2]) if found else None


def timing_path(signoff, mode, corner):
    return os.path.join(signoff, "timing", mode, corner, "sta.tsv")


def read_report(signoff):
    path = os.path.join(signoff, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise SignoffError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise SignoffError("%s: %s" % (path, error))
    for key in ("figures", "checks"):
        if not isinstance(report.get(key), dict):
            raise SignoffError("%s: no %s" % (path, key))
    return report


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

def time_scale(path):
    pattern = re.compile(r'^\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;?\s*$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return 0.001 if match.group(1) == "ps" else 1.0
            if line.lstrip().startswith("cell"):
                break
    raise SignoffError("%s: no time_unit of 1ns or 1ps ahead of the cell" % path)


def liberty_insertion(views):
    figures = {}
    for corner, _ in CORNERS:
        path = os.path.join(views, "leerfish_spl_%s.lib" % corner)
        try:
            scale = time_scale(path)
            pins = read_liberty(path)
        except OSError as error:
            raise SignoffError("cannot read %s: %s" % (path, error.strerror))
        except ValueError as error:
            raise SignoffError(str(error))
        for clock in CLOCKS:
            if clock not in pins:
                raise SignoffError("%s: no pin %s" % (path, clock))
            for timing in pins[clock]["timing"]:
                kind = timing.get("timing_type")
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                # Behind an inverting tree the rising clock edge reaches the registers as a fall
                table = "cell_fall" if timing.get("timing_sense") == "negative_unate" else "cell_rise"
                if table not in timing or timing[table]["values"] is None:
                    raise SignoffError("%s: %s of pin %s has no %s table" % (path, kind, clock, table))
                figures[(clock, corner, kind[:3])] = table_value(timing[table], 0.0) * scale
            for bound in ("min", "max"):
                if (clock, corner, bound) not in figures:
                    raise SignoffError("%s: pin %s has no %s_clock_tree_path arc" % (path, clock, bound))
    return figures


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def lines_of(cell):
    return cell if isinstance(cell, list) else [cell]


def print_table(title, header, rows, sources):
    header = [lines_of(cell) for cell in header]
    rows = [[lines_of(cell) for cell in row] for row in rows]
    widths = [max(len(line) for row in [header] + rows for line in row[column]) for column in range(len(header))]

    def emit(row):
        for index in range(max(len(cell) for cell in row)):
            fields = [(cell[index] if index < len(cell) else "").ljust(width) for cell, width in zip(row, widths)]
            print("  ".join(fields).rstrip())

    rule = "  ".join("=" * width for width in widths)
    print(".. %s" % title)
    print()
    print(rule)
    emit(header)
    print(rule)
    for row in rows:
        emit(row)
    print(rule)
    print()
    print("Read from %s." % " and ".join(sources))
    print()


# ----------------------------------------------------------------------------
# 3.2 Insertion delay
# ----------------------------------------------------------------------------

def port_skews(report):
    # Per-corner figures are the clocks check's rows; report.json keeps only the largest as port_skew_ns
    clocks = report["checks"].get("clocks")
    if not isinstance(clocks, dict) or not clocks.get("items"):
        raise SignoffError("report.json: no clocks check items")
    skews = {}
    for item in clocks["items"]:
        match = re.match(r"^port_skew/func/(\w+)/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"^\s*([-+0-9.eE]+) ns", item.get("text", ""))
        if not value:
            raise SignoffError("report.json: clocks item %s has no figure: %s" % (item["name"], item.get("text")))
        skews[(match.group(2), match.group(1))] = float(value.group(1))
    if not skews:
        raise SignoffError("report.json: clocks check has no port_skew/func rows")
    largest = report["figures"].get("port_skew_ns")
    if largest is not None and abs(max(skews.values()) - largest) > ARRIVAL_TOLERANCE:
        note("largest port-register skew of the corners %.3f ns, port_skew_ns %.3f ns" %
             (max(skews.values()), largest))
    return skews


def insertion_table(report, func, liberty):
    skews = port_skews(report)
    rows = []
    for clock in CLOCKS:
        for corner, full in CORNERS:
            # Mean from report.json, checked against the sink records
            arrivals = [arrival for sink_clock, arrival in func[full].sinks.values() if sink_clock == clock]
            if not arrivals:
                raise SignoffError("%s: no sink records of clock %s" % (func[full].path, clock))
            mean = sum(arrivals) / len(arrivals)
            key = "clock_arrival_%s_func_%s_ns" % (clock, full)
            if key not in report["figures"]:
                raise SignoffError("report.json: no figure %s" % key)
            figure = report["figures"][key]
            if abs(figure - mean) > ARRIVAL_TOLERANCE:
                note("%s %s: report %.4f ns, mean of %d register arrivals %.4f ns, %+.1f ps" %
                     (clock, corner, figure, len(arrivals), mean, (mean - figure) * 1000))

            # Liberty bounds and port skew
            if liberty is None:
                bounds = ["..", ".."]
            else:
                bounds = [figure_text(liberty[(clock, corner, bound)]) for bound in ("min", "max")]
            if (clock, full) in skews:
                skew = figure_text(skews[(clock, full)])
            else:
                note("no port-register skew of %s at %s in the clocks check" % (clock, full))
                skew = ".."
            rows.append(["``%s``" % clock, corner, figure_text(figure)] + bounds + [skew])
    header = ["Clock", "Corner", ["Mean", "(sign-off)"], ["Minimum", "(Liberty)"], ["Maximum", "(Liberty)"],
              ["Port-register skew", "(sign-off)"]]
    return header, rows


# ----------------------------------------------------------------------------
# 3.3 Margin between the two clocks
# ----------------------------------------------------------------------------

def crossing_table(func):
    # Only the worst path of each endpoint is in the timing table, so a crossing
    # path that hides behind a worse path to the same endpoint is not seen here
    rows = []
    for launch, capture in (("axi_aclk", "clk"), ("clk", "axi_aclk")):
        for check, corner, full in (("setup", "slow", CORNERS[0][1]), ("hold", "fast", CORNERS[2][1])):
            timing = func[full]

            def crossing(side, kind, slack, end, start):
                return (kind == check and "/" in start
                        and timing.clock_of.get(register_name(start)) == launch
                        and timing.clock_of.get(register_name(end)) == capture)

            worst = timing.worst(crossing)
            if worst is None:
                raise SignoffError("%s: no %s path from a %s register to a %s register" %
                                   (timing.path, check, launch, capture))
            _, _, slack, end, start = worst
            rows.append(["``%s`` to ``%s``" % (launch, capture), check, corner, figure_text(slack, signed=True),
                         ["``%s`` to" % register_name(start), "``%s``" % register_name(end)]])
    header = ["Direction", "Check", "Corner", "Slack (ns)", "Path"]
    return header, rows


# ----------------------------------------------------------------------------
# 4 Resets
# ----------------------------------------------------------------------------

def reset_table(func_slow, shift_slow):
    # First stage from the pin
    rows = []
    for port, stage in SYNCHRONIZERS:
        worst = func_slow.worst(lambda side, kind, slack, end, start:
                                kind in SETUP_CHECKS and start == port and register_name(end) == stage)
        if worst is None:
            raise SignoffError("%s: no setup or recovery path from %s to %s" % (func_slow.path, port, stage))
        rows.append(["``%s``" % port, "functional", "slow", worst[1], figure_text(worst[2], signed=True),
                     "``%s``" % register_name(worst[3])])

    # Shift bypasses the synchronizers, so rst_n drives the whole core reset tree
    worst = shift_slow.worst(lambda side, kind, slack, end, start: kind == "recovery" and start == "rst_n")
    if worst is None:
        raise SignoffError("%s: no recovery path from rst_n" % shift_slow.path)
    rows.append(["``rst_n``", "shift", "slow", "recovery", figure_text(worst[2], signed=True),
                 "``%s``" % register_name(worst[3])])
    header = ["Reset", "Mode", "Corner", "Check", "Slack (ns)", "Endpoint"]
    return header, rows


# ----------------------------------------------------------------------------
# 5.2 Slack at the boundary
# ----------------------------------------------------------------------------

def port_groups(timing):
    # Clocks and the constant mode pins belong to no group
    members = {label: set() for label, _, _ in PORT_GROUPS}
    for name, (direction, constant, clock) in sorted(timing.ports.items()):
        if constant or clock:
            continue
        labels = [label for label, wanted, test in PORT_GROUPS if direction == wanted and test(name)]
        if len(labels) != 1:
            raise SignoffError("%s: port %s (%s) falls in %d port groups" %
                               (timing.path, name, direction, len(labels)))
        members[labels[0]].add(name)
    for label, ports in members.items():
        if not ports:
            raise SignoffError("%s: no port of group %s" % (timing.path, label))
    return members


def group_worst(timing, direction, ports, side):
    # Inputs by startpoint, outputs by endpoint
    if direction == "input":
        checks = SETUP_CHECKS if side == "max" else HOLD_CHECKS
        worst = timing.worst(lambda record_side, kind, slack, end, start:
                             record_side == side and kind in checks and start in ports)
    else:
        check = "output setup" if side == "max" else "output hold"
        worst = timing.worst(lambda record_side, kind, slack, end, start: kind == check and end in ports)
    return None if worst is None else worst[2]


def boundary_table(func_slow, func_fast):
    members = port_groups(func_slow)
    rows = []
    for label, direction, _ in PORT_GROUPS:
        setup = group_worst(func_slow, direction, members[label], "max")
        hold = group_worst(func_fast, direction, members[label], "min")
        if setup is None:
            raise SignoffError("%s: no setup path at port group %s" % (func_slow.path, label))
        if hold is None and label not in HOLD_CUT:
            raise SignoffError("%s: no hold path at port group %s" % (func_fast.path, label))
        hold_text = "not timed" if hold is None else figure_text(hold, signed=True)
        rows.append([label, figure_text(setup, signed=True), hold_text])
    header = ["Ports", "Setup slow (ns)", "Hold fast (ns)"]
    return header, rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", metavar="SIGNOFF_DIR", help="output folder of one whole sign-off run")
    parser.add_argument("--views", metavar="VIEWS_DIR", help="folder of the hand-off views")
    arguments = parser.parse_args()
    signoff = os.path.abspath(arguments.signoff)
    views = os.path.abspath(arguments.views) if arguments.views else None

    try:
        # Inputs
        report = read_report(signoff)
        func = {full: Timing(timing_path(signoff, "func", full)) for _, full in CORNERS}
        shift_slow = Timing(timing_path(signoff, "shift", CORNERS[0][1]))
        liberty = liberty_insertion(views) if views else None

        # Tables
        tables = [
            ("3.2 Insertion delay", insertion_table(report, func, liberty), [signoff] + ([views] if views else [])),
            ("3.3 Margin between the two clocks", crossing_table(func), [signoff]),
            ("4 Resets", reset_table(func[CORNERS[0][1]], shift_slow), [signoff]),
            ("5.2 Slack at the boundary", boundary_table(func[CORNERS[0][1]], func[CORNERS[2][1]]), [signoff]),
        ]
    except SignoffError as error:
        note("FAIL %s" % error)
        return 1

    for title, (header, rows), sources in tables:
        print_table(title, header, rows, sources)
    return 0


if __name__ == "__main__":
    sys.exit(main())
