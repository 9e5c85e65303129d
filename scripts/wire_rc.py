#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for placement estimates, from OpenRCX rules.

Each routing layer is taken between its neighbours below and above, at the rules'
smallest spacing, with each of its two neighbour tracks taken as half occupied:
capacitance is the ground term plus one coupling term. Resistance is the rules'
own per-micron value. Units are those of set_layer_rc (kohm/um, pF/um).
"""

import argparse
import re

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def tables(text):
    found = {}
    for match in re.finditer(r"^Metal (\d+) (\w+(?: \d+)*(?: UNDER \d+)?)\s*\nDIST count \d+ width [\d.]+\n(.*?)END DIST",
                             text, re.M | re.S):
        rows = [[float(value) for value in line.split()] for line in match.group(3).strip().splitlines()]
        found[(int(match.group(1)), match.group(2))] = rows
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--signal", nargs="+", default=["met2", "met3"])
    parser.add_argument("--clock", nargs="+", default=["met3", "met4"])
    options = parser.parse_args()

    with open(options.rules) as stream:
        found = tables(stream.read())

    values = {}
    for index, layer in enumerate(LAYERS, start=1):
        resistance = found[(index, "RESOVER 0")][0][3]
        if index == 1:
            key = (index, "UNDER 2")
        elif index == len(LAYERS):
            key = (index, f"OVER {index - 1}")
        else:
            key = (index, f"OVER {index - 1} UNDER {index + 1}")
        _, coupling, ground, _ = found[key][0]
        values[layer] = (resistance, ground + coupling)
        print(f"set_layer_rc -corner {options.corner} -layer {layer} "
              f"-resistance {resistance:.6g} -capacitance {ground + coupling:.6g}")

    for kind, layers in (("signal", options.signal), ("clock", options.clock)):
        resistance = sum(values[layer][0] for layer in layers) / len(layers)
        capacitance = sum(values[layer][1] for layer in layers) / len(layers)
        print(f"set_wire_rc -corner {options.corner} -{kind} "
              f"-resistance {resistance:.6g} -capacitance {capacitance:.6g}")


if __name__ == "__main__":
    main()
