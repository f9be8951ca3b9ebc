#!/usr/bin/env python3
import bisect
import re
import sys

USAGE = "usage: port_budgets.py VIEWS_DIR REPORT_DIR [--rst]"

CORNERS = ("SS", "FF")

# table points: 20 ps transitions, near what the BUFx4 driver of the functional constraints gives, and
# their 5 fF load
CLOCK_SLEW = 20.0
DATA_SLEW = 20.0
LOAD = 5.0
HOLD_UNCERTAINTY = 8.0

CORE_PERIOD = 888.888
CFG_PERIOD = 2 * CORE_PERIOD
MAC_PERIOD = 1241.218

# name, ports, clock of the model's arcs, reference clock, capture period, outside budget, setup uncertainty
GROUPS = [
    ("TLP", r"tlp_.*", "core_clk", "core_clk", CORE_PERIOD, 400.0, 27.0),
    ("MAC client", r"mac_(tx|rx)_.*", "mac_clk", "mac_clk", MAC_PERIOD, 435.0, 37.0),
    ("AXI4-Lite", r"csr_.*", "core_clk", "cfg_clk_out", CFG_PERIOD, 980.0, 53.0),
    ("scan, chains 0 to 5", r"scan_(in|out)\[[0-5]\]", "core_clk", "core_clk", CORE_PERIOD, 0.30 * CORE_PERIOD, 27.0),
    ("scan, chain 6", r"scan_(in|out)\[6\]", "mac_clk", "mac_clk", MAC_PERIOD, 0.30 * MAC_PERIOD, 37.0),
    ("scan, chain 7", r"scan_(in|out)\[7\]", "core_clk", "cfg_clk", CFG_PERIOD, 0.30 * CFG_PERIOD, 53.0),
]

# inputs that the design does not read, so the model has no timing for them
UNREAD = {"csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"} | {f"mac_rx_tkeep[{bit}]" for bit in range(16)}

# ports without a budget
UNBUDGETED = {"core_clk", "mac_clk", "scan_clk", "cfg_clk_out", "core_rst_n", "cfg_rst_n", "mac_rst_n", "scan_mode", "scan_en"}


class Unreadable(Exception):
    pass


# liberty reader

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if comment is not None or (string is None and mark is None and word is None):
            continue
        if string is not None:
            yield ("string", string[1:-1].replace("\\\n", ""))
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def peek():
        if index >= len(stream):
            raise Unreadable("the file ends inside a group")
        return stream[index]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected and token != ("mark", expected):
            raise Unreadable(f"expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def body(group):
        while True:
            kind, name = take()
            if (kind, name) == ("mark", "}"):
                return
            if kind != "word":
                raise Unreadable(f"expected a name in {group.kind}, found {name!r}")
            mark = take()
            if mark == ("mark", ":"):
                values = []
                while peek() != ("mark", ";"):
                    values.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(values)
            elif mark == ("mark", "("):
                arguments = []
                while peek() != ("mark", ")"):
                    token = take()
                    if token != ("mark", ","):
                        arguments.append(token[1])
                take(")")
                following = take()
                if following == ("mark", "{"):
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif following == ("mark", ";"):
                    group.attributes.setdefault(name, []).append(arguments)
                else:
                    raise Unreadable(f"expected {{ or ; after {name}(...), found {following[1]!r}")
            else:
                raise Unreadable(f"expected : or ( after {name}, found {mark[1]!r}")

    kind, name = take()
    if name != "library":
        raise Unreadable(f"the file starts with {name!r}, not library")
    take("(")
    library = Group("library", [take()[1]])
    take(")")
    take("{")
    body(library)
    if index != len(stream):
        raise Unreadable("text follows the library group")
    return library


def numbers(text):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"not a list of numbers: {text!r}")


class Table:
    def __init__(self, group, templates):
        name = group.arguments[0] if group.arguments else ""
        values = [numbers(row) for row in group.attributes["values"][0]] if "values" in group.attributes else []
        if not values:
            raise Unreadable(f"table {group.kind} has no values")
        self.variables = []
        self.indices = []
        if name == "scalar":
            self.values = values
            return
        if name not in templates:
            raise Unreadable(f"table {group.kind} uses the unknown template {name}")
        template = templates[name]
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                continue
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if not index:
                raise Unreadable(f"template {name} has no index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        self.values = values
        rows = len(self.indices[0]) if len(self.indices) == 2 else 1
        columns = len(self.indices[-1])
        if len(values) != rows or any(len(row) != columns for row in values):
            raise Unreadable(f"table {group.kind} of template {name} has the wrong shape")

    def at(self, conditions):
        if not self.variables:
            return self.values[0][0]
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise Unreadable(f"no condition for the table variable {variable}")
            points.append(conditions[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


CONDITIONS = {
    "related_pin_transition": CLOCK_SLEW,
    "constrained_pin_transition": DATA_SLEW,
    "input_net_transition": CLOCK_SLEW,
    "total_output_net_capacitance": LOAD,
}


def read_model(path):
    try:
        with open(path) as file:
            library = parse(file.read())
    except OSError as error:
        raise Unreadable(str(error))
    if library.attributes.get("time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unreadable(f"{path}: capacitance unit is not 1 fF")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, not one")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.arguments[0]] = pin
    if not pins:
        raise Unreadable(f"{path}: the cell has no pins")

    model = {}
    for name, pin in pins.items():
        arcs = []
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind is None:
                raise Unreadable(f"{path}: pin {name} has a timing group without timing_type")
            if kind in ("setup_rising", "hold_rising"):
                figures = [Table(table, templates).at(CONDITIONS) for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
            elif kind == "rising_edge":
                figures = [Table(table, templates).at(CONDITIONS) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                # the model keeps early delays in the groups that carry an sdf_cond
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise Unreadable(f"{path}: pin {name} has an arc of the unexpected type {kind}")
            if not figures:
                raise Unreadable(f"{path}: pin {name} has a {kind} group without tables")
            arcs.append((related, kind, figures))
        model[name] = (pin.attributes.get("direction"), arcs)
    return model


def read_clocks(path):
    clocks = {}
    try:
        with open(path) as file:
            for line in file:
                if not line.strip():
                    continue
                match = re.fullmatch(r"(\w+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)", line.strip())
                if not match:
                    raise Unreadable(f"{path}: cannot read {line.strip()!r}")
                clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise Unreadable(str(error))
    for clock in ("core_clk", "cfg_clk", "mac_clk", "cfg_clk_out"):
        if clock not in clocks:
            raise Unreadable(f"{path}: no arrival of {clock}")
    return clocks


# figures against the budgets

def check(models, clocks):
    rows = []
    failures = []
    seen = set()
    for name, pattern, model_clock, reference, period, outside, uncertainty in GROUPS:
        inside = period - outside - uncertainty
        for corner in CORNERS:
            model = models[corner]
            early_clock, late_clock = clocks[corner][reference]
            ports = sorted(port for port in model if re.fullmatch(pattern, port))
            if not ports:
                raise Unreadable(f"{corner}: no port of group {name}")
            setup = []
            hold = []
            late = []
            early = []
            for port in ports:
                seen.add(port)
                direction, arcs = model[port]
                others = {related for related, _, _ in arcs if related != model_clock}
                if others:
                    failures.append(f"{corner} {port}: timed against {', '.join(sorted(others))}, not {model_clock}")
                kinds = {kind: max(figures) if kind != "early" else min(figures) for related, kind, figures in arcs if related == model_clock}
                if port in UNREAD:
                    if kinds:
                        failures.append(f"{corner} {port}: listed as unread, yet the model times it")
                    continue
                wanted = ("setup_rising", "hold_rising") if direction == "input" else ("late", "early")
                missing = [kind for kind in wanted if kind not in kinds]
                if missing:
                    failures.append(f"{corner} {port}: no {' or '.join(missing)} figure")
                    continue
                # The outside launches and captures at the reference's own arrival, late or early as each check
                # takes it.
                if direction == "input":
                    setup.append(kinds["setup_rising"] + late_clock)
                    hold.append(early_clock - kinds["hold_rising"] - HOLD_UNCERTAINTY)
                else:
                    late.append(kinds["late"] - early_clock)
                    early.append(kinds["early"] - late_clock - HOLD_UNCERTAINTY)
            figures = {}
            for label, values, worst, limit in (("setup in", setup, max, inside), ("clock to output", late, max, inside),
                                                ("hold margin in", hold, min, 0.0), ("hold margin out", early, min, 0.0)):
                if not values:
                    figures[label] = None
                    continue
                figure = worst(values)
                figures[label] = figure
                if (figure > limit) if worst is max else (figure < limit):
                    relation = "at most" if worst is max else "at least"
                    failures.append(f"{name} {corner}: {label} {figure:.1f} ps, budget {relation} {limit:.1f}")
            rows.append((name, corner, inside, figures))
    for corner in CORNERS:
        left = sorted(set(models[corner]) - seen - UNBUDGETED)
        if left:
            failures.append(f"{corner}: ports in no group: {', '.join(left[:5])}")
    return rows, failures


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    if len(arguments) != 2:
        print(USAGE, file=sys.stderr)
        return 2
    views_dir, report_dir = arguments
    try:
        models = {corner: read_model(f"{views_dir}/teb_bridge_{corner}.lib") for corner in CORNERS}
        clocks = {corner: read_clocks(f"{report_dir}/12_views_clocks_{corner}.txt") for corner in CORNERS}
        rows, failures = check(models, clocks)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 1

    labels = ("setup in", "clock to output", "hold margin in", "hold margin out")
    headings = ("group", "corner", "inside budget") + labels
    table = [headings]
    for name, corner, inside, figures in rows:
        table.append((name, corner, f"{inside:.1f}") + tuple("-" if figures[label] is None else f"{figures[label]:.1f}" for label in labels))
    widths = [max(len(row[column]) for row in table) for column in range(len(headings))]
    if "--rst" in sys.argv:
        rule = " ".join("=" * width for width in widths)
        lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
        lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
        lines.append(rule)
    else:
        lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    print("\n".join(lines))
    for corner in CORNERS:
        print(f"{corner} reference arrivals, early and late, ps: " + ", ".join(f"{clock} {early:.1f} {late:.1f}" for clock, (early, late) in sorted(clocks[corner].items())))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("every port budget met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
