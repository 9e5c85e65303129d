#!/usr/bin/env python3
"""Run-time copies of a kit macro's views for the flow.

The LEF copy gives every input pin a gate area, so that antenna repair protects
nets into the macro. The Liberty copy drops the pin slew limit of 0.04 ns,
which no cell meets at the slow corner; the SDC's own limit then applies.
"""

import argparse
import re


def lef_with_gate_area(text, gate_area):
    lines = []
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {gate_area} ;\n")
    return "".join(lines)


def liberty_without_pin_slew(text, limit):
    pattern = re.compile(r"^\s*max_transition\s*:\s*" + re.escape(limit) + r"\s*;\s*\n", re.M)
    result, count = pattern.subn("", text)
    if count == 0:
        raise SystemExit(f"no pin max_transition of {limit} found")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("KIT", "COPY"), required=True)
    parser.add_argument("--lib", nargs=2, metavar=("KIT", "COPY"), required=True)
    parser.add_argument("--gate-area", default="0.06")
    parser.add_argument("--pin-slew", default="0.04")
    options = parser.parse_args()

    with open(options.lef[0]) as stream:
        lef = lef_with_gate_area(stream.read(), options.gate_area)
    with open(options.lef[1], "w") as stream:
        stream.write(lef)

    with open(options.lib[0]) as stream:
        liberty = liberty_without_pin_slew(stream.read(), options.pin_slew)
    with open(options.lib[1], "w") as stream:
        stream.write(liberty)


if __name__ == "__main__":
    main()
