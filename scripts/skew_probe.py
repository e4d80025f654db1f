#!/usr/bin/env python3
"""Writes a copy of a flat timing report with one port register's clock arrival moved to a
given distance from the mean of them all, as a bad input for the target script."""

import argparse
import re
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="flat timing report with a port_registers section")
    parser.add_argument("--spread", type=float, required=True, help="ps from the mean after the move")
    parser.add_argument("--write", required=True)
    arguments = parser.parse_args()
    text = open(arguments.report).read()
    match = re.search(r"^port_registers\n(.*?)^end port_registers", text, re.S | re.M)
    if not match:
        sys.exit(f"{arguments.report}: no port_registers section")
    lines = match.group(1).splitlines()
    arrivals = [float(line.split()[3]) for line in lines]
    count = len(arrivals)
    # The moved value x sits at spread from the new mean: x - (sum - a0 + x) / n = spread
    rest = sum(arrivals) - arrivals[0]
    moved = (arguments.spread * count + rest) / (count - 1)
    words = lines[0].split()
    words[3] = f"{moved:.1f}"
    lines[0] = " ".join(words)
    mean = statistics.mean([moved] + arrivals[1:])
    print(f"{words[2]} moved from {arrivals[0]:.1f} to {moved:.1f} ps, {moved - mean:.1f} ps from the mean {mean:.1f} ps")
    with open(arguments.write, "w") as stream:
        stream.write(text[:match.start(1)] + "\n".join(lines) + "\n" + text[match.end(1):])


if __name__ == "__main__":
    main()
