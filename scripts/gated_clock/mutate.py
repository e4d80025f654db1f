#!/usr/bin/env python3
"""Copies the RTL and changes the SRAM clock enables of cbc_bank in one way, for the gated-clock probes and mutants."""

import argparse
import shutil
import sys
from pathlib import Path

ENABLE = "assign sram_clock_enable[s] = (|head_names) | (|arrival_names) | fill_names | pending_names;"
HEAD = "assign head_names[p] = head_valid[p] & (head_index[p][SUB_BIT] == 1'(s));"

# Each change: (text, replacement, times it must occur)
MUTANTS = {
    "open": [
        (".clock_enable (sram_clock_enable[0]),", ".clock_enable (1'b1),", 1),
        (".clock_enable (sram_clock_enable[1]),", ".clock_enable (1'b1),", 1),
    ],
    "no_head": [(ENABLE, ENABLE.replace("(|head_names) | ", ""), 1)],
    "no_arrival": [(ENABLE, ENABLE.replace("(|arrival_names) | ", ""), 1)],
    "no_fill": [(ENABLE, ENABLE.replace(" | fill_names", ""), 1)],
    "no_pending": [(ENABLE, ENABLE.replace(" | pending_names", ""), 1)],
    "sub_bank_inverted": [
        (".clock_enable (sram_clock_enable[0]),", ".clock_enable (sram_clock_enable[2]),", 1),
        (".clock_enable (sram_clock_enable[1]),", ".clock_enable (sram_clock_enable[0]),", 1),
        (".clock_enable (sram_clock_enable[2]),", ".clock_enable (sram_clock_enable[1]),", 1),
    ],
    "no_test_enable": [(".test_enable  (scan_en),", ".test_enable  (1'b0),", 2)],
    "head_bit_stuck": [(HEAD, HEAD.replace("(head_index[p][SUB_BIT] == 1'(s))",
                                           "(((p == 7 && s == 0) ? 1'b0 : head_index[p][SUB_BIT]) == 1'(s))"), 1)],
    "three_terms_stuck": [(ENABLE, ENABLE.replace("(|head_names) | (|arrival_names) | fill_names", "1'b1"), 1)],
}

DESCRIPTIONS = {
    "open": "both gates' enables tied to 1",
    "no_head": "queue-head term left out",
    "no_arrival": "arriving-request term left out",
    "no_fill": "arriving-fill term left out",
    "no_pending": "pending-write term left out",
    "sub_bank_inverted": "each SRAM gated by the other sub-bank's enable",
    "no_test_enable": "the SRAM gates' test enable tied to 0",
    "head_bit_stuck": "port 7's head sub-bank bit stuck at 0 in the even enable",
    "three_terms_stuck": "request and fill terms stuck at 1",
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
    bank = target / "cbc_bank.sv"
    text = bank.read_text()
    for old, new, times in MUTANTS[arguments.mutant]:
        found = text.count(old)
        if found != times:
            print(f"GATED CLOCK FAIL: mutant {arguments.mutant}: '{old}' occurs {found} times in {bank}, "
                  f"expected {times}")
            return 1
        text = text.replace(old, new)
    bank.write_text(text)
    print(f"{arguments.mutant}: {DESCRIPTIONS[arguments.mutant]}, in {bank}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
