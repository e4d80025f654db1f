#!/usr/bin/env python3
"""Bad inputs for the target script's clock items: a flat timing report with one port
register's clock moved, or a top's budget file with its mean arrival moved."""

import argparse
import re
import statistics
import sys


def move_register(text, path, spread, period):
    match = re.search(r"^port_registers\n(.*?)^end port_registers", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no port_registers section")
    lines = match.group(1).splitlines()
    arrivals = [float(line.split()[3]) for line in lines]
    count = len(arrivals)

    # The moved value x sits at spread from the new mean: x - (sum - a0 + x) / n = spread
    rest = sum(arrivals) - arrivals[0]
    moved = (spread * count + rest) / (count - 1)
    words = lines[0].split()
    words[3] = f"{moved:.1f}"
    lines[0] = " ".join(words)
    mean = statistics.mean([moved] + arrivals[1:])
    print(f"{words[2]} moved from {arrivals[0]:.1f} to {moved:.1f} ps, {moved - mean:.1f} ps from the mean {mean:.1f} ps")
    text = text[:match.start(1)] + "\n".join(lines) + "\n" + text[match.end(1):]

    # A test of one bin's limit on another bin's report restates its period
    if period is not None:
        stated = re.search(r"^period ([0-9.]+) ps$", text, re.M)
        if not stated:
            sys.exit(f"{path}: no period line")
        text = text[:stated.start(1)] + f"{period:.1f}" + text[stated.end(1):]
        print(f"period restated from {stated.group(1)} to {period:.1f} ps")
    return text


def move_mean(text, path, target):
    mean_line = re.search(r"^# registers, here (-?[0-9.]+) ps on ", text, re.M)
    range_line = re.search(r"^# The (\d+) registers on port paths are clocked from (-?[0-9.]+) to (-?[0-9.]+) ps,", text, re.M)
    if not mean_line or not range_line:
        sys.exit(f"{path}: no mean arrival or register range line")
    shift = target - float(mean_line.group(1))

    # Inputs count from the mean and outputs back to it, so every delay moves with it
    delay = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) ")
    lines = []
    moved = 0
    for line in text.splitlines():
        match = delay.match(line)
        if match:
            value = float(match.group(2)) + (shift if match.group(1) == "input" else -shift)
            line = f"set_{match.group(1)}_delay {value:.2f} " + line[match.end():]
            moved += 1
        elif line.startswith(mean_line.group(0)):
            line = f"# registers, here {target:.1f} ps on " + line[len(mean_line.group(0)):]
        elif line.startswith(range_line.group(0)):
            first, last = float(range_line.group(2)) + shift, float(range_line.group(3)) + shift
            line = (f"# The {range_line.group(1)} registers on port paths are clocked from {first:.1f} to {last:.1f} ps,"
                    + line[len(range_line.group(0)):])
        lines.append(line)
    if not moved:
        sys.exit(f"{path}: no port delay")
    print(f"mean arrival moved from {mean_line.group(1)} to {target:.1f} ps ({shift:+.1f} ps), with {moved} port delays")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="flat timing report with a port_registers section, or a top's budget file")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--spread", type=float, help="ps from the mean of the flat report's first port register")
    change.add_argument("--mean", type=float, help="mean arrival in ps that the budget file is moved to")
    parser.add_argument("--period", type=float, help="period in ps that the flat report's copy states")
    parser.add_argument("--write", required=True)
    arguments = parser.parse_args()
    if arguments.period is not None and arguments.spread is None:
        parser.error("--period goes with --spread")
    text = open(arguments.report).read()
    if arguments.spread is not None:
        text = move_register(text, arguments.report, arguments.spread, arguments.period)
    else:
        text = move_mean(text, arguments.report, arguments.mean)
    with open(arguments.write, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
