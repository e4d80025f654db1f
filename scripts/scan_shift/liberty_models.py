#!/usr/bin/env python3
"""Writes Verilog models of the standard cells that the netlists use, from the kit's Liberty."""

import argparse
import glob
import gzip
import os
import re
import sys

# The kit's own Verilog models are built on sequential UDPs, which Verilator
# evaluates at once: a zero-delay shift register then passes a bit through two
# flops on one edge. Models with nonblocking flops shift correctly.


class LibertyError(Exception):
    pass


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def block(text, start):
    """Text of the group whose opening brace is the first at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position], position
    raise LibertyError("unbalanced braces")


def groups(text, kind):
    """(name, body) of each group of one kind directly inside text."""
    found = []
    position = 0
    pattern = re.compile(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % kind)
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        body, end = block(text, match.start())
        found.append((match.group(1).strip('"'), body))
        position = end


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def expression(function, names):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", function)
    if "".join(tokens) != re.sub(r"\s", "", function):
        raise LibertyError(f"unparsed function: {function}")
    result = []
    for token in tokens:
        operand = re.match(r"[A-Za-z_]\w*|[01]$", token)
        if (operand or token in "(!") and result and re.match(r"[\w)']", result[-1][-1]):
            result.append("&")
        if token == "'":
            raise LibertyError(f"postfix negation in {function}")
        if re.match(r"[A-Za-z_]", token) and token not in names:
            raise LibertyError(f"unknown name {token} in {function}")
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(result)


def model(name, body):
    pins = []
    for pin, text in groups(body, "pin"):
        direction = attribute(text, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, text))
    if not pins:
        raise LibertyError(f"{name}: no pins")
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins]
    internal = set(inputs)

    # State of a flop or latch, named as Liberty names it
    flops = groups(body, "ff")
    latches = groups(body, "latch")
    for state, text in flops:
        first, second = [part.strip() for part in state.split(",")]
        clock = attribute(text, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        if clock.lstrip("!") not in inputs:
            raise LibertyError(f"{name}: clocked on {clock}")
        lines += [f"  reg {first};", f"  wire {second} = ~{first};",
                  f"  always @({edge} {clock.lstrip('!')}) {first} <= {expression(attribute(text, 'next_state'), inputs)};"]
        internal |= {first, second}
    for state, text in latches:
        first, second = [part.strip() for part in state.split(",")]
        lines += [f"  reg {first};", f"  wire {second} = ~{first};",
                  f"  always_latch if ({expression(attribute(text, 'enable'), inputs)}) "
                  f"{first} = {expression(attribute(text, 'data_in'), inputs)};"]
        internal |= {first, second}

    # Integrated clock gate: the latch is open while the clock is low
    if attribute(body, "clock_gating_integrated_cell"):
        style = attribute(body, "clock_gating_integrated_cell")
        roles = {}
        for pin, direction, text in pins:
            for role in ("clock", "enable", "test", "out"):
                if attribute(text, f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if style != "latch_posedge_precontrol" or set(roles) != {"clock", "enable", "test", "out"}:
            raise LibertyError(f"{name}: clock gate {style} with pins {roles}")
        lines += ["  reg open_q;",
                  f"  always_latch if (!{roles['clock']}) open_q = {roles['enable']} | {roles['test']};",
                  f"  assign {roles['out']} = {roles['clock']} & open_q;"]
        lines.append("endmodule")
        return "\n".join(lines)

    for pin, direction, text in pins:
        if direction != "output":
            continue
        function = attribute(text, "function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, internal)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--write", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    used = set()
    for path in arguments.netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_S?[LR])\s", read(path), re.M))
    if not used:
        raise LibertyError(f"no kit cells in {' '.join(arguments.netlists)}")

    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for threshold in ("LVT", "RVT", "SLVT"):
            files += glob.glob(os.path.join(arguments.liberty,
                                            f"asap7sc7p5t_{group}_{threshold}_{arguments.corner}_nldm_*.lib*"))
    files = sorted(path for path in files if "FAKE" not in path)
    if len(files) != 15:
        raise LibertyError(f"{len(files)} of the 15 Liberty files of corner {arguments.corner} in {arguments.liberty}")

    models = {}
    for path in files:
        text = read(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in used:
                models[match.group(1)] = model(match.group(1), block(text, match.start())[0])
    missing = sorted(used - set(models))
    if missing:
        raise LibertyError(f"no Liberty cell for {len(missing)} cells, such as {missing[0]}")

    with open(arguments.write, "w") as out:
        out.write(f"// generated by scripts/scan_shift/liberty_models.py from the {arguments.corner} Liberty of "
                  f"{arguments.liberty}\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print(f"{len(models)} cell models written from {len(files)} Liberty files")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LibertyError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: cell models cannot be written: {error}")
        sys.exit(2)
