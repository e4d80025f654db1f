#!/usr/bin/env python3
"""Copy of a partition's timing view for the top's clock tree: its insertion delay taken as
the mean arrival at the partition's registers instead of its latest sink.

The tree builder balances each partition's clk pin on the view's max_clock_tree_path, which is
the latest sink (an SRAM clock behind its gate). The partition's registers then clock about
40 ps before the top's, the top's own registers come that much later, and the flat run's
reference moves away from the top's. Every max_clock_tree_path value is lowered by the
table's value at 20 ps of input slew less the mean arrival that the partition's port budget
file states, so the tree aims at that mean. Only the clock tree's aim changes: data arcs,
checks and the view that sign-off reads stay as written.
"""
import argparse
import re
import sys

REFERENCE_SLEW = 20.0


def fail(message):
    print(f"CTS VIEW FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the partition's Liberty view of one corner")
    parser.add_argument("budgets", help="the partition's port budget file of the same corner")
    parser.add_argument("output")
    arguments = parser.parse_args()

    budgets = open(arguments.budgets).read()
    match = re.search(r"mean clock arrival at the\s*#?\s*registers, here ([0-9.]+) ps", budgets)
    if not match:
        fail(f"{arguments.budgets} states no mean clock arrival")
    mean = float(match.group(1))

    text = open(arguments.view).read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    block = re.compile(r"(timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\")([^\"]+)(\"\);"
                       r"\s*\}\s*cell_fall\((\w+)\)\s*\{\s*values\(\")([^\"]+)(\"\);)")
    found = block.findall(text)
    if len(found) != 1:
        fail(f"{arguments.view} has {len(found)} max_clock_tree_path arcs, expected 1")
    template = found[0][1]
    if template not in templates or REFERENCE_SLEW not in templates[template]:
        fail(f"{arguments.view}: template {template} has no index at {REFERENCE_SLEW} ps")
    rise = [float(value) for value in found[0][2].split(",")]
    shift = rise[templates[template].index(REFERENCE_SLEW)] - mean
    if shift < 0:
        fail(f"the latest sink ({rise[templates[template].index(REFERENCE_SLEW)]:.1f} ps) is before the mean ({mean:.1f} ps)")

    def lowered(values):
        return ",".join(f"{float(value) - shift:.2f}" for value in values.split(","))

    def replace(m):
        return m.group(1) + lowered(m.group(3)) + m.group(4) + m.group(0)[len(m.group(1) + m.group(3) + m.group(4)):
                   ].replace(m.group(6), lowered(m.group(6)), 1)

    text = block.sub(replace, text)
    open(arguments.output, "w").write(text)
    print(f"CTS VIEW: {arguments.output}: max_clock_tree_path lowered by {shift:.1f} ps to the registers' mean "
          f"arrival of {mean:.1f} ps")


if __name__ == "__main__":
    main()
