#!/usr/bin/env python3
"""Power of one sign-off level, grouped by unit, by cell class and by Vt."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
# The sums of the table are held to the sign-off's figures within this share
TOLERANCE = 0.005
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
REGISTER_CELLS = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
REPEATER_CELLS = ("BUF", "INV", "CKINV", "HB")
SRAM_CELLS = ("fakeram",)
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj", "period_ns")

# Units of the RTL by level
UNITS = {
    "cbc_bank": {
        "g_port[*].u_queue": "8 request queues",
        "u_arbiter": "slot arbiter",
        "u_pending_write_buffer": "pending-write buffer",
        "u_sram_even": "even SRAM",
        "u_sram_odd": "odd SRAM",
        "u_return_queue": "return queue",
    },
    "henna_cbc": {
        "u_reset": "reset control",
        "u_request": "request path",
        "u_rename": "rename table",
        "u_credits": "request credits",
        "u_fill_fifo": "fill FIFO",
        "u_fill_dispatch": "fill dispatch",
        "u_command_queue": "command queue",
        "u_streamer": "prefetch streamer",
        "u_pages": "page tracker",
        "u_draws": "draw table",
        "gen_skid[*].u_skid": "8 return skids",
        "u_return_arbiter": "return arbiter",
        "gen_port[*].u_select": "8 return selects",
    },
}
# Registers and clock gates that the level's own module holds, by the signal's name
OWN_REGISTERS = {
    "cbc_bank": [
        (r"^(reset_n|arrive_\w+|fill_arrive_\w+|credit_return|u_fill_gate)$", "input registers (C3)"),
        (r"^u_read_data_gate$", "read pipeline (C5, C6)"),
        (r"^read_\w+_c[56]$", "read pipeline (C5, C6)"),
        (r"^(req_credit|fill_credit)$", "credit outputs"),
    ],
}
# Cells that synthesis or layout added, by the name that the step gave them
ADDED = [
    (r"^clkbuf_|_clock_buffer$", "clock tree buffers"),
    (r"^rebuffer\d+$", "timing repair buffers (rebuffer)"),
    (r"^hold\d+$", "hold buffers"),
    (r"^load_slew\d+$", "slew repair buffers (load_slew)"),
    (r"^max_length\d+$", "wire length repair buffers (max_length)"),
    (r"^remap\d+$", "gates remapped by timing repair (remap)"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^scan_lockup_", "scan lockup latches"),
    (r"^_\d+_", "synthesized logic with no hierarchical name"),
]
SPARE_PREFIX = "spare_"


class BreakdownError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total")

    def __init__(self, name, cell, internal, switching, leakage, total):
        self.name, self.cell = name, cell
        self.internal, self.switching, self.leakage, self.total = internal, switching, leakage, total


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise BreakdownError(f"no file {path}")
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES[:9] if name not in figures]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return report


def read_table(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise BreakdownError(f"no file {path}")
    instances = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header:
            raise BreakdownError(f"{path}: empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(header):
                    raise ValueError
                fields = [row[position] for position in index]
                values = [float(text) for text in fields[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    raise ValueError
            except ValueError:
                line = "\t".join(row)[:100]
                raise BreakdownError(f"{path}: unparsed line {number}: {line}")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
                raise BreakdownError(f"{path}: line {number}: total_w is not the sum of its parts")
            instances.append(Instance(fields[0], fields[1], *values))
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return path, instances


def clock_drivers(def_path, instances):
    """Instances that drive a net with USE CLOCK, after the DEF is matched to the table."""
    if not os.path.isfile(def_path):
        raise BreakdownError(f"no file {def_path}")
    names = set()
    drivers = set()
    section = None
    statement = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    names.add(words[1].replace("\\", ""))
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if not re.search(r"\+\s*USE\s+CLOCK\b", text):
                continue
            head = text.split("+", 1)[0]
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if component != "PIN" and pin in ("Y", "GCLK"):
                    drivers.add(component.replace("\\", ""))
    table = {instance.name for instance in instances}
    if names != table:
        only_def, only_table = sorted(names - table), sorted(table - names)
        raise BreakdownError(f"{def_path} does not match the table: {len(only_def)} components only in the DEF "
                             f"({', '.join(only_def[:3])}), {len(only_table)} instances only in the table "
                             f"({', '.join(only_table[:3])})")
    if not drivers:
        raise BreakdownError(f"{def_path}: no driver of a USE CLOCK net")
    return drivers


def standard(cell):
    match = STANDARD_CELL.match(cell)
    return match.groups() if match else None


def is_physical(cell):
    kind = standard(cell)
    return bool(kind) and kind[0].startswith(PHYSICAL_CELLS)


def is_macro(cell):
    return standard(cell) is None


def is_sram(cell):
    return cell.startswith(SRAM_CELLS)


def unit_key(name):
    """The hierarchy down to the first RTL instance (u_...), generate indices folded."""
    parts = name.split("$", 1)[0].split(".")
    if len(parts) == 1:
        return None
    key = []
    for part in parts[:-1]:
        key.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            break
    return ".".join(key)


def unit_of(instance, level):
    name, cell = instance.name, instance.cell
    if is_physical(cell):
        return "tap, fill and decap cells"
    if name.startswith(SPARE_PREFIX):
        return "spare cells"
    if is_macro(cell) and not is_sram(cell):
        return f"partitions ({cell})"
    for pattern, label in ADDED:
        if re.search(pattern, name):
            return label
    key = unit_key(name)
    units = UNITS.get(level, {})
    if key in units:
        return f"{key} ({units[key]})"
    signal = key or re.sub(r"\[\d+\]", "", name.split("$", 1)[0])
    for pattern, label in OWN_REGISTERS.get(level, []):
        if re.match(pattern, signal):
            return label
    return signal if key else f"{level} registers ({signal})"


def class_of(instance, drivers):
    name, cell = instance.name, instance.cell
    if is_physical(cell):
        return "physical (tap, fill, decap)"
    if name.startswith(SPARE_PREFIX):
        return "spare cells"
    if is_macro(cell):
        return "SRAMs" if is_sram(cell) else "partitions"
    base = standard(cell)[0]
    if base.startswith("ICG"):
        return "clock gates (ICG)"
    if base.startswith(REGISTER_CELLS):
        return "registers (flops, latches)"
    if base.startswith(REPEATER_CELLS):
        if drivers is None:
            clock = re.search(ADDED[0][0], name) is not None
        else:
            clock = name in drivers
        return "clock buffers" if clock else "repeaters"
    return "logic"


def vt_of(instance):
    if is_physical(instance.cell):
        return "physical cells"
    kind = standard(instance.cell)
    return VT_NAMES[kind[1]] if kind else "macros (no Vt)"


def check_sums(report, table_path, instances):
    """The table's internal, switching and leakage columns against the sign-off's figures."""
    for column, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                           ("leakage", "leakage_power_mw")):
        stated = float(report["figures"][figure])
        summed = 1e3 * sum(getattr(instance, column) for instance in instances)
        if abs(summed - stated) > TOLERANCE * max(stated, 1e-9):
            raise BreakdownError(f"{table_path}: {column} sums to {summed:.3f} mW, the sign-off's {figure} is "
                                 f"{stated:.3f} mW")


def note_figure(report, cell):
    """The per-instance figure that the power check's note states for a hardened block."""
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match and match.group(1) == cell:
            text = match.group(2)
            decimals = len(text.split(".")[1]) if "." in text else 0
            return float(text), 0.5 * 10 ** -decimals
    return None


def macro_additions(report, instances, limits_path):
    """Power that the sign-off adds to each macro beyond the table, in mW per instance by cell."""
    figures = report["figures"]
    macros = {}
    for instance in instances:
        if is_macro(instance.cell):
            macros.setdefault(instance.cell, []).append(instance)
    if not macros:
        return {}, []
    table_mw = 1e3 * sum(instance.total for group in macros.values() for instance in group)
    added_mw = figures["macro_power_mw"] - table_mw
    configured = {}
    if limits_path:
        if not os.path.isfile(limits_path):
            raise BreakdownError(f"no file {limits_path}")
        with open(limits_path, "rb") as stream:
            stated = tomllib.load(stream).get("power", {}).get("macro_mw", {})
        configured.update({cell: (float(value), 0.0) for cell, value in stated.items() if cell in macros})
    for cell in macros:
        if cell not in configured:
            stated = note_figure(report, cell)
            if stated:
                configured[cell] = stated
    lines = []
    if len(macros) > 1 and set(configured) != set(macros):
        raise BreakdownError(f"{len(macros)} macro cells and a figure for {len(configured)}: the sign-off's "
                             f"{added_mw:.3f} mW beyond the table cannot be split")
    if configured:
        expected = sum(configured[cell][0] * len(group) for cell, group in macros.items())
        rounding = sum(configured[cell][1] * len(group) for cell, group in macros.items())
        if abs(added_mw - expected) > rounding + TOLERANCE * figures["power_mw"]:
            raise BreakdownError(f"the sign-off adds {added_mw:.3f} mW to the macros beyond the table, the "
                                 f"configuration's figures give {expected:.3f} mW")
        scale = added_mw / expected if expected else 0.0
        per_instance = {cell: configured[cell][0] * scale for cell in macros}
    else:
        cell = next(iter(macros))
        per_instance = {cell: added_mw / len(macros[cell])}
    for cell, group in macros.items():
        source = "stated" if cell in configured else "not stated, from macro_power_mw alone"
        lines.append(f"{len(group)} x {cell}: {per_instance[cell]:.3f} mW added to each beyond the table ({source})")
    return per_instance, lines


class Group:
    __slots__ = ("count", "internal", "switching", "leakage", "added")

    def __init__(self):
        self.count, self.internal, self.switching, self.leakage, self.added = 0, 0.0, 0.0, 0.0, 0.0

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.added


def group(instances, key, added):
    groups = {}
    for instance in instances:
        entry = groups.setdefault(key(instance), Group())
        entry.count += 1
        entry.internal += 1e3 * instance.internal
        entry.switching += 1e3 * instance.switching
        entry.leakage += 1e3 * instance.leakage
        entry.added += added.get(instance.cell, 0.0) if is_macro(instance.cell) else 0.0
    return sorted(groups.items(), key=lambda item: (-item[1].total, item[0]))


def check_total(name, groups, power_mw):
    total = sum(entry.total for _, entry in groups)
    if abs(total - power_mw) > TOLERANCE * power_mw:
        raise BreakdownError(f"table {name}: {total:.3f} mW against the sign-off's power_mw {power_mw:.3f} mW "
                             f"({100 * (total / power_mw - 1):+.2f}%, at most 0.5%)")
    return total


def rst_table(caption, header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    body = [f".. table:: {caption}", ""]
    body += ["   " + text for text in [rule, line(header), rule] + [line(row) for row in rows] + [rule]]
    return "\n".join(body) + "\n"


def breakdown_rows(groups, power_mw, cells_mw):
    rows = []
    for name, entry in groups + [("total", total_group(groups))]:
        rows.append([name, f"{entry.count:,}", f"{entry.internal:.3f}", f"{entry.switching:.3f}",
                     f"{entry.leakage:.3f}", f"{entry.added:.3f}" if entry.added else "",
                     f"{entry.total:.3f}", f"{100 * entry.total / power_mw:.1f}",
                     f"{100 * (entry.total - entry.added) / cells_mw:.1f}" if cells_mw else ""])
    return rows


def total_group(groups):
    total = Group()
    for _, entry in groups:
        for field in Group.__slots__:
            setattr(total, field, getattr(total, field) + getattr(entry, field))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="a whole sign-off's folder (report.json, power/instances.tsv)")
    parser.add_argument("--def", dest="def_path", help="the level's final DEF, for the clock nets")
    parser.add_argument("--limits", help="the level's limits file, for the power it adds to each macro")
    parser.add_argument("--title", help="section title (default: the sign-off's name)")
    parser.add_argument("--rst", help="write the tables here")
    parser.add_argument("--csv", help="write the groups here")
    arguments = parser.parse_args()

    report = read_report(arguments.signoff)
    table_path, instances = read_table(arguments.signoff)
    figures = {name: float(report["figures"][name]) for name in FIGURES if name in report["figures"]}
    level = report.get("top", "")
    power_mw = figures["power_mw"]

    added, added_lines = macro_additions(report, instances, arguments.limits)
    drivers = clock_drivers(arguments.def_path, instances) if arguments.def_path else None
    cells_mw = 1e3 * sum(instance.total for instance in instances)

    tables = [
        ("by unit", "unit", group(instances, lambda instance: unit_of(instance, level), added)),
        ("by cell class", "class", group(instances, lambda instance: class_of(instance, drivers), added)),
        ("by Vt", "Vt", group(instances, vt_of, added)),
    ]
    for name, _, groups in tables:
        check_total(name, groups, power_mw)
    check_sums(report, table_path, instances)

    # Sign-off's figures
    title = arguments.title or f"{report.get('name', level)}"
    power_check = report.get("checks", {}).get("power", {})
    text = [title, "-" * len(title), ""]
    figure_rows = [[name, f"{figures[name]:.3f}" if name in figures else "not given"] for name in FIGURES]
    figure_rows.append(["sum of the instance table", f"{cells_mw:.3f}"])
    text.append(rst_table(f"{report.get('name', level)}: the power check's figures (mW unless named), "
                          f"verdict {report.get('verdict', 'not given')}", ["figure", "value"], figure_rows, "lr"))
    for item in power_check.get("items", []):
        text.append(f"* power:{item.get('name')} {item.get('status')}: {item.get('text')}")
    for note in power_check.get("notes", []):
        text.append(f"* note: {note}")
    for line in added_lines:
        text.append(f"* {line}")
    clock_mw = sum(entry.total for name, _, groups in tables[1:2] for key, entry in groups
                   if key in ("clock buffers", "clock gates (ICG)"))
    sequential_mw = 1e3 * sum(instance.total for instance in instances
                              if class_of(instance, drivers) == "registers (flops, latches)"
                              or (instance.name.startswith(SPARE_PREFIX) and standard(instance.cell)
                                  and standard(instance.cell)[0].startswith(REGISTER_CELLS)))
    text.append(f"* clock buffers and clock gates: {clock_mw:.3f} mW, the sign-off's clock_power_mw "
                f"{figures['clock_power_mw']:.3f} mW")
    text.append(f"* registers with the spare flops: {sequential_mw:.3f} mW, the sign-off's sequential_power_mw "
                f"{figures['sequential_power_mw']:.3f} mW")
    text.append(f"* {len(instances):,} instances in the table; clock buffers "
                + ("are the buffers and inverters that drive a USE CLOCK net of the DEF"
                   if drivers is not None else "are taken by name, since no DEF was read"))
    text.append("* in the tables below, added is the power that the sign-off counts for a macro beyond the "
                "table, share is of power_mw and of cells is of the table's own sum")
    text.append("")

    # Groups
    header = ["group", "count", "internal", "switching", "leakage", "added", "total", "share %", "of cells %"]
    csv_rows = []
    for name, column, groups in tables:
        header[0] = column
        rows = breakdown_rows(groups, power_mw, cells_mw)
        text.append(rst_table(f"{report.get('name', level)} {name} (mW)", header, rows, "lrrrrrrrr"))
        for group_name, entry in groups:
            csv_rows.append([name, group_name, entry.count, f"{entry.internal:.6f}", f"{entry.switching:.6f}",
                             f"{entry.leakage:.6f}", f"{entry.added:.6f}", f"{entry.total:.6f}",
                             f"{100 * entry.total / power_mw:.3f}"])
    output = "\n".join(text)
    print(output)
    if arguments.rst:
        with open(arguments.rst, "w") as stream:
            stream.write(output)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["table", "group", "count", "internal_mw", "switching_mw", "leakage_mw", "added_mw",
                             "total_mw", "share_pct"])
            writer.writerows(csv_rows)
    print(f"POWER BREAKDOWN PASS {report.get('name', level)}: three tables within 0.5% of power_mw "
          f"{power_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        sys.exit(1)
