#!/usr/bin/env python3
"""Compare a level's timing views (Liberty) with flat timing of the same port paths, and the
partition's view inside the top with flat timing of both levels."""

import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty at offset {position}: {text[position:position + 40]!r}")
        token = match.group()
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    return tokens


def parse_liberty(text):
    tokens = tokenize(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced '}' in Liberty")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            if index + 2 >= len(tokens):
                raise ValueError(f"Liberty ends in the attribute {token}")
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
            continue
        if following == "(":
            close = tokens.index(")", index)
            args = [value for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[token] = args
                index = close + 1
            continue
        raise ValueError(f"unexpected Liberty token {token!r} near {' '.join(tokens[index:index + 6])}")
    if len(stack) != 1:
        raise ValueError("Liberty ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class View:
    """The one cell of a timing view: its templates, pins and their arcs."""

    def __init__(self, path):
        with open(path) as source:
            root = parse_liberty(source.read())
        libraries = root.children("library")
        if len(libraries) != 1:
            raise ValueError(f"{path}: expected one library group")
        library = libraries[0]
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.args[0]] = template.attributes
        cells = library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: expected one cell, found {len(cells)}")
        self.pins = {}
        pending = list(cells[0].groups)
        while pending:
            group = pending.pop()
            if group.kind == "bus":
                pending.extend(group.groups)
            elif group.kind == "pin":
                self.pins[group.args[0]] = group

    def table(self, group):
        """Axes by variable name and the values, of one table group."""
        template = self.templates.get(group.args[0], {}) if group.args else {}
        axes = []
        for number in ("1", "2"):
            variable = template.get("variable_" + number)
            index = group.attributes.get("index_" + number) or template.get("index_" + number)
            if variable and index:
                axes.append((variable, numbers(" ".join(index))))
        rows = [numbers(row) for row in group.attributes["values"]]
        if len(axes) == 2 and (len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows)):
            raise ValueError(f"table {group.kind} does not fit its template {group.args}")
        return axes, rows

    def lookup(self, group, point):
        axes, rows = self.table(group)
        if len(axes) == 1:
            rows = [row[0] for row in rows] if len(rows[0]) == 1 else rows[0]
            return interpolate(axes[0][1], rows, point[axes[0][0]])
        if len(axes) == 2:
            first, second = axes
            line = [interpolate(second[1], row, point[second[0]]) for row in rows]
            return interpolate(first[1], line, point[first[0]])
        return rows[0][0]

    def arcs(self, pin, kinds):
        if pin not in self.pins:
            raise ValueError(f"the view has no pin {pin}")
        found = [arc for arc in self.pins[pin].children("timing")
                 if arc.attributes.get("timing_type") in kinds and arc.attributes.get("related_pin") == "clk"]
        if not found:
            raise ValueError(f"pin {pin} has no {'/'.join(kinds)} arc from clk")
        return found


def interpolate(axis, values, point):
    """Linear in each axis, continued past the ends as the timer does."""
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_constraints(path):
    """Cell derates and output loads of the constraints the view was written from."""
    derates = {}
    loads = {}
    with open(path) as source:
        for line in source:
            if line.startswith("set_driving_cell"):
                raise ValueError(f"{path}: the view's constraints drive an input ({line.strip()}), "
                                 "which would be counted into every arc")
            if line.startswith("set_timing_derate") and "[" not in line:
                match = re.match(r"set_timing_derate((?: -\w+)+) ([0-9.]+)\s*$", line)
                if not match:
                    raise ValueError(f"{path}: cannot read {line.strip()}")
                options = match.group(1).split()
                if "-net_delay" in options and "-cell_delay" not in options:
                    continue
                for side in ("early", "late"):
                    if "-" + side in options:
                        derates[side] = float(match.group(2))
            if line.startswith("set_load"):
                match = re.match(r"set_load(?: -pin_load)? ([0-9.]+) \[get_ports \{([^}]+)\}\]\s*$", line)
                if not match:
                    raise ValueError(f"{path}: cannot read {line.strip()}")
                for port in match.group(2).split():
                    loads[port] = float(match.group(1))
    for side in ("early", "late"):
        if side not in derates:
            raise ValueError(f"{path}: no {side} cell derate")
    return derates, loads


def read_paths(path):
    rows = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("setup", "hold", "late", "early") or fields[3] not in ("rise", "fall"):
                raise ValueError(f"{path}: cannot read {line.strip()}")
            rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    if not rows:
        raise ValueError(f"{path}: no paths")
    return rows


def read_context(path):
    """Arrivals at the top's registers through each partition output pin, by edge at the pin and
    edge at the register's input."""
    rows = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("rise", "fall") or fields[4] not in ("rise", "fall"):
                raise ValueError(f"{path}: cannot read {line.strip()}")
            key = (fields[1], f"{fields[2]}>{fields[4]}")
            if key in rows:
                raise ValueError(f"{path}: {fields[1]} ({fields[2]} to {fields[4]}) twice")
            rows[key] = (fields[0], fields[3], float(fields[5]))
    if not rows:
        raise ValueError(f"{path}: no paths")
    return rows


def compare_context(corner, view_path, flat_path):
    """Worst pin of each partition port, with view less flat (later in the view is optimistic for hold)."""
    view_rows = read_context(view_path)
    flat_rows = read_context(flat_path)
    if set(view_rows) != set(flat_rows):
        raise ValueError(f"{flat_path}: its pins and edges differ from those of {view_path}")
    pins = {}
    for (pin, edge), (view_corner, register, view_arrival) in view_rows.items():
        flat_corner, flat_register, flat_arrival = flat_rows[(pin, edge)]
        if view_corner != corner or flat_corner != corner:
            raise ValueError(f"{view_path}, {flat_path}: a path of corner {view_corner} or {flat_corner} among {corner}")
        if register != flat_register:
            raise ValueError(f"{flat_path}: {pin} ({edge}) ends at {flat_register}, not {register}")
        pins.setdefault(pin, {})[edge] = (view_arrival, flat_arrival)
    worst = {}
    for pin, edges in pins.items():
        difference = max(view - flat for view, flat in edges.values())
        port = re.sub(r"\[\d+\]$", "", pin.split("/")[-1])
        if port not in worst or difference > worst[port][0]:
            worst[port] = (difference, pin, edges)
    lowest = min(view - flat for edges in pins.values() for view, flat in edges.values())
    return worst, len(pins), sum(len(edges) for edges in pins.values()), lowest


def view_value(view, port, check, edge, derates, loads):
    """What the level above reads from the view for one arc: clock and data slew 0, the SDC's load."""
    if check in ("setup", "hold"):
        table = f"{edge}_constraint"
        values = []
        for arc in view.arcs(port, (f"{check}_rising",)):
            for group in arc.children(table):
                values.append(view.lookup(group, {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}))
        if not values:
            raise ValueError(f"pin {port} has no {table} in its {check} arc")
        return max(values)
    # Early times stand in the arcs with an sdf_cond. The level above derates these
    # arcs as cells, so the view holds them without the derate.
    arcs = view.arcs(port, ("rising_edge",))
    early = [arc for arc in arcs if "sdf_cond" in arc.attributes]
    late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
    chosen = (early or late) if check == "early" else (late or early)
    load = loads.get(port, 0.0) + float(view.pins[port].attributes.get("capacitance", "0"))
    values = []
    for arc in chosen:
        for group in arc.children(f"cell_{edge}"):
            values.append(view.lookup(group, {"input_net_transition": 0.0, "total_output_net_capacitance": load}))
    if not values:
        raise ValueError(f"pin {port} has no cell_{edge} table")
    pick = min if check == "early" else max
    return pick(values) * derates[check]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs=4, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "PATHS", "CONSTRAINTS"),
                        help="a corner's timing view, flat paths and the constraints the view was written from")
    parser.add_argument("--context", nargs=3, action="append", default=[],
                        metavar=("CORNER", "VIEW_PATHS", "FLAT_PATHS"),
                        help="hold paths from partition outputs into the top's registers, with the views and flat")
    parser.add_argument("--context-tolerance", type=float, metavar="PS",
                        help="largest view less flat arrival allowed on those paths")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.context and arguments.context_tolerance is None:
        parser.error("--context needs --context-tolerance")

    lines = []
    largest = {}
    try:
        for corner, liberty, paths, constraints in arguments.view:
            view = View(liberty)
            derates, loads = read_constraints(constraints)
            results = {}
            for path_corner, port, check, edge, flat in read_paths(paths):
                if path_corner != corner:
                    raise ValueError(f"{paths}: a path of corner {path_corner} among {corner}")
                results.setdefault((port, check), {})[edge] = (view_value(view, port, check, edge, derates, loads), flat)
            for (port, check), edges in results.items():
                cells = []
                worst = 0.0
                for edge in ("rise", "fall"):
                    if edge in edges:
                        model, flat = edges[edge]
                        cells.append(f"{model:8.1f} {flat:8.1f}")
                        worst = max(worst, abs(model - flat))
                    else:
                        cells.append(f"{'-':>8} {'-':>8}")
                lines.append(f"{corner:<6} {port:<16} {check:<6} {cells[0]}   {cells[1]}   {worst:6.2f}")
                largest[(corner, check)] = max(largest.get((corner, check), 0.0), worst)
        context_counts = []
        context_lines = []
        context_largest = {}
        for corner, view_paths, flat_paths in arguments.context:
            worst, pin_count, path_count, lowest = compare_context(corner, view_paths, flat_paths)
            context_counts.append(f"{corner}: {pin_count} pins, {path_count} paths, "
                                  f"view less flat from {lowest:.2f} to {max(value[0] for value in worst.values()):.2f} ps")
            for port, (difference, pin, edges) in sorted(worst.items()):
                for edge in sorted(edges):
                    view_arrival, flat_arrival = edges[edge]
                    context_lines.append(f"{corner:<6} {pin:<22} {edge:<9} {view_arrival:8.1f} {flat_arrival:8.1f}"
                                         f"   {view_arrival - flat_arrival:6.2f}")
                context_largest[corner] = max(context_largest.get(corner, difference), difference)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"LIBERTY COMPARE FAIL: {error}", file=sys.stderr)
        return 1

    with open(arguments.report, "w") as report:
        report.write("Timing views against flat timing of the routed netlist with its SPEF (ps).\n")
        report.write("Views at clock and data slew 0 and the SDC's load; clock to output with the cell derate\n")
        report.write("that the level above applies to them. Uncertainty is left out of both.\n\n")
        report.write(f"{'corner':<6} {'port':<16} {'check':<6} {'view':>8} {'flat':>8}   {'view':>8} {'flat':>8}   difference\n")
        report.write(f"{'':<30} {'rise':>17}   {'fall':>17}\n")
        for line in lines:
            report.write(line + "\n")
        report.write("\nlargest difference\n")
        for (corner, check), value in sorted(largest.items()):
            report.write(f"{corner:<6} {check:<6} {value:6.2f}\n")
        if arguments.context:
            report.write("\nPartition outputs into the top's registers, hold: arrival at the register with the\n")
            report.write("partitions by their view and flat with their own netlist and SPEF, for each edge at the\n")
            report.write("partition's pin and at the register's input (pin>register). Difference is view less flat,\n")
            report.write("positive where the view is optimistic. The worst pin of each port, all its edges.\n\n")
            for line in context_counts:
                report.write(line + "\n")
            report.write("\n")
            report.write(f"{'corner':<6} {'pin':<22} {'edges':<9} {'view':>8} {'flat':>8}   difference\n")
            for line in context_lines:
                report.write(line + "\n")
            report.write(f"\nlargest view less flat, tolerance {arguments.context_tolerance:.2f} ps\n")
            for corner, value in sorted(context_largest.items()):
                verdict = "within" if value <= arguments.context_tolerance else "OVER"
                report.write(f"{corner:<6} hold   {value:6.2f} {verdict}\n")
    print(f"LIBERTY COMPARE: {len(lines)} arcs, largest difference {max(largest.values()):.2f} ps")
    if arguments.context:
        worst_context = max(context_largest.values())
        if worst_context > arguments.context_tolerance:
            print(f"LIBERTY COMPARE FAIL: partition outputs into the top's registers, view {worst_context:.2f} ps "
                  f"later than flat, over the tolerance of {arguments.context_tolerance:.2f} ps", file=sys.stderr)
            return 1
        print(f"LIBERTY COMPARE: partition outputs into the top's registers, view at most {worst_context:.2f} ps "
              f"later than flat, tolerance {arguments.context_tolerance:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
