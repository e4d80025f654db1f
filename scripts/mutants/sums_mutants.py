#!/usr/bin/env python3
"""Copies the RTL and changes the page tracker's kept read-count sums in one way, for the
hand-made mutants of the stepping's new lines (make sums-mutants)."""

import argparse
import shutil
import sys
from pathlib import Path

FILE = "cbc_page_tracker.sv"
COUNTED = "reads_counted[g] = reads_counted[g] + PORT_COUNT_W'(read_valid_q[p] && read_page_q[p] == PAGE_W'(g));"
DELIVERED = "reads_delivered[g] = reads_delivered[g] + PORT_COUNT_W'(deliver_valid[p] && deliver_page[p] == PAGE_W'(g));"
PENDING = "read_pending[g] = reads_counted[g] != '0;"
NEXT = "read_count_next[g] = read_count_q[g] + READ_COUNT_W'(reads_counted[g]) - READ_COUNT_W'(reads_delivered[g]);"

# Each mutant: (text, replacement, times it must occur)
MUTANTS = {
    "counted_port7_lost": [(COUNTED, COUNTED.replace("(read_valid_q[p] &&", "(p != 7 && read_valid_q[p] &&"), 1)],
    "delivered_port0_lost": [(DELIVERED, DELIVERED.replace("(deliver_valid[p] &&", "(p != 0 && deliver_valid[p] &&"), 1)],
    "sum_narrow": [("logic [NUM_PAGES-1:0][PORT_COUNT_W-1:0]      reads_counted;",
                    "logic [NUM_PAGES-1:0][PORT_COUNT_W-2:0]      reads_counted;", 1)],
    "pending_from_delivered": [(PENDING, PENDING.replace("reads_counted[g] != '0", "reads_delivered[g] != '0"), 1)],
    "pending_never": [(PENDING, "read_pending[g] = 1'b0;", 1)],
    "delivered_added": [(NEXT, NEXT.replace("- READ_COUNT_W'(reads_delivered[g])", "+ READ_COUNT_W'(reads_delivered[g])"), 1)],
    "counted_dropped": [(NEXT, NEXT.replace("read_count_q[g] + READ_COUNT_W'(reads_counted[g])", "read_count_q[g]"), 1)],
}

DESCRIPTIONS = {
    "counted_port7_lost": "port 7's reads not counted",
    "delivered_port0_lost": "port 0's deliveries not counted",
    "sum_narrow": "reads counted in a 3-bit sum (wraps at eight)",
    "pending_from_delivered": "read pending taken from the deliveries",
    "pending_never": "no read ever pending",
    "delivered_added": "deliveries added to the count",
    "counted_dropped": "reads counted left out of the count",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="the change to make")
    parser.add_argument("--source", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", help="folder for the changed copy; it receives rtl/")
    parser.add_argument("--list", action="store_true", help="print the mutants and what each changes")
    arguments = parser.parse_args()
    if arguments.list:
        for name in MUTANTS:
            print(f"{name} {DESCRIPTIONS[name]}")
        return 0
    if not arguments.mutant or not arguments.out:
        parser.error("--mutant and --out are needed")
    target = Path(arguments.out) / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(arguments.source, target)
    path = target / FILE
    text = path.read_text()
    for old, new, times in MUTANTS[arguments.mutant]:
        found = text.count(old)
        if found != times:
            print(f"MUTANT FAIL {arguments.mutant}: '{old}' found {found} times in {FILE}, not {times}")
            return 1
        text = text.replace(old, new)
    path.write_text(text)
    print(f"mutant {arguments.mutant}: {DESCRIPTIONS[arguments.mutant]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
