#!/usr/bin/env python3
"""Holds the build's results to the targets that sign-off does not measure."""

import argparse
import gzip
import os
import re
import statistics
import sys

import power_breakdown

UTILIZATION = (53.0, 55.0)
CHANNEL_MAX_UM = 12.0
OUTLINE_RATIO = (1.45, 1.55)
SLVT_MAX_PCT = 28.0
# Spare cells serve no function and are counted apart from the design's
SPARE_PREFIX = "spare_"
PARTITION_LAYERS = ["M%d" % n for n in range(1, 7)]
TOP_SIGNAL_LAYERS = ["M%d" % n for n in range(1, 8)]
TOP_POWER_ONLY = ["M8", "M9"]
LATENCY_MAX_CYCLES = 8
# Sign-off's own bound for registers on port paths in ASAP7, 5% of the period, taken here
# across both levels. The period is the bin's, which the make rule passes for its checks
# folder, and the flat report must state the same one, so a run at another bin's period fails.
PORT_SKEW_SHARE = 0.05
# Release 1.4's mean clock arrival at the top's port registers, from its budget files. The
# south-edge budgets count from it and the chip's facing registers follow it.
ARRIVAL_REFERENCE_PS = {"SS": 430.8, "FF": 247.1}
ARRIVAL_TOLERANCE_PS = 10.0
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
PARTITION_CELL = "cbc_bank"
PARTITIONS = ["u_bank%d" % index for index in range(8)]
# Release 1.3's top own power is known only to one decimal, from the level's figures
TOP_OWN_TOLERANCE_MW = 0.2
# Release 1.4's block power is stated to one decimal
BLOCK_TOLERANCE_MW = 0.1


class CheckError(Exception):
    pass


def read_text(path):
    if not path or not os.path.exists(path):
        raise CheckError(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


class Def:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.text)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.components = []
        for statement in section(self.text, "COMPONENTS", path).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                if statement.strip():
                    raise CheckError(f"{path}: unparsed component: {statement.strip()[:60]}")
                continue
            place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
            location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3)) if place else None
            self.components.append((match.group(1), match.group(2), location))

    def rows_box(self):
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          self.text, re.M)
        if not rows:
            raise CheckError(f"{self.path}: no ROW statements")
        boxes = []
        for x, y, count, _, step_x, _ in rows:
            x, y = int(x), int(y)
            boxes.append((x, y, x + int(count) * int(step_x), y))
        ys = sorted({box[1] for box in boxes})
        height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
               max(b[3] for b in boxes) + height)
        return [value / self.dbu for value in box]

    def wire_layers(self, name):
        """Layers that the wires of a NETS or SPECIALNETS section use, by net."""
        layers = {}
        body = section(self.text, name, self.path)
        for statement in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            used = set(re.findall(r"(?:\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW)\s+(M\d+|Pad)\b", statement))
            if used:
                layers.setdefault(match.group(1), set()).update(used)
        return layers


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Results:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failures += 1

    def guarded(self, name, check):
        try:
            check()
        except CheckError as error:
            self.item(False, name, str(error))


def utilization(results, floorplan_path, lefs):
    floorplan = Def(floorplan_path)
    sizes = lef_sizes(lefs)
    core = floorplan.rows_box()
    area = 0.0
    for name, master, _ in floorplan.components:
        if master not in sizes:
            raise CheckError(f"{floorplan_path}: no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    results.item(UTILIZATION[0] <= percent <= UTILIZATION[1], "partition utilization",
                 f"{percent:.1f}% at the floorplan ({area:.0f} um2 of cells, taps and SRAMs in a core of "
                 f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um; target 54%, "
                 f"{UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}% accepted)")


def slvt_share(results, name, layout):
    standard = [(instance, master) for instance, master, _ in layout.components
                if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL_CELLS)]
    cells = [master for instance, master in standard if not instance.startswith(SPARE_PREFIX)]
    spares = len(standard) - len(cells)
    if not cells:
        raise CheckError(f"{layout.path}: no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    percent = 100.0 * slvt / len(cells)
    apart = f", {spares} spare cells counted apart" if spares else ""
    results.item(percent <= SLVT_MAX_PCT, f"{name} SLVT share",
                 f"{slvt} of {len(cells)} cells, {percent:.1f}% (at most {SLVT_MAX_PCT:.0f}%) in {layout.path}{apart}")


def partition_layers(results, layout):
    signal = layout.wire_layers("NETS")
    power = layout.wire_layers("SPECIALNETS")
    if not signal:
        raise CheckError(f"{layout.path}: no routed wires")
    used = sorted(set().union(*signal.values(), *power.values()), key=lambda layer: int(layer[1:]))
    outside = [layer for layer in used if layer not in PARTITION_LAYERS]
    results.item(not outside, "partition routing layers",
                 f"{' '.join(used)} used by {len(signal)} routed nets and the grid (M1 to M6 allowed)")


def top_layers(results, layout, routed):
    signal = layout.wire_layers("NETS")
    power = layout.wire_layers("SPECIALNETS")
    if not routed or not signal:
        results.item(False, "top routing layers", f"top not routed ({layout.path} has no signal wires)")
    else:
        used = sorted(set().union(*signal.values()), key=lambda layer: int(layer[1:]))
        outside = [layer for layer in used if layer not in TOP_SIGNAL_LAYERS]
        results.item(not outside, "top signal layers", f"{' '.join(used)} used by {len(signal)} nets (M1 to M7 allowed)")
    mesh = {net: sorted(layers & set(TOP_POWER_ONLY)) for net, layers in power.items()}
    complete = all(mesh.get(net) == TOP_POWER_ONLY for net in ("VDD", "VSS"))
    results.item(complete, "top power layers",
                 f"VDD straps on {' '.join(mesh.get('VDD', [])) or 'none'}, VSS straps on "
                 f"{' '.join(mesh.get('VSS', [])) or 'none'} (a mesh on M8 and M9 wanted)")


def top_outline(results, layout, partition_lef):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    ratio = width / height
    results.item(OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1], "top outline ratio",
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f} to 1 (about 1.5 wanted, {OUTLINE_RATIO[0]} to "
                 f"{OUTLINE_RATIO[1]} accepted)")
    size = lef_sizes([partition_lef]).get("cbc_bank")
    if not size:
        raise CheckError(f"{partition_lef}: no SIZE of cbc_bank")
    banks = {name: location for name, master, location in layout.components if master == "cbc_bank"}
    expected = [f"u_bank{index}" for index in range(8)]
    if sorted(banks) != expected or any(banks[name] is None for name in expected):
        raise CheckError(f"{layout.path}: partitions placed {sorted(banks)}, expected u_bank0 to u_bank7")
    widths = []
    for row in (expected[:4], expected[4:]):
        for west, east in zip(row, row[1:]):
            widths.append(banks[east][0] - (banks[west][0] + size[0]))
    results.item(all(0 < width <= CHANNEL_MAX_UM + 1e-6 for width in widths), "top channels",
                 f"{min(widths):.3f} to {max(widths):.3f} um between partitions (at most {CHANNEL_MAX_UM:.0f} um)")


def latency(results, log_path):
    figures = {}
    for line in read_text(log_path).splitlines():
        if line.startswith("FIGURE"):
            match = re.match(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$", line)
            if not match:
                raise CheckError(f"{log_path}: unparsed line: {line}")
            figures[match.group(1)] = float(match.group(2))
    if "read_latency_min_cycles" not in figures or "read_latency_max_cycles" not in figures:
        raise CheckError(f"{log_path}: no read latency FIGURE lines")
    low, high = figures["read_latency_min_cycles"], figures["read_latency_max_cycles"]
    results.item(high <= LATENCY_MAX_CYCLES and low == high, "read latency",
                 f"{low:g} to {high:g} cycles over the eight banks (at most {LATENCY_MAX_CYCLES}, all equal) in {log_path}")


def port_skew(results, report_path, period):
    if not os.path.exists(report_path):
        results.item(False, "port register clocks", f"not run: no flat timing report {report_path}")
        return
    text = read_text(report_path)
    stated = re.search(r"^period ([0-9.]+) ps$", text, re.M)
    if not stated:
        raise CheckError(f"{report_path}: no period line")
    if abs(float(stated.group(1)) - period) > 0.05:
        results.item(False, "port register clocks",
                     f"{report_path} is timed at {float(stated.group(1)):g} ps, but its bin's period is {period:g} ps")
        return
    limit = PORT_SKEW_SHARE * period
    match = re.search(r"^port_registers\n(.*?)^end port_registers", text, re.S | re.M)
    if not match:
        raise CheckError(f"{report_path}: no port_registers section")
    arrivals = {"inside": [], "outside": []}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) != 4 or words[1] not in arrivals:
            raise CheckError(f"{report_path}: unparsed line: {line}")
        arrivals[words[1]].append(float(words[3]))
    if not arrivals["inside"] or not arrivals["outside"]:
        raise CheckError(f"{report_path}: no registers on one side of the partition ports")
    every = arrivals["inside"] + arrivals["outside"]
    mean = statistics.mean(every)
    spread = max(abs(value - mean) for value in every)
    results.item(spread <= limit, "port register clocks",
                 f"insertion delay {statistics.mean(arrivals['outside']):.1f} ps at the top's port registers, "
                 f"{statistics.mean(arrivals['inside']):.1f} ps at the partitions'; every one within {spread:.1f} ps "
                 f"of the mean {mean:.1f} ps (at most {limit:.2f} ps, 5% of the period {period:g} ps) in {report_path}")


def budget_arrival(results, path, period):
    """The mean clock arrival that a top's budget file counts from, against release 1.4's."""
    text = read_text(path)
    head = re.match(r"# (\S+) port budgets at (\S+), ", text)
    means = re.findall(r"^# registers, here (-?[0-9.]+) ps on ", text, re.M)
    clocks = re.findall(r"^create_clock -name clk -period ([0-9.]+) ", text, re.M)
    if not head or len(means) != 1 or len(clocks) != 1:
        raise CheckError(f"{path}: no title line, or not one mean arrival line and one clk")
    design, corner = head.groups()
    if design != "henna_cbc":
        raise CheckError(f"{path}: budgets of {design}, not of the top")
    if corner not in ARRIVAL_REFERENCE_PS:
        raise CheckError(f"{path}: corner {corner} has no reference arrival")
    if period is not None and abs(float(clocks[0]) - period) > 0.05:
        raise CheckError(f"{path} is written for {float(clocks[0]):g} ps, but its bin's period is {period:g} ps")
    mean = float(means[0])
    reference = ARRIVAL_REFERENCE_PS[corner]
    results.item(abs(mean - reference) <= ARRIVAL_TOLERANCE_PS, f"mean clock arrival at {corner}",
                 f"{mean:.1f} ps at the top's port registers in {path}, {mean - reference:+.1f} ps from "
                 f"release 1.4's {reference:.1f} ps (at most {ARRIVAL_TOLERANCE_PS:g} ps either way)")
    return corner


def report_period(report, folder):
    """The signed-off period in ps. A run of the power check alone has no period_ns, so its
    period comes from the check's own period item."""
    figures = report.get("figures", {})
    if "period_ns" in figures:
        return 1e3 * float(figures["period_ns"])
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        stated = re.search(r"signs it off at ([0-9.]+) ns$", item.get("text", ""))
        if item.get("name") == "period/clk" and stated:
            return 1e3 * float(stated.group(1))
    raise CheckError(f"{folder}/report.json: no period_ns and no period item in its power check")


def power_level(folder):
    """A whole sign-off's power figures and per-instance table, the table held to the figures."""
    try:
        report = power_breakdown.read_report(folder)
        path, instances = power_breakdown.read_table(folder)
        power_breakdown.check_sums(report, path, instances)
        added, _ = power_breakdown.macro_additions(report, instances, None)
    except power_breakdown.BreakdownError as error:
        raise CheckError(str(error))
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{folder}: unreadable report or table ({error})")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise CheckError(f"{folder}/report.json: the power check says {status or 'nothing'}")
    figures = report["figures"]
    cells_mw = 1e3 * sum(instance.total for instance in instances)
    added_mw = sum(added.get(instance.cell, 0.0) for instance in instances)
    if abs(cells_mw + added_mw - figures["power_mw"]) > power_breakdown.TOLERANCE * figures["power_mw"]:
        raise CheckError(f"{path}: {cells_mw:.3f} mW and {added_mw:.3f} mW added to the macros, against the "
                         f"sign-off's power_mw {figures['power_mw']:.3f} mW")
    label = f"{report.get('name', folder)} at {report_period(report, folder):.0f} ps"
    return report, path, instances, label, cells_mw, added_mw


def top_own_power(folder):
    report, path, instances, label, _, _ = power_level(folder)
    partitions = sorted(instance.name for instance in instances if instance.cell == PARTITION_CELL)
    if partitions != PARTITIONS:
        raise CheckError(f"{path}: {PARTITION_CELL} instances {', '.join(partitions) or 'none'}, "
                         f"expected u_bank0 to u_bank7")
    own = [instance for instance in instances if instance.name.split(".", 1)[0] not in PARTITIONS]
    return label, path, len(own), 1e3 * sum(instance.total for instance in own), report


def top_own_goal(results, folder, limit):
    label, path, count, power, _ = top_own_power(folder)
    results.item(power <= limit, f"top own power {label}",
                 f"{power:.2f} mW over the {count:,} instances outside u_bank0 to u_bank7 in {path} "
                 f"(at most {limit:g} mW)")


def top_own_expected(results, folder, expected):
    label, path, count, power, _ = top_own_power(folder)
    results.item(abs(power - expected) <= TOP_OWN_TOLERANCE_MW, f"top own power {label}",
                 f"{power:.2f} mW over the {count:,} instances outside u_bank0 to u_bank7 in {path} "
                 f"({expected:g} mW expected, within {TOP_OWN_TOLERANCE_MW:g} mW)")


def level_power_goal(results, folder, limit):
    report, path, _, label, cells_mw, added_mw = power_level(folder)
    power = report["figures"]["power_mw"]
    results.item(power <= limit, f"power {label}",
                 f"{power:.2f} mW, the sign-off's power_mw, of which {cells_mw:.2f} mW in {path} and "
                 f"{added_mw:.2f} mW added to the macros (at most {limit:g} mW)")


def signed_period(report, folder, period):
    signed = report_period(report, folder)
    if abs(signed - period) > 0.5:
        raise CheckError(f"{folder} is signed off at {signed:.0f} ps, but its bin's period is {period:g} ps")


def block_power(partition_folder, top_folder, period):
    """Eight partitions at their own bin's figure and the top's own power."""
    partition = power_level(partition_folder)[0]
    _, path, count, own, top = top_own_power(top_folder)
    signed_period(partition, partition_folder, period)
    signed_period(top, top_folder, period)
    each = partition["figures"]["power_mw"]
    total = len(PARTITIONS) * each + own
    text = (f"{len(PARTITIONS)} x {each:.2f} mW ({partition.get('name', partition_folder)}) + {own:.2f} mW of the "
            f"top's own over {count:,} instances in {path} = {total:.2f} mW")
    for note in top.get("checks", {}).get("power", {}).get("notes", []):
        counted = re.match(r"each cbc_bank counts with the ([0-9.]+) mW", note)
        if counted:
            text += f"; the top's sign-off counts each partition at {counted.group(1)} mW"
    return total, text


def block_goal(results, partition_folder, top_folder, period, limit):
    total, text = block_power(partition_folder, top_folder, period)
    results.item(total <= limit, f"block power at {period:g} ps", f"{text} (at most {limit:g} mW)")


def block_expected(results, partition_folder, top_folder, period, expected):
    total, text = block_power(partition_folder, top_folder, period)
    results.item(abs(total - expected) <= BLOCK_TOLERANCE_MW, f"block power at {period:g} ps",
                 f"{text} ({expected:g} mW expected, within {BLOCK_TOLERANCE_MW:g} mW)")


def block_goals(parser, rows):
    goals = []
    for partition, top, period, power in rows or []:
        try:
            goals.append((partition, top, float(period), float(power)))
        except ValueError:
            parser.error(f"not a period in ps and a figure in mW: {period} {power}")
    return goals


def power_goals(parser, pairs):
    goals = []
    for folder, text in pairs or []:
        try:
            goals.append((folder, float(text)))
        except ValueError:
            parser.error(f"not a figure in mW: {text}")
    return goals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-floorplan")
    parser.add_argument("--bank-final")
    parser.add_argument("--bank-lef", help="the partition's abstract")
    parser.add_argument("--top-def", help="the top's final DEF, else its placed DEF")
    parser.add_argument("--top-routed", action="store_true", help="the top's DEF is routed")
    parser.add_argument("--latency-log", help="log of the bench's latency run")
    parser.add_argument("--skew-report", action="append", help="flat timing report of the top")
    parser.add_argument("--period", type=float, help="the bin's clock period in ps, which every flat report must state")
    parser.add_argument("--budgets", action="append", help="a port budget file of the top, at one corner")
    parser.add_argument("--power-max", nargs=2, action="append", metavar=("SIGNOFF", "MW"),
                        help="a whole sign-off's folder, and the most that its power_mw may be")
    parser.add_argument("--top-own-max", nargs=2, action="append", metavar=("SIGNOFF", "MW"),
                        help="a top's whole sign-off folder, and the most that its own power may be")
    parser.add_argument("--top-own-expect", nargs=2, action="append", metavar=("SIGNOFF", "MW"),
                        help="a top's whole sign-off folder, and the own power that it is known to have")
    parser.add_argument("--block-max", nargs=4, action="append", metavar=("PARTITION", "TOP", "PS", "MW"),
                        help="one bin's whole sign-offs of both levels, its period, and the most that the block may draw")
    parser.add_argument("--block-expect", nargs=4, action="append", metavar=("PARTITION", "TOP", "PS", "MW"),
                        help="one bin's whole sign-offs of both levels, its period, and the block power they are known to give")
    parser.add_argument("--only", choices=["power", "clocks"],
                        help="the power goals alone, or the clock spread and mean arrival alone")
    arguments = parser.parse_args()
    level_goals = power_goals(parser, arguments.power_max)
    top_goals = power_goals(parser, arguments.top_own_max)
    top_expected = power_goals(parser, arguments.top_own_expect)
    block_limits = block_goals(parser, arguments.block_max)
    block_known = block_goals(parser, arguments.block_expect)
    skew_reports = arguments.skew_report or []
    budgets = arguments.budgets or []
    if arguments.only == "power":
        if not (level_goals or top_goals or top_expected or block_limits or block_known):
            parser.error("--only power needs --power-max, --top-own-max, --top-own-expect, --block-max or --block-expect")
    elif arguments.only == "clocks":
        if not (skew_reports or budgets):
            parser.error("--only clocks needs --skew-report or --budgets")
    else:
        needed = ["bank_floorplan", "bank_final", "bank_lef", "top_def", "latency_log", "skew_report", "budgets"]
        missing = ["--" + name.replace("_", "-") for name in needed if not getattr(arguments, name)]
        if missing:
            parser.error(f"the arguments {', '.join(missing)} are required")
    if skew_reports and arguments.period is None:
        parser.error("--skew-report needs --period, the period of the report's bin")
    results = Results()

    # Power
    for folder, limit in level_goals:
        results.guarded(f"power {folder}", lambda: level_power_goal(results, folder, limit))
    for folder, limit in top_goals:
        results.guarded(f"top own power {folder}", lambda: top_own_goal(results, folder, limit))
    for folder, expected in top_expected:
        results.guarded(f"top own power {folder}", lambda: top_own_expected(results, folder, expected))
    for partition, top, period, limit in block_limits:
        results.guarded(f"block power at {period:g} ps", lambda: block_goal(results, partition, top, period, limit))
    for partition, top, period, expected in block_known:
        results.guarded(f"block power at {period:g} ps",
                        lambda: block_expected(results, partition, top, period, expected))
    if arguments.only == "power":
        print(f"TARGETS {'FAIL' if results.failures else 'PASS'}: {results.failures} failed "
              f"(power goals alone; the layout, bench and timing targets not run)")
        return 1 if results.failures else 0

    # Clock spread and mean arrival at the port registers
    for report in skew_reports:
        results.guarded("port register clocks", lambda: port_skew(results, report, arguments.period))
    corners = set()
    for path in budgets:
        results.guarded(f"mean clock arrival {path}", lambda: corners.add(budget_arrival(results, path, arguments.period)))
    if arguments.only == "clocks":
        print(f"TARGETS {'FAIL' if results.failures else 'PASS'}: {results.failures} failed "
              f"(clock spread and mean arrival alone; the layout, bench and power targets not run)")
        return 1 if results.failures else 0
    for corner in sorted(set(ARRIVAL_REFERENCE_PS) - corners):
        results.item(False, f"mean clock arrival at {corner}", "no budget file of this corner could be read")

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef")]

    # Partition
    results.guarded("partition utilization", lambda: utilization(results, arguments.bank_floorplan, lefs))
    bank = Def(arguments.bank_final)
    results.guarded("partition SLVT share", lambda: slvt_share(results, "partition", bank))
    results.guarded("partition routing layers", lambda: partition_layers(results, bank))

    # Top
    top = Def(arguments.top_def)
    results.guarded("top outline", lambda: top_outline(results, top, arguments.bank_lef))
    results.guarded("top SLVT share", lambda: slvt_share(results, "top", top))
    results.guarded("top routing layers", lambda: top_layers(results, top, arguments.top_routed))

    # Bench
    results.guarded("read latency", lambda: latency(results, arguments.latency_log))

    print(f"TARGETS {'FAIL' if results.failures else 'PASS'}: {results.failures} failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"TARGETS FAIL: the check cannot run: {error}")
        sys.exit(2)
